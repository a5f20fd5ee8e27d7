{
  "top": "jabiru_gmp",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/line_clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/jc_crc8.sv",
    "rtl/lane_marks.sv",
    "rtl/gmp_sched.sv",
    "rtl/jc_io.sv",
    "rtl/cm_cn.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_pack.sv",
    "rtl/rx_extract.sv",
    "rtl/rx_egress.sv",
    "rtl/ahb_regs.sv",
    "rtl/jabiru_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk_a", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "lclk_b", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "sclk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "srst_n", "active": "low", "sync": false},
    {"port": "hrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jabiru_gmp_tb",
    "files": ["model/gmp_model_pkg.sv", "tb/jabiru_gmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch_ab +seed=1",
      "+test=switch_ba +seed=2",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=jc",
      "+test=regions",
      "+test=tables",
      "+test=backpressure",
      "+test=calendar",
      "+test=startup",
      "+test=port_faults +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmp_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/jabiru_gmp_rate_a.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
