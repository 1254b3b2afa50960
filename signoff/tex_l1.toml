include = "signoff/tex_l1.limits.toml"
design = "designs/tex_l1.json"
patience = 4

[vars]
bank = "build/flow/tex_bank/results/asap7/tex_bank/base"

[files]
synth = "build/flow/tex_l1/results/asap7/tex_l1/base/1_2_yosys.v"
odb = "build/flow/tex_l1/results/asap7/tex_l1/base/6_final.odb"
gds = "build/flow/tex_l1/results/asap7/tex_l1/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tex_l1.sdc"]


[[mode]]
name = "mbist"
sdc = ["constraints/tex_l1.sdc"]


[[mode]]
name = "shift"
sdc = ["constraints/tex_l1.sdc"]


[[macro]]
name = "tex_bank"
lef = "$bank/tex_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/tex_bank_slow.lib", typical = "$bank/tex_bank_typical.lib", fast = "$bank/tex_bank_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func", "mbist"]
reason = "resets are asynchronous pins, each synchronized by two flops in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_xing_core.answer_toggle", "u_regs.u_xing_fabric.request_toggle"]
reason = "register crossing: each side's toggle reaches the other clock through two flops (interface, Register crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_xing_fabric.request_addr", "u_regs.u_xing_fabric.request_write", "u_regs.u_xing_fabric.request_wdata", "u_regs.u_xing_core.answer_data", "u_regs.u_xing_core.answer_error"]
reason = "register crossing: request and answer words stay stable from their toggle until the other side's synchronized toggle enables their capture (interface, Register crossing)"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "requests are for 64-byte blocks, so bits 5:0 of the byte address are zero (interface, l2_req_addr)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone (NONSEQ or SEQ); IDLE and BUSY differ only in bit 0 and are both ignored (interface, AHB-Lite)"
