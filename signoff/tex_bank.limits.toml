# Texture L1 bank partition, instanced four times in tex_l1.
# Port budgets of this partition follow the top's floorplan and live in signoff/tex_bank.toml.

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SRAM power for IR-drop analysis
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x28 = 0.8
fakeregfile_64x64 = 1.5

# outline at 52% placement utilization of the frozen bank (16 slots, 29,938 cells);
# a bank of fewer slots comes in under it
[[goal]]
figure = "die_area_um2"
max = 16300
