{
  "top": "dwo",
  "files": [
    "rtl/dwo_sync.sv",
    "rtl/dwo_reset_sync.sv",
    "rtl/dwo_reset_monitor.sv",
    "rtl/dwo_cdc_link.sv",
    "rtl/dwo_clock_gate.sv",
    "rtl/dwo_sram_512x32.sv",
    "rtl/dwo_cdc_fifo.sv",
    "rtl/dwo_cdc_mirror.sv",
    "rtl/dwo_ingest.sv",
    "rtl/dwo_delay_line.sv",
    "rtl/dwo_phase_eval.sv",
    "rtl/dwo_lane.sv",
    "rtl/dwo_replay.sv",
    "rtl/dwo_span_out.sv",
    "rtl/dwo_track_in.sv",
    "rtl/dwo_subframe_decoder.sv",
    "rtl/dwo_msg_store.sv",
    "rtl/dwo_predictor.sv",
    "rtl/dwo_apb_regs.sv",
    "rtl/dwo_pred_collect.sv",
    "rtl/dwo_smp_status.sv",
    "rtl/dwo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "clk_msg",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_msg_n",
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
    "top": "dwo_tb",
    "files": [
      "model/dwo_ref.sv",
      "tb/dwo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +even_prn=6 +same_subframe",
      "+test=stops",
      "+test=stops +seed=3",
      "+test=resets",
      "+test=spans",
      "+test=wrap",
      "+test=apb",
      "+test=decoder",
      "+test=powerup",
      "+test=spans +span_bits=1555",
      "+test=restarts",
      "+test=echo_block +ends=pclk_smp +rounds=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dwo_ref.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}