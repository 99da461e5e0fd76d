{
  "top": "vpu_top",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_bist_pkg.sv",
    "rtl/vpu_lane_pkg.sv",
    "rtl/vpu_ahb_slave.sv",
    "rtl/vpu_automorph_control.sv",
    "rtl/vpu_carry_save_mul.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_command_queue.sv",
    "rtl/vpu_group_read_control.sv",
    "rtl/vpu_group_write_control.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_lane_group.sv",
    "rtl/vpu_mbist.sv",
    "rtl/vpu_mem_collar.sv",
    "rtl/vpu_mod_add.sv",
    "rtl/vpu_mod_half.sv",
    "rtl/vpu_mod_sub.sv",
    "rtl/vpu_mont_mul.sv",
    "rtl/vpu_permute.sv",
    "rtl/vpu_permute_network.sv",
    "rtl/vpu_reg_crossing.sv",
    "rtl/vpu_regs.sv",
    "rtl/vpu_reset_ctrl.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/vpu_sram_256x128.sv",
    "rtl/vpu_sram_256x64.sv",
    "rtl/vpu_store_skid.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_top.sv",
    "rtl/vpu_transpose_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "tb/bench/vpu_bench_pkg.sv",
      "tb/bench/vpu_ahb_master.sv",
      "tb/bench/vpu_stream_sink.sv",
      "tb/bench/vpu_stream_source.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stream_stress +seed=1",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=random_start +verilator+rand+reset+2",
      "+test=reset_crossing",
      "+test=ahb",
      "+test=bist_fault +sram_stuck=u_group3.u_bank1:77:13:1",
      "+test=bist_fault +sram_stuck=dut:200:41:0",
      "+test=automorph"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "vpu_lane_group",
    "vpu_permute"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/constraints/vpu_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Brief Survey on Hardware Implementation of Fully Homomorphic Encryption (Cryptography, MDPI)"
    ]
  }
}
