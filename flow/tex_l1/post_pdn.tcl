# tex_l1: M2 rail pads in place of whole M2 rails, then the supply check
#
# pdn.tcl doubles the M1 rails on M2, as the bank's grid does: with M1 rails
# alone the V1 arrays under each M5 strap end on a 2 nm M2 cap, and signal
# V1 vias routed beside them break the deck's V1 corner spacing (V1.S.3).
# At the top, whole M2 rails take one M2 track in every row: the global
# router counted 863,465 M2 resources against 989,305 without them, and
# the horizontal channel's west mouth, where the fill and miss wires pass
# on M2 to M4, no longer routed (top-29). The M2 rails carry no current
# that the M1 rails do not, since the straps come down to both at the same
# points. So each M2 rail is cut back here to a pad under each via stack
# that lands on it, PAD_EXTENSION beyond the stack's M2-M3 via on both
# sides, with a V1 array as wide as that via joining the pad to the M1
# rail. A signal V1 on the rail's track then stands at least the extension
# away from the grid's V1 cuts, where the 2 nm cap let it come within the
# corner spacing.

#
# In the vertical channel each bank pin's net runs on M4 at the pin's own
# height from the bank's edge into the channel. A stack's M3 and M4
# landings on a rail block that track. The bank places its east-edge pins
# on heights that keep one M4 pitch from every landing in both bank rows
# (flow/tex_bank/floorplan.tcl); with pins every 0.288 um, which drift
# across the rails (every 0.27 um), a stack stood in the way of one pin in
# two (top-30), and the nets jogged round them over the channel arm's
# vertical wiring. A stack in the channel that still lies between a bank
# pin at its height and the channel's centre is left out, unless its rail
# segment would keep no other: then the westmost stays, since the arm's
# vertical wiring runs in the channel's east half. Such a rail segment is
# fed through its M1 and M2 from the other strap pair, up to 8 um away,
# which dropped 2.8% in top-31 (454 stacks left out), so the count is
# reported below.

set pad_extension 0.1
# Clearance between a stack's M4 landing and a pin's track, in um: one
# M4 pitch, so that the pin's net need not leave its track beside it.
set pin_clearance 0.048

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]

proc tex_sbox_via {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return $via
}

# One V1 array per cut count, built from the grid's own rail array so that
# cut size, spacing and enclosures stay the ones pdngen chose.
# ORFS sources this hook inside a procedure, so the arrays made here are
# kept in a global of their own.
set rail_via_params {}
array unset ::tex_pad_vias
proc tex_pad_via {block params columns} {
  upvar #0 tex_pad_vias pad_vias
  if {![info exists pad_vias($columns)]} {
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block "tex_rail_pad_v12_$columns"]
    if {$via eq "NULL"} {
      error "post_pdn.tcl: cannot create the V1 array of $columns cuts"
    }
    $via setViaParams $params
    set pad_vias($columns) $via
  }
  return $pad_vias($columns)
}

# The vertical channel: between the west and the east banks
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_x0 {}
set channel_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tex_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
    if {$channel_x0 eq {} || [$box xMax] > $channel_x0} {
      set channel_x0 [$box xMax]
    }
  } else {
    if {$channel_x1 eq {} || [$box xMin] < $channel_x1} {
      set channel_x1 [$box xMin]
    }
  }
}
if {$channel_x0 eq {} || $channel_x1 eq {}} {
  error "post_pdn.tcl: no banks on both sides of the die's centre"
}
set channel_centre [expr {($channel_x0 + $channel_x1) / 2}]

# The banks' M4 pins on the channel's edges, by side: {yMin yMax}
set edge_pins(west) {}
set edge_pins(east) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tex_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set on_m4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4} {
          set on_m4 1
        }
      }
    }
    if {!$on_m4} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] == $channel_x0} {
      lappend edge_pins(west) [list [$pin yMin] [$pin yMax]]
    } elseif {[$pin xMin] == $channel_x1} {
      lappend edge_pins(east) [list [$pin yMin] [$pin yMax]]
    }
  }
}
if {[llength $edge_pins(west)] == 0 || [llength $edge_pins(east)] == 0} {
  error "post_pdn.tcl: no bank M4 pins on the vertical channel's edges"
}
set clearance [tex_dbu $pin_clearance]
proc tex_blocks_pin {pins y0 y1 clearance} {
  foreach pin $pins {
    lassign $pin p0 p1
    if {$y0 < $p1 + $clearance && $y1 > $p0 - $clearance} {
      return 1
    }
  }
  return 0
}

