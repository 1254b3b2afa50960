# tex_l1 after global routing: the signal range back to M7, the overflow
# left by the router, then the gate before detailed routing
tex_routing_range

# Global routing runs with -allow_congestion, so that a congested run
# still writes its routes for reading; its congestion report lists every
# overflowing gcell. Detailed routing starts only from a run with none,
# unless TEX_ROUTE_ALLOW_OVERFLOW=1 is given for a first, dirty pass.
set report $::global_route_congestion_report
if {![file readable $report]} {
  error "route gate: no congestion report $report"
}
set file [open $report]
set overflows [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route gate: $overflows overflowing gcells in $report"
if {$overflows > 0} {
  if {[info exists ::env(TEX_ROUTE_ALLOW_OVERFLOW)] && $::env(TEX_ROUTE_ALLOW_OVERFLOW) eq "1"} {
    puts "route gate: overflow allowed for this pass (TEX_ROUTE_ALLOW_OVERFLOW=1)"
  } else {
    error "route gate: $overflows overflowing gcells at global route"
  }
}
source $::env(TEX_ROOT)/flow/lib/route_gate.tcl
