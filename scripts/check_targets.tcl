# Layout targets that the sign-off tool does not measure, on the final
# databases of both levels: SLVT share, hold buffers, utilization, the
# bank's aspect ratio, pin sides and reserved M6 tracks, the top's channels
# and its M6 over the banks, and the clock at the banks' clk pins.
#
#   openroad -exit -no_init -threads 2 scripts/check_targets.tcl
#
# openroad takes no script arguments, so the inputs come from the
# environment (defaults in brackets, relative to the repository):
#   TARGETS_BANK_DB    the bank's database [build/flow/tex_bank/.../6_final.odb]
#   TARGETS_TOP_DB     the top's database [build/flow/tex_l1/.../6_final.odb]
#   TARGETS_TOP_SPEF   the top's parasitics [6_final.spef beside TARGETS_TOP_DB]
#   TARGETS_TOP_SDC    the top's constraints [constraints/tex_l1.sdc]
#   TARGETS_BANK_VIEWS folder of tex_bank_slow.lib and tex_bank_fast.lib
#                      [the folder of TARGETS_BANK_DB]
#   TARGETS_SLOW_LIBS, TARGETS_FAST_LIBS  the cells' Liberty of each corner
#                      [the platform's WC and BC NLDM lists, asked of ORFS]
#   TARGETS_SETTINGS   a file of limits and M6 track settings that override
#                      the defaults below (make syntax, as config.mk): the
#                      TARGET_* limits, and TEX_M6_ORIGIN, TEX_M6_PITCH,
#                      TEX_M6_PERIOD, TEX_M6_FIRST_RESERVED and
#                      TEX_M6_LAST_RESERVED for the plan of tracks.tcl
#   TARGETS_PARTS      which parts run [bank top clock]
#   TARGETS_MODES      the SDC modes of the clock part [func mbist shift]
#   TARGETS_THREADS    threads of each session [2]
#   OPENROAD, FLOW_HOME
#
# The script runs each part in an openroad session of its own (one
# database a session, and one SDC mode a session), prints every figure as
#   TARGET name value limit PASS|FAIL
# and every other failure as a line that starts with FAIL, and exits
# non-zero on any failure. A figure that cannot be measured (missing file,
# missing layer, unrouted database, no bank instances, unparsable input)
# is printed with the value n/a and fails.
#
# Rules, for the figures to be read right:
# - Standard cells are the instances of CORE masters other than fillers and
#   decaps (LEF CLASS CORE SPACER) and taps (CORE WELLTAP); SLVT cells are
#   those whose master ends in _ASAP7_75t_SL.
# - Hold buffers are the instances that the resizer's repair_timing -hold
#   inserts. RepairHold names each one with makeUniqueInstName("hold"),
#   which writes the prefix hold and a counter ("%s%d", or "%s_%d" in its
#   underscore form), so an instance whose name (after any hierarchy)
#   matches ^hold_?[0-9]+$ is a hold buffer. Their area is taken
#   over the standard cells' area.
# - Utilization is the area of every instance but fillers and decaps
#   (standard cells, taps, end caps and macros) over the core area. At the
#   top the four banks and the two register files are macros, so the
#   figure counts them; the share of the core outside the macros that the
#   top's cells fill is printed beside it.
# - Pin sides concern the bank's signal pins; its power pins are the M6
#   grid pins over the whole bank.
# - Reserved M6 tracks are tex_m6_bands of flow/lib/tracks.tcl over the
#   bank's height. A signal net's wire, via landing or special wire on M6
#   that overlaps a band counts.
# - Over the banks the top's M6 shapes of signal nets all fail. Those of
#   power nets fail unless they lie inside the bank's own M6 pin of the
#   same net (the landing of the top's M7 straps on the bank's pins).
# - Clock arrival is the latest rising arrival of clk (propagated, with the
#   SDC's derates) at each bank's clk pin; each bank must lie within the
#   spread limit of the earliest one.
# - Clock-pin slew is checked where the SDC, as read in each mode, sets
#   set_max_transition with -clock_path, or on a clock object without
#   -data_path (which SDC applies to the clock path too).

