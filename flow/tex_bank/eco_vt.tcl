# tex_bank threshold-voltage ECO on the routed bank, for the last slew misses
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
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
