# Figures of a clocked stage: tree, hold buffers, flavours, utilization
#
# Each figure is printed on a line of its own that starts with the stage,
# and appended to the file named by ::tex_figures as well.

proc tex_figure {stage text} {
  set line "$::env(DESIGN_NAME) $stage: $text"
  puts $line
  if {[info exists ::tex_figures]} {
    set file [open $::tex_figures a]
    puts $file $line
    close $file
  }
}

# Register clock latency at each corner: mean, least and most, in ps
proc tex_tree_figures {stage} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  foreach corner [sta::scenes] {
    set times {}
    foreach pin [all_registers -clock_pins] {
      if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
        continue
      }
      set time [tex_clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      tex_figure $stage "$corner no clocked register"
      continue
    }
    set sorted [lsort -real $times]
    tex_figure $stage [format "%s insertion mean %.1f min %.1f max %.1f ps over %d registers" \
      $corner [tex_mean $times] [lindex $sorted 0] [lindex $sorted end] [llength $times]]
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    set skew [sta::redirect_string_end]
    if {[regexp {(-?[\d.]+)\s+setup skew} $skew -> value]} {
      tex_figure $stage "$corner setup skew $value ps"
    }
    sta::redirect_string_begin
    report_clock_skew -hold -scenes $corner -digits 1
    set skew [sta::redirect_string_end]
    if {[regexp {(-?[\d.]+)\s+hold skew} $skew -> value]} {
      tex_figure $stage "$corner hold skew $value ps"
    }
  }
  if {[info exists ::tex_macro_leads]} {
    dict for {name leads} $::tex_macro_leads {
      set text "macro $name lead"
      dict for {corner lead} $leads {
        append text [format " %s %.1f" $corner $lead]
      }
      tex_figure $stage "$text ps"
    }
  }
}

# Worst setup and hold slack, and setup TNS, at each corner
proc tex_slack_figures {stage} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    tex_figure $stage [format "%s WNS %.1f TNS %.1f hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Standard cells by kind: hold buffers are the resizer's hold* instances.
proc tex_cell_figures {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set clock_buffers 0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match *FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match macro_clock_* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  tex_figure $stage [format "%d cells, %.1f um2; SLVT %d (%.1f%% of cells)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
  tex_figure $stage [format "hold buffers %d, %.1f um2 (%.2f%% of cell area); clock buffers %d" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}] $clock_buffers]
  tex_figure $stage [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
}

# Signal wiring inside the reserved M6 bands of the floorplan (tracks.tcl):
# wire points on M6, vias that land on M6 and patches at points on M6
proc tex_reserved_figures {stage} {
  source $::env(TEX_ROOT)/flow/lib/tracks.tcl
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set bands {}
  foreach band [tex_m6_bands [tex_um [[$block getDieArea] yMax]]] {
    lappend bands [lmap value $band {tex_dbu $value}]
  }
  set hits 0
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set found 0
    set layer ""
    set y ""
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set low ""
      if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set y ""
      } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
        set last $y
        set y [lindex [$decoder getPoint] 1]
        if {$layer eq $m6} {
          set low [expr {$last eq "" ? $y : min($last, $y)}]
          set high [expr {$last eq "" ? $y : max($last, $y)}]
        }
      } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        if {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6} {
          set low $y
          set high $y
        }
      } elseif {$code == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        if {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6} {
          set low $y
          set high $y
        }
      } elseif {$code == $::odb::dbWireDecoder_RECT && $layer eq $m6} {
        set low $y
        set high $y
      }
      if {$low eq ""} {
        continue
      }
      foreach band $bands {
        if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
          incr hits
          set found 1
        }
      }
    }
    if {$found} {
      lappend nets [$net getName]
    }
  }
  tex_figure $stage "reserved M6 tracks: [llength $bands] bands, $hits wire points of\
    [llength $nets] signal nets inside [lrange $nets 0 4]"
  return [llength $nets]
}
