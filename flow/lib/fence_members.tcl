# Fence members, before each detailed placement
#
# Repair and the tree add cells that join no group. New cells of a fenced
# unit (named in the group's property tex_units), and any that the placer
# put inside or across a fence's edge, join the fence's group, since the
# detailed placer can legalize no free cell inside an exclusive region and
# may find no free row near one left over a macro beside it. Cells marked
# tex_unfenced stand outside by design (the top's fill bus east stage).

# Whether a cell has a net to a pin outside a fence: of a macro that
# stands outside the fence's region, or of a cell of no fenced unit
proc tex_leaves_fence {inst units region} {
  set box [lindex [$region getBoundaries] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        set pin [$other getBBox]
        if {[$pin xMin] >= [$box xMax] || [$pin xMax] <= [$box xMin] ||
            [$pin yMin] >= [$box yMax] || [$pin yMax] <= [$box yMin]} {
          return 1
        }
      } elseif {[lsearch -exact $units [lindex [split [$cell getName] /] 0]] < 0 ||
                [odb::dbBoolProperty_find $cell tex_unfenced] ne "NULL"} {
        return 1
      }
    }
  }
  return 0
}

proc tex_fence_members {} {
  # Cells that repair and the tree insert are named by their kind and a
  # number (place, wire, rebuffer, load_slew, hold, ...), and inherit the
  # unit of the net that they buffer. Such a cell on a net that leaves the
  # fence (a pin of a macro outside it, or of a cell of no fenced unit)
  # joins the fence only where it stands: moved back into the fence, a
  # buffer that repair put near a bank on a net between the bank and the
  # miss path left the bank's pin to drive the whole width of the die (run
  # top-33: 313 of u_miss's 605 repair cells moved in from the east; 15 of
  # its 18 slew pins, u_miss/place5850/A at 392.5 ps from
  # u_bank1/miss_line[1]). One on the unit's own nets still joins by name,
  # since repair places it beside cells that the placer had left outside
  # and that join the fence below (top-34's first tree database: 196 more
  # nets across the west strip's edge when these stayed out, and the
  # global route overflowed there).
  set inserted {^[a-z][a-z_]*[0-9]+$}
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set units {}
    set property [odb::dbStringProperty_find $group tex_units]
    if {$property ne "NULL"} {
      set units [$property getValue]
    }
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [split [$inst getName] /] unit leaf
      if {[lsearch -exact $units $unit] >= 0 &&
          [odb::dbBoolProperty_find $inst tex_unfenced] eq "NULL" &&
          (![regexp $inserted $leaf] || ![tex_leaves_fence $inst $units $region])} {
        $group addInst $inst
        incr joined
        continue
      }
      set cell [$inst getBBox]
      foreach box [$region getBoundaries] {
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }

    # Members that global placement left outside are moved inside, where
    # the detailed placer legalizes them. It would leave a legal cell
    # outside its region as it is. Moved to the nearest point inside, the
    # top's 414 miss-path cells that the placer had pulled along the
    # horizontal channel stood in one column at the fence's east edge,
    # at full density, and the router's last violations sat there
    # (top-30). So the cells moved in across one edge are dealt in turn
    # to spread_steps bands, spread_step apart, inward from that edge.
    set box [lindex [$region getBoundaries] 0]
    set spread_steps 20
    set spread_step [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    array set dealt {east 0 west 0 north 0 south 0}
    set moved 0
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      set width [expr {[$cell xMax] - [$cell xMin]}]
      set height [expr {[$cell yMax] - [$cell yMin]}]
      set x [expr {max([$box xMin], min([$cell xMin], [$box xMax] - $width))}]
      set y [expr {max([$box yMin], min([$cell yMin], [$box yMax] - $height))}]
      foreach {side outside sign axis} [list \
          east [expr {[$cell xMin] > [$box xMax] - $width}] -1 x \
          west [expr {[$cell xMin] < [$box xMin]}] 1 x \
          north [expr {[$cell yMin] > [$box yMax] - $height}] -1 y \
          south [expr {[$cell yMin] < [$box yMin]}] 1 y] {
        if {$outside} {
          set offset [expr {$sign * $spread_step * ($dealt($side) % $spread_steps)}]
          incr dealt($side)
          set $axis [expr {[set $axis] + $offset}]
        }
      }
      set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - $height))}]
      if {$x != [$cell xMin] || $y != [$cell yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    puts "fence [$group getName]: $joined new cells joined, $moved cells moved inside"
  }
}

tex_fence_members
