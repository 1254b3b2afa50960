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

source $::env(TEX_ROOT)/flow/tex_l1/macro_taps.tcl

tex_rehang_far_branches slow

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

set feeding [dict create]
tex_retap_macros $hung $macro_corner $macro_leads $::env(TEX_MACRO_CLOCK_LEAD) feeding
source $::env(TEX_ROOT)/flow/tex_l1/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
tex_macro_lead_update $hung feeding

# Repeaters on the banks' clock wires
# Each bank's clock buffer stands at its tap (macro_taps.tcl), up to
# 136 um from the bank's clock pin at the die's centre, and on top-32's
# routed parasitics that one wire reached u_bank1/clk with a 298 ps slew
# at the slow corner. The bank's timing view has no input-slew axis (its
# arcs follow the output load only), so the top timed the bank as if its
# clock edge were sharp, while flat timing, through the bank's own first
# clock buffer, came out 72.6 ps worse on the same path (flat-6: -44.1 ps
# from u_bank1's queue control into u_back.credit_count[3]; +28.5 ps at
# the top, from u_bank1/next_ready). Each bank's clock wire therefore gets
# a buffer 1 um outside the bank beside its pin and repeaters at most
# clock_segment um apart on the way from its clock buffer, all of the
# clock buffer's cell; the leads are measured again before the delays
# below.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_segment 50.0
set repeaters 0
dict for {name pins} $hung {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "tex_bank"} {
    continue
  }
  set tag [regsub -all {\W} $name _]
  set pin [get_pins "$name/[lindex $pins 0]"]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set outline [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$px - [$outline xMin] / double($dbu) < 1.0} {
    set px [expr {[$outline xMin] / double($dbu) - 1.0}]
  } elseif {[$outline xMax] / double($dbu) - $px < 1.0} {
    set px [expr {[$outline xMax] / double($dbu) + 1.0}]
  } else {
    error "bank clock: $name's clock pin is not on its east or west edge"
  }
  set buffer [$block findInst "macro_clock_$tag"]
  lassign [$buffer getLocation] bx by
  set bx [expr {$bx / double($dbu)}]
  set by [expr {$by / double($dbu)}]
  set distance [expr {abs($px - $bx) + abs($py - $by)}]
  set segments [expr {max(1, int(ceil($distance / $clock_segment)))}]
  # insert_buffer appends a number to the names given (top-33 took the
  # first repeater's input by the name given, found no such pin and
  # inserted one buffer a bank), so each new buffer is found as the
  # driver of its load's net.
  set load $pin
  for {set k $segments} {$k >= 1} {incr k -1} {
    set f [expr {double($k) / $segments}]
    set repeater "macro_clock_${tag}_repeater_$k"
    set net [get_nets -of_objects $load]
    if {[llength $load] != 1 || [llength $net] != 1} {
      error "bank clock: no single load pin and net for $repeater"
    }
    insert_buffer -buffer_cell $macro_buffer -net $net -load_pins [list $load] \
      -location [list [expr {$bx + $f * ($px - $bx)}] [expr {$by + $f * ($py - $by)}]] \
      -buffer_name $repeater -net_name ${repeater}_net
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "${repeater}*" [$driver getName]]} {
      error "bank clock: $repeater not found driving [get_full_name $load]"
    }
    set load [get_pins "[$driver getName]/A"]
    incr repeaters
  }
  puts [format "bank clock: %s's clock wire of %.1f um in %d segments" $name $distance $segments]
}
puts "bank clock: $repeaters repeaters on the banks' clock wires"
detailed_placement
estimate_parasitics -placement
tex_macro_lead_update $hung feeding
tex_print_macro_leads "lead with repeaters"

