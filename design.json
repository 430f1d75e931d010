{
  "top": "evora_apg",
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
    "rtl/apg_slice.sv",
    "rtl/apg_sync.sv",
    "rtl/apg_rst_sync.sv",
    "rtl/apg_clkmux.sv",
    "rtl/apg_clk.sv",
    "rtl/apg_pllif.sv",
    "rtl/apg_rstmux.sv",
    "rtl/apg_rst.sv",
    "rtl/apg_afifo.sv",
    "rtl/apg_axil.sv",
    "rtl/apg_dist.sv",
    "rtl/apg_start.sv",
    "rtl/apg_skid.sv",
    "rtl/apg_fmerge.sv",
    "rtl/evora_apg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "refclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evora_apg_tb",
    "files": [
      "tb/evora_apg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fail_branch",
      "+test=flow",
      "+test=dut_disable",
      "+test=program_verify",
      "+test=scramble_dgen",
      "+test=bus",
      "+test=pll",
      "+test=relock",
      "+test=resets",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/apg_model.py",
  "macros": [
    "apg_pll",
    "apg_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "constraints/evora_apg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checked_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LVM and APG patterns in DRAM memory test"
    ]
  }
}
