# Flat timing of tex_l1 with its four banks linked from the bank's netlist, one corner and mode a session

proc fail {message} {
  puts "flat timing: FAILED: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Runs a command with its report captured, so that warnings can be judged.
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    fail "$command: $result"
  }
  return [list $result $text]
}

proc warnings_in {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# A figure from a report line, or a failure if the line is not there
proc figure {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    fail "no $what in the report: [string range $text 0 200]"
  }
  if {$value eq "INF"} {
    return $value
  }
  if {![string is double -strict $value]} {
    fail "$what is not a number: $value"
  }
  return $value
}

set started [clock seconds]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set out [setting FLAT_OUT]
set summary [setting FLAT_SUMMARY]
set clock_tree [setting FLAT_CLOCK_TREE 1]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
if {$mode ni {func mbist shift}} {
  fail "unknown mode $mode"
}
file mkdir $out

# Inputs
set cell_libs [setting FLAT_CELL_LIBS]
set macro_libs [setting FLAT_MACRO_LIBS]
foreach path [concat $cell_libs $macro_libs] {
  need_file $path
}
set bank_netlist [need_file [setting BANK_NETLIST]]
set bank_spef [need_file [setting BANK_SPEF]]
set top_netlist [need_file [setting TOP_NETLIST]]
set top_spef [need_file [setting TOP_SPEF]]
set sdc [need_file [setting FLAT_SDC]]

# Liberty
# The kit's own tables give STA-1212 for a few output pins; it says nothing
# about this design.
suppress_msg 1212
foreach path $cell_libs {
  read_liberty $path
}
# The macros have a typical view only, used at both corners.
foreach path $macro_libs {
  read_liberty $path
}

# Bank port bus widths, from the bank's module header
proc bank_buses {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices {module\s+tex_bank\s*\(} $text found]} {
    fail "$path defines no module tex_bank"
  }
  set header_end [string first ");" $text [lindex $found 1]]
  set body_start [expr {$header_end + 2}]
  set body_end [string first "endmodule" $text $body_start]
  set buses [dict create]
  foreach {-> direction msb lsb names} [regexp -all -inline {(input|output|inout)\s+\[(\d+):(\d+)\]\s+([^;]+);} \
      [string range $text $body_start $body_end]] {
    foreach name [split $names ","] {
      dict set buses [string trim $name] [list $direction $msb $lsb]
    }
  }
  return $buses
}

# A top netlist whose bank instances name single bits of a bus port
# (.\req_bx[3] (net)), as a netlist written from the bank's LEF abstract
# alone does, cannot be linked to the bank's module with its bus ports.
# Such connections are gathered into one concatenation per port, and output
# bits left open get a wire of their own.
proc join_bank_bits {path buses target} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\mtex_bank\s+\S+\s*\([^;]*\.\\[A-Za-z_][A-Za-z0-9_]*\[\d+\]\s} $text]} {
    return $path
  }
  set result ""
  set position 0
  set open_bits 0
  foreach range [regexp -all -indices -inline {\mtex_bank\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\([^;]*;} $text] {
    lassign $range first last
    set instance [string range $text $first $last]
    set bits [dict create]
    set scalars {}
    set body [string range $instance [expr {[string first "(" $instance] + 1}] end-2]
    foreach connection [regexp -all -inline {\.(?:\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(?:\\\S+\s|[^()]*)\s*\)} $body] {
      regexp {^\.(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)$} $connection -> port net
      set net [string trim $net]
      if {[string index $net 0] eq "\\"} {
        append net " "
      }
      if {[regexp {^\\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$} $port -> bus bit]} {
        dict set bits $bus $bit $net
      } else {
        lappend scalars ".${port}($net)"
      }
    }
    set declarations ""
    set joined $scalars
    dict for {bus connected} $bits {
      if {![dict exists $buses $bus]} {
        fail "tex_bank has no bus port $bus for [string range $instance 0 60]"
      }
      lassign [dict get $buses $bus] direction msb lsb
      set items {}
      for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        if {[dict exists $connected $bit]} {
          lappend items [dict get $connected $bit]
        } elseif {$direction eq "input"} {
          fail "input $bus\[$bit\] of the bank is not connected by the top"
        } else {
          set wire "flat_open_$open_bits"
          incr open_bits
          append declarations "  wire $wire;\n"
          lappend items $wire
        }
      }
      lappend joined ".${bus}({[join $items ", "]})"
    }
    set head [string range $instance 0 [string first "(" $instance]]
    append result [string range $text $position [expr {$first - 1}]]
    append result $declarations $head [join $joined ",\n    "] ");"
    set position [expr {$last + 1}]
  }
  append result [string range $text $position end]
  set channel [open $target w]
  puts -nonewline $channel $result
  close $channel
  puts "flat timing: bank connections of $path joined into buses in $target"
  return $target
}

# Netlists
# The top names tex_bank as a cell of its abstract. Here the bank's netlist
# is read as module tex_bank, so every copy is linked flat.
set top_netlist [join_bank_bits $top_netlist [bank_buses $bank_netlist] $out/top_joined.v]
read_verilog $bank_netlist
read_verilog $top_netlist
lassign [captured {link_design -no_black_boxes tex_l1}] linked text
set problems [warnings_in $text]
if {!$linked || [llength $problems] > 0} {
  puts $text
  fail "link left [llength $problems] problems, first: [lindex $problems 0]"
}

