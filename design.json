{
  "top": "e5acq",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clk_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/smp_capture.v",
    "rtl/smp_fifo.v",
    "rtl/mixer.v",
    "rtl/code_nco.v",
    "rtl/code_gen.v",
    "rtl/corr_lane.v",
    "rtl/corr_bank.v",
    "rtl/detector.v",
    "rtl/history.v",
    "rtl/pm_acs.v",
    "rtl/pm_engine.v",
    "rtl/xcheck.v",
    "rtl/res_tx.v",
    "rtl/cmd_dec.v",
    "rtl/seq_ctrl.v",
    "rtl/e5acq.v"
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
      "tb/e5acq_tb.sv"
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
  "model": "model/e5acq_model.py",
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
