# Inputs that the scan stitch and the shift simulation must refuse. Each
# case gives what it breaks and the text that the refusal must print.

# Stitch of the bank's floorplan database with these settings
SCAN_STITCH_BAD = long lost port
scan_stitch_bad_long = TEX_SCAN_CHAINS="clk 16" TEX_SCAN_MAX_LENGTH=300
scan_stitch_bad_long_error = flops, more than 300
scan_stitch_bad_lost = TEX_SCAN_CHAINS="fclk 16"
scan_stitch_bad_lost_error = flops on clk and no chain for them
scan_stitch_bad_port = TEX_SCAN_CHAINS="clk 16" TEX_SCAN_FIRST=1
scan_stitch_bad_port_error = gives 16 chains for the 15 ports

# Shift simulation of the stitched bank: the first flop of chain 5 takes
# chain 6's input, chain 3 is one flop longer in the map, or the netlist
# is missing
SCAN_SHIFT_BAD = rewired length missing
scan_shift_bad_rewired_netlist = s/\.SI(scan_in_buffered_5)/.SI(scan_in_buffered_6)/
scan_shift_bad_rewired_map = 1
scan_shift_bad_rewired_error = BROKEN  (scan_map_tex_bank.csv chain 5)
scan_shift_bad_length_netlist =
scan_shift_bad_length_map = $$1 == "3" { $$5 += 1 } 1
scan_shift_bad_length_error = MISMATCH  (scan_map_tex_bank.csv chain 3)
scan_shift_bad_missing_netlist = missing
scan_shift_bad_missing_map = 1
scan_shift_bad_missing_error = no netlist