set script [file normalize [info script]]
set tex_root [file dirname [file dirname $script]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc repo_path {path} {
  return [file normalize [file join $::tex_root $path]]
}

set ::failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc note {text} {
  puts "      $text"
}
proc target {name value limit ok} {
  puts "TARGET $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} {
    incr ::failures
  }
}
# Figures that cannot be measured, with the reason
proc cannot {names limits reason} {
  fail $reason
  foreach name $names limit $limits {
    target $name n/a $limit 0
  }
}
proc finish {label} {
  puts "check_targets $label: $::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}
proc pct {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Settings
# Defaults from the specification; a settings file may override any of
# them, and the M6 track plan of tracks.tcl too. A name that is not known
# here, or a value that is not a number, fails.
set ::limits [dict create \
  TARGET_SLVT_MAX_PCT 25 \
  TARGET_HOLD_AREA_MAX_PCT 10 \
  TARGET_BANK_UTIL_MAX_PCT 70 \
  TARGET_TOP_UTIL_MAX_PCT 70 \
  TARGET_BANK_UTIL_PLAN_PCT 52 \
  TARGET_ASPECT_MAX 1.3 \
  TARGET_CHANNEL_MAX_UM 12 \
  TARGET_CLOCK_SPREAD_MAX_PS 20]
set ::track_settings [dict create \
  TEX_M6_ORIGIN tex_m6_origin \
  TEX_M6_PITCH tex_m6_pitch \
  TEX_M6_PERIOD tex_m6_period \
  TEX_M6_FIRST_RESERVED tex_m6_first_reserved \
  TEX_M6_LAST_RESERVED tex_m6_last_reserved]
set ::track_overrides [dict create]

proc read_settings {path} {
  if {![file readable $path]} {
    fail "cannot read the settings file $path"
    finish settings
  }
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      fail "$path line $number is not a setting: $line"
      continue
    }
    if {![string is double -strict $value]} {
      fail "$path line $number: $name is not a number: $value"
    } elseif {[dict exists $::limits $name]} {
      dict set ::limits $name $value
      if {[env_or TARGETS_PART ""] eq ""} {
        puts "settings: $name = $value (from $path)"
      }
    } elseif {[dict exists $::track_settings $name]} {
      dict set ::track_overrides $name $value
      if {[env_or TARGETS_PART ""] eq ""} {
        puts "settings: $name = $value (from $path)"
      }
    } else {
      fail "$path line $number: unknown setting $name"
    }
  }
  close $file
}
if {[env_or TARGETS_SETTINGS ""] ne ""} {
  read_settings $::env(TARGETS_SETTINGS)
  # A settings file with a bad line stops the check before any part runs.
  if {$::failures} {
    finish settings
  }
}
proc limit {name} {
  return [dict get $::limits $name]
}

# The M6 track plan, with the settings' overrides
proc load_tracks {} {
  source $::tex_root/flow/lib/tracks.tcl
  dict for {name value} $::track_overrides {
    set ::[dict get $::track_settings $name] $value
  }
}

set bank_results [file join $tex_root build/flow/tex_bank/results/asap7/tex_bank/base]
set top_results [file join $tex_root build/flow/tex_l1/results/asap7/tex_l1/base]
set bank_db [env_or TARGETS_BANK_DB $bank_results/6_final.odb]
set top_db [env_or TARGETS_TOP_DB $top_results/6_final.odb]
set top_spef [env_or TARGETS_TOP_SPEF [file join [file dirname $top_db] 6_final.spef]]
set top_sdc [env_or TARGETS_TOP_SDC [repo_path constraints/tex_l1.sdc]]
set bank_views [env_or TARGETS_BANK_VIEWS [file dirname $bank_db]]
set bank_master tex_bank

# Database helpers

proc read_database {path design} {
  if {![file isfile $path] || ![file readable $path]} {
    return "missing database $path"
  }
  if {[catch {read_db $path} message]} {
    return "cannot read $path: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    return "$path holds no block"
  }
  if {[$block getName] ne $design} {
    return "$path holds [$block getName], not $design"
  }
  return ""
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}
proc um {value} {
  return [expr {$value / double([dbu])}]
}
proc um2 {value} {
  return [expr {$value / double([dbu]) / double([dbu])}]
}
proc box_um {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [um [lindex $box 0]] [um [lindex $box 1]] \
    [um [lindex $box 2]] [um [lindex $box 3]]]
}

proc find_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    return ""
  }
  return $layer
}

# Standard cells, SLVT cells, hold buffers and utilization of the loaded
# level. Returns a dict of the counts and areas (um2).
proc cell_figures {} {
  set block [ord::get_db_block]
  set figures [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0 \
    hold_like 0 macros 0 macro_area 0.0 other_area 0.0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $size}]
      continue
    }
    if {$type eq "CORE_SPACER"} {
      dict incr figures fill
      continue
    }
    if {![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
      # taps, end caps and other physical cells count for utilization only
      dict set figures other_area [expr {[dict get $figures other_area] + $size}]
      continue
    }
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
    }
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^hold_?[0-9]+$} $leaf]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $size}]
    } elseif {[string match hold* $leaf]} {
      dict incr figures hold_like
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [um2 [expr {double([$core dx]) * [$core dy]}]]
  return $figures
}

