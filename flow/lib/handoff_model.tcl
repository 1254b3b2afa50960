# A level's timing model alone, in a wrapper with the level's ports, for
# the port figures of the hand-off check

set cell $::env(HANDOFF_CELL)
set work $::env(HANDOFF_WORK)
file mkdir $work

suppress_msg 1212
foreach path $::env(HANDOFF_LIBS) {
  read_liberty $path
}

# Ports, from the module header of the level's netlist
set channel [open $::env(HANDOFF_NETLIST)]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$cell\\s*\\(" $text found]} {
  error "handoff model: $::env(HANDOFF_NETLIST) defines no module $cell"
}
set body [string range $text [string first ");" $text [lindex $found 1]] end]
set body [string range $body 0 [string first "endmodule" $body]]
set declarations {}
set names {}
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
  lappend declarations "  $direction $range $name;"
  lappend names $name
}
if {![llength $names]} {
  error "handoff model: no ports in the header of $cell"
}

set wrapper $work/handoff_model.v
set channel [open $wrapper w]
puts $channel "module handoff_model ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $cell u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design handoff_model

# Environment of the level: its clocks at their ports, its output load,
# the driving cell of the session that the model is compared with, and the
# on-chip variation derate that the level above applies to the model's
# delays. write_timing_model leaves the derates of its own session out.
foreach {clock period} $::env(HANDOFF_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}

# With an ideal clock, OpenSTA takes the model's own clock tree delay back
# out of its arcs. Both designs the model stands in for time propagated
# clocks, so the model does too.
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_LOAD) [all_outputs]
if {[info exists ::env(HANDOFF_DRIVER)] && $::env(HANDOFF_DRIVER) ne ""} {
  set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) -pin Y [all_inputs]
}
if {[info exists ::env(HANDOFF_DERATE)] && $::env(HANDOFF_DERATE) ne ""} {
  lassign $::env(HANDOFF_DERATE) early late
  set_timing_derate -early $early
  set_timing_derate -late $late
}

source [file join [file dirname [info script]] handoff_ports.tcl]
