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

set pad_extension 0.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]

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

source $::env(TEX_ROOT)/flow/lib/check_grid.tcl
