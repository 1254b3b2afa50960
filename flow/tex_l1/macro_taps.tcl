# tex_l1 macro clock taps, for the tree stage and the ECO round

# Nets of the core clock's tree, each with its driving pin
proc tex_core_taps {} {
  set taps {}
  foreach tap [tex_tree_taps] {
    lassign $tap net driver
    set root $net
    while {1} {
      set up ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
          if {$input ne "NULL"} {
            set up [$input getNet]
          }
        }
      }
      if {$up eq "" || $up eq "NULL"} {
        break
      }
      set root $up
    }
    if {[llength [$root getBTerms]] && [[lindex [$root getBTerms] 0] getName] eq "clk"} {
      lappend taps $tap
    }
  }
  if {![llength $taps]} {
    error "macro clocks: no tap of the core clock"
  }
  return $taps
}

# Taps of the core clock with the arrival at their drivers ("" where none),
# less the macros' own buffers and the delays ahead of them
proc tex_core_tap_times {corner} {
  set taps {}
  foreach tap [tex_core_taps] {
    lassign $tap net driver
    set driver_pin [sta::sta_to_db_pin $driver]
    if {$driver_pin ne "NULL" && [regexp {^(macro_clock_|clock_delay_)} [[$driver_pin getInst] getName]]} {
      continue
    }
    lappend taps [list $net [tex_clock_arrival $driver $corner]]
  }
  return $taps
}

# Arrival at the driver of a net of the tree
proc tex_tap_arrival {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [tex_clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
    }
  }
  return 0.0
}

# A macro's buffer stands at its tap's driver, so that the long wire to
# the macro hangs on the buffer and not on the register tree. Placed
# beside the macro, as in top-22, the wire loaded a net high in the tree.
proc tex_tap_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    # Clear of the die edge, in the core
    set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, [$box xMin]))}]
    set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, [$box yMin]))}]
    return [list $x $y]
  }
  error "macro clocks: [$net getName] has no driver"
}
proc tex_move_to_tap {buffer} {
  set net [[$buffer findITerm A] getNet]
  lassign [tex_tap_location $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Registers of the clock whose data reaches a macro's inputs
proc tex_macro_feeding {name pins} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $pins} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set feeding {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend feeding {*}[dict get $registers [get_full_name $cell]]
    }
  }
  if {![llength $feeding]} {
    error "macro clocks: no register feeds $name"
  }
  return $feeding
}