set banks [get_cells -filter "ref_name == tex_bank" *]
if {[llength $banks] != 4} {
  fail "expected 4 tex_bank instances, found [llength $banks]"
}
set bank_cells {}
foreach bank $banks {
  set name [get_full_name $bank]
  if {![get_property $bank is_hierarchical]} {
    fail "$name is linked as a cell, not as the bank's netlist"
  }
  lappend bank_cells [llength [get_cells -quiet $name/*]]
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && [llength [get_nets -quiet -of_objects $pin]] == 0} {
      fail "input [get_full_name $pin] of the bank is not connected by the top"
    }
  }
}
if {[llength [lsort -unique $bank_cells]] != 1} {
  fail "bank copies differ in size: $bank_cells"
}
set unresolved 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr unresolved
  }
}
if {$unresolved > 0} {
  fail "$unresolved leaf cells have no Liberty cell"
}
set leaf_cells [expr {[llength [get_cells -hierarchical *]] - [llength $banks]}]
puts "flat timing: linked $leaf_cells cells, [llength $banks] banks of [lindex $bank_cells 0]"

# Parasitics
# The bank's SPEF is read once for each copy, below its instance. Each
# boundary net is joined to the top's network of the same net, so the top's
# SPEF comes first and is never read again: that would drop the banks'
# halves. Nothing is timed before the SDC has set its loads.
lassign [captured {read_spef $top_spef}] -> text
set spef_warnings [warnings_in $text]
foreach bank $banks {
  lassign [captured {read_spef -path [get_full_name $bank] $bank_spef}] -> text
  set spef_warnings [concat $spef_warnings [warnings_in $text]]
}
puts "flat timing: [llength $spef_warnings] SPEF warnings"
foreach line [lrange $spef_warnings 0 4] {
  puts $line
}

# Constraints
# The SDC takes its mode from the environment. Its port budgets count from
# the registers' mean clock arrival, which follows the tree once it is
# built.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(TEX_SDC_VIEWS)
set ::clock_tree_built $clock_tree
lassign [captured {read_sdc $sdc}] -> text
set problems [warnings_in $text]
if {[llength $problems] > 0} {
  puts $text
  fail "the SDC gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The top SDC derates only its own register files. The banks' SRAMs have a
# typical view as well, so they get the bank SDC's 10% here.
foreach path $macro_libs {
  set macro [get_lib_cells -quiet */[file rootname [file tail $path]]]
  if {[llength $macro] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macro
    set_timing_derate -late -cell_delay 1.10 $macro
  }
}

# Annotation
proc load_count {name} {
  if {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $pins] + [llength $ports]}]
}

lassign [captured {report_parasitic_annotation -report_unannotated}] -> annotation
set unannotated [figure $annotation {^Found (\d+) unannotated drivers} "unannotated driver count"]
set partial [figure $annotation {^Found (\d+) partially unannotated drivers} "partially unannotated driver count"]

# A driver whose net has no load has no wire to extract, so it is listed
# but not counted.
set loaded_unannotated 0
set listing [lindex [regexp -inline {unannotated drivers\.\n((?: [^\n]*\n)*)} $annotation] 1]
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {[llength [get_pins -quiet $name]] == 0 && [llength [get_ports -quiet $name]] == 0} {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {[load_count $name] > 0} {
    incr loaded_unannotated
  }
}
if {$loaded_unannotated + $partial > $unannotated_limit} {
  puts $annotation
  fail "[expr {$loaded_unannotated + $partial}] loaded nets lack parasitics (limit $unannotated_limit)"
}

# Reports
set report $out/report.txt
lassign [captured {check_setup -verbose}] -> setup_check
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained
lassign [captured {report_worst_slack -max -digits 1}] -> text
set wns [figure $text {^worst slack(?: max)?\s+(\S+)} "worst setup slack"]
lassign [captured {report_tns -max -digits 1}] -> text
set tns [figure $text {^tns(?: max)?\s+(\S+)} "setup TNS"]
lassign [captured {report_worst_slack -min -digits 1}] -> text
set whs [figure $text {^worst slack(?: min)?\s+(\S+)} "worst hold slack"]
lassign [captured {report_tns -min -digits 1}] -> text
set ths [figure $text {^tns(?: min)?\s+(\S+)} "hold TNS"]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

lassign [captured {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1}] -> setup_paths
lassign [captured {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1}] -> hold_paths

# Slack without a path is INF, which counts as met.
proc shown {value} {
  if {$value eq "INF"} {
    return $value
  }
  return [format %.1f $value]
}
set met [expr {($wns eq "INF" || $wns >= 0) && ($whs eq "INF" || $whs >= 0) ? "yes" : "no"}]
set seconds [expr {[clock seconds] - $started}]
set line [format "corner=%s mode=%s wns_ps=%s tns_ps=%s whs_ps=%s ths_ps=%s setup_violations=%d hold_violations=%d unconstrained=%d slack_met=%s seconds=%d" \
  $corner $mode [shown $wns] [shown $tns] [shown $whs] [shown $ths] $setup_violations $hold_violations \
  $unconstrained $met $seconds]

set channel [open $report w]
puts $channel "Flat timing of tex_l1, $corner corner, $mode mode"
puts $channel "Netlists: $bank_netlist (tex_bank), $top_netlist (tex_l1)"
puts $channel "Parasitics: $bank_spef (each bank), $top_spef (top)"
puts $channel "Clocks: [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $channel "SPEF warnings: [llength $spef_warnings]"
puts $channel ""
puts $channel $line
puts $channel ""
puts $channel $annotation
puts $channel $setup_check
puts $channel $setup_paths
puts $channel $hold_paths
close $channel

set channel [open $summary a]
puts $channel $line
close $channel
puts "flat timing: $line"

# Port figures for the hand-off check of the top's timing model, after
# the reports, since they change the port constraints
if {[info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne ""} {
  source [file join [file dirname [info script]] .. flow lib handoff_ports.tcl]
}
exit 0
