# tex_l1 before global routing: routing resources (setup.tcl), then the
# committed SDC read again on the routes
tex_routing_resources
source $::env(TEX_ROOT)/flow/lib/grt_sdc.tcl

# The flow's incremental route after repair takes none of
# GLOBAL_ROUTE_ARGS: it ran the router's default iterations against the few
# gcells that stay over at the west banks' texel pins, 25 minutes without
# an end in top-18, and stops on any overflow left. It gets five
# iterations here, and what is left goes to detailed routing as in the
# first route.
#
# The first, full route is followed by the clock detour repair
# (clock_detours.tcl), before the flow's repair on its parasitics.
#
# The first route's total overflow is read from the router's own table
# (::tex_grt_overflow, for the gate in grt_post.tcl), and the congestion
# reports of earlier runs are removed before it: the router writes its
# report only when overflow is left, and top-34's gate read the report of
# the run before it (16 gcells) after a route with none.
source $::env(TEX_ROOT)/flow/tex_l1/clock_detours.tcl
source $::env(TEX_ROOT)/flow/lib/grt_overflow.tcl
if {[info commands ::tex_global_route] eq ""} {
  rename ::global_route ::tex_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    set full [expr {"-end_incremental" ni $args && "-start_incremental" ni $args}]
    if {$full} {
      file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
      utl::teeStringBegin
    }
    set failed [catch {uplevel 1 [list ::tex_global_route {*}$args]} message options]
    if {$full} {
      set log [utl::teeStringEnd]
    }
    if {$failed} {
      return -options $options $message
    }
    if {$full} {
      set ::tex_grt_overflow [tex_grt_overflow $log]
      tex_clock_detours
    }
  }
}

# The flow repairs setup and hold in one call after global routing. In
# top-21 hold repair then ran 460 iterations on texel registers that it
# could not mend (the merge path is fixed cells) without an end in sight,
# and a cap of 150 passes did not stop it either. Setup is repaired in
# full first, and hold repair gets 150 iterations.
if {[info commands ::tex_repair_timing] eq ""} {
  rename ::repair_timing ::tex_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" in $args || "-hold" in $args} {
      uplevel 1 [list ::tex_repair_timing {*}$args]
      return
    }
    uplevel 1 [list ::tex_repair_timing -setup {*}$args]
    uplevel 1 [list ::tex_repair_timing -hold -max_iterations 150 {*}$args]
  }
}
