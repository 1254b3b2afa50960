# Scan flop swap, run after the floorplan
#
# The flow's own scan insertion does not run on ASAP7, so every DFFHQN and
# DFFLQN becomes the SDFH or SDFL of the same drive and flavour. Both have
# only QN, like the flops they replace. SE goes to scan_en. Until the chains
# are stitched, SI takes the flop's own D, so the flop behaves the same
# whatever scan_en is and no input floats. A flop that the floorplan has
# placed keeps its origin and status (the top's fill bus east stage).

proc tex_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_port [$block findBTerm scan_en]
  if {$scan_port eq "NULL"} {
    error "scan swap: no scan_en port"
  }
  set scan_net [$scan_port getNet]

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
      if {[regexp {^(DFF|DH|DL|SDF)} $master] && ![string match SDF* $master]} {
        lappend refused "[$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan swap: no scan twin of $master"
    }

    set name [$inst getName]
    set orient [$inst getOrient]
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    if {$placed} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    foreach pin {CLK D QN} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_net
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
  }

  if {[llength $refused]} {
    error "scan swap: flops without a scan twin: [join [lrange $refused 0 9] {, }]"
  }
  puts "scan swap: $swapped flops now scan flops"
}

tex_scan_swap
