{
  "top": "bzd_lane",
  "files": [
    "rtl/bzd_pkg.sv",
    "rtl/bzd_ram_256x64.sv",
    "rtl/bzd_lane_load.sv",
    "rtl/bzd_clock_gate.sv",
    "rtl/bzd_lane_bitreader.sv",
    "rtl/bzd_lane_header.sv",
    "rtl/bzd_lane_codelen.sv",
    "rtl/bzd_lane_div7.sv",
    "rtl/bzd_lane_tables.sv",
    "rtl/bzd_lane_huffman.sv",
    "rtl/bzd_lane_front.sv",
    "rtl/bzd_lane_mtf_init.sv",
    "rtl/bzd_lane_mtf_list.sv",
    "rtl/bzd_lane_mtf_pack.sv",
    "rtl/bzd_lane_mtf.sv",
    "rtl/bzd_lane_scatter.sv",
    "rtl/bzd_lane_mid_count.sv",
    "rtl/bzd_lane_mid.sv",
    "rtl/bzd_rf_128x64.sv",
    "rtl/bzd_ram_256x32.sv",
    "rtl/bzd_lane_ptrmem.sv",
    "rtl/bzd_lane_chase.sv",
    "rtl/bzd_lane_rle1.sv",
    "rtl/bzd_lane_crc32.sv",
    "rtl/bzd_lane_pack.sv",
    "rtl/bzd_lane_back.sv",
    "rtl/bzd_lane_ctl.sv",
    "rtl/bzd_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bzd_lane_tb",
    "files": ["tb/bzd_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=clear",
      "+test=caps",
      "+test=marks",
      "+test=expand",
      "+test=minimum",
      "+test=tables",
      "+test=lengths",
      "+test=runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bzd",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/bzd_lane/config.mk",
    "sdc": ["flow/bzd_lane/flow.sdc", "constraints/bzd_lane_func.sdc"]
  },
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
