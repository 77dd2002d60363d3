{
  "top": "pgen",
  "files": [
    "rtl/pgen_pkg.sv",
    "rtl/pgen_sync.sv",
    "rtl/pgen_reset_sync.sv",
    "rtl/pgen_clock_gate.sv",
    "rtl/pgen_regfile.sv",
    "rtl/pgen_ram_code.sv",
    "rtl/pgen_ram_taps.sv",
    "rtl/pgen_ram_template.sv",
    "rtl/pgen_fifo_write.sv",
    "rtl/pgen_fifo_read.sv",
    "rtl/pgen_seq_fifo.sv",
    "rtl/pgen_timebase.sv",
    "rtl/pgen_scenario.sv",
    "rtl/pgen_src_engine.sv",
    "rtl/pgen_selector.sv",
    "rtl/pgen_generator.sv",
    "rtl/pgen_merge_q.sv",
    "rtl/pgen_voice.sv",
    "rtl/pgen_sum.sv",
    "rtl/pgen_marker.sv",
    "rtl/pgen_out.sv",
    "rtl/pgen_cfg_port.sv",
    "rtl/pgen_regs.sv",
    "rtl/pgen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_seq",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_seq_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pgen_tb",
    "files": [
      "model/pgen_model.sv",
      "tb/pgen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=sametime",
      "+test=offset",
      "+test=tables",
      "+test=rst_core",
      "+test=rst_seq",
      "+test=rst_cfg",
      "+test=fifo_wrap",
      "+test=random",
      "+test=fetch",
      "+test=stopped_preset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pgen_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/electrical.sdc",
      "constraints/interfaces_func.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
