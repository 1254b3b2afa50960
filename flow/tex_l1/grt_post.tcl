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

# The bank's own abstract
# The routes above were found on a copy of the bank's abstract without its
# M6 obstruction (flow/lib/top_abstract.py), because the router cuts M7
# over such a block. Its M6 rectangles go back into the master here, so
# that detailed routing and sign-off see the bank as its LEF draws it; the
# floorplan's own M6 obstruction over each bank already kept the routes
# off them.
set lef $::env(TEX_BANK_LEF)
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set db [ord::get_db]
set master [$db findMaster tex_bank]
set m6 [[$db getTech] findLayer M6]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set in_obs 0
set layer ""
set restored 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obs && $layer eq "M6" && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    odb::dbBox_create $master $m6 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr restored
  }
}
if {!$restored} {
  error "bank abstract: no M6 obstruction in $lef"
}
puts "bank abstract: $restored M6 obstruction rectangles restored from $lef"
