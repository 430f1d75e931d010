{
  "top": "apg_slice",
  "files": [
    "rtl/apg_pkg.sv",
    "rtl/apg_ram_256x128.sv",
    "rtl/apg_ram_256x64.sv",
    "rtl/apg_rf_32x46.sv",
    "rtl/apg_seq.sv",
    "rtl/apg_vmem.sv",
    "rtl/apg_agen.sv",
    "rtl/apg_dgen.sv",
    "rtl/apg_fmt.sv",
    "rtl/apg_cmp.sv",
    "rtl/apg_flog.sv",
    "rtl/apg_sreg.sv",
    "rtl/apg_clkbuf.sv",
    "rtl/apg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 0.833333, "target_ns": 0.833333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "apg_slice_tb",
    "files": ["tb/apg_slice_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=march",
      "+test=program_verify",
      "+test=flow",
      "+test=fail_branch",
      "+test=dut_disable",
      "+test=flog_stress",
      "+test=flog_backpressure",
      "+test=workload",
      "+test=scramble_dgen",
      "+test=regs",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/apg_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "mk/slice.mk", "sdc": ["constraints/apg_slice.func.sdc"]},
  "goal": {"figure": "bench_checked_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["LVM and APG patterns in DRAM memory test"]}
}
