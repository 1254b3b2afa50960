# tex_l1 clock nets that global routing takes the long way
#
# The tree is built and balanced on placement parasitics, which see a
# clock net as its Steiner tree. Where the router finds the direct way
# full, it takes another: in top-25 the net from a tree buffer in the west
# strip to the horizontal channel's west mouth (64 um apart) went down the
# strip, along the south strip and up over a bank, 259 um on one BUFx12,
# with a 331 ps slew at its end and 99 ps of wire delay, which made the
# north strip's registers the tree's latest (624 ps against a mean of 479
# at the slow corner) and left its paths to the bank request registers
# 56.9 ps short of setup.
#
# After the first global route, each clock net with one load whose route
# is more than twice the distance between its pins, and longer than
# 80 um, gets a buffer of the
# tree's type halfway along its route, at the nearest point of the route
# that has rows; the changed nets are routed again incrementally, before
# the flow repairs on global-route parasitics.

# The guide boxes nearest a pin: those that hold it, or else those at the
# least distance from it (a pin's gcell can be left out of the guides when
# the pin is reached from a neighbouring one)
proc tex_nearest_boxes {boxes point} {
  lassign $point x y
  set nearest {}
  set least inf
  set i 0
  foreach b $boxes {
    lassign $b level x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    set d [expr {$dx + $dy}]
    if {$least eq "inf" || $d < $least} {
      set least $d
      set nearest [list $i]
    } elseif {$d == $least} {
      lappend nearest $i
    }
    incr i
  }
  return $nearest
}

# Route of a net as a chain of points, from its guides: guide boxes on the
# same layer that touch, or on adjacent layers that overlap, are joined,
# and the shortest chain of box centres from the driver's box to the
# load's box is taken.
proc tex_guide_chain {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  set centres {}
  foreach b $boxes {
    lassign $b level x1 y1 x2 y2
    lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  set dist {}
  set prev {}
  set done {}
  set start [tex_nearest_boxes $boxes $from]
  for {set i 0} {$i < $count} {incr i} {
    if {$i in $start} {
      lassign [lindex $centres $i] cx cy
      lappend dist [expr {abs($cx - [lindex $from 0]) + abs($cy - [lindex $from 1])}]
    } else {
      lappend dist inf
    }
    lappend prev -1
    lappend done 0
  }
  # Dijkstra over the joined boxes, few enough for a plain scan
  while {1} {
    set best -1
    set best_dist inf
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $dist $i] ne "inf" &&
          ($best_dist eq "inf" || [lindex $dist $i] < $best_dist)} {
        set best $i
        set best_dist [lindex $dist $i]
      }
    }
    if {$best < 0} {
      break
    }
    lset done $best 1
    lassign [lindex $boxes $best] level bx1 by1 bx2 by2
    lassign [lindex $centres $best] bcx bcy
    for {set j 0} {$j < $count} {incr j} {
      if {[lindex $done $j]} {
        continue
      }
      lassign [lindex $boxes $j] jl jx1 jy1 jx2 jy2
      set touch [expr {$jx1 <= $bx2 && $jx2 >= $bx1 && $jy1 <= $by2 && $jy2 >= $by1}]
      if {!$touch || abs($jl - $level) > 1} {
        continue
      }
      lassign [lindex $centres $j] jcx jcy
      set d [expr {$best_dist + abs($jcx - $bcx) + abs($jcy - $bcy)}]
      if {[lindex $dist $j] eq "inf" || $d < [lindex $dist $j]} {
        lset dist $j $d
        lset prev $j $best
      }
    }
  }
  set end -1
  set end_dist inf
  set finish [tex_nearest_boxes $boxes $to]
  for {set i 0} {$i < $count} {incr i} {
    if {$i in $finish && [lindex $dist $i] ne "inf" &&
        ($end_dist eq "inf" || [lindex $dist $i] < $end_dist)} {
      set end $i
      set end_dist [lindex $dist $i]
    }
  }
  if {$end < 0} {
    return {}
  }
  # The route passes from one box to the next through their overlap: the
  # chain is the pins and the centres of the overlaps, so that each leg
  # of it runs inside one box.
  set path {}
  for {set i $end} {$i >= 0} {set i [lindex $prev $i]} {
    set path [linsert $path 0 $i]
  }
  set chain [list $from]
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $boxes [lindex $path [expr {$k - 1}]]] l ax1 ay1 ax2 ay2
    lassign [lindex $boxes [lindex $path $k]] l bx1 by1 bx2 by2
    lappend chain [list [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2}] \
      [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2}]]
  }
  lappend chain $to
  return $chain
}

