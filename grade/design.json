{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_64x64.sv",
    "rtl/fbc_sram_32x46.sv",
    "rtl/fbc_sram_128x64.sv",
    "rtl/fbc_in_port.sv",
    "rtl/fbc_color.sv",
    "rtl/fbc_grouper.sv",
    "rtl/fbc_e8_quant.sv",
    "rtl/fbc_code_len.sv",
    "rtl/fbc_trial.sv",
    "rtl/fbc_slot_ctrl.sv",
    "rtl/fbc_tile_buffer.sv",
    "rtl/fbc_coder.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_out_buffer.sv",
    "rtl/fbc_ring_node.sv",
    "rtl/fbc_regs.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fbc_tb",
    "files": ["tb/fbc_port_log.sv", "tb/fbc_tb.sv"],
    "inc": ["tests/cases"],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=latency", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                 "+test=ring", "+test=enable", "+test=pixlast", "+test=resets +seed=1", "+test=resets +seed=2",
                 "+test=boundary", "+test=locked", "+test=clear"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/fbc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_tile", "claimed": 80},
  "lineage": {"kind": "own", "documents": []}
}
