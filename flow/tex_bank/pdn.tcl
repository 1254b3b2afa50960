# tex_bank power grid: M1 and M2 rails, M5 and M6 straps, M6 pins for the top
source $::env(TEX_ROOT)/flow/lib/tracks.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 pair is centred on track 0 of each 90-track period, clear of
# the reserved tracks 30 to 60. pdngen counts the offset to the first
# strap's centre.
set m6_pitch [expr {$::tex_m6_period * $::tex_m6_pitch}]
set m6_width 0.288
set m6_spacing 0.192
set core_ly [tex_um [[[ord::get_db_block] getCoreArea] yMin]]
set m6_offset [expr {$::tex_m6_origin + $m6_pitch - ($m6_width + $m6_spacing) / 2.0 - $core_ly}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
# The rails are doubled on M2, as in the kit's own grid. With M1 rails
# alone, the V1 arrays under each M5 strap end on a 2 nm M2 cap, and
# signal vias routed beside them break the deck's V1 corner spacing
# (V1.S.3), which the router does not know.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 rows, crossed by M5 strap pairs of each macro's
# own grid at half the core's pitch. One pair runs across the middle of
# the macro, because the drop analysis feeds a macro's whole current into
# its pins there, and a 1 um run of M4 pin costs about 5 ohm.
set macro_pitch 1.35
foreach master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  set width [tex_um [[[ord::get_db] findMaster $master] getWidth]]
  set offset [expr {fmod($width / 2.0 - 0.156, $macro_pitch)}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch \
    -offset $offset
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}
