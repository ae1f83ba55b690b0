{
  "top": "ahm_lane",
  "files": [
    "build/revb/rtl/common/ahm_pkg.sv",
    "build/revb/rtl/common/ahm_clock_gate.sv",
    "build/revb/rtl/common/ahm_fifo.sv",
    "build/revb/rtl/common/ahm_reset_sync.sv",
    "build/revb/rtl/common/ahm_sram_1r1w.sv",
    "build/revb/rtl/common/ahm_sync.sv",
    "build/revb/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ahm_tb",
    "files": [
      "build/revb/rtl/top/*.sv",
      "tb/sram/regfile_check_pkg.sv",
      "tb/ahm_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=wake",
      "+test=backpressure",
      "+test=malformed",
      "+test=faults",
      "+test=windows",
      "+test=floor",
      "+test=init",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "tb/sram/fakeregfile_64x64.sv"},
    {"name": "fakeregfile_128x64", "model": "tb/sram/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/synth/revb/ahm_lane.mk", "sdc": ["constraints/ahm_lane.sdc"]},
  "goal": {"figure": "bench_msnapshots_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
