# Abstract of a block for the level above: Liberty and SPEF for one corner, and LEF
#
# make runs this once a corner (CORNERS holds one), since with several
# corners loaded every view would get the slow corner's clock-to-output.
# The SDC is read with TEX_SDC_VIEWS set, so no driving cell is counted
# into the arcs, and in the flow mode, so that no arc is cut by case
# analysis.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TEX_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
set ::env(TEX_SDC_MODE) flow
if {[info exists ::env(TEX_VIEWS_DIR)] && $::env(TEX_VIEWS_DIR) ne ""} {
  set out $::env(TEX_VIEWS_DIR)
} else {
  set out $::env(RESULTS_DIR)
}

# A routed block is extracted in this corner's session, and the clock
# propagates through its tree. The parasitics are read again after the
# SDC, whose loads are otherwise timed wrongly.
set segments $::env(RESULTS_DIR)/$stage.segments
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out/${name}_$corner.spef
  write_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $spef
} elseif {[file exists $segments]} {
  read_sdc $::env(SDC_FILE)
  source $::env(FASTROUTE_TCL)
  grt::read_segments $segments
  estimate_parasitics -global_routing
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $out/${name}_$corner.lib

# Slew limit at the block's input pins
# The model gives its input pins no max_transition, so the level above
# neither repairs nor checks the slew of the wires that it brings to them
# (run top-32: 902.9 ps at a bank's miss_credit pin, unflagged). Each input
# pin gets the cells' own limit, the default_max_transition of the kit's
# standard-cell Liberty (320 ps), since each pin feeds such a cell inside.
set input_slew_limit 320
set lib_file $out/${name}_$corner.lib
set in [open $lib_file]
set lines [split [read $in] "\n"]
close $in
set limited 0
set previous ""
set out_lines {}
foreach line $lines {
  lappend out_lines $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent] &&
      [regexp {^\s*pin\(} $previous]} {
    lappend out_lines "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
  set previous $line
}
if {$limited == 0 || [regexp {max_transition} [join $lines "\n"]]} {
  error "views: $lib_file: $limited input pins found to limit, or a max_transition already there"
}
set fh [open $lib_file w]
puts -nonewline $fh [join $out_lines "\n"]
close $fh
puts "views: max_transition $input_slew_limit ps on $limited input pins of $lib_file"

# Every layer the block uses is closed in the abstract. The top routes
# over the bank on M7 alone, and the reserved M6 tracks stay closed at
# the top as well.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}

# Port figures of the block itself, against which the hand-off checks the
# view just written. They change the port constraints, so they come last.
if {[info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne ""} {
  source $::env(TEX_ROOT)/flow/lib/handoff_ports.tcl
}
