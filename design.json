{
  "top": "kasese_tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/tsc_sram_256x64.sv",
    "rtl/tsc_sram_tp128x64.sv",
    "rtl/tsc_sram_tp64x64.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_clock_mux.sv",
    "rtl/tsc_sync.sv",
    "rtl/tsc_reset_sync.sv",
    "rtl/tsc_dir_bank.sv",
    "rtl/tsc_dir_xbar.sv",
    "rtl/tsc_life_bank.sv",
    "rtl/tsc_intake.sv",
    "rtl/tsc_tracker.sv",
    "rtl/tsc_fill.sv",
    "rtl/tsc_core_port.sv",
    "rtl/tsc_csr.sv",
    "rtl/tsc_ahb_bridge.sv",
    "rtl/kasese_tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kasese_tsc",
    "files": [
      "tests/tb_mem_ctrl.sv",
      "tests/tb_ahb_master.sv",
      "tests/tb_kasese_tsc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup_rate",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=regs",
      "+test=set_conflict",
      "+test=park",
      "+test=credits",
      "+test=quiet_core",
      "+test=layers",
      "+test=release"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsc_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
