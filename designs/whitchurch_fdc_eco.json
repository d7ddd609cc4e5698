{
  "top": "whitchurch_fdc",
  "files": [
    "rtl/fdc_apply_compare.sv",
    "rtl/fdc_clock_gate.sv",
    "rtl/fdc_cmd_port.sv",
    "rtl/fdc_combiner.sv",
    "rtl/fdc_delay_acc.sv",
    "rtl/fdc_farrow.sv",
    "rtl/fdc_lane.sv",
    "rtl/fdc_lane_regs.sv",
    "rtl/fdc_read_byte.sv",
    "rtl/fdc_read_sched.sv",
    "rtl/fdc_reset_sync.sv",
    "rtl/fdc_rotator.sv",
    "rtl/fdc_sine_table.sv",
    "rtl/fdc_skew_ram.sv",
    "rtl/fdc_sync.sv",
    "rtl/fdc_timebase.sv",
    "rtl/fdc_write_packer.sv",
    "rtl/whitchurch_fdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.25,
      "target_ns": 7.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whitchurch_fdc_tb",
    "files": [
      "tb/fdc_tb_pkg.sv",
      "tb/whitchurch_fdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=workload",
      "+test=update",
      "+test=frac",
      "+test=limits",
      "+test=gaps",
      "+test=cfgreset",
      "+test=arm",
      "+test=packets",
      "+test=resets +seed=1",
      "+test=livereset",
      "+test=traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
