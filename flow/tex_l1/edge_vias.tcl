# Via blockages along the macros' edges
#
# A via on the first tracks outside a macro can have a landing pad closer
# to the macro's obstruction than the kit allows, although a plain wire on
# the same track is legal: a VIA23 on the M2 track 27 nm above the south
# banks' north edge puts its M3 pad 13 nm from the obstruction (18
# needed), and a VIA45 on the M5 track 84 nm west of a bank's west edge
# puts its M4 pad 61 nm from it (72 needed beside a wide shape). The
# detailed router left exactly these two kinds at bank 2's north-west
# corner in top-31, top-33 and top-34, through its last thirty passes.
# Each such track gets a blockage on the via's cut layer from the
# obstruction's edge to just inside the via's cut, so that the router
# keeps the via off it; the next track out stays a pitch less 1 nm from
# the blockage, more than the cut spacing. Pin access is left alone: an
# edge's blockage stops pin_margin um short of every pin on that edge.
#
# Distances count from each layer's obstruction, not from the outline:
# the bank's abstract stops 279 nm short of the outline at one end of its
# height (the north edge of banks 0 and 1, the south edge of banks 2 and
# 3), and blockages counted from the outline there (top-35) closed legal
# vias that the router then used anyway.
proc tex_edge_via_blockages {{pin_margin 1.0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($pin_margin * $dbu)}]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  # The kit's default single-cut vias between the signal layers
  set vias {}
  foreach via [$tech getVias] {
    if {![$via isDefault]} {
      continue
    }
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    if {[$bottom getRoutingLevel] < $lowest || [$top getRoutingLevel] > $highest} {
      continue
    }
    set boxes [dict create]
    foreach box [$via getBoxes] {
      dict set boxes [[$box getTechLayer] getName] $box
    }
    if {[dict size $boxes] != 3} {
      continue
    }
    lappend vias [list $via $bottom $top $boxes]
  }
  if {![llength $vias]} {
    error "edge vias: no default vias between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
  }

  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set outline [$inst getBBox]

    # The macro's own obstructions, in the top's coordinates
    set obstructions {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend obstructions [list [$layer getName] {*}[tex_placed_box $inst $box]]
      }
    }

    # Signal pins, in the top's coordinates. The banks' supply pins are
    # M6 grid pins over the whole bank, which in top-35 took the middle of
    # every edge out of the blockages.
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[llength [[$iterm getMTerm] getMPins]] && [$iterm getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    foreach side {north south east west} {
      set horizontal [expr {$side in {north south}}]
      set outward [expr {$side in {north east} ? 1 : -1}]
      if {$horizontal} {
        set from [$outline xMin]
        set to [$outline xMax]
      } else {
        set from [$outline yMin]
        set to [$outline yMax]
      }

      # Each closed layer's edge on this side: the macro's own obstruction,
      # or the top's obstructions along nine tenths of the edge or more (M6
      # over the banks and M7 along the west banks' outer edge,
      # floorplan.tcl)
      set edges [dict create]
      set candidates $obstructions
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend candidates [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach candidate $candidates {
        lassign $candidate name x1 y1 x2 y2
        if {$horizontal} {
          set length [expr {min($x2, $to) - max($x1, $from)}]
          set across [expr {$y1 < [$outline yMax] && $y2 > [$outline yMin]}]
          set edge [expr {$outward > 0 ? $y2 : $y1}]
        } else {
          set length [expr {min($y2, $to) - max($y1, $from)}]
          set across [expr {$x1 < [$outline xMax] && $x2 > [$outline xMin]}]
          set edge [expr {$outward > 0 ? $x2 : $x1}]
        }
        set holds [expr {$across && $length >= 0.9 * ($to - $from)}]
        if {!$holds} {
          continue
        }
        if {![dict exists $edges $name] || ($edge - [dict get $edges $name]) * $outward > 0} {
          dict set edges $name $edge
        }
      }

      # Stretches of the edge that keep pin_margin from its pins
      set side_edge [expr {$horizontal ? ($outward > 0 ? [$outline yMax] : [$outline yMin]) :
        ($outward > 0 ? [$outline xMax] : [$outline xMin])}]
      set gaps {}
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$horizontal} {
          set near [expr {$y1 <= $side_edge + $margin && $y2 >= $side_edge - $margin}]
          set low $x1
          set high $x2
        } else {
          set near [expr {$x1 <= $side_edge + $margin && $x2 >= $side_edge - $margin}]
          set low $y1
          set high $y2
        }
        if {$near} {
          lappend gaps [list [expr {$low - $margin}] [expr {$high + $margin}]]
        }
      }
      set stretches {}
      set start $from
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low > $start} {
          lappend stretches [list $start [expr {min($low, $to)}]]
        }
        set start [expr {max($start, $high)}]
      }
      if {$start < $to} {
        lappend stretches [list $start $to]
      }

      foreach entry $vias {
        lassign $entry via bottom top boxes
        # The via's centre across the edge follows the tracks of its layer
        # that runs along the edge.
        set track_layer $bottom
        if {[$bottom getDirection] ne [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]} {
          set track_layer $top
        }
        set grid [$block findTrackGrid $track_layer]
        if {$grid eq "NULL"} {
          error "edge vias: no tracks on [$track_layer getName]"
        }
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        set cut_layer ""
        dict for {name box} $boxes {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            set cut_layer [$box getTechLayer]
            set cut [tex_half_across $box $horizontal]
          }
        }

        # From each closed pad layer's edge to just inside the cut of the
        # outermost track whose pad breaks that layer's spacing
        foreach layer [list $bottom $top] {
          if {![dict exists $edges [$layer getName]]} {
            continue
          }
          set edge [dict get $edges [$layer getName]]
          set pad [dict get $boxes [$layer getName]]
          set half [tex_half_across $pad $horizontal]
          set along [expr {$horizontal ? [$pad getDX] : [$pad getDY]}]
          set wide [expr {min([$outline getDX], [$outline getDY])}]
          set spacing [$layer getSpacing]
          if {[$layer hasV55SpacingRules]} {
            set spacing [expr {max($spacing, [$layer findV55Spacing $wide $along])}]
          }
          set reach 0
          foreach track $tracks {
            set distance [expr {($track - $edge) * $outward}]
            if {$distance > 0 && $distance < $half + $spacing} {
              set reach [expr {max($reach, $distance - $cut + 1)}]
            }
          }
          if {$reach <= 0} {
            continue
          }
          set outer [expr {$edge + $outward * $reach}]
          foreach stretch $stretches {
            lassign $stretch low high
            if {$horizontal} {
              odb::dbObstruction_create $block $cut_layer $low [expr {min($edge, $outer)}] \
                $high [expr {max($edge, $outer)}]
            } else {
              odb::dbObstruction_create $block $cut_layer [expr {min($edge, $outer)}] $low \
                [expr {max($edge, $outer)}] $high
            }
            incr made
          }
          puts [format "edge vias: %s %s edge, %s within %d nm of the %s obstruction, %d stretches" \
            [$inst getName] $side [$cut_layer getName] $reach [$layer getName] [llength $stretches]]
        }
      }
    }
  }
  if {!$made} {
    error "edge vias: no blockage made"
  }
  puts "edge vias: $made blockages"
}

# A master's box in the top's coordinates, for the orientations that the
# floorplan gives its macros
proc tex_placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
    MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default {error "edge vias: [$inst getName] has orientation [$inst getOrient]"}
  }
  set outline [$inst getBBox]
  return [list [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}] \
    [expr {[$outline xMin] + $x2}] [expr {[$outline yMin] + $y2}]]
}

# Half extent of a via's box across an edge
proc tex_half_across {box horizontal} {
  if {$horizontal} {
    return [expr {max(-[$box yMin], [$box yMax])}]
  }
  return [expr {max(-[$box xMin], [$box xMax])}]
}
