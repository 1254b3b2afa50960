# tex_l1 power grid
#
# M9 and M8 form the mesh and the top's pins. M7 straps run north-south
# over the whole die and land on the banks' M6 pins, with one more pair
# over the middle of each bank column. In the strips and channels the rows
# are fed through M6 and M5 straps down to the M1 rails.
# The M6 straps keep the banks' 5.76 um pattern, centred between the
# reserved tracks of both bank rows.
source $::env(TEX_ROOT)/flow/lib/tracks.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_ly [tex_um [[$block getCoreArea] yMin]]
set bank_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_bank"} {
    lappend bank_bottom [tex_um [[$inst getBBox] yMin]]
  }
}
set bank_bottom [lindex [lsort -real $bank_bottom] 0]
set m6_pitch [expr {$::tex_m6_period * $::tex_m6_pitch}]
set m6_width 0.288
set m6_spacing 0.192
set m6_offset [expr {fmod($bank_bottom + $::tex_m6_origin - ($m6_width + $m6_spacing) / 2.0 \
  - $core_ly, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
# The rails are doubled on M2, as in the bank's grid: with M1 rails alone
# the V1 arrays under each M5 strap end on a 2 nm M2 cap, and signal vias
# routed beside them break the deck's V1 corner spacing (V1.S.3).
# post_pdn.tcl then cuts the M2 rails back to pads under the via stacks.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# M7 pair over the banks' centre
# The drop analysis feeds a bank's whole current into the middle of each
# of its M6 pins, up to 7.6 um of pin away from the nearest 10.8 um strap.
# A pair centred on each bank column puts V6 arrays there.
set core_lx [tex_um [[$block getCoreArea] xMin]]
set bank_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_bank"} {
    set outline [$inst getBBox]
    lappend bank_centres [expr {([tex_um [$outline xMin]] + [tex_um [$outline xMax]]) / 2.0}]
  }
}
foreach centre [lsort -unique -real $bank_centres] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 \
    -offset [expr {$centre - 0.4 - $core_lx}] -number_of_straps 1
}

# M8 carries no signals, so it runs at half the M9 pitch. No bank pin row
# is then more than about 5 um of M7 away from a V7 array.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 between straps stands 34 nm apart by default and the rules want 45,
# and V8 needs a wider pitch as well.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: the M7 straps cross their M6 pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tex_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# Descriptor register files
# Their M4 pins get M5 strap pairs of their own at 1.35 um, one pair over
# the middle, as the bank's SRAMs have. With the core's 5.4 um straps a
# single strap took each file's 10.7 mA up to M6.
set regfile_width [tex_um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set regfile_pitch 1.35
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch $regfile_pitch \
  -offset [expr {fmod($regfile_width / 2.0 - 0.156, $regfile_pitch)}]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
