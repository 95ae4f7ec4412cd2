{
  "top": "mpatx",
  "files": [
    "build/mpatx_metal/source/rtl/mpatx_pkg.sv",
    "build/mpatx_metal/source/rtl/clock_gate.sv",
    "build/mpatx_metal/source/rtl/mpatx.sv",
    "build/mpatx_metal/source/rtl/mpatx_beat_fifo.sv",
    "build/mpatx_metal/source/rtl/mpatx_context_banks.sv",
    "build/mpatx_metal/source/rtl/mpatx_crc_engine.sv",
    "build/mpatx_metal/source/rtl/mpatx_datapath.sv",
    "build/mpatx_metal/source/rtl/mpatx_desc_fifo.sv",
    "build/mpatx_metal/source/rtl/mpatx_event_counter.sv",
    "build/mpatx_metal/source/rtl/mpatx_frame_planner.sv",
    "build/mpatx_metal/source/rtl/mpatx_input_stage.sv",
    "build/mpatx_metal/source/rtl/mpatx_insert_shifter.sv",
    "build/mpatx_metal/source/rtl/mpatx_mbist.sv",
    "build/mpatx_metal/source/rtl/mpatx_output_stage.sv",
    "build/mpatx_metal/source/rtl/mpatx_record_buffer.sv",
    "build/mpatx_metal/source/rtl/mpatx_registers.sv",
    "build/mpatx_metal/source/rtl/mpatx_response_fifo.sv",
    "build/mpatx_metal/source/rtl/mpatx_response_queue.sv",
    "build/mpatx_metal/source/rtl/mpatx_retransmit_queue.sv",
    "build/mpatx_metal/source/rtl/mpatx_snapshot_store.sv",
    "build/mpatx_metal/source/rtl/mpatx_tap.sv",
    "build/mpatx_metal/source/rtl/reset_sync.sv",
    "build/mpatx_metal/source/rtl/sram_256x64.sv",
    "build/mpatx_metal/source/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpatx_tb",
    "files": [
      "build/mpatx_metal/source/model/mpatx_model_pkg.sv",
      "build/mpatx_metal/source/tb/mpatx_tb_pkg.sv",
      "build/mpatx_metal/source/tb/fakeram_256x64.sv",
      "build/mpatx_metal/source/tb/mpatx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=pipeline",
      "+test=retransmit",
      "+test=resend_disabled",
      "+test=backpressure",
      "+test=reset",
      "+test=config",
      "+test=bist",
      "+test=bist_macros",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mpatx_metal/source/model/mpatx_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mpatx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
