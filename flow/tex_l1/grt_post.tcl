# tex_l1 after global routing: the signal range back to M7, the overflow
# left by the router, then the gate before detailed routing
tex_routing_range

# Global routing runs with -allow_congestion, so that a congested run
# still writes its routes for reading; its congestion report lists every
# overflowing gcell. Detailed routing starts only from a run with none,
# unless TEX_ROUTE_ALLOW_OVERFLOW=1 is given for a first, dirty pass.
# The router writes its report only when overflow is left; the first
# route's total comes from its own table (grt_pre.tcl).
if {![info exists ::tex_grt_overflow]} {
  error "route gate: no overflow figure from the first global route"
}
set report $::global_route_congestion_report
if {$::tex_grt_overflow == 0} {
  if {[file exists $report]} {
    error "route gate: the router reports no overflow, yet $report stands"
  }
  set text ""
  puts "route gate: the router reports no overflow"
} else {
  if {![file readable $report]} {
    error "route gate: overflow $::tex_grt_overflow and no congestion report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
}
set overflows [regexp -all -line {^violation type:} $text]
if {$::tex_grt_overflow > 0 && $overflows == 0} {
  error "route gate: overflow $::tex_grt_overflow and no gcell in $report"
}
puts "route gate: total overflow $::tex_grt_overflow, $overflows overflowing gcells"

# A gcell over only by nets to bank pins in its column is pin access, not
# congestion: where three of the east banks' texel pins (every sixth M4
# track) meet in a gcell that the bank partly covers, the router counts
# one wire over, and detailed routing reached such pins clean (top-22).
# Such gcells are listed and pass; any other overflow stops the flow.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set at_pins 0
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $entry -> x1 y1 x2 y2]} {
    error "route gate: no gcell box in an entry of $report"
  }
  if {![regexp {capacity:(\d+) usage:(\d+)} $entry -> capacity usage]} {
    error "route gate: no capacity in an entry of $report"
  }
  # The gcell's column and its neighbours: such a net may enter the
  # column a few gcells from its pin, where the pins' own gcells are full.
  set reach [expr {$x2 - $x1}]
  set box [list [expr {round(($x1 - $reach) * $dbu)}] [[$block getDieArea] yMin] \
    [expr {round(($x2 + $reach) * $dbu)}] [[$block getDieArea] yMax]]
  set pins 0
  set nets [regexp -all -inline {net:\S+} $entry]
  foreach source $nets {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "route gate: no net [string range $source 4 end] in the design"
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= [lindex $box 0] && [$pin xMin] <= [lindex $box 2] &&
          [$pin yMax] >= [lindex $box 1] && [$pin yMin] <= [lindex $box 3]} {
        incr pins
        break
      }
    }
  }
  if {$pins == [llength $nets] && $usage - $capacity <= $pins && [llength $nets] > 0} {
    incr at_pins
    puts "route gate: over by [expr {$usage - $capacity}] at the block pins of $nets, ($x1, $y1)"
  }
}
if {$overflows > 0 && $at_pins == $overflows} {
  puts "route gate: all $overflows overflowing gcells are block pin access"
  set overflows 0
}
if {$overflows > 0} {
  if {[info exists ::env(TEX_ROUTE_ALLOW_OVERFLOW)] && $::env(TEX_ROUTE_ALLOW_OVERFLOW) eq "1"} {
    puts "route gate: overflow allowed for this pass (TEX_ROUTE_ALLOW_OVERFLOW=1)"
  } else {
    error "route gate: $overflows overflowing gcells at global route"
  }
}
# Guides on layers that the banks close, wholly inside a bank
# (flow/lib/closed_guides.tcl): none may stand, whatever the overflow.
source $::env(TEX_ROOT)/flow/lib/closed_guides.tcl
set closed [tex_closed_guides $block tex_bank {M2 M3 M4 M5 M6}]
if {$closed} {
  error "route gate: $closed route guides on M2 to M6 wholly inside a bank"
}
puts "route gate: no route guide on M2 to M6 wholly inside a bank"

# Hold at global route is repaired on estimated parasitics, which the
# routes move by 20 ps and more (top-22: -9.6 ps here, -31.2 ps routed),
# so the gate lets hold misses of up to 30 ps through, in place of
# config.mk's hold floor; the routed hold is judged by the final report
# and sign-off.
set ::env(TEX_ROUTE_HOLD_FLOOR) -30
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