# The bank's utilization counts its macros, as its floorplan target does.
# The top's counts its own cells over the core outside the banks and
# register files, since the macros alone fill 74% of its core.
proc report_cells {level figures util_limit plan {outside_macros 0}} {
  set cells [dict get $figures cells]
  if {$cells == 0} {
    cannot [list $level.slvt_cells_pct $level.hold_buffer_area_pct] \
      [list [limit TARGET_SLVT_MAX_PCT] [limit TARGET_HOLD_AREA_MAX_PCT]] \
      "$level: the database has no standard cells"
  } else {
    set slvt [pct [dict get $figures slvt] $cells]
    note [format "%s: %d SLVT of %d standard cells" $level [dict get $figures slvt] $cells]
    target $level.slvt_cells_pct [format %.2f $slvt] [limit TARGET_SLVT_MAX_PCT] \
      [expr {$slvt <= [limit TARGET_SLVT_MAX_PCT]}]
    set hold [pct [dict get $figures hold_area] [dict get $figures area]]
    note [format "%s: %d hold buffers (^hold_?\[0-9\]+\$), %.2f of %.2f um2 of standard cells" \
      $level [dict get $figures hold] [dict get $figures hold_area] [dict get $figures area]]
    if {[dict get $figures hold_like]} {
      note "$level: [dict get $figures hold_like] other instances start with hold and are not counted"
    }
    target $level.hold_buffer_area_pct [format %.2f $hold] [limit TARGET_HOLD_AREA_MAX_PCT] \
      [expr {$hold < [limit TARGET_HOLD_AREA_MAX_PCT]}]
  }
  if {$outside_macros} {
    set used [expr {[dict get $figures area] + [dict get $figures other_area]}]
    set utilization [pct $used [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]]
  } else {
    set used [expr {[dict get $figures area] + [dict get $figures other_area] + [dict get $figures macro_area]}]
    set utilization [pct $used [dict get $figures core_area]]
  }
  note [format "%s: %.1f um2 of cells, taps and %d macros (%.1f um2) in a core of %.1f um2" \
    $level $used [dict get $figures macros] [dict get $figures macro_area] [dict get $figures core_area]]
  if {$plan ne ""} {
    note "$level: the floorplan's target is $plan%, held at placement by scripts/check_floorplan.tcl"
  }
  target $level.utilization_pct [format %.2f $utilization] $util_limit \
    [expr {$utilization <= $util_limit}]
}

# Routed shapes of a net on a layer, as {xlo ylo xhi yhi} in DBU: wire
# segments, the layer's part of vias, and special wires.
proc via_boxes {via x y layer} {
  set boxes {}
  if {$via eq "NULL" || $via eq ""} {
    return $boxes
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc wire_shapes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend boxes {*}[via_boxes $via $x $y $layer]
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y $layer]
      } elseif {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  return [expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] &&
                [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}]
}
proc inside {a b} {
  return [expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2] &&
                [lindex $a 1] >= [lindex $b 1] && [lindex $a 3] <= [lindex $b 3]}]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Signal nets with two or more pins and no routed wire. A level whose
# figures need routing fails on any.
proc unrouted_nets {} {
  set connected 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_supply $net]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr connected
    set wire [$net getWire]
    if {($wire eq "NULL" || $wire eq "") && [llength [$net getSWires]] == 0} {
      lappend missing [$net getName]
    }
  }
  return [list $connected $missing]
}

proc routed {level} {
  lassign [unrouted_nets] connected missing
  if {$connected == 0} {
    fail "$level: no connected signal nets in the database"
    return 0
  }
  if {[llength $missing]} {
    fail "$level: [llength $missing] of $connected connected signal nets have no routed wire\
      ([lrange $missing 0 2] ...); the figures on wires need a routed database"
    return 0
  }
  note "$level: all $connected connected signal nets are routed"
  return 1
}

# Part: the bank

proc part_bank {} {
  set level tex_bank
  set problem [read_database $::bank_db $level]
  if {$problem ne ""} {
    cannot [list $level.slvt_cells_pct $level.hold_buffer_area_pct $level.utilization_pct \
      $level.aspect_ratio $level.pins_off_east_south $level.reserved_m6_signal_shapes] \
      [list [limit TARGET_SLVT_MAX_PCT] [limit TARGET_HOLD_AREA_MAX_PCT] [limit TARGET_BANK_UTIL_MAX_PCT] \
        [limit TARGET_ASPECT_MAX] 0 0] "$level: $problem"
    return
  }
  puts "check_targets: $level from $::bank_db"
  set block [ord::get_db_block]
  report_cells $level [cell_figures] [limit TARGET_BANK_UTIL_MAX_PCT] [limit TARGET_BANK_UTIL_PLAN_PCT]

  # Aspect ratio of the outline
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {$width <= 0 || $height <= 0} {
    cannot [list $level.aspect_ratio] [list [limit TARGET_ASPECT_MAX]] "$level: empty die area"
  } else {
    set aspect [expr {max($width, $height) / min($width, $height)}]
    note [format "%s: die %.3f x %.3f um" $level $width $height]
    target $level.aspect_ratio [format %.3f $aspect] [limit TARGET_ASPECT_MAX] \
      [expr {$aspect <= [limit TARGET_ASPECT_MAX]}]
  }

  # Pin sides: every signal pin touches the east or the south edge (R0)
  set stray {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend stray "[$bterm getName](no pin)"
      continue
    }
    foreach pin $pins {
      set boxes [$pin getBoxes]
      if {![llength $boxes] || [$pin getPlacementStatus] in {NONE UNPLACED}} {
        lappend stray "[$bterm getName](unplaced)"
        continue
      }
      foreach box $boxes {
        if {[$box xMax] != [$die xMax] && [$box yMin] != [$die yMin]} {
          lappend stray "[$bterm getName]"
        }
      }
    }
  }
  set stray [lsort -unique $stray]
  if {$signal_pins == 0} {
    cannot [list $level.pins_off_east_south] 0 "$level: no signal pins in the database"
  } else {
    note "$level: $signal_pins signal pins, [llength $stray] off the east and south edges [lrange $stray 0 4]"
    target $level.pins_off_east_south [llength $stray] 0 [expr {[llength $stray] == 0}]
  }

  # Reserved M6 tracks
  set m6 [find_layer M6]
  if {$m6 eq ""} {
    cannot [list $level.reserved_m6_signal_shapes] 0 "$level: the technology has no layer M6"
    return
  }
  if {[catch {load_tracks} message]} {
    cannot [list $level.reserved_m6_signal_shapes] 0 "$level: cannot read flow/lib/tracks.tcl: $message"
    return
  }
  set bands {}
  foreach band [tex_m6_bands $height] {
    lassign $band low high
    lappend bands [list [$die xMin] [expr {[$die yMin] + [tex_dbu $low]}] \
      [$die xMax] [expr {[$die yMin] + [tex_dbu $high]}]]
  }
  if {![llength $bands]} {
    cannot [list $level.reserved_m6_signal_shapes] 0 "$level: tex_m6_bands gives no band for a height of $height um"
    return
  }
  note [format "%s: %d reserved M6 bands (tracks %d to %d of every %d, first %.3f to %.3f um)" \
    $level [llength $bands] $::tex_m6_first_reserved $::tex_m6_last_reserved $::tex_m6_period \
    [um [lindex $bands 0 1]] [um [lindex $bands 0 3]]]
  set is_routed [routed $level]
  set hits 0
  set nets {}
  foreach net [$block getNets] {
    if {[is_supply $net]} {
      continue
    }
    set found 0
    foreach shape [wire_shapes $net $m6] {
      foreach band $bands {
        if {[overlaps $shape $band]} {
          incr hits
          set found 1
          if {$hits <= 5} {
            note "$level: [$net getName] M6 shape [box_um $shape] in a reserved band"
          }
          break
        }
      }
    }
    if {$found} {
      lappend nets [$net getName]
    }
  }
  note "$level: $hits signal M6 shapes of [llength $nets] nets in the reserved bands [lrange $nets 0 4]"
  if {$is_routed} {
    target $level.reserved_m6_signal_shapes $hits 0 [expr {$hits == 0}]
  } else {
    target $level.reserved_m6_signal_shapes n/a 0 0
  }
}