proc tex_chain_length {chain} {
  set length 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain [expr {$i - 1}]] x1 y1
    lassign [lindex $chain $i] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# Points every step along the chain, each with its distance from the start
proc tex_chain_points {chain step} {
  set points {}
  set walked 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain [expr {$i - 1}]] x1 y1
    lassign [lindex $chain $i] x2 y2
    # the Manhattan leg: first along x, then along y
    foreach {ax ay bx by} [list $x1 $y1 $x2 $y1 $x2 $y1 $x2 $y2] {
      set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set d 0} {$d < $leg} {incr d $step} {
        set f [expr {double($d) / $leg}]
        lappend points [list [expr {round($ax + $f * ($bx - $ax))}] \
          [expr {round($ay + $f * ($by - $ay))}] [expr {$walked + $d}]]
      }
      set walked [expr {$walked + $leg}]
    }
  }
  return $points
}

# A point where a cell can stand: in the core, on no macro
proc tex_free_point {block macros x y} {
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach m $macros {
    lassign $m x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

proc tex_clock_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ratio 2.0
  set min_length [expr {80 * $dbu}]
  set macros {}
  set halo [expr {round(0.5 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend macros [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
        [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    }
  }
  set fixes {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set buffer [[$driver getInst] getMaster]
    if {![string match BUF* [$buffer getName]]} {
      puts "clock detours: [$net getName] is driven by [$buffer getName], not a tree buffer"
      continue
    }
    set from [$driver getAvgXY]
    set to [$load getAvgXY]
    if {[lindex $from 0] == 0 || [lindex $to 0] == 0} {
      error "clock detours: no location for a pin of [$net getName]"
    }
    set from [lrange $from 1 2]
    set to [lrange $to 1 2]
    set direct [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set chain [tex_guide_chain $net $from $to]
    if {$chain eq ""} {
      puts "clock detours: [$net getName] from $from to $to, [llength [$net getGuides]] guides:"
      foreach guide [$net getGuides] {
        set b [$guide getBox]
        puts "  [[$guide getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
      }
      error "clock detours: no route found in the guides of [$net getName]"
    }
    set length [tex_chain_length $chain]
    if {$length < $min_length || $length < $ratio * $direct} {
      continue
    }
    # The free point of the route nearest its middle
    set half [expr {$length / 2.0}]
    set best ""
    foreach point [tex_chain_points $chain $dbu] {
      lassign $point x y walked
      if {![tex_free_point $block $macros $x $y]} {
        continue
      }
      if {$best eq "" || abs($walked - $half) < abs([lindex $best 2] - $half)} {
        set best $point
      }
    }
    if {$best eq ""} {
      puts [format "clock detours: %s, %.1f um routed for %.1f um, no free point on its route" \
        [$net getName] [expr {$length / double($dbu)}] [expr {$direct / double($dbu)}]]
      continue
    }
    lappend fixes [list $net $load $best $length $direct]
  }
  puts "clock detours: [llength $fixes] of $clock_nets clock nets to buffer"
  if {![llength $fixes]} {
    return
  }
  tex_global_route -start_incremental
  foreach fix $fixes {
    lassign $fix net load point length direct
    lassign $point x y walked
    set name [$net getName]
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    # the name given is a prefix; the command returns the instance
    set made [insert_buffer -buffer_cell [$buffer getName] -load_pins $load_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_detour_]
    set inst [$block findInst [get_full_name $made]]
    if {$inst eq "NULL"} {
      error "clock detours: no buffer on $name"
    }
    # top-28's detour buffer came out a BUFx4 whatever the cell named
    if {[$inst getMaster] ne $buffer} {
      $inst swapMaster $buffer
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts [format "clock detours: %s routed %.1f um for %.1f um between its pins; %s at (%.1f, %.1f), %.1f um along" \
      $name [expr {$length / double($dbu)}] [expr {$direct / double($dbu)}] [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$walked / double($dbu)}]]
  }
  detailed_placement
  tex_global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_detours.rpt
}

