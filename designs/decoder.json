{
  "top": "decoder",
  "files": [
    "rtl/decoder_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_1r1w_128x128.sv",
    "rtl/lib/sram_1r1w_64x128.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/decoder_app_memory.sv",
    "rtl/decoder_check_memory.sv",
    "rtl/decoder_load.sv",
    "rtl/decoder_retire.sv",
    "rtl/decoder_row.sv",
    "rtl/decoder_scheduler.sv",
    "rtl/decoder_shifter.sv",
    "rtl/decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "highland_tb",
    "files": [
      "rtl/lib/sram_sp_256x64.sv",
      "rtl/lib/sram_1r1w_64x64.sv",
      "rtl/top_config_sync.sv",
      "rtl/top_counters.sv",
      "rtl/top_frame_store.sv",
      "rtl/top_framer.sv",
      "rtl/top_output.sv",
      "rtl/top_pma_flags.sv",
      "rtl/top_pulse_pipe.sv",
      "rtl/top_reorder.sv",
      "rtl/top_reset_sync.sv",
      "rtl/top_ring_node.sv",
      "rtl/top_skid_buffer.sv",
      "rtl/top_slot_reader.sv",
      "rtl/top_snapshot.sv",
      "rtl/top_stream_pipe.sv",
      "rtl/highland.sv",
      "tb/highland_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/llr.hex",
      "tests/cases/expect.hex",
      "tests/cases/short.hex",
      "tests/cases/info.hex",
      "tests/cases/level_llr.hex",
      "tests/cases/level_expect.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_decoder0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=ring",
      "+test=config",
      "+test=gaps +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset_min +seed=2",
      "+test=config +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/decoder/setup.tcl",
    "sdc": [
      "constraints/decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": 1200
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}