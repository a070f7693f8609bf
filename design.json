{
  "top": "falcon_sfe",
  "files": [
    "rtl/falcon_sfe.sv",
    "rtl/sfe_candidate.sv",
    "rtl/sfe_cdc_bus.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_csa_row.sv",
    "rtl/sfe_csa_tree.sv",
    "rtl/sfe_evict_fifo.sv",
    "rtl/sfe_fusion.sv",
    "rtl/sfe_hash.sv",
    "rtl/sfe_input.sv",
    "rtl/sfe_issue.sv",
    "rtl/sfe_map_ctrl.sv",
    "rtl/sfe_pipe.sv",
    "rtl/sfe_pp_array.sv",
    "rtl/sfe_prefix_adder.sv",
    "rtl/sfe_recip_table.sv",
    "rtl/sfe_regs.sv",
    "rtl/sfe_reset_sync.sv",
    "rtl/sfe_ring_node.sv",
    "rtl/sfe_select.sv",
    "rtl/sfe_square_array.sv",
    "rtl/sfe_sram_256x128.sv",
    "rtl/sfe_sync.sv",
    "rtl/sfe_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falcon_sfe_tb",
    "files": [
      "tb/falcon_sfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/evict_w3.hex",
      "tests/cases/evict_w4.hex",
      "tests/cases/evict_w5.hex",
      "tests/cases/flush_w3.hex",
      "tests/cases/flush_w4.hex",
      "tests/cases/flush_w5.hex",
      "tests/cases/hazard_w3.hex",
      "tests/cases/hazard_w4.hex",
      "tests/cases/hazard_w5.hex",
      "tests/cases/match_w3.hex",
      "tests/cases/match_w4.hex",
      "tests/cases/match_w5.hex",
      "tests/cases/rate_w3.hex",
      "tests/cases/rate_w4.hex",
      "tests/cases/rate_w5.hex",
      "tests/cases/reset_core_w3.hex",
      "tests/cases/reset_core_w4.hex",
      "tests/cases/reset_core_w5.hex",
      "tests/cases/reset_edge_w3.hex",
      "tests/cases/reset_edge_w4.hex",
      "tests/cases/reset_edge_w5.hex",
      "tests/cases/reset_ring_w3.hex",
      "tests/cases/reset_ring_w4.hex",
      "tests/cases/reset_ring_w5.hex",
      "tests/cases/reset_sweep_w3.hex",
      "tests/cases/reset_sweep_w4.hex",
      "tests/cases/reset_sweep_w5.hex",
      "tests/cases/ring_w3.hex",
      "tests/cases/ring_w4.hex",
      "tests/cases/ring_w5.hex",
      "tests/cases/workload_w3.hex",
      "tests/cases/workload_w4.hex",
      "tests/cases/workload_w5.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=hazard",
      "+test=evict",
      "+test=flush",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_edge",
      "+test=reset_sweep",
      "+test=match"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpoints_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a 80/250-Msample/s FIR-Filter for a Pipelined ADC-FIR Interface, section 4.2",
      "A Pipelined Implementation of Notch Filters Using Genesil Silicon Compiler, chapter II, section B"
    ]
  }
}