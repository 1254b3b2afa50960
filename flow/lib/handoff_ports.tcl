# Boundary figures of named ports, read as the arcs of a Liberty view
#
# Each port of HANDOFF_PORTS (NAME or NAME@CLOCK) is timed with no external
# delay and no clock uncertainty. A line "SIDE CORNER PORT CHECK PS" goes
# to HANDOFF_FIGURES for each check: setup and hold of an input, max and
# min clock-to-output of an output, "none" where no path is found. A
# figure whose path passes an SRAM or register file ends in "estimate",
# since their Liberty is the kit's typical view alone.

proc handoff_worst {direction port delay} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set basis ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set basis [handoff_basis $path]
    }
  }
  return [list $worst $basis]
}

proc handoff_basis {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [string match fake* [get_property $cell ref_name]]} {
      return estimate
    }
  }
  return ""
}

set handoff_side $::env(HANDOFF_SIDE)
set handoff_corner $::env(HANDOFF_CORNER)
set handoff_file [open $::env(HANDOFF_FIGURES) a]

foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

foreach item $::env(HANDOFF_PORTS) {
  lassign [split $item @] port clock
  if {$clock eq ""} {
    set clock clk
  }
  if {[llength [get_ports -quiet $port]] != 1} {
    error "handoff ports: no port $port in the $handoff_side session"
  }
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $port] direction]

  if {$direction eq "input"} {
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    set checks [list setup -from max hold -from min]
  } else {
    unset_output_delay [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    set checks [list max -to max min -to min]
  }

  foreach {check option delay} $checks {
    lassign [handoff_worst $option $port $delay] slack basis
    if {$slack eq ""} {
      set figure none
    } elseif {$check eq "setup" || $check eq "max"} {
      set figure [format %.1f [expr {$period - $slack}]]
    } elseif {$check eq "hold"} {
      set figure [format %.1f [expr {-$slack}]]
    } else {
      set figure [format %.1f $slack]
    }
    puts $handoff_file [string trim "$handoff_side $handoff_corner $port $check $figure $basis"]
  }
}
close $handoff_file
