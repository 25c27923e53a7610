{
  "top": "uta",
  "files": [
    "rtl/uta_pkg.sv",
    "rtl/uta_ahb_slave.sv",
    "rtl/uta_clock_gate.sv",
    "rtl/uta_context.sv",
    "rtl/uta_counters.sv",
    "rtl/uta_crc_slot.sv",
    "rtl/uta_fcs.sv",
    "rtl/uta_frame_flags.sv",
    "rtl/uta_frontend.sv",
    "rtl/uta_grant.sv",
    "rtl/uta_lane0_buffer.sv",
    "rtl/uta_merge.sv",
    "rtl/uta_record.sv",
    "rtl/uta_reg_file.sv",
    "rtl/uta_regs.sv",
    "rtl/uta_reset_sync.sv",
    "rtl/uta_sram_256x32.sv",
    "rtl/uta_sync.sv",
    "rtl/uta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uta_tb",
    "files": [
      "tb/uta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=protocol",
      "+case=errors",
      "+case=grants",
      "+case=forwarding",
      "+case=bursts",
      "+case=backpressure",
      "+case=registers",
      "+case=reset_core",
      "+case=reset_fabric",
      "+case=deskew",
      "+case=flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uta_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
