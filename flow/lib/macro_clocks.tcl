# Macro clock pins off the tree for clock tree synthesis, and back on it after
#
# The tree builder gives macros a tree of their own, which clocks them far
# from the registers that feed them. We take their clock pins off before the
# tree is built. Afterwards each macro gets one clock buffer beside its pins,
# fed from the tap of the register tree that clocks it closest to the wanted
# lead over its input registers, so that the macros' hold is met by skew.

# Nets of the clock ports, each with its port's pin
proc tex_clock_roots {} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend roots [list [$port getNet] $source]
      }
    }
  }
  return $roots
}

proc tex_detach_macro_clocks {} {
  set ::tex_macro_clocks {}
  foreach root [tex_clock_roots] {
    set net [lindex $root 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      dict lappend ::tex_macro_clocks [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  set count [llength [concat {*}[dict values $::tex_macro_clocks]]]
  puts "macro clocks: $count pins of [dict size $::tex_macro_clocks] macros taken off the tree"
}

# Latest rising arrival of the clock at a pin, at one corner. The search
# runs first, because the paths of a vertex are only there once it has.
proc tex_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc tex_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ungated nets of the register tree, each with its driving pin
proc tex_tree_taps {} {
  set taps {}
  set queue [tex_clock_roots]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend taps [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] \
            [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
        }
      }
    }
  }
  return $taps
}

proc tex_place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Distance in um from a point to the box of a net's pins
proc tex_distance_to_net {net x y} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    lappend xs $ix
    lappend ys $iy
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dx [expr {max(0, max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]))}]
  set dy [expr {max(0, max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys]))}]
  return [expr {double($dx + $dy) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Hang every macro taken off by tex_detach_macro_clocks on the register tree,
# lead ps ahead of the mean clock of its input registers at the given corner,
# or the lead that the dict leads gives for the macro's master.
# Each macro gets its own buffer beside its clock pins. The tap is chosen
# by its own arrival plus the buffer and the stub to it, an offset that
# each trial corrects, so a few trials find the tap that comes closest.
proc tex_hang_macro_clocks {buffer_cell lead corner {leads {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set ::tex_macro_leads {}
  estimate_parasitics -placement
  set taps {}
  foreach tap [tex_tree_taps] {
    lassign $tap net driver
    set time [tex_clock_arrival $driver $corner]
    if {$time ne ""} {
      lappend taps [list $net $time]
    }
  }

  dict for {name pins} $::tex_macro_clocks {
    set inst [$block findInst $name]

    # Input registers and their mean clock
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $pins} {
        lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    set feeding {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend feeding $cell
      }
    }
    if {![llength $feeding]} {
      error "macro clocks: no register feeds $name"
    }
    set means {}
    foreach corner_name [sta::scenes] {
      set times {}
      foreach cell $feeding {
        foreach pin [dict get $registers [get_full_name $cell]] {
          set time [tex_clock_arrival $pin $corner_name]
          if {$time ne ""} {
            lappend times $time
          }
        }
      }
      dict set means $corner_name [tex_mean $times]
    }
    set master [[$inst getMaster] getName]
    set macro_lead [expr {[dict exists $leads $master] ? [dict get $leads $master] : $lead}]
    set target [expr {[dict get $means $corner] - $macro_lead}]

    # Buffer beside the clock pins, outside the macro's keep-out
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[$inst findITerm $pin] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tex_mean $xs])}]
    set y [expr {round([tex_mean $ys])}]
    set macro_box [$inst getBBox]
    set gap [expr {round(3.0 * $dbu)}]
    if {$x <= [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] - $gap}]
    } elseif {$x >= [$macro_box xMax]} {
      set x [expr {[$macro_box xMax] + $gap}]
    } elseif {$y <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - $gap}]
    } else {
      set y [expr {[$macro_box yMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] \
      "macro_clock_[regsub -all {\W} $name _]"]
    tex_place_near $buffer $x $y
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }

    # Trials
    set offset 20.0
    set per_um 0.25
    set tried {}
    set best ""
    for {set trial 0} {$trial < 4} {incr trial} {
      set choice ""
      foreach tap $taps {
        lassign $tap tap_net time
        if {[$tap_net getName] in $tried} {
          continue
        }
        set predicted [expr {$time + $offset + $per_um * [tex_distance_to_net $tap_net $x $y]}]
        set error [expr {abs($predicted - $target)}]
        if {$choice eq "" || $error < [lindex $choice 0]} {
          set choice [list $error $tap_net $predicted]
        }
      }
      if {$choice eq ""} {
        break
      }
      lassign $choice error tap_net predicted
      lappend tried [$tap_net getName]
      $input disconnect
      $input connect $tap_net
      estimate_parasitics -placement
      set arrival [tex_clock_arrival [get_pins "$name/[lindex $pins 0]"] $corner]
      set offset [expr {$offset + $arrival - $predicted}]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap_net]
      }
      if {$miss < 5.0} {
        break
      }
    }
    if {$best eq ""} {
      error "macro clocks: no tap of the tree for $name"
    }
    if {[$input getNet] ne [lindex $best 1]} {
      $input disconnect
      $input connect [lindex $best 1]
      estimate_parasitics -placement
    }

    set line "macro clocks: $name on [[lindex $best 1] getName] after [llength $tried] trials,\
      [llength $feeding] input registers;"
    foreach corner_name [sta::scenes] {
      set arrival [tex_clock_arrival [get_pins "$name/[lindex $pins 0]"] $corner_name]
      set ahead [expr {[dict get $means $corner_name] - $arrival}]
      dict set ::tex_macro_leads $name $corner_name $ahead
      append line [format " %s registers %.1f macro %.1f lead %.1f ps;" $corner_name \
        [dict get $means $corner_name] $arrival $ahead]
    }
    puts $line
  }
}
