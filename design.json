{
  "top": "rac_slice",
  "files": [
    "rtl/rac_pkg.sv",
    "rtl/rac_apb_regs.sv",
    "rtl/rac_async_fifo.sv",
    "rtl/rac_clock_gate.sv",
    "rtl/rac_defer.sv",
    "rtl/rac_dfi_bridge.sv",
    "rtl/rac_intake.sv",
    "rtl/rac_merge.sv",
    "rtl/rac_pending.sv",
    "rtl/rac_plru.sv",
    "rtl/rac_reset_sync.sv",
    "rtl/rac_rf_plru.sv",
    "rtl/rac_slice.sv",
    "rtl/rac_sram_defer.sv",
    "rtl/rac_sram_tag.sv",
    "rtl/rac_sync.sv",
    "rtl/rac_tag_pipe.sv",
    "rtl/rac_tag_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rac_slice_top",
    "files": [
      "tb/rac_tb_pkg.sv",
      "tb/rac_slice_tb.sv",
      "tb/rac_closed_port_check.sv",
      "tb/rac_slice_bench.sv",
      "tb/rac_slice_top.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +link_bursts",
      "+test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry",
      "+test=collisions",
      "+test=tables_full",
      "+test=dirty_victim",
      "+test=defer_replay",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_dram",
      "+test=reset_apb",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rac_ref.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}