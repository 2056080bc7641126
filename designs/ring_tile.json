{
  "top": "ring_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/ring_decision.sv",
    "rtl/tile/ring_egress_buffer.sv",
    "rtl/tile/ring_gated_register.sv",
    "rtl/tile/ring_injection_queue.sv",
    "rtl/tile/ring_link.sv",
    "rtl/tile/ring_slot_buffer.sv",
    "rtl/tile/ring_spill_port.sv",
    "rtl/tile/ring_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "ring_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_early",
      "active": "high",
      "sync": true
    },
    {
      "port": "eng_rst_early",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "monkfish_ring_tb",
    "files": [
      "rtl/lib/reset_synchronizer.sv",
      "rtl/lib/synchronizer.sv",
      "rtl/top/bank_controller.sv",
      "rtl/top/mbist_sequencer.sv",
      "rtl/top/monkfish_ring.sv",
      "rtl/top/register_block.sv",
      "rtl/top/ring_registers.sv",
      "rtl/top/tap_controller.sv",
      "model/ring_model_pkg.sv",
      "tb/monkfish_ring_tb.sv"
    ],
    "inc": [
      "rtl/top"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random_tready",
      "+test=random_tready +seed=2",
      "+test=blocked_engine",
      "+test=starve_ring",
      "+test=bank_collision",
      "+test=reset",
      "+test=reset_sweep",
      "+test=registers",
      "+test=trst",
      "+test=mbist_traffic",
      "+test=cases +cases=tests/cases/engine_stalled.txt,tests/cases/neighbour_stall.txt,tests/cases/r4_starvation.txt,tests/cases/refill_register_fill.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ring_tile_func.sdc"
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