# Part: the top

proc part_top {} {
  set level tex_l1
  set channel [limit TARGET_CHANNEL_MAX_UM]
  set channel_names [list $level.channel_vertical_north_um $level.channel_vertical_south_um \
    $level.channel_horizontal_west_um $level.channel_horizontal_east_um]
  set m6_names [list $level.m6_signal_shapes_over_banks $level.m6_supply_shapes_over_banks]
  set problem [read_database $::top_db $level]
  if {$problem ne ""} {
    cannot [concat [list $level.slvt_cells_pct $level.hold_buffer_area_pct $level.utilization_pct] \
      $channel_names $m6_names] \
      [list [limit TARGET_SLVT_MAX_PCT] [limit TARGET_HOLD_AREA_MAX_PCT] [limit TARGET_TOP_UTIL_MAX_PCT] \
        $channel $channel $channel $channel 0 0] "$level: $problem"
    return
  }
  puts "check_targets: $level from $::top_db"
  set block [ord::get_db_block]
  set figures [cell_figures]
  report_cells $level $figures [limit TARGET_TOP_UTIL_MAX_PCT] "" 1
  set free [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]
  if {$free > 0} {
    note [format "%s: standard cells, taps and end caps fill %.1f%% of the core outside the macros" \
      $level [pct [expr {[dict get $figures area] + [dict get $figures other_area]}] $free]]
  }

  # Bank instances
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      set box [$inst getBBox]
      lappend banks [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$inst getOrient] $inst]
    }
  }
  if {[llength $banks] != 4} {
    cannot [concat $channel_names $m6_names] [list $channel $channel $channel $channel 0 0] \
      "$level: [llength $banks] instances of $::bank_master, 4 expected"
    return
  }
  foreach bank $banks {
    note "$level: [lindex $bank 0] [lindex $bank 2] at [box_um [lindex $bank 1]]"
  }

  # Channels: the two banks with the higher centres form the north row, and
  # in each row the one with the lower centre is the west bank.
  proc centre {bank axis} {
    set box [lindex $bank 1]
    return [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2.0}]
  }
  set by_y [lsort -command {apply {{a b} {expr {[centre $a 1] < [centre $b 1] ? -1 : 1}}}} $banks]
  set south [lsort -command {apply {{a b} {expr {[centre $a 0] < [centre $b 0] ? -1 : 1}}}} [lrange $by_y 0 1]]
  set north [lsort -command {apply {{a b} {expr {[centre $a 0] < [centre $b 0] ? -1 : 1}}}} [lrange $by_y 2 3]]
  lassign $north nw ne
  lassign $south sw se
  set array_ok 1
  foreach {a b axis} [list $nw $ne 1 $sw $se 1 $nw $sw 0 $ne $se 0] {
    # banks of one row overlap in y, banks of one column in x
    set lo [expr {max([lindex $a 1 $axis], [lindex $b 1 $axis])}]
    set hi [expr {min([lindex $a 1 [expr {$axis + 2}]], [lindex $b 1 [expr {$axis + 2}]])}]
    if {$hi <= $lo} {
      set array_ok 0
    }
  }
  if {!$array_ok} {
    cannot $channel_names [list $channel $channel $channel $channel] \
      "$level: the banks do not stand in a 2 x 2 array"
  } else {
    # each gap from the west (south) bank's far edge to the east (north)
    # bank's near edge
    foreach name $channel_names {a a_edge b b_edge} [list \
        [lindex $nw 1] 2 [lindex $ne 1] 0 [lindex $sw 1] 2 [lindex $se 1] 0 \
        [lindex $sw 1] 3 [lindex $nw 1] 1 [lindex $se 1] 3 [lindex $ne 1] 1] {
      set gap [um [expr {[lindex $b $b_edge] - [lindex $a $a_edge]}]]
      if {$gap < 0} {
        fail "$level: $name: the banks overlap by [format %.3f [expr {-$gap}]] um"
      }
      target $name [format %.3f $gap] $channel [expr {$gap >= 0 && $gap <= $channel}]
    }
  }

  # M6 over the banks
  set m6 [find_layer M6]
  if {$m6 eq ""} {
    cannot $m6_names {0 0} "$level: the technology has no layer M6"
    return
  }
  set is_routed [routed $level]

  # The banks' own M6 pins, per net, in the top's coordinates
  set own [dict create]
  foreach bank $banks {
    lassign $bank name box orient inst
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    lassign $box x0 y0
    if {$orient ni {R0 MX MY R180}} {
      fail "$level: $name stands in $orient; only R0, MX, MY and R180 are handled"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m6} {
            continue
          }
          set xl [$geometry xMin]
          set xh [$geometry xMax]
          set yl [$geometry yMin]
          set yh [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$w - $xh}] [expr {$w - $xl}]] xl xh
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$h - $yh}] [expr {$h - $yl}]] yl yh
          }
          dict lappend own [[$iterm getNet] getName] \
            [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
        }
      }
    }
  }

  set signal_hits 0
  set signal_nets {}
  set supply_hits 0
  set supply [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set is_supply [is_supply $net]
    foreach shape [wire_shapes $net $m6] {
      foreach bank $banks {
        if {![overlaps $shape [lindex $bank 1]]} {
          continue
        }
        if {!$is_supply} {
          incr signal_hits
          if {$signal_hits <= 5} {
            note "$level: signal net $name M6 shape [box_um $shape] over [lindex $bank 0]"
          }
          if {$name ni $signal_nets} {
            lappend signal_nets $name
          }
          break
        }
        set on_pin 0
        if {[dict exists $own $name]} {
          foreach pin [dict get $own $name] {
            if {[inside $shape $pin]} {
              set on_pin 1
              break
            }
          }
        }
        dict incr supply "$name [expr {$on_pin ? "own" : "other"}]"
        if {!$on_pin} {
          incr supply_hits
          if {$supply_hits <= 5} {
            note "$level: special net $name M6 shape [box_um $shape] over [lindex $bank 0], not on the bank's own pin"
          }
        }
        break
      }
    }
  }
  note "$level: $signal_hits signal M6 shapes over the banks, of [llength $signal_nets] nets [lrange $signal_nets 0 4]"
  if {$is_routed} {
    target $level.m6_signal_shapes_over_banks $signal_hits 0 [expr {$signal_hits == 0}]
  } else {
    target $level.m6_signal_shapes_over_banks n/a 0 0
  }
  # Special nets, listed on their own
  set names [lsort -unique [lmap key [dict keys $supply] {lindex $key 0}]]
  if {![llength $names]} {
    note "$level: special nets: no M6 shape over the banks"
  }
  foreach name $names {
    set mine [expr {[dict exists $supply "$name own"] ? [dict get $supply "$name own"] : 0}]
    set other [expr {[dict exists $supply "$name other"] ? [dict get $supply "$name other"] : 0}]
    note "$level: special net $name: [expr {$mine + $other}] M6 shapes over the banks,\
      $mine on the banks' own M6 pins, $other elsewhere"
  }
  target $level.m6_supply_shapes_over_banks $supply_hits 0 [expr {$supply_hits == 0}]
}

