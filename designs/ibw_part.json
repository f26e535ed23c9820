{
  "top": "ibw_part",
  "files": [
    "rtl/ibw_pkg.sv",
    "rtl/part_ecc_pkg.sv",
    "rtl/lib_*.sv",
    "rtl/ingress_*.sv",
    "rtl/part_bank.sv",
    "rtl/part_ecc_correct.sv",
    "rtl/part_ecc_parity.sv",
    "rtl/part_ingress.sv",
    "rtl/part_read.sv",
    "rtl/part_regs.sv",
    "rtl/part_write_*.sv",
    "rtl/ibw_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibw_tb",
    "files": [
      "rtl/writer_*.sv",
      "rtl/top_*.sv",
      "rtl/ibw_top.sv",
      "tb/ibw_ref_pkg.sv",
      "tb/ibw_agent_pkg.sv",
      "tb/ibw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=headers",
      "+test=held_bank",
      "+test=requests",
      "+test=overflow",
      "+test=ecc",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mbist",
      "+test=line_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ibw_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/ibw_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
