{
  "top": "bullhead_rpd",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_crossing.sv",
    "rtl/sram_plane.sv",
    "rtl/sram_ring.sv",
    "rtl/sram_queue.sv",
    "rtl/lane_fifo.sv",
    "rtl/plane_loader.sv",
    "rtl/segment_loader.sv",
    "rtl/ring_arbiter.sv",
    "rtl/forward_reader.sv",
    "rtl/backward_reader.sv",
    "rtl/plane_reader.sv",
    "rtl/column_decoder.sv",
    "rtl/lane.sv",
    "rtl/input_interface.sv",
    "rtl/descriptor_queue.sv",
    "rtl/dispatch.sv",
    "rtl/completion_buffer.sv",
    "rtl/output_interface.sv",
    "rtl/clk_registers.sv",
    "rtl/apb_registers.sv",
    "rtl/bullhead_rpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
  "defines": [
    "RPD_LANES=3"
  ],
  "bench": {
    "top": "bullhead_rpd_tb",
    "files": [
      "tb/bullhead_rpd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "RPD_LANES=3"
    ],
    "data": [
      "tests/cases/lanes3"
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
