include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank.json"

[files]
synth = "build/flow/tex_bank/results/asap7/tex_bank/base/1_2_yosys.v"
odb = "build/flow/tex_bank/results/asap7/tex_bank/base/6_final.odb"
gds = "build/flow/tex_bank/results/asap7/tex_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tex_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tex_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_bank.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after placement"

# Port budgets of the bank, derived from the top floorplan for the worst of
# the four placements (doc/spec.rst, Boundary timing)
[[timing.port]]
name = ["req_valid", "req_block", "req_texture*", "req_mip*", "req_bx*", "req_by*", "req_slot_valid*", "req_slot_sel*", "advance", "advance_half", "rewind", "rewind_refetch", "retire"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["req_credit"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["head_ready", "next_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_texel*", "out_error", "miss_valid", "miss_refetch", "miss_line*", "miss_tag*", "idle", "stat_data*", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["miss_credit", "inval", "stat_addr*", "mbist_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
