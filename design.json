{
  "top": "afd_top",
  "files": [
    "rtl/afd_pkg.sv",
    "rtl/afd_clocks.sv",
    "rtl/afd_engine.sv",
    "rtl/afd_lane.sv",
    "rtl/afd_top.sv",
    "rtl/axi_slave.sv",
    "rtl/burst_corr.sv",
    "rtl/chan_sched.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux_glitchfree.sv",
    "rtl/clk_test_mux.sv",
    "rtl/csr.sv",
    "rtl/edge_fraction.sv",
    "rtl/hist_ctrl.sv",
    "rtl/hyp_arbiter.sv",
    "rtl/line_period.sv",
    "rtl/mult_2stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sincos_table.sv",
    "rtl/smp_fifo.sv",
    "rtl/sram_event.sv",
    "rtl/sram_level.sv",
    "rtl/sram_line.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_sep.sv",
    "rtl/vsync_match.sv",
    "rtl/wide_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "xtal_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "smp_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "axi_clk",
      "period_ns": 24.691,
      "target_ns": 24.691
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afd_tb",
    "files": [
      "tb/afd_model.sv",
      "tb/afd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=regs,directed +seed=1",
      "+test=workload +seed=2",
      "+test=formats_hd +seed=3",
      "+test=formats_sd +seed=4",
      "+test=histogram +seed=5",
      "+test=monitor,idle_input,stopped_input,monitor_sd +seed=6",
      "+test=switching +seed=7",
      "+test=ppm_fast +seed=8",
      "+test=ppm_slow +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep,det_reset_axi,burst_end,short_vertical,dark_burst,single_broad +seed=11",
      "+test=crystal_start +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/acq.sdc",
      "constraints/mon.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