# A bank that its tap leaves more than 10 ps early gets buffers ahead of
# its clock buffer. In top-20 bank 3 stood 40 ps early at the fast corner,
# and the texel registers behind it took 150 more hold buffers. They are
# LVT like the tree's, so that a lead set at the fast corner scales to the
# slow one as the tree does.
proc tex_delay_macro_clock {name delay_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [$block findInst "macro_clock_[regsub -all {\W} $name _]"]
  set input [get_pins "[$buffer getName]/A"]
  lassign [$buffer getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] \
    -load_pins [list $input] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $delay_name -net_name ${delay_name}_net
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set delays 0
dict for {name leads} $::tex_macro_leads {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_leads $master]} {
    continue
  }
  set want [dict get $macro_leads $master]
  set clock_pin [get_pins "$name/[lindex [dict get $hung $name] 0]"]
  set lead [dict get $leads $macro_corner]
  while {$lead > $want + 10.0 && $delays < 40} {
    tex_delay_macro_clock $name clock_delay_$delays
    incr delays
    set lead [expr {[tex_feeding_mean [dict get $feeding $name] $macro_corner] \
      - [tex_clock_arrival $clock_pin $macro_corner]}]
  }
  puts [format "macro clocks: %s lead %.1f ps at %s, %.1f wanted" $name $lead $macro_corner $want]
}
detailed_placement
estimate_parasitics -placement

# Banks' clock pins within a band of each other
# The wanted lead above is set at the fast corner alone, and the banks'
# clock wires differ in length: in top-34 the pins stood 40.2 ps apart at
# the slow corner and 23.6 ps at the fast one, bank 0 earliest at both,
# against the 20 ps limit. The earliest bank at the corner that spreads
# most takes one more delay at a time, until both corners stand within
# bank_band ps or a delay no longer narrows the spread.
proc tex_bank_clock_spread {banks} {
  set spread 0.0
  set earliest ""
  foreach corner [sta::scenes] {
    set arrivals {}
    foreach bank $banks {
      dict set arrivals $bank [tex_clock_arrival [get_pins $bank/clk] $corner]
    }
    set times [dict values $arrivals]
    set width [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "bank clocks: %s arrivals %s, spread %.1f ps" $corner \
      [join [lmap {bank time} $arrivals {format "%s %.1f" $bank $time}] ", "] $width]
    if {$width > $spread} {
      set spread $width
      set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    }
  }
  return [list $spread $earliest]
}
set bank_band 10.0
set banks {}
dict for {name pins} $hung {
  if {[[[$block findInst $name] getMaster] getName] eq "tex_bank"} {
    lappend banks $name
  }
}
lassign [tex_bank_clock_spread $banks] spread earliest
while {$spread > $bank_band && $delays < 40} {
  tex_delay_macro_clock $earliest clock_delay_$delays
  incr delays
  puts "bank clocks: delay ahead of $earliest"
  set before $spread
  set delayed $earliest
  lassign [tex_bank_clock_spread $banks] spread earliest
  # A delay that widens the spread is taken out again: in the first form
  # of this loop a second delay, ahead of bank 1, took the slow corner
  # from 12.3 to 23.8 ps.
  if {$spread >= $before} {
    set input [[$block findInst "macro_clock_[regsub -all {\W} $delayed _]"] findITerm A]
    set middle [$input getNet]
    set delay ""
    foreach iterm [$middle getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq "" || ![string match "clock_delay_*" [$delay getName]]} {
      error "bank clocks: no delay found ahead of $delayed's clock buffer"
    }
    set source [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $source
    puts "bank clocks: [$delay getName] taken out again"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $middle
    estimate_parasitics -placement
    lassign [tex_bank_clock_spread $banks] spread earliest
    break
  }
}
detailed_placement
estimate_parasitics -placement
tex_macro_lead_update $hung feeding
tex_print_macro_leads "final lead"

# Tree buffers without loads
# Moving branches and macros to other taps above can leave a buffer of the
# tree's upper levels whose net reaches no register (five in top-31),
# which the flow's extraction then leaves without parasitics. They are
# removed, and so is a driver that this leaves without loads. The tree
# builder's long-wire repeaters (wire*, on a clock net) count too: in
# top-32 two of them, wire6390 and wire6392, were left so, and sign-off's
# targets check found them without parasitics.
set block [ord::get_db_block]
set removed {}
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      if {![regexp {^wire\d+$} [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
      }
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend found $inst $net
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst net} $found {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "clock tree: [llength $removed] buffers without loads removed ([join $removed {, }])"

source $::env(TEX_ROOT)/flow/lib/repair_clocked.tcl
