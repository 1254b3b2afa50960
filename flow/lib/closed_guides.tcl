# Route guides on layers that a hardened block closes, wholly inside it
#
# The banks close M1 to M5 in their abstract and the top closes M6 over
# them (tex_l1 floorplan.tcl). A global route guide on such a layer whose
# routing cell lies wholly inside a bank's outline is a way that detailed
# routing cannot take without a short, unless
# - it is the access to the net's own pin there: the pin's layer, or one
#   via above it, in a cell that holds the pin; or
# - its cell lies in the bank's first row of cells at the north or south
#   edge, where a via stack between vertical runs (M5, M7) steps across
#   the edge with them.
# top-32's guides climbed from the east banks' M4 pins through M5 and M6
# to M7 over the banks, about 100 nets a bank, and 5 of them were left
# with 18 M6 shorts; its scan and fill nets, whose M7 runs over a bank
# drop to M5 in the edge row's cells, routed without a marker.
# tex_closed_guides returns the number of other guides and prints the
# first few; a block without guides or without an instance of the master
# stops the caller.
proc tex_closed_guides {block master layers} {
  set dbu [$block getDbUnitsPerMicron]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend outlines [list $inst [$inst getBBox]]
    }
  }
  if {![llength $outlines]} {
    error "closed guides: no instance of $master"
  }
  set guides 0
  set closed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      incr guides
      set layer [$guide getLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set box [$guide getBox]
      foreach outline $outlines {
        lassign $outline inst bbox
        if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax] ||
            [$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} {
          continue
        }
        set access [expr {[$box yMin] - [$bbox yMin] < [$box dy] || [$bbox yMax] - [$box yMax] < [$box dy]}]
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            continue
          }
          set pin [$iterm getBBox]
          if {[$pin xMax] < [$box xMin] || [$pin xMin] > [$box xMax] ||
              [$pin yMax] < [$box yMin] || [$pin yMin] > [$box yMax]} {
            continue
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
              set pin_layer [$shape getTechLayer]
              if {$pin_layer ne "NULL" && [$layer getRoutingLevel] - [$pin_layer getRoutingLevel] in {0 1}} {
                set access 1
              }
            }
          }
        }
        if {!$access} {
          if {$closed < 10} {
            puts [format "closed guides: %s on %s at (%.3f, %.3f) inside %s" [$net getName] \
              [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [$inst getName]]
          }
          incr closed
        }
        break
      }
    }
  }
  if {!$guides} {
    error "closed guides: the block holds no route guides"
  }
  return $closed
}
