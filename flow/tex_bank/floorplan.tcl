# tex_bank floorplan: macros, pins and routing blockages, drawn in R0
source $::env(TEX_ROOT)/flow/lib/tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [tex_um [$core xMin]]
set core_ly [tex_um [$core yMin]]
set core_ux [tex_um [$core xMax]]
set core_uy [tex_um [$core yMax]]
set die [$block getDieArea]
set middle [expr {($core_ly + $core_uy) / 2.0}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Data SRAMs
# Both stand on the west edge with their pins facing east. The upper one
# is mirrored and the lower one turned, so that both read-data bands
# (the lowest 12.3 um of the macro's pin edge) meet at mid-height. The
# pins sit 0.06 um from the macro's edge, so with both on M4 tracks the
# macros stand half a track (0.024 um) apart.
lassign [macros_of fakeram7_64x256] data0 data1
set data_height [tex_um [[$data0 getMaster] getHeight]]
set seam [expr {0.048 * round($middle / 0.048)}]
place $data0 $core_lx $seam MY
place $data1 $core_lx [expr {$seam - 0.024 - $data_height}] R180

# Parity SRAM, under the lower data SRAM with its pins facing east
lassign [macros_of fakeram7_64x28] parity
place $parity $core_lx $core_ly MY

# Queue register files, on the south edge between the fill and status pins
lassign [macros_of fakeregfile_64x64] queue0 queue1
set queue_width [tex_um [[$queue0 getMaster] getWidth]]
place $queue0 66.0 $core_ly R0
place $queue1 [expr {66.0 + $queue_width + 4.0}] $core_ly R0

# Pins
# Every other track, so that each pin keeps a free track on both sides.
proc place_row {names layer edge from step} {
  set position $from
  set east [tex_um [[[ord::get_db_block] getDieArea] xMax]]
  foreach name $names {
    if {$edge eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $east $position] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  return $position
}

proc bus {name} {
  set bits {}
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} {
    lappend bits "$name\[$width\]"
    incr width
  }
  if {!$width} {
    error "floorplan: no bus $name"
  }
  return $bits
}

# Texels and errors, over the northern 74 um of the east edge, on every
# sixth M4 track, so that a 0.57 um routing cell of the top that the bank
# half covers holds two of them. In the top the pair gates stand beside the
# pins in the vertical channel: the bits of the edge's northern half leave
# through the top's outer strips and those of its southern half through the
# horizontal channel, so that each end of a channel arm carries half of the
# texels.
set texels [concat [bus out_texel] out_error]
set start [expr {$core_uy - 1.0 - [llength $texels] * 0.288}]
place_row $texels M4 east $start 0.288

# Clock, queue control and request, in the south-east corner
set request [concat clk rst_n advance advance_half rewind rewind_refetch retire head_ready next_ready \
  req_credit miss_credit req_valid req_block [bus req_texture] [bus req_mip] \
  [bus req_bx] [bus req_by] [bus req_slot_valid] [bus req_slot_sel]]
place_row $request M4 east 1.0 0.192

# Fill bus, on the south edge east of the parity SRAM
set fill [concat fill_valid fill_beat fill_refetch [bus fill_line] [bus fill_data]]
place_row $fill M5 south 36.0 0.096

# Misses, status, memory test and scan, on the south edge near the corner
set status [concat miss_valid miss_refetch [bus miss_line] [bus miss_tag] inval idle [bus stat_addr] \
  [bus stat_data] mbist_en mbist_done mbist_fail scan_en [bus scan_in] [bus scan_out]]
set length [expr {[llength $status] * 0.192}]
place_row $status M5 south [expr {$core_ux - 4.0 - $length}] 0.192

# Reserved M6 tracks
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [tex_m6_bands [tex_um [$die yMax]]] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [tex_dbu $low] [$die xMax] [tex_dbu $high]
}
