{
  "top": "dtc_slice",
  "files": [
    "rtl/dtc_pkg.sv",
    "rtl/dtc_icg.sv",
    "rtl/dtc_sram.sv",
    "rtl/dtc_tag.sv",
    "rtl/dtc_slice_inq.sv",
    "rtl/dtc_data.sv",
    "rtl/dtc_repack.sv",
    "rtl/dtc_miss.sv",
    "rtl/dtc_hazard.sv",
    "rtl/dtc_slice_out.sv",
    "rtl/dtc_slice_clock.sv",
    "rtl/dtc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtc_tb",
    "files": [
      "rtl/dtc_pkg.sv",
      "rtl/dtc_sync.sv",
      "rtl/dtc_skid.sv",
      "rtl/dtc_obuf.sv",
      "rtl/dtc_merge.sv",
      "rtl/dtc_pair_merge.sv",
      "rtl/dtc_line_addr.sv",
      "rtl/dtc_dt_port.sv",
      "rtl/dtc_addr_gen.sv",
      "rtl/dtc_dist.sv",
      "rtl/dtc_ret.sv",
      "rtl/dtc_l2_port.sv",
      "rtl/dtc_regs.sv",
      "rtl/dtc_apb.sv",
      "rtl/dtc.sv",
      "tb/dtc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=misses",
      "+test=lines",
      "+test=stalls",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=format",
      "+test=registers",
      "+test=protocol",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/dtc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtc_slice.cfg",
    "sdc": [
      "constraints/dtc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}