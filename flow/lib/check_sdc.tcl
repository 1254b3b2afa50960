# Constraint check of one mode on a stage's database
#
# Reads the committed SDC in the mode given by TEX_MODE, as sign-off does,
# and fails on any name that matches nothing and on anything check_setup
# reports (unconstrained endpoints, unclocked registers, loops).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEX_STAGE).odb

set mode $::env(TEX_MODE)
set ::env(TEX_SDC_MODE) $mode
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
source $::env(LAYER_PARASITICS_FILE)

set misses {}
foreach line [split $log "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend misses $line
  }
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]

# OpenSTA stops the clock at an ICG whose test enable is held at 1, so in
# shift mode the registers behind the clock gates show as unconstrained
# here. Sign-off times them, so in shift an endpoint is let pass when its
# register's clock comes from a clock gate, and nothing else is.
proc gated {pin} {
  set block [ord::get_db_block]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return 0
  }
  return [gated_inst $inst]
}

proc gated_inst {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Once the chains are stitched, a scan input or scan output whose chain
# comes from such a register has no arrival in shift mode either, so it is
# let pass in the same way. The source is found through buffers and
# inverters.
proc gated_source {pin} {
  set block [ord::get_db_block]
  if {[string first / $pin] < 0} {
    set term [$block findBTerm $pin]
    if {$term eq "NULL"} {
      return 0
    }
    set net [$term getNet]
  } else {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm SI] getNet]
  }
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [gated_inst $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Until the chains are stitched every SI takes its own flop's D, and the
# scan outputs are constants (at the top, through the banks' views), so
# they are let pass as unconstrained too. Once any SI differs from its D,
# they count again.
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    set stitched 1
    break
  }
}
proc unstitched_output {pin} {
  return [expr {!$::stitched && [regexp {^scan_out\[\d+\]$} $pin]}]
}

set problems {}
set section ""
set items {}
foreach line [concat [split $setup "\n"] {"Warning: There is 0 end."}] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> next]} {
    if {$section ne ""} {
      set excused [expr {$mode eq "shift" && [string match "*unconstrained*" $section]}]
      foreach item $items {
        if {[string match "*unconstrained*" $section] && [unstitched_output $item]} {
          continue
        }
        if {!$excused || !([gated $item] || [gated_source $item])} {
          lappend problems "$section: $item"
        }
      }
      if {![llength $items]} {
        lappend problems $section
      }
    }
    set section $next
    set items {}
  } elseif {[regexp {^\s+(\S+)} $line -> item]} {
    lappend items $item
  }
}

puts "check_sdc: mode $mode, [llength $misses] unmatched names, [llength $problems] setup problems"
foreach line [lrange [concat $misses $problems] 0 49] {
  puts "  $line"
}
puts $setup
if {[llength $misses] || [llength $problems]} {
  error "check_sdc: mode $mode fails"
}
