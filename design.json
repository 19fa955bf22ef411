{
  "top": "mdet",
  "files": [
    "rtl/mdet_sync.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_sram.sv",
    "rtl/mdet_dp_booth_encode.sv",
    "rtl/mdet_dp_booth_product.sv",
    "rtl/mdet_dp_cancel_offset.sv",
    "rtl/mdet_dp_cancel_rows.sv",
    "rtl/mdet_dp_factor_reg.sv",
    "rtl/mdet_dp_order_decode.sv",
    "rtl/mdet_dp_saturate.sv",
    "rtl/mdet_dp_select.sv",
    "rtl/mdet_dp_sequence.sv",
    "rtl/mdet_dp_stage_reg.sv",
    "rtl/mdet_dp_carry.sv",
    "rtl/mdet_dp_record.sv",
    "rtl/mdet_dp_sum.sv",
    "rtl/mdet_dp_cancel.sv",
    "rtl/mdet_ctl_counter.sv",
    "rtl/mdet_cmul.sv",
    "rtl/mdet_frontend.sv",
    "rtl/mdet_slicer.sv",
    "rtl/mdet_detect_layer.sv",
    "rtl/mdet_reorder.sv",
    "rtl/mdet_factor_store.sv",
    "rtl/mdet_history.sv",
    "rtl/mdet_rsqrt.sv",
    "rtl/mdet_trk_multiplier.sv",
    "rtl/mdet_tracker_lane.sv",
    "rtl/mdet_tracker_power.sv",
    "rtl/mdet_tracker_engine.sv",
    "rtl/mdet_tracker.sv",
    "rtl/mdet_regbank_fabric.sv",
    "rtl/mdet_regbank_core.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=verdicts +seed=2",
      "+test=tracking +seed=3",
      "+test=registers +seed=4",
      "+test=swap +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=saturation +seed=8",
      "+test=order +seed=9",
      "+test=hstatus +seed=10",
      "+test=swap_lock +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
