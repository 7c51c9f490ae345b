{
  "top": "vychegda_str",
  "files": [
    "rtl/vychegda_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_32x46.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_align.sv",
    "rtl/sample_history.sv",
    "rtl/recip_rom.sv",
    "rtl/quarter_cos_rom.sv",
    "rtl/timing_nco.sv",
    "rtl/farrow_interp.sv",
    "rtl/east_port.sv",
    "rtl/apsk_slicer.sv",
    "rtl/mm_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/pilot_scrambler.sv",
    "rtl/trial_branch.sv",
    "rtl/trial_correlator.sv",
    "rtl/pls_decoder.sv",
    "rtl/frame_ctrl.sv",
    "rtl/acquisition.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/param_table.sv",
    "rtl/vychegda_str.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fe_clk0",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    },
    {
      "port": "fe_clk1",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    },
    {
      "port": "fe_clk2",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    },
    {
      "port": "fe_clk3",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vychegda_str_tb",
    "files": [
      "tb/vychegda_str_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sps26",
      "+test=hop",
      "+test=codes",
      "+test=corrupt",
      "+test=phase",
      "+test=rst_core",
      "+test=rst_lane",
      "+test=rst_cfg",
      "+test=regs",
      "+test=overflow",
      "+test=exact"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vychegda",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
