{
  "top": "bullhead_rpd",
  "files": [
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/handshake_crossing.sv",
    "build/eco/src/rtl/sram_plane.sv",
    "build/eco/src/rtl/sram_ring.sv",
    "build/eco/src/rtl/sram_queue.sv",
    "build/eco/src/rtl/lane_fifo.sv",
    "build/eco/src/rtl/plane_loader.sv",
    "build/eco/src/rtl/segment_loader.sv",
    "build/eco/src/rtl/ring_arbiter.sv",
    "build/eco/src/rtl/forward_reader.sv",
    "build/eco/src/rtl/backward_reader.sv",
    "build/eco/src/rtl/plane_reader.sv",
    "build/eco/src/rtl/column_decoder.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/input_interface.sv",
    "build/eco/src/rtl/descriptor_queue.sv",
    "build/eco/src/rtl/dispatch.sv",
    "build/eco/src/rtl/completion_buffer.sv",
    "build/eco/src/rtl/output_interface.sv",
    "build/eco/src/rtl/clk_registers.sv",
    "build/eco/src/rtl/apb_registers.sv",
    "build/eco/src/rtl/bullhead_rpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bullhead_rpd_tb",
    "files": [
      "build/eco/src/tb/bullhead_rpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=errors",
      "+test=mixed",
      "+test=small",
      "+test=runahead",
      "+test=resets,idle",
      "+test=apb",
      "+test=greedy",
      "+test=count"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rpd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
