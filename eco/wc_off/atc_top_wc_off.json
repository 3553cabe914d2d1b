{
  "top": "atc_top",
  "files": [
    "build/eco_wc_off/src/rtl/atc_pkg.sv",
    "build/eco_wc_off/src/rtl/atc_sram.sv",
    "build/eco_wc_off/src/rtl/atc_clock_gate.sv",
    "build/eco_wc_off/src/rtl/atc_slice_set_state.sv",
    "build/eco_wc_off/src/rtl/atc_slice_miss_table.sv",
    "build/eco_wc_off/src/rtl/atc_slice_response_queue.sv",
    "build/eco_wc_off/src/rtl/atc_slice.sv",
    "build/eco_wc_off/src/rtl/atc_sync.sv",
    "build/eco_wc_off/src/rtl/atc_reset_sync.sv",
    "build/eco_wc_off/src/rtl/atc_round_robin.sv",
    "build/eco_wc_off/src/rtl/atc_passthrough.sv",
    "build/eco_wc_off/src/rtl/atc_async_fifo.sv",
    "build/eco_wc_off/src/rtl/atc_cfg_regs.sv",
    "build/eco_wc_off/src/rtl/atc_walk_cache.sv",
    "build/eco_wc_off/src/rtl/atc_walker.sv",
    "build/eco_wc_off/src/rtl/atc_inv_ctrl.sv",
    "build/eco_wc_off/src/rtl/atc_axi_port.sv",
    "build/eco_wc_off/src/rtl/atc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "msg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "msg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atc_top_tb",
    "files": [
      "build/eco_wc_off/src/tb/atc_tb_pkg.sv",
      "build/eco_wc_off/src/tb/atc_tb_reference.sv",
      "build/eco_wc_off/src/tb/atc_tb_host.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_base.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_traffic.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_tables.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_control.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_mutants.sv",
      "build/eco_wc_off/src/tb/atc_tb_tests_reset.sv",
      "build/eco_wc_off/src/tb/atc_tb_dma.sv",
      "build/eco_wc_off/src/tb/atc_tb_memory.sv",
      "build/eco_wc_off/src/tb/atc_tb_ats.sv",
      "build/eco_wc_off/src/tb/atc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=stream",
      "+test=pool",
      "+test=rsp_stall",
      "+test=walkcache",
      "+test=inval",
      "+test=faults",
      "+test=retry",
      "+test=config",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_wc_off/src/model/atc_model.py",
  "macros": [
    "fakeram_256x128",
    "atc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atc_top/config.mk",
    "sdc": [
      "constraints/atc_top.sdc"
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
