# Netlist and parasitics of one level estimated from its global route, for trying flat timing before the final results exist
set level $::env(FLAT_LEVEL)
set results $::env(FLAT_RESULTS)
set out $::env(FLAT_ESTIMATE)
file mkdir $out

foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
read_db $results/3_7_global_route.odb
source $::env(FLAT_ROOT)/flow/$level/setup.tcl
grt::read_segments $results/3_7_global_route.segments
estimate_parasitics -global_routing -spef_file $out/$level.spef
if {![file exists $out/$level.spef]} {
  error "flat estimate: no SPEF written for $level"
}

# Taps, fillers and decaps have no Liberty cell and no signal pin, and the
# final netlist leaves them out as well.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] > 0} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
