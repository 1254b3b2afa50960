# tex_bank threshold-voltage ECO on the routed bank, for the last slew and
# setup misses
#
# A driver whose net's routed slew is over the limit at any corner takes
# its SLVT twin, which has the same footprint and pins, so no wire moves.
# It reads the routed and filled database with the final report's
# parasitics and writes it back; the final steps then extract and report
# again. A miss on a net whose driver is SLVT already, or has no twin,
# stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef]} {
  error "eco_vt: no parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
if {![dict size $drivers]} {
  puts "eco_vt: no slew violators"
}
set db [ord::get_db]
dict for {name _} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    error "eco_vt: $name ($master) drives a net over the slew limit and has no faster twin"
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "eco_vt: no master ${stem}SL for $name"
  }
  $inst swapMaster $twin
  puts "eco_vt: $name $master -> ${stem}SL"
}
# Setup
# A path that misses setup at the slow corner by a few ps is mended the
# same way: the regular-threshold logic cells on it take their LVT twins,
# which keep footprint and pins. A round that would break hold at the fast
# corner is taken back and stops the stage.
set setup_target 5.0
for {set round 0} {$round < 20} {incr round} {
  set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -corner slow] 0]
  if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $setup_target} {
    break
  }
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [get_full_name [$end pin]]
  set swapped {}
  foreach pin [[$end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$master isSequential] || ($net ne "NULL" && [$net getSigType] eq "CLOCK") ||
        ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}L]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      lappend swapped [list $inst $master]
      puts "eco_vt: [$inst getName] [$master getName] -> ${stem}L"
    }
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {![llength $swapped] || $hold < 0.0} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    error [format "eco_vt: setup %.1f ps at %s not mended (%d cells to swap, hold %.1f ps)" \
      $slack $endpoint [llength $swapped] $hold]
  }
  puts [format "eco_vt: setup %.1f ps at %s, %d cells to LVT" $slack $endpoint [llength $swapped]]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
