{
  "top": "sestri_bf",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_sram_2p.sv",
    "rtl/bf_async_fifo.sv",
    "rtl/bf_ingest.sv",
    "rtl/bf_apb_bridge.sv",
    "rtl/bf_registers.sv",
    "rtl/bf_sequencer.sv",
    "rtl/bf_delay_engine.sv",
    "rtl/bf_delay_gather.sv",
    "rtl/bf_rotation_lane.sv",
    "rtl/bf_line_buffer.sv",
    "rtl/bf_line_accumulator.sv",
    "rtl/bf_output_fifo.sv",
    "rtl/sestri_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sestri_bf_tb",
    "files": [
      "model/bf_model.sv",
      "tb/sestri_bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=backpressure",
      "+test=apb",
      "+test=adc_fast_slow",
      "+test=deep",
      "+test=phase",
      "+test=window",
      "+test=abort",
      "+test=crossing_resets",
      "+test=marker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
