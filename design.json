{
  "top": "jacana_pfn",
  "files": [
    "rtl/common/pfn_clock_gate.v",
    "rtl/common/pfn_reset_sync.v",
    "rtl/common/pfn_sram_256x64.v",
    "rtl/common/pfn_sram_64x256.v",
    "rtl/common/pfn_sync.v",
    "rtl/slice/pfn_slice.v",
    "rtl/slice/slice_config.v",
    "rtl/slice/slice_feature.v",
    "rtl/slice/slice_mac_array.v",
    "rtl/slice/slice_mac_column.v",
    "rtl/slice/slice_mbist.v",
    "rtl/slice/slice_mbist_engine.v",
    "rtl/slice/slice_merge.v",
    "rtl/slice/slice_point_buffer.v",
    "rtl/slice/slice_readout.v",
    "rtl/slice/slice_requant.v",
    "rtl/slice/slice_requant_unit.v",
    "rtl/slice/slice_row_queue.v",
    "rtl/slice/slice_running_max.v",
    "rtl/slice/slice_tile_buffer.v",
    "rtl/top/jacana_pfn.v",
    "rtl/top/pfn_dispatch.v",
    "rtl/top/pfn_egress.v",
    "rtl/top/pfn_evict.v",
    "rtl/top/pfn_ingress.v",
    "rtl/top/pfn_mbist_ctrl.v",
    "rtl/top/pfn_spine_stage.v",
    "rtl/top/pfn_tap.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tap_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_jacana_pfn",
    "files": [
      "sim/fakeram7_64x256.v",
      "sim/fakeram_256x64.v",
      "tb/pfn_model.sv",
      "tb/pfn_stimulus.sv",
      "tb/tb_jacana_pfn.sv"
    ],
    "inc": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=split",
      "+test=readout",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=handshake",
      "+test=bist",
      "+test=bist +sram_fault=u_slice_6.u_point_buffer.u_point0.u_macro +fault_bit=54 +sram_fault_zero=u_slice_7.u_row_queue.u_low.u_macro +sram_fault_zero_word=63 +fault_bit_zero=66 +sram_fault_open=u_slice_6.u_row_queue.u_low.u_macro +fault_bit_open=57",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pfn_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "pfn_slice"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/jacana_pfn/settings.tcl", "sdc": ["constraints/jacana_pfn/flow.sdc"]},
  "goal": {"figure": "bench_cycles_per_kpoint", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
