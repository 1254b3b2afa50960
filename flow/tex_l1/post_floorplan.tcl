# tex_l1 after the floorplan: scan flops, then the west strip's fence
source $::env(TEX_ROOT)/flow/lib/scan_swap.tcl
source $::env(TEX_ROOT)/flow/lib/tracks.tcl

# Fences
# The miss path and the descriptor table stay in the west strip, in a band
# around the horizontal channel where the L2 pins and the register files
# are. Without the fence the placer spread the miss path over the strips and
# the channels. These units keep their hierarchy in synthesis, so every cell
# is found by name. The fence is made after the scan swap, which recreates
# every flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bank_lx [$core xMax]
set bank_ly [$core yMax]
set bank_uy [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_bank"} {
    set box [$inst getBBox]
    set bank_lx [expr {min($bank_lx, [$box xMin])}]
    set bank_ly [expr {min($bank_ly, [$box yMin])}]
    set bank_uy [expr {max($bank_uy, [$box yMax])}]
  }
}
set centre_y [expr {($bank_ly + $bank_uy) / 2}]

# The fill bus's east stage belongs to the miss path but stands at the
# east banks (fill_bus.tcl). Its flops and their inverters are marked, so
# that neither this fence nor the members added later take them.
if {![info exists ::tex_east_stage] || [llength $::tex_east_stage] < 264} {
  error "fence: the fill bus's east stage is not known"
}
foreach name $::tex_east_stage {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fence: no east stage cell $name"
  }
  odb::dbBoolProperty_create $inst tex_unfenced 1
}

proc fence {name units lx ly ux uy} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  odb::dbStringProperty_create $group tex_units $units
  set fenced 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    if {[lsearch -exact $units $unit] >= 0 && ![[$inst getMaster] isBlock] &&
        [odb::dbBoolProperty_find $inst tex_unfenced] eq "NULL"} {
      $group addInst $inst
      incr fenced
    }
  }
  if {$fenced < 500} {
    error "fence: only $fenced cells of $units found"
  }
  puts "fence $name: $fenced cells"
}

fence west_strip {u_miss u_desc} [$core xMin] [expr {$centre_y - [tex_dbu 75.0]}] \
  [expr {$bank_lx - [tex_dbu 1.0]}] [expr {$centre_y + [tex_dbu 75.0]}]