set stacks_left_out 0
set rails_fed_once 0
set rails_removed 0
set arrays_removed 0
set pads 0
set pad_cuts 0
set off_rail 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  # M2 rails by their centre line, the stack vias that land on M2, and the
  # M1-M2 arrays along the rails
  array unset rails
  array unset stack_parts
  set stacks {}
  set rail_arrays {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [tex_sbox_via $sbox]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {$bottom eq $m1 && $top eq $m2} {
          lappend rail_arrays $sbox
          if {$rail_via_params eq {}} {
            set rail_via_params [$via getViaParams]
          }
        } elseif {$bottom eq $m2} {
          lappend stacks $sbox
        }
        if {[$bottom getRoutingLevel] >= 2 && [$top getRoutingLevel] <= 5} {
          set key "[expr {([$sbox xMin] + [$sbox xMax]) / 2}],[expr {([$sbox yMin] + [$sbox yMax]) / 2}]"
          lappend stack_parts($key) $sbox
        }
      } elseif {[$sbox getTechLayer] in [list $m3 $m4]} {
        # pdngen's landing patches of a stack
        set key "[expr {([$sbox xMin] + [$sbox xMax]) / 2}],[expr {([$sbox yMin] + [$sbox yMax]) / 2}]"
        lappend stack_parts($key) $sbox
      } elseif {[$sbox getTechLayer] eq $m2 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        lappend rails($centre_y) [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax] $swire $sbox]
      }
    }
  }
  if {$rail_via_params eq {}} {
    error "post_pdn.tcl: no M1-M2 rail arrays on $name; the grid has changed"
  }
  set cut_x [$rail_via_params getXCutSize]
  set cut_pitch [expr {$cut_x + [$rail_via_params getXCutSpacing]}]
  set extension [tex_dbu $pad_extension]

  # Stacks in the vertical channel, by rail segment; those in the way of
  # a bank pin's track are left out, unless none of their segment's would
  # stay.
  array unset segment_stacks
  foreach stack $stacks {
    set x [expr {([$stack xMin] + [$stack xMax]) / 2}]
    if {$x <= $channel_x0 || $x >= $channel_x1} {
      continue
    }
    set y [expr {([$stack yMin] + [$stack yMax]) / 2}]
    if {![info exists stack_parts($x,$y)]} {
      error "post_pdn.tcl: the stack at $x $y has no parts"
    }
    lappend segment_stacks($y) [list $x $stack]
  }
  set left_out {}
  foreach y [array names segment_stacks] {
    set kept {}
    set dropped {}
    foreach entry [lsort -integer -index 0 $segment_stacks($y)] {
      lassign $entry x stack
      set y0 {}
      set y1 {}
      foreach part $stack_parts($x,$y) {
        set y0 [expr {$y0 eq {} ? [$part yMin] : min($y0, [$part yMin])}]
        set y1 [expr {$y1 eq {} ? [$part yMax] : max($y1, [$part yMax])}]
      }
      set side [expr {$x < $channel_centre ? "west" : "east"}]
      if {[tex_blocks_pin $edge_pins($side) $y0 $y1 $clearance]} {
        lappend dropped $entry
      } else {
        lappend kept $entry
      }
    }
    if {[llength $kept] == 0} {
      set dropped [lrange $dropped 1 end]
      incr rails_fed_once
    }
    foreach entry $dropped {
      lassign $entry x stack
      lappend left_out $stack
      foreach part $stack_parts($x,$y) {
        odb::dbSBox_destroy $part
      }
      incr stacks_left_out
    }
  }
  set stacks [lmap stack $stacks {
    if {[lsearch -exact $left_out $stack] >= 0} continue
    set stack
  }]

  # A pad for each stack via that sits on an M2 rail
  set new_pads {}
  foreach stack $stacks {
    set box $stack
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rail {}
    if {[info exists rails($centre_y)]} {
      foreach segment $rails($centre_y) {
        lassign $segment x0 x1
        if {$x0 <= [$box xMin] && [$box xMax] <= $x1} {
          set rail $segment
        }
      }
    }
    if {$rail eq {}} {
      incr off_rail
      continue
    }
    lassign $rail x0 x1 rail_y y1 swire
    set pad_x0 [expr {max($x0, [$box xMin] - $extension)}]
    set pad_x1 [expr {min($x1, [$box xMax] + $extension)}]
    set columns [expr {([$box xMax] - [$box xMin] - 2 * [$rail_via_params getXBottomEnclosure] \
      + [$rail_via_params getXCutSpacing]) / $cut_pitch}]
    if {$columns < 1} {
      error "post_pdn.tcl: the stack via at [$box xMin] [$box yMin] takes no V1 cut"
    }
    lappend new_pads [list $swire $pad_x0 $rail_y $pad_x1 $y1 $columns \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($rail_y + $y1) / 2}]]
  }

  foreach sbox $rail_arrays {
    odb::dbSBox_destroy $sbox
    incr arrays_removed
  }
  foreach y [array names rails] {
    foreach segment $rails($y) {
      odb::dbSBox_destroy [lindex $segment 5]
      incr rails_removed
    }
  }
  foreach pad $new_pads {
    lassign $pad swire px0 py0 px1 py1 columns cx cy
    odb::dbSBox_create $swire $m2 $px0 $py0 $px1 $py1 FOLLOWPIN
    odb::dbSBox_create $swire [tex_pad_via $block $rail_via_params $columns] $cx $cy FOLLOWPIN
    incr pads
    incr pad_cuts $columns
  }
}
if {$pads == 0} {
  error "post_pdn.tcl: no M2 rail pads made; the grid has changed"
}
puts "post_pdn.tcl: $rails_removed M2 rails and $arrays_removed V1 rail arrays replaced by\
  $pads M2 pads of [format %.3f $pad_extension] um beyond their stack vias ($pad_cuts V1 cuts);\
  $off_rail stack vias on M2 stand off the rails"
