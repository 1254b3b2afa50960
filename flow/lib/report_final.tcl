# Routed design in one mode, with extracted parasitics read for every corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set mode $::env(TEX_MODE)
set stage 6_final_$mode
set ::tex_figures $::env(REPORTS_DIR)/${stage}_figures.txt
file delete $::tex_figures

# The SDC measures the port budgets from the routed tree, and a load that
# it sets is timed right only once the parasitics are read after it.
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::env(TEX_SDC_MODE) $mode
read_sdc $::env(TEX_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

tex_slack_figures $stage
set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
set file [open $paths a]
puts $file $electrical
close $file
tex_figure $stage "slew, capacitance and fanout violators: [regexp -all -line {VIOLATED} $electrical]"

# Tree, cells, reserved M6 tracks and router markers, once
if {$mode eq "func"} {
  tex_tree_figures $stage
  tex_cell_figures $stage
  tex_reserved_figures $stage
  set markers 0
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $drc
  tex_figure $stage "router markers $markers"
}