# Part: the clock at the banks' clk pins, one SDC mode

# The SDC's slew limits as it is read: each call of set_max_transition is
# recorded with its evaluated value and objects before it is applied.
set ::slew_limits {}
proc record_max_transition {args} {
  set call $args
  uplevel 1 [list ::targets_set_max_transition {*}$args]
  sta::parse_key_args set_max_transition call keys {} flags {-clock_path -data_path -rise -fall}
  lassign $call value objects
  sta::parse_clk_cell_port_args $objects clks cells ports
  set rf both
  if {[info exists flags(-rise)] && ![info exists flags(-fall)]} {
    set rf rise
  } elseif {[info exists flags(-fall)] && ![info exists flags(-rise)]} {
    set rf fall
  }
  set clock_path [expr {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]}]
  foreach clk $clks {
    lappend ::slew_limits [list [sta::get_name $clk] $value $rf $clock_path]
  }
  if {[llength $cells] || [llength $ports]} {
    lappend ::slew_limits [list "" $value $rf 0]
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Commands of a Tcl script, each with its line and its words (raw, as
# written), descending into braced words (the bodies of if, foreach and
# the like). A script that does not parse fails; a braced word that does
# not parse as a script is data and is left alone.
proc script_commands {text first_line source {nested 0}} {
  set commands {}
  set command ""
  set start $first_line
  set number [expr {$first_line - 1}]
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      set start $number
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\\n$} $command]} {
      continue
    }
    # Backslash-newline and the blanks after it are one blank, even in braces.
    set original $command
    set cursor 0
    regsub -all {\\\n\s*} $command " " command
    foreach part [split_semicolons $command] {
      set words [tcl_words $part]
      if {$words eq "-"} {
        if {$nested} {
          return -code error "data"
        }
        error "$source line $start does not parse as a command"
      }
      if {![llength $words]} {
        continue
      }
      # the line of each word, found in the text as written
      set lines {}
      foreach word $words {
        set key [lindex [split $word "\n"] 0]
        set position [string first $key $original $cursor]
        if {$position < 0} {
          lappend lines [lindex [concat $start $lines] end]
          continue
        }
        lappend lines [expr {$start + [regexp -all "\n" [string range $original 0 $position]]}]
        set cursor [expr {$position + [string length $key]}]
      }
      lappend commands [list [lindex $lines 0] $words]
      foreach word [lrange $words 1 end] line [lrange $lines 1 end] {
        if {[string index $word 0] eq "\{" && [string index $word end] eq "\}" &&
            [regexp {\s} $word]} {
          if {![catch {script_commands [string range $word 1 end-1] $line $source 1} inner]} {
            lappend commands {*}$inner
          }
        }
      }
    }
    set command ""
  }
  if {$command ne ""} {
    if {$nested} {
      return -code error "data"
    }
    error "$source from line $start: unbalanced braces, brackets or quotes"
  }
  return $commands
}

