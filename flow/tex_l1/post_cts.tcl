# tex_l1 after the clock tree: macros on the tree, balance, then the
# common repair
#
# The macros are hung before the balance, so that it sees their load on
# the tree; hung after it in top-22, they left the channels' registers
# 90 ps after the west strip's. Each macro's tap is then chosen again
# against the balanced registers, and the registers balanced once more.
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl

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

set macro_leads [dict create {*}$::env(TEX_MACRO_CLOCK_LEADS)]
set macro_corner $::env(TEX_MACRO_CLOCK_CORNER)
set macro_buffer [lindex $::env(CTS_BUF_LIST) 0]
tex_hang_macro_clocks $macro_buffer $::env(TEX_MACRO_CLOCK_LEAD) $macro_corner $macro_leads
set hung $::tex_macro_clocks
unset ::tex_macro_clocks
dict for {name pins} $hung {
  tex_move_to_tap [[ord::get_db_block] findInst "macro_clock_[regsub -all {\W} $name _]"]
}
detailed_placement

source $::env(TEX_ROOT)/flow/tex_l1/clock_balance.tcl
detailed_placement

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

# Each macro's buffer moved to the tap whose arrival, with the stub's
# delay as measured, comes nearest its wanted lead over its feeding
# registers. The macros' own buffers and the delays ahead of them are no
# taps.
proc tex_retap_macros {hung corner leads default_lead feeding_name} {
  upvar $feeding_name feeding
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set taps {}
  foreach tap [tex_tree_taps] {
    lassign $tap net driver
    set driver_pin [sta::sta_to_db_pin $driver]
    if {$driver_pin ne "NULL" && [regexp {^(macro_clock_|clock_delay_)} [[$driver_pin getInst] getName]]} {
      continue
    }
    set time [tex_clock_arrival $driver $corner]
    if {$time ne ""} {
      lappend taps [list $net $time]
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
    # The stub's delay as it stands: from its tap's driver to the macro
    set current [$input getNet]
    set offset ""
    foreach tap $taps {
      if {[lindex $tap 0] eq $current} {
        set offset [expr {[tex_clock_arrival $clock_pin $corner] - [lindex $tap 1]}]
      }
    }
    if {$offset eq ""} {
      error "macro clocks: the clock buffer of $name hangs on no tap of the tree"
    }
    set best [list [expr {abs([tex_clock_arrival $clock_pin $corner] - $target)}] $current]
    set tried [list [$current getName]]
    for {set trial 0} {$trial < 4 && [lindex $best 0] >= 5.0} {incr trial} {
      set choice ""
      foreach tap $taps {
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
      estimate_parasitics -placement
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
      estimate_parasitics -placement
    }
    puts [format "macro clocks: %s on %s again, %.1f ps from its wanted lead of %.1f ps at %s" \
      $name [[lindex $best 1] getName] [lindex $best 0] $want $corner]
  }
}

set feeding [dict create]
tex_retap_macros $hung $macro_corner $macro_leads $::env(TEX_MACRO_CLOCK_LEAD) feeding
source $::env(TEX_ROOT)/flow/tex_l1/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
tex_macro_lead_update $hung feeding

# A bank that its tap leaves more than 10 ps early gets buffers ahead of
# its clock buffer. In top-20 bank 3 stood 40 ps early at the fast corner,
# and the texel registers behind it took 150 more hold buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delays 0
dict for {name leads} $::tex_macro_leads {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_leads $master]} {
    continue
  }
  set want [dict get $macro_leads $master]
  set clock_pin [get_pins "$name/[lindex [dict get $hung $name] 0]"]
  set buffer [$block findInst "macro_clock_[regsub -all {\W} $name _]"]
  set input [get_pins "[$buffer getName]/A"]
  lassign [$buffer getLocation] x y
  set lead [dict get $leads $macro_corner]
  while {$lead > $want + 10.0 && $delays < 40} {
    set delay_name clock_delay_$delays
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $input] \
      -load_pins [list $input] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $delay_name -net_name ${delay_name}_net
    incr delays
    estimate_parasitics -placement
    set lead [expr {[tex_feeding_mean [dict get $feeding $name] $macro_corner] \
      - [tex_clock_arrival $clock_pin $macro_corner]}]
  }
  puts [format "macro clocks: %s lead %.1f ps at %s, %.1f wanted" $name $lead $macro_corner $want]
}
detailed_placement
estimate_parasitics -placement
tex_macro_lead_update $hung feeding
dict for {name leads} $::tex_macro_leads {
  set text "macro clocks: $name final lead"
  dict for {corner lead} $leads {
    append text [format " %s %.1f ps" $corner $lead]
  }
  puts $text
}
source $::env(TEX_ROOT)/flow/lib/repair_clocked.tcl
