# Texel columns and fill-bus buffers fixed, sourced after the tap cells are
# inserted
#
# The floorplan placed each texel bit's pair gates beside their pins, its
# final OR2 and its column buffer (floorplan.tcl, Texel merge), and the
# fill bus's feed, turn, drop and land buffers (fill_bus.tcl). A tap cell can stand
# on such a site: the cell then moves to the nearest free sites of its row,
# within 1 um, and every one is fixed so that placement leaves it there.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

# Occupied spans of each row, by the row's bottom edge
set spans [dict create]
set columns {}
set fill_cells 0
foreach inst [$block getInsts] {
  set texel [regexp {^texel_(column_buffer|merge|pair_north|pair_south)_\d+$} [$inst getName]]
  set fill [regexp {^fill_(feed|turn|drop|land)_\d+$} [$inst getName]]
  incr fill_cells $fill
  if {$texel || $fill} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "texel columns: [$inst getName] is [$inst getPlacementStatus], not placed by the floorplan"
    }
    lappend columns $inst
    continue
  }
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
if {[llength $columns] != 2048 + 704 || $fill_cells != 704} {
  error "texel columns: [llength $columns] texel gates and fill buffers, $fill_cells of them fill buffers; 2048 and 704 expected"
}

proc free_at {spans y x width} {
  if {![dict exists $spans $y]} {
    return 1
  }
  foreach span [dict get $spans $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $columns] {
  set box [$inst getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set width [expr {[$box xMax] - $x}]
  set found ""
  for {set step 0} {$step * $site_width <= $reach} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {[free_at $spans $y $candidate $width]} {
        set found $candidate
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "texel columns: no free sites within 1 um for [$inst getName]"
  }
  if {$found != $x} {
    $inst setLocation $found $y
    incr moved
  }
  dict lappend spans $y [list $found [expr {$found + $width}]]
  $inst setPlacementStatus FIRM
}
# An inner bit's column is the net into its output register, which the
# scan swap replaces, so it is held as drawn only now.
set held 0
foreach inst $columns {
  if {[regexp {^texel_column_buffer_\d+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "texel columns: [$inst getName] drives nothing"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
}
if {$held != 128} {
  error "texel columns: $held inner columns held, 128 expected"
}
puts "texel columns: 2048 texel cells and 704 fill buffers fixed, $moved moved off tap cells"