# The words of one command, raw: each ends at a blank where the text so
# far is complete. Returns - if the command does not split into words.
proc tcl_words {command} {
  set words {}
  set current ""
  foreach piece [regexp -all -inline {\S+|\s+} $command] {
    if {$current eq "" && [string is space $piece]} {
      continue
    }
    append current $piece
    if {![string is space $piece] && [info complete $current] &&
        ![regexp {(^|[^\\])(\\\\)*\\$} $current]} {
      if {[string index $current 0] eq "#" && ![llength $words]} {
        return {}
      }
      lappend words $current
      set current ""
    }
  }
  if {$current ne ""} {
    return -
  }
  return $words
}

# The value of a raw word, where it is literal
proc word_value {word} {
  if {[string index $word 0] eq "\{" && [string index $word end] eq "\}"} {
    return [string range $word 1 end-1]
  }
  if {[string index $word 0] eq "\"" && [string index $word end] eq "\""} {
    return [string range $word 1 end-1]
  }
  return $word
}

# A command line split at semicolons that stand outside braces, brackets
# and quotes
proc split_semicolons {command} {
  set parts {}
  set current ""
  foreach piece [split $command ";"] {
    append current $piece
    if {[info complete $current]} {
      lappend parts $current
      set current ""
    } else {
      append current ";"
    }
  }
  if {$current ne ""} {
    lappend parts $current
  }
  return $parts
}

