{
  "top": "foyer_t2",
  "files": [
    "rtl/foyer_t2_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/prefix_adder.sv",
    "rtl/ingest_port.sv",
    "rtl/hull_builder.sv",
    "rtl/hist_arbiter.sv",
    "rtl/hist_bank.sv",
    "rtl/threshold_search.sv",
    "rtl/frame_control.sv",
    "rtl/frame_queue.sv",
    "rtl/rate_allocator.sv",
    "rtl/spill_writer.sv",
    "rtl/axi_master.sv",
    "rtl/readback.sv",
    "rtl/dram_interface.sv",
    "rtl/precinct_engine.sv",
    "rtl/header_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/header_output.sv",
    "rtl/packet_builder.sv",
    "rtl/ring_node.sv",
    "rtl/config_crossing.sv",
    "rtl/ring_config.sv",
    "rtl/foyer_t2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "foyer_t2_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/ring_master.sv",
      "tb/foyer_t2_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=backpressure +seed=3",
      "+test=axi_errors",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both +seed=5",
      "+test=ring_midframe",
      "+test=short_frames",
      "+test=full_hulls",
      "+test=slow_memory",
      "+test=s6_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/foyer_t2_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_cbl",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Performance Analysis of Single Precision Floating Point Multiplier Using Parallel Prefix Adders"
    ]
  }
}