puts "post_pdn.tcl: $stacks_left_out stacks in the vertical channel left out beside bank pins;\
  $rails_fed_once rail segments there keep the westmost stack though it stands beside a pin"

# M7 along each bank's pin edge
# The banks close M1 to M6 to the top, and their pins stand on M4 at the
# edge that faces the vertical channel. The routing cell that holds such a
# pin lies almost wholly inside the bank (east banks: x 176.70 to 177.27
# um against the edge at 176.598), and the global router took about 100
# nets a bank from there up through M5 and M6 to M7 over the bank (guides
# of top-32); detailed routing must then drop onto the pin through the
# closed M6, and 5 nets were left shorted there (18 M6 shorts). With M7
# closed over a band of 1.4 um inside each bank's pin edge, a trial global
# route of top-32's tree database (runs/top.rst, top-33) ended with
# no overflow and took every such net west on M4 into the channel: no
# guide on M5 to M7 in the east banks' pin column. The band is made after
# the grid, round its M7 straps (with the layer's spacing), since a
# blockage over a strap only makes markers.
set m7_band 1.4
set m7 [$tech findLayer M7]
set m7_spacing [$m7 getSpacing]
set m7_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
        lappend m7_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set band_boxes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tex_bank"} {
    continue
  }
  set outline [$inst getBBox]
  set centre [expr {([$outline xMin] + [$outline xMax]) / 2}]
  if {$centre < ([$die xMin] + [$die xMax]) / 2} {
    set pieces [list [list [expr {[$outline xMax] - [tex_dbu $m7_band]}] [$outline xMax]]]
  } else {
    set pieces [list [list [$outline xMin] [expr {[$outline xMin] + [tex_dbu $m7_band]}]]]
  }
  foreach strap $m7_straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 <= [$outline yMin] || $sy0 >= [$outline yMax]} {
      continue
    }
    set cut_low [expr {$sx0 - $m7_spacing}]
    set cut_high [expr {$sx1 + $m7_spacing}]
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $piece
        continue
      }
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece low high
    odb::dbObstruction_create $block $m7 $low [$outline yMin] $high [$outline yMax]
    incr band_boxes
  }
}
if {$band_boxes < 4} {
  error "post_pdn.tcl: M7 bands along the banks' pin edges: $band_boxes boxes, at least 4 expected"
}
puts "post_pdn.tcl: M7 closed over $band_boxes boxes along the banks' pin edges ([format %.1f $m7_band] um, round the straps)"

source $::env(TEX_ROOT)/flow/tex_l1/edge_vias.tcl
tex_edge_via_blockages

source $::env(TEX_ROOT)/flow/lib/check_grid.tcl
