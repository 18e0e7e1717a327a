{
  "top": "mimetite_rsp",
  "files": [
    "rtl/mimetite_rsp.sv",
    "rtl/rsp_apb_bridge.sv",
    "rtl/rsp_buffer_port.sv",
    "rtl/rsp_butterfly.sv",
    "rtl/rsp_cfar.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_cordic.sv",
    "rtl/rsp_fft.sv",
    "rtl/rsp_fft_control.sv",
    "rtl/rsp_input.sv",
    "rtl/rsp_mbist.sv",
    "rtl/rsp_output.sv",
    "rtl/rsp_pairing.sv",
    "rtl/rsp_registers.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_sequencer.sv",
    "rtl/rsp_solver.sv",
    "rtl/rsp_sram_1p_256x16.sv",
    "rtl/rsp_sram_1p_64x64.sv",
    "rtl/rsp_sram_2p_256x32.sv",
    "rtl/rsp_sync.sv",
    "rtl/rsp_tap.sv",
    "rtl/rsp_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mimetite_rsp_tb",
    "files": [
      "tb/mimetite_rsp_tb.sv",
      "tb/rsp_tb_stream_check.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scenes",
      "+test=threshold",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=mbist",
      "+test=errors",
      "+test=registers",
      "+test=tap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/mimetite_rsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
