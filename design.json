{
  "top": "yoakum_qm",
  "files": [
    "rtl/yoakum_qm_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/lib/copy_register.sv",
    "rtl/lib/add_block.sv",
    "rtl/lib/increment_block.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/mem/sram_512x64.sv",
    "rtl/mem/sram_2p_512x16.sv",
    "rtl/mem/sram_256x48.sv",
    "rtl/mem/sram_256x64.sv",
    "rtl/mem/sram_2p_256x32.sv",
    "rtl/units/time_base.sv",
    "rtl/units/handle_return.sv",
    "rtl/units/free_list.sv",
    "rtl/units/bank_port.sv",
    "rtl/units/queue_table.sv",
    "rtl/units/head_store.sv",
    "rtl/units/aging_sweep.sv",
    "rtl/units/enqueue.sv",
    "rtl/units/statistics.sv",
    "rtl/units/decision_checker.sv",
    "rtl/units/datapath.sv",
    "rtl/units/gate_engine.sv",
    "rtl/units/gate_control.sv",
    "rtl/units/register_front_end.sv",
    "rtl/units/control_registers.sv",
    "rtl/units/register_block.sv",
    "rtl/units/memory_bist.sv",
    "rtl/units/tap_register.sv",
    "rtl/yoakum_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yoakum_qm_tb",
    "files": [
      "tb/yoakum_qm_model.sv",
      "tb/yoakum_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=refill_race,unserved_queue,lead_boundary",
      "+test=gate_lists",
      "+test=gate_write_beyond,gate_refind,gate_walk_ahead,gate_refind_long,gate_walk_ahead_runs,gate_restart_copy,gate_copy_margins",
      "+test=free_stall",
      "+test=time_step",
      "+test=resets",
      "+test=bist,bist_reset_rerun",
      "+test=bist_start_request,bist_stopped_tck,bist_start_reset",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}