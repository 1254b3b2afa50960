# Port budgets follow the global routes, sourced before global routing
#
# The stage loads the SDC written after the clock tree, whose port
# budgets count from the mean clock arrival under the placement estimate.
# Sign-off counts them from the extracted tree, and the difference left
# input ports short of hold. The committed SDC is read again once the
# global routes' parasitics are in, just before the stage's first repair,
# so that its repairs and the SDC this stage writes see the routed tree.
if {![info exists ::env(TEX_SDC_FILE)] || ![file readable $::env(TEX_SDC_FILE)]} {
  error "grt_sdc: TEX_SDC_FILE is not set or not readable"
}
if {[llength [info procs ::tex_orfs_repair_design_helper]] == 0} {
  rename ::repair_design_helper ::tex_orfs_repair_design_helper
  proc ::repair_design_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(TEX_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    puts "grt_sdc: port budgets read again from $::env(TEX_SDC_FILE) on the global routes"
    ::tex_orfs_repair_design_helper {*}$args
  }
}