proc tex_feeding_mean {feeding corner} {
  set times {}
  foreach pin $feeding {
    set time [tex_clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [tex_mean $times]
}

# Leads of every hung macro over its feeding registers, at each corner
proc tex_macro_lead_update {hung feeding_name} {
  upvar $feeding_name feeding
  set ::tex_macro_leads {}
  dict for {name pins} $hung {
    set clock_pin [get_pins "$name/[lindex $pins 0]"]
    foreach corner [sta::scenes] {
      dict set ::tex_macro_leads $name $corner [expr {[tex_feeding_mean [dict get $feeding $name] $corner] \
        - [tex_clock_arrival $clock_pin $corner]}]
    }
  }
}

# The leads of tex_macro_lead_update, one line a macro
proc tex_print_macro_leads {label} {
  dict for {name leads} $::tex_macro_leads {
    set text "macro clocks: $name $label"
    dict for {corner lead} $leads {
      append text [format " %s %.1f ps" $corner $lead]
    }
    puts $text
  }
}

# Each macro's buffer moved to the tap whose arrival, with the stub's
# delay as measured, comes nearest its wanted lead over its feeding
# registers. The macros' own buffers and the delays ahead of them are no
# taps.
proc tex_retap_macros {hung corner leads default_lead feeding_name {estimate 1} {reach 40}} {
  upvar $feeding_name feeding
  set block [ord::get_db_block]
  if {$estimate} {
    estimate_parasitics -placement
  }
  # Taps of the core clock only: every macro runs on clk, and a search of
  # every tree put the register files on fclk in top-25.
  set core_nets {}
  foreach tap [tex_core_taps] {
    dict set core_nets [[lindex $tap 0] getName] 1
  }
  set taps {}
  foreach tap [tex_core_tap_times $corner] {
    if {[lindex $tap 1] ne ""} {
      lappend taps $tap
    }
  }
  dict for {name pins} $hung {
    set inst [$block findInst $name]
    dict set feeding $name [tex_macro_feeding $name $pins]
    set master [[$inst getMaster] getName]
    set want [expr {[dict exists $leads $master] ? [dict get $leads $master] : $default_lead}]
    set target [expr {[tex_feeding_mean [dict get $feeding $name] $corner] - $want}]
    set buffer [$block findInst "macro_clock_[regsub -all {\W} $name _]"]
    if {$buffer eq "NULL"} {
      error "macro clocks: $name has no clock buffer"
    }
    set input [$buffer findITerm A]
    set clock_pin [get_pins "$name/[lindex $pins 0]"]
    # A macro without a lead of its own (the register files) takes a tap
    # within $reach um of its clock pin. From any tap, its buffer stands at
    # the tap's driver; from the die's centre, where the search put both
    # register files in top-26's tree, a 150 um stub reached the west
    # strip, and on the global routes their clock came 200 ps late (hold
    # -214 ps at their inputs).
    set candidates $taps
    if {![dict exists $leads $master]} {
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok px py
      set dbu [$block getDbUnitsPerMicron]
      set candidates {}
      foreach tap $taps {
        lassign [tex_tap_location [lindex $tap 0]] tx ty
        if {abs($tx - $px) + abs($ty - $py) <= $reach * $dbu} {
          lappend candidates $tap
        }
      }
      if {![llength $candidates]} {
        error "macro clocks: no tap of the core clock within $reach um of $name"
      }
    }
    # The stub's delay as it stands: from its tap's driver to the macro
    set current [$input getNet]
    set offset ""
    foreach tap $taps {
      if {[lindex $tap 0] eq $current} {
        set offset [expr {[tex_clock_arrival $clock_pin $corner] - [lindex $tap 1]}]
      }
    }
    if {$offset eq ""} {
      # Not on a tap of the core clock: the stub's delay from its own tap
      set own [tex_tap_arrival $current $corner]
      set offset [expr {[tex_clock_arrival $clock_pin $corner] - $own}]
      puts "macro clocks: $name hangs on [$current getName], off the core clock's tree"
    }
    set near 0
    foreach tap $candidates {
      if {[lindex $tap 0] eq $current} {
        set near 1
      }
    }
    if {![dict exists $core_nets [$current getName]] || !$near} {
      # A tap off the core clock or out of reach is left whatever its lead;
      # the stub from a tap in reach starts near a buffer's delay.
      set best [list 1e9 $current]
      if {!$near} {
        set offset 25.0
      }
    } else {
      set best [list [expr {abs([tex_clock_arrival $clock_pin $corner] - $target)}] $current]
    }
    set tried [list [$current getName]]
    for {set trial 0} {$trial < 4 && [lindex $best 0] >= 5.0} {incr trial} {
      set choice ""
      foreach tap $candidates {
        lassign $tap tap_net time
        if {[$tap_net getName] in $tried} {
          continue
        }
        set error [expr {abs($time + $offset - $target)}]
        if {$choice eq "" || $error < [lindex $choice 0]} {
          set choice [list $error $tap_net $time]
        }
      }
      if {$choice eq ""} {
        break
      }
      lassign $choice error tap_net time
      lappend tried [$tap_net getName]
      $input disconnect
      $input connect $tap_net
      tex_move_to_tap $buffer
      if {$estimate} {
        estimate_parasitics -placement
      }
      set arrival [tex_clock_arrival $clock_pin $corner]
      set offset [expr {$arrival - $time}]
      if {abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $tap_net]
      }
    }
    if {[$input getNet] ne [lindex $best 1]} {
      $input disconnect
      $input connect [lindex $best 1]
      tex_move_to_tap $buffer
      if {$estimate} {
        estimate_parasitics -placement
      }
    }
    puts [format "macro clocks: %s on %s again, %.1f ps from its wanted lead of %.1f ps at %s" \
      $name [[lindex $best 1] getName] [lindex $best 0] $want $corner]
  }
}


# Branches of the core clock hung far from their driver
# The tree builder joins the north strip's registers to the west strip's
# branch: in top-28's tree the branch's top buffer in the north strip,
# wire6182 at (90.4, 266.8), hangs on a net driven from the horizontal
# channel's west mouth at (66.8, 143.4), itself fed from the west strip
# through the south strip, 560 um of clock wire from clkbuf_5_15_0_clk
# to the strip's leaves, and on the global routes those registers came at
# 685 ps against 492 to 566 ps for every other group (slow corner).
# A tree buffer whose driver stands more than $far um away moves to the
# core clock's tap nearest it, if that tap is at least $gain um nearer,
# arrives no later than its present driver, and is not below the buffer
# itself; the balance that follows delays the branch back to the rest.
#
# The distance counts through the tree builder's long-wire repeaters
# (wire*): in top-32's tree clkbuf_leaf_17_clk at (32.8, 89.1) stood
# 92 um from its driver wire6393, which stood 93 um from its own,
# clkbuf_5_19_0_clk in the vertical channel; neither step passed 100 um,
# and the leaf's two fill registers came 63 ps after the port registers'
# mean on the routed parasitics (port skew 63.3 ps at the slow corner).

# Wire from a net's driver back through long-wire repeaters to the tree
# buffer that feeds them, in database units
proc tex_repeater_reach {net} {
  set reach 0
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^wire\d+$} [$driver getName]]} {
      return $reach
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $reach
    }
    lassign [$driver getLocation] x y
    lassign [tex_tap_location $input] ux uy
    set reach [expr {$reach + abs($x - $ux) + abs($y - $uy)}]
    set net $input
  }
  error "clock branches: more than 8 long-wire repeaters in a row above [$net getName]"
}
proc tex_rehang_far_branches {corner {far 100} {gain 50}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set taps {}
  foreach tap [tex_core_tap_times $corner] {
    lassign $tap net time
    # the clock port's net has no arrival of its own
    if {$time eq ""} {
      set time 0.0
    }
    lappend taps [list $net [tex_tap_location $net] $time [tex_repeater_reach $net]]
  }
  set moved 0
  foreach tap $taps {
    lassign $tap net location time reach
    lassign $location dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] ||
          [regexp {^(macro_clock_|clock_delay_)} [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {$reach + abs($bx - $dx) + abs($by - $dy)}]
      if {$distance <= $far * $dbu} {
        continue
      }
      # nets below this buffer
      set below [dict create]
      set queue {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      while {[llength $queue]} {
        set down [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $below [$down getName]]} {
          continue
        }
        dict set below [$down getName] 1
        foreach load [$down getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            foreach output [[$load getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                  [[$output getNet] getSigType] eq "CLOCK"} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
      set best ""
      foreach other $taps {
        lassign $other other_net other_location other_time other_reach
        if {$other_net eq $net || [dict exists $below [$other_net getName]] || $other_time > $time} {
          continue
        }
        lassign $other_location ox oy
        set d [expr {$other_reach + abs($bx - $ox) + abs($by - $oy)}]
        if {$d <= $distance - $gain * $dbu && ($best eq "" || $d < [lindex $best 1])} {
          set best [list $other_net $d]
        }
      }
      if {$best eq ""} {
        puts [format "clock branches: %s stands %.1f um from its driver, no nearer tap" \
          [$inst getName] [expr {$distance / double($dbu)}]]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
      puts [format "clock branches: %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
        [$net getName] [expr {$distance / double($dbu)}] [[lindex $best 0] getName] \
        [expr {[lindex $best 1] / double($dbu)}]]
    }
  }
  puts "clock branches: $moved tree buffers hung nearer"
}
