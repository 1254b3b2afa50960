# tex_l1 threshold-voltage ECO on the routed top, for the last slew and
# setup misses
#
# Only masters change, each to its twin of another threshold voltage,
# which has the same footprint and pins, so no wire moves and the route's
# DRC and LVS stand. It reads the routed and filled database with the
# final report's parasitics and writes it back; the final steps then
# extract and report again.
#
# Slew: the driver of a net over the slew limit at any corner takes its
# SLVT twin. A net driven by a bank or a register file, or by a cell with
# no faster twin, cannot be mended so; each is listed, and sign-off's
# electrical check judges it.
#
# Setup: the regular-threshold logic cells of the worst path at the slow
# corner take their LVT twins, round by round, until the worst slack is
# at least 5 ps. A round that breaks hold is taken back and ends the
# stage's setup part; the miss is listed and left to sign-off.
#
# (The bank's stage, flow/tex_bank/eco_vt.tcl, does the same on the bank
# and stops at a net that it cannot mend.)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef]} {
  error "eco_vt: no parasitics $spef"
}
# The top's port budgets count from the clock tree's mean arrival, so the
# committed SDC is read with the tree built and the parasitics in.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Slew
set expected [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set violators {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    dict set violators $pin 1
  }
}
if {[dict size $violators] != $expected} {
  error "eco_vt: $expected slew violators counted, [dict size $violators] read from the report"
}
set drivers {}
dict for {pin _} $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
}
# A cell held as drawn (the texel pair gates) keeps its place and its
# nets; only its master changes, to a twin of the same footprint.
set swapped_slew 0
set unmended {}
dict for {name nets} $drivers {
  set nets [lsort -unique $nets]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] ||
      [set twin [$db findMaster ${stem}SL]] eq "NULL"} {
    foreach net $nets {
      lappend unmended "$name ($master, no faster twin) on $net"
    }
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $held
  incr swapped_slew
  puts "eco_vt: slew: $name $master -> ${stem}SL[expr {$held ? " (held as drawn)" : ""}]"
}
puts "eco_vt: slew: $expected pins over the limit, $swapped_slew drivers to SLVT"
foreach entry $unmended {
  puts "eco_vt: slew: not mended here: $entry"
}

# Setup
set setup_target 5.0
set rounds 0
set lvt 0
while {$rounds < 20} {
  set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -corner slow] 0]
  if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $setup_target} {
    break
  }
  incr rounds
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
    if {[$master isSequential] || [$inst isDoNotTouch] ||
        ($net ne "NULL" && [$net getSigType] eq "CLOCK") ||
        ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}L]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      lappend swapped [list $inst $master]
    }
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {![llength $swapped] || $hold < 0.0} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "eco_vt: setup: %.1f ps at %s not mended here (%d cells to swap, hold %.1f ps)" \
      $slack $endpoint [llength $swapped] $hold]
    break
  }
  incr lvt [llength $swapped]
  puts [format "eco_vt: setup: %.1f ps at %s, %d cells to LVT" $slack $endpoint [llength $swapped]]
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_vt: %d cells to SLVT, %d to LVT in %d rounds; setup %.1f ps, hold %.1f ps, %d slew pins" \
  $swapped_slew $lvt $rounds $setup $hold [sta::max_slew_violation_count]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
