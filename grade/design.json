{
  "top": "fbc_top",
  "files": [
    "build/fbc_saturate/src/rtl/fbc_pkg.sv",
    "build/fbc_saturate/src/rtl/fbc_reset_sync.sv",
    "build/fbc_saturate/src/rtl/fbc_sync.sv",
    "build/fbc_saturate/src/rtl/fbc_clock_gate.sv",
    "build/fbc_saturate/src/rtl/fbc_sram_64x64.sv",
    "build/fbc_saturate/src/rtl/fbc_sram_32x46.sv",
    "build/fbc_saturate/src/rtl/fbc_sram_128x64.sv",
    "build/fbc_saturate/src/rtl/fbc_in_port.sv",
    "build/fbc_saturate/src/rtl/fbc_color.sv",
    "build/fbc_saturate/src/rtl/fbc_grouper.sv",
    "build/fbc_saturate/src/rtl/fbc_e8_quant.sv",
    "build/fbc_saturate/src/rtl/fbc_code_len.sv",
    "build/fbc_saturate/src/rtl/fbc_trial.sv",
    "build/fbc_saturate/src/rtl/fbc_slot_ctrl.sv",
    "build/fbc_saturate/src/rtl/fbc_tile_buffer.sv",
    "build/fbc_saturate/src/rtl/fbc_coder.sv",
    "build/fbc_saturate/src/rtl/fbc_packer.sv",
    "build/fbc_saturate/src/rtl/fbc_out_buffer.sv",
    "build/fbc_saturate/src/rtl/fbc_ring_node.sv",
    "build/fbc_saturate/src/rtl/fbc_regs.sv",
    "build/fbc_saturate/src/rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/fbc_saturate/src/tb/fbc_port_log.sv",
      "build/fbc_saturate/src/tb/fbc_tb.sv"
    ],
    "inc": [
      "build/fbc_saturate/src/tests/cases"
    ],
    "data": [
      "build/fbc_saturate/src/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ring",
      "+test=enable",
      "+test=pixlast",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=boundary",
      "+test=locked",
      "+test=clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fbc_saturate/src/model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": 80
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
