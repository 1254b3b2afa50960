# tex_bank constraints, in ps and fF
#
# The mode comes from SIGNOFF_MODE (sign-off) or TEX_SDC_MODE (flow): func,
# mbist or shift. The flow's own mode, flow, leaves mbist_en and scan_en
# free, so that one database is repaired for func and mbist together.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TEX_SDC_MODE)]} {
  set mode $::env(TEX_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift flow}} {
  error "tex_bank.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode selection
if {$mode eq "func"} {
  # Functional operation: no memory test and no scan shift.
  set_case_analysis 0 [get_ports mbist_en]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "mbist"} {
  # At-speed memory test: the BIST engine drives every collar.
  set_case_analysis 1 [get_ports mbist_en]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Fanout, in the flow's own mode only
# No net drives more than 24 loads, so that repair splits the crossbar's
# select nets (about 32 OA22 loads each, spread over 25 um), whose routed
# slew reached up to 66 ps over the limit where the global-route estimate
# put it under (runs bank-8 and bank-9). Sign-off's modes keep the
# library's limits.
if {$mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

# Port electrical environment
# Views of the block are written without the driving cell, because
# write_timing_model would add its delay to every arc of the view.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(TEX_SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Request, from the top's request registers at the die centre
  set request [get_ports {req_valid req_block req_texture* req_mip* req_bx* req_by* req_slot_valid* req_slot_sel*}]
  set_input_delay {*}$outside -max 250 $request
  set_output_delay {*}$outside -max 300 [get_ports req_credit]

  # Queue control, from the top's advance and replay flops at the centre
  set control [get_ports {advance advance_half rewind rewind_refetch retire}]
  set_input_delay {*}$outside -max 250 $control

  # Ready outputs leave the bank without a register and meet the top's
  # advance flop through a 4-input AND and a few gates.
  set_output_delay {*}$outside -max 350 [get_ports {head_ready next_ready}]

  # Fill bus, from the fill registers on the west edge of the top
  set fill [get_ports {fill_valid fill_beat fill_refetch fill_line* fill_data*}]
  set_input_delay {*}$outside -max 450 $fill

  # Texels and errors, to the merged texel register on the south edge
  set_output_delay {*}$outside -max 450 [get_ports {out_texel* out_error}]

  # Misses, to the miss queue in the west strip
  set_output_delay {*}$outside -max 450 [get_ports {miss_valid miss_refetch miss_line* miss_tag*}]
  set_input_delay {*}$outside -max 350 [get_ports miss_credit]

  # Status, invalidate, reset, test and scan
  # The reset is registered at the pin, so the top's wire from its
  # synchronizer in the west strip may take most of the cycle.
  set_input_delay {*}$outside -max 350 [get_ports {inval stat_addr* mbist_en}]
  set_input_delay {*}$outside -max 600 [get_ports rst_n]
  set_output_delay {*}$outside -max 450 [get_ports {idle stat_data* mbist_done mbist_fail}]
  set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max 400 [get_ports scan_out*]

  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -min 0 $outputs
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
