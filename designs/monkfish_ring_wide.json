{
  "top": "monkfish_ring_wide",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/tile/ring_decision.sv",
    "rtl/tile/ring_egress_buffer.sv",
    "rtl/tile/ring_gated_register.sv",
    "rtl/tile/ring_injection_queue.sv",
    "rtl/tile/ring_link.sv",
    "rtl/tile/ring_slot_buffer.sv",
    "rtl/tile/ring_spill_port.sv",
    "rtl/tile/ring_tile.sv",
    "rtl/top/bank_controller.sv",
    "rtl/top/mbist_sequencer.sv",
    "rtl/top/monkfish_ring_wide.sv",
    "rtl/top/register_block.sv",
    "rtl/top/ring_registers.sv",
    "rtl/top/tap_controller.sv"
  ],
  "inc": [
    "rtl/top"
  ],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "ring_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monkfish_ring_tb",
    "files": [
      "model/ring_model_pkg.sv",
      "tb/monkfish_ring_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=trst +sram_fault=u_sram.u_macro +sram_fault_address=167 +sram_fault_bit=221 +sram_fault_value=0",
      "+test=mbist_traffic +sram_fault=u_bank2.u_sram.u_macro +sram_fault_address=88 +sram_fault_bit=17 +sram_fault_value=1",
      "+test=cases +cases=tests/cases/engine_stalled.txt,tests/cases/neighbour_stall.txt,tests/cases/r4_starvation.txt,tests/cases/refill_register_fill.txt"
    ],
    "defines": [
      "MONKFISH_RING_WIDE"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "ring_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/monkfish_ring_wide_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
