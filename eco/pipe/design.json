{
  "top": "e5acq",
  "files": [
    "build/pipe/src/rtl/reset_sync.v",
    "build/pipe/src/rtl/sync_2ff.v",
    "build/pipe/src/rtl/clk_gate.v",
    "build/pipe/src/rtl/sram_512x32.v",
    "build/pipe/src/rtl/sram_256x32.v",
    "build/pipe/src/rtl/smp_capture.v",
    "build/pipe/src/rtl/smp_fifo.v",
    "build/pipe/src/rtl/mixer.v",
    "build/pipe/src/rtl/code_nco.v",
    "build/pipe/src/rtl/code_gen.v",
    "build/pipe/src/rtl/corr_lane.v",
    "build/pipe/src/rtl/corr_bank.v",
    "build/pipe/src/rtl/detector.v",
    "build/pipe/src/rtl/history.v",
    "build/pipe/src/rtl/pm_acs.v",
    "build/pipe/src/rtl/pm_engine.v",
    "build/pipe/src/rtl/xcheck.v",
    "build/pipe/src/rtl/res_tx.v",
    "build/pipe/src/rtl/cmd_dec.v",
    "build/pipe/src/rtl/seq_ctrl.v",
    "build/pipe/src/rtl/e5acq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.3,
      "target_ns": 9.3
    },
    {
      "port": "adc_clk",
      "period_ns": 48.9,
      "target_ns": 48.9
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "e5acq_tb",
    "files": [
      "build/pipe/src/tb/e5acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=overflow",
      "+test=commands",
      "+test=backpressure",
      "+test=held_reply",
      "+test=metrics",
      "+test=fullscale",
      "+test=max_epoch",
      "+test=stale",
      "+test=candidates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/pipe/src/model/e5acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/e5acq_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