# The set_max_transition commands of the SDC and of the files it sources
# by a literal path, as {file line command clock_path}
proc sdc_slew_commands {path {depth 0}} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  set found {}
  foreach entry [script_commands [read_text $path] 1 $path] {
    lassign $entry line words
    set name [word_value [lindex $words 0]]
    set values [lmap word [lrange $words 1 end] {word_value $word}]
    if {[regexp {^(::)?(sta::)?set_max_transition$} $name]} {
      set clock_path [expr {"-clock_path" in $values ||
        ("-data_path" ni $values && [regexp {get_clocks|all_clocks} [join $values]])}]
      lappend found [list $path $line [join $words] $clock_path]
    } elseif {$name eq "source" && $depth < 4} {
      set target [lindex $values end]
      if {[regexp {^[^$\[\]\\]+$} $target]} {
        if {[file pathtype $target] ne "absolute"} {
          set target [file join [file dirname $path] $target]
        }
        lappend found {*}[sdc_slew_commands $target [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc report_sdc_text {path} {
  if {[catch {sdc_slew_commands $path} commands]} {
    fail "clock-pin slew: the SDC cannot be parsed: $commands"
    return
  }
  set clock_path 0
  foreach entry $commands {
    lassign $entry file line command is_clock
    note "SDC $file line $line: $command[expr {$is_clock ? " (clock path)" : ""}]"
    incr clock_path $is_clock
  }
  if {$clock_path == 0} {
    puts "clock-pin slew: $path sets no clock-path slew limit (no set_max_transition -clock_path,\
      and none on a clock object) in [llength $commands] set_max_transition commands; no clock-pin slew target"
  } else {
    puts "clock-pin slew: $path has $clock_path clock-path slew limits; each mode's limits are read with the SDC"
  }
}

proc lib_list {env corner} {
  if {[env_or $env ""] ne ""} {
    return $::env($env)
  }
  # The platform's lists, as ORFS gives them for the top
  set variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  set flow [env_or FLOW_HOME /opt/orfs/flow]
  set work [file join [env_or TARGETS_BUILD /tmp] orfs]
  if {[catch {exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $flow -f $flow/Makefile FLOW_HOME=$flow \
      DESIGN_CONFIG=$::tex_root/flow/tex_l1/config.mk WORK_HOME=$work print-$variable} text]} {
    error "cannot ask ORFS for $variable: $text"
  }
  if {![regexp -line "^$variable: *(.*)\$" $text -> libs] || ![llength $libs]} {
    error "ORFS gives no $variable"
  }
  return $libs
}

proc part_clock {mode} {
  set level tex_l1
  set spread_name $level.$mode.%s.bank_clk_spread_ps
  set spread [limit TARGET_CLOCK_SPREAD_MAX_PS]
  set corners {slow fast}
  set na_names [lmap corner $corners {format $spread_name $corner}]
  set na_limits [lmap corner $corners {set spread}]
  if {$mode ni {func mbist shift}} {
    cannot $na_names $na_limits "$level: unknown SDC mode $mode"
    return
  }

  # Inputs
  set platform_lib [file join [env_or FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
  set libs [dict create]
  foreach corner $corners {
    if {[catch {lib_list TARGETS_[string toupper $corner]_LIBS $corner} cells]} {
      cannot $na_names $na_limits "$level $mode: $cells"
      return
    }
    dict set libs $corner [concat $cells [list $platform_lib/fakeregfile_128x64.lib \
      $::bank_views/${::bank_master}_$corner.lib]]
  }
  foreach path [concat [dict get $libs slow] [dict get $libs fast] [list $::top_db $::top_spef $::top_sdc]] {
    if {![file isfile $path] || ![file readable $path]} {
      cannot $na_names $na_limits "$level $mode: missing input $path"
      return
    }
  }

  # The kit's own tables give these warnings; they say nothing of the design.
  suppress_msg 1111 1212 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [dict get $libs $corner] {
      read_liberty -corner $corner $path
    }
  }
  set problem [read_database $::top_db $level]
  if {$problem ne ""} {
    cannot $na_names $na_limits "$level $mode: $problem"
    return
  }
  puts "check_targets: $level clock, mode $mode, from $::top_db and $::top_spef"
  set is_routed [routed $level]

  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort $banks]
  if {[llength $banks] != 4} {
    cannot $na_names $na_limits "$level $mode: [llength $banks] instances of $::bank_master, 4 expected"
    return
  }

  # Parasitics, then the SDC of the mode with its slew limits recorded,
  # then the parasitics again, as report_final.tcl reads them
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $::top_spef} message]} {
      cannot $na_names $na_limits "$level $mode: cannot read $::top_spef: $message"
      return
    }
  }
  set ::env(TEX_SDC_MODE) $mode
  set ::env(SIGNOFF_MODE) $mode
  unset -nocomplain ::env(TEX_SDC_VIEWS)
  set ::clock_tree_built 1
  rename ::set_max_transition ::targets_set_max_transition
  rename ::record_max_transition ::set_max_transition
  set status [catch {read_sdc $::top_sdc} message]
  rename ::set_max_transition ::record_max_transition
  rename ::targets_set_max_transition ::set_max_transition
  if {$status} {
    cannot $na_names $na_limits "$level $mode: cannot read $::top_sdc: $message"
    return
  }
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $::top_spef} message]} {
      cannot $na_names $na_limits "$level $mode: cannot read $::top_spef: $message"
      return
    }
  }

  # Every net of the clock network must carry parasitics: no driver of
  # the clock network may be listed as unannotated or partly annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set bare {}
  set drivers 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      continue
    }
    # drivers stand one blank in, the loads of a partly annotated one two
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    incr drivers
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$name in $sources || ([llength $pin] == 1 && [sta::is_clock $pin])} {
      lappend bare $name
    }
  }
  note "$level $mode: $drivers drivers without full parasitics, [llength $bare] of them in the clock network"
  if {[llength $bare]} {
    fail "$level $mode: [llength $bare] clock-network drivers lack parasitics in $::top_spef ([lrange $bare 0 2])"
  }

  # Clock arrival at the banks' clk pins
  source $::tex_root/flow/lib/macro_clocks.tcl
  foreach corner $corners {
    set arrivals {}
    foreach bank $banks {
      set pin [get_pins -quiet $bank/clk]
      if {![llength $pin]} {
        fail "$level $mode: $bank has no pin clk"
        continue
      }
      set time [tex_clock_arrival $pin $corner]
      if {$time eq ""} {
        fail "$level $mode $corner: no propagated clock reaches $bank/clk"
        continue
      }
      lappend arrivals $bank $time
    }
    set name [format $spread_name $corner]
    if {[llength $arrivals] != 2 * [llength $banks]} {
      target $name n/a $spread 0
      continue
    }
    set times [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict for {bank time} $arrivals {
      set bound [expr {$earliest + $spread}]
      target $level.$mode.$corner.clk_arrival_ps.$bank [format %.1f $time] [format %.1f $bound] \
        [expr {$time <= $bound + 1e-6}]
    }
    set value [expr {$latest - $earliest}]
    target $name [format %.1f $value] $spread [expr {$value <= $spread + 1e-6}]
  }

  # Clock-pin slew
  set limits [dict create]
  foreach entry $::slew_limits {
    lassign $entry clock value rf clock_path
    if {$clock eq ""} {
      note "$level $mode: set_max_transition $value on ports or the design: not a clock-path limit"
      continue
    }
    if {!$clock_path} {
      note "$level $mode: set_max_transition -data_path $value on $clock: not a clock-path limit"
      continue
    }
    foreach edge [expr {$rf eq "both" ? "rise fall" : $rf}] {
      set key [list $clock $edge]
      if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
        dict set limits $key $value
      }
    }
  }
  if {![dict size $limits]} {
    puts "clock-pin slew: $::top_sdc sets no clock-path slew limit in mode $mode\
      (no set_max_transition -clock_path, and none on a clock); clock-pin slew is not checked"
    return
  }
  # The clock-network pins, each with the clocks whose propagated paths
  # reach it
  sta::worst_slack_cmd max
  set tree {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set clocks {}
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
          lappend clocks $clock
        }
      }
      $paths finish
    }
    lappend tree [list $pin $vertex [lsort -unique $clocks]]
  }
  note "$level $mode: [llength $tree] clock-network pins"
  set clock_names [lsort -unique [lmap key [dict keys $limits] {lindex $key 0}]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach clock $clock_names {
      set worst ""
      set worst_pin ""
      set worst_limit ""
      set over {}
      set over_pins [dict create]
      set pins 0
      foreach entry $tree {
        lassign $entry pin vertex clocks
        if {$clock ni $clocks} {
          continue
        }
        incr pins
        foreach edge {rise fall} {
          if {![dict exists $limits [list $clock $edge]]} {
            continue
          }
          set edge_limit [dict get $limits [list $clock $edge]]
          set text [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]]
          if {![string is double -strict $text]} {
            fail "$level $mode $corner: slew at [get_full_name $pin] reads '$text'"
            continue
          }
          if {$worst eq "" || $text - $edge_limit > $worst - $worst_limit} {
            set worst $text
            set worst_pin "[get_full_name $pin] $edge"
            set worst_limit $edge_limit
          }
          if {$text > $edge_limit} {
            lappend over "[get_full_name $pin] $edge $text"
            dict set over_pins [get_full_name $pin] 1
          }
        }
      }
      set name $level.$mode.$corner.clock_slew_ps.$clock
      if {$worst eq ""} {
        cannot [list $name] [list [dict get $limits [list $clock rise]]] \
          "$level $mode $corner: no clock-network pin of $clock to read"
        continue
      }
      note "$level $mode $corner: $clock: $pins pins, worst $worst_pin, [dict size $over_pins] pins over the limit"
      foreach line [lrange $over 0 9] {
        note "  over the limit: $line"
      }
      target $name [format %.1f $worst] $worst_limit [expr {[llength $over] == 0}]
    }
  }
}

