{
  "top": "rqd_top",
  "files": [
    "rtl/rqd_pkg.sv",
    "rtl/rqd_beat_register.sv",
    "rtl/rqd_chain_head.sv",
    "rtl/rqd_clock_gate.sv",
    "rtl/rqd_formatter.sv",
    "rtl/rqd_gf_inverse.sv",
    "rtl/rqd_gf_multiply.sv",
    "rtl/rqd_output_buffer.sv",
    "rtl/rqd_rank_tracker.sv",
    "rtl/rqd_reset_register.sv",
    "rtl/rqd_reset_sync.sv",
    "rtl/rqd_row_input.sv",
    "rtl/rqd_stage.sv",
    "rtl/rqd_tile.sv",
    "rtl/rqd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rqd_tb",
    "files": [
      "tb/row_sender.sv",
      "tb/output_consumer.sv",
      "tb/bus_checker.sv",
      "tb/rqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=start_behind",
      "+test=ready_low_tail",
      "+test=ready_random +seed=1",
      "+test=sender_idle +seed=2",
      "+test=deficient",
      "+test=l48",
      "+test=reset_mid +seed=3",
      "+test=reset_min +seed=4",
      "+test=reset_min +seed=5",
      "+test=short_stall",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rqd_model.py",
  "macros": [
    "rqd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqd_top/config.mk",
    "sdc": [
      "constraints/rqd_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
