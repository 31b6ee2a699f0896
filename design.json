{
  "top": "kollam_tdoa",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_bist_stage.sv",
    "rtl/sram_read_register.sv",
    "rtl/time_base.sv",
    "rtl/gray_sync.sv",
    "rtl/fe_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_gearbox.sv",
    "rtl/gain_control.sv",
    "rtl/derotator.sv",
    "rtl/coh_accumulator.sv",
    "rtl/code_rotator.sv",
    "rtl/lag_accumulator.sv",
    "rtl/lag_array.sv",
    "rtl/first_path.sv",
    "rtl/tracker.sv",
    "rtl/report_queue.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/tdoa_core.sv",
    "rtl/kollam_tdoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fe_clk",
      "period_ns": 20.032,
      "target_ns": 20.032
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kollam_tdoa_tb",
    "files": [
      "tb/kollam_tdoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=case +case=softreset",
      "+test=case +case=fe_stop",
      "+test=case +case=lost,pick_change",
      "+test=case +case=late_first_blink,carrier_clean,arm_boundary",
      "+test=case +case=sfd_early_late,fe_stop_after_decision",
      "+test=capacity +clk_ps=8012.8",
      "+test=case +case=update_load",
      "+test=sweep",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=bist",
      "+test=tap +sram_fault=each +sram_fault_address=0 +sram_fault_bit=31 +sram_fault_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kollam_model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kollam_tdoa.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