# Driver: each part in a session of its own

proc run_part {part mode} {
  set ::env(TARGETS_PART) $part
  set ::env(TARGETS_MODE) $mode
  set command [list [env_or OPENROAD openroad] -exit -no_init -no_splash \
    -threads [env_or TARGETS_THREADS 2] $::script]
  set label [string trim "$part $mode"]
  puts "check_targets: part $label"
  set verdicts 0
  set summary 0
  set channel [open "|$command 2>@1" r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^check_targets (bank|top|clock)[^:]*: \d+ failures$} $line]} {
      set summary 1
    }
    if {[regexp {^(TARGET \S+ \S+ \S+ (PASS|FAIL)|FAIL  )} $line -> whole verdict]} {
      puts $line
      incr verdicts
      if {$verdict eq "FAIL" || [string match "FAIL  *" $line]} {
        incr ::failures
      }
    } elseif {[regexp {^(      |check_targets|clock-pin slew|settings:)} $line]} {
      puts $line
    } elseif {[regexp {^(\[ERROR|Error|\[WARNING)} $line]} {
      puts "  $line"
    }
  }
  set status [catch {close $channel} message]
  if {$status} {
    set code [lindex $::errorCode 2]
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || $code != 1} {
      fail "part $label ended abnormally: $message"
    }
  }
  if {!$verdicts} {
    fail "part $label gave no figures"
  }
  if {!$summary} {
    fail "part $label stopped before its end"
  }
}

if {[env_or TARGETS_PART ""] eq ""} {
  set parts [env_or TARGETS_PARTS "bank top clock"]
  set modes [env_or TARGETS_MODES "func mbist shift"]
  foreach part $parts {
    if {$part ni {bank top clock}} {
      fail "unknown part $part"
    }
  }
  if {![llength $parts]} {
    fail "no part to run"
  }
  if {"clock" in $parts && ![llength $modes]} {
    fail "no SDC mode for the clock part"
  }
  if {"clock" in $parts} {
    report_sdc_text $top_sdc
    # The cells' Liberty lists, asked once for every session
    foreach corner {slow fast} {
      set name TARGETS_[string toupper $corner]_LIBS
      if {[catch {lib_list $name $corner} libs]} {
        fail "clock: $libs"
      } else {
        set ::env($name) $libs
      }
    }
  }
  foreach part $parts {
    if {$part eq "clock"} {
      foreach mode $modes {
        run_part $part $mode
      }
    } elseif {$part in {bank top}} {
      run_part $part ""
    }
  }
  finish all
}

switch -- $::env(TARGETS_PART) {
  bank {
    part_bank
  }
  top {
    part_top
  }
  clock {
    part_clock [env_or TARGETS_MODE func]
  }
  default {
    fail "unknown part $::env(TARGETS_PART)"
  }
}
finish [string trim "$::env(TARGETS_PART) [env_or TARGETS_MODE ""]"]
