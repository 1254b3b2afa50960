{
  "top": "tex_bank",
  "files": [
    "rtl/tex_pkg.sv",
    "rtl/tex_bank.sv",
    "rtl/tex_bank_bist.sv",
    "rtl/tex_bank_fill.sv",
    "rtl/tex_bank_input.sv",
    "rtl/tex_bank_lookup.sv",
    "rtl/tex_bank_queue.sv",
    "rtl/tex_bank_readout.sv",
    "rtl/tex_bank_status.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_mbist.sv",
    "rtl/tex_rf_64x64.sv",
    "rtl/tex_sram_64x256.sv",
    "rtl/tex_sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tex_l1_tb",
    "files": [
      "rtl/tex_addr.sv",
      "rtl/tex_ahb_slave.sv",
      "rtl/tex_back.sv",
      "rtl/tex_csr.sv",
      "rtl/tex_desc.sv",
      "rtl/tex_fill.sv",
      "rtl/tex_front.sv",
      "rtl/tex_issue.sv",
      "rtl/tex_l1.sv",
      "rtl/tex_miss.sv",
      "rtl/tex_miss_queue.sv",
      "rtl/tex_regs.sv",
      "rtl/tex_reset_sync.sv",
      "rtl/tex_rf_128x64.sv",
      "rtl/tex_steer.sv",
      "rtl/tex_status_select.sv",
      "rtl/tex_sync.sv",
      "rtl/tex_tracker.sv",
      "rtl/tex_xing_core.sv",
      "rtl/tex_xing_fabric.sv",
      "tb/tex_fault_pkg.sv",
      "tb/tex_ref_pkg.sv",
      "tb/tex_l2_model.sv",
      "tb/tex_ahb_master.sv",
      "tb/tex_l1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=miss +seed=2",
      "+test=parity +seed=3",
      "+test=delete +seed=4",
      "+test=seams +seed=5",
      "+test=levels +seed=6",
      "+test=mbist +seed=7",
      "+test=ahb +seed=8",
      "+test=reset +seed=9",
      "+test=crossing +seed=10",
      "+test=mixed +seed=11",
      "+test=random_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tex_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tex_bank/config.mk",
    "sdc": [
      "constraints/tex_bank.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RAS strategy for IBM S/390 G5 and G6"
    ]
  }
}
