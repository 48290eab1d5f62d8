{
  "top": "radome_ical",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/masked_register.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_stage.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/booth_recode.sv",
    "build/eco/src/rtl/booth_rows.sv",
    "build/eco/src/rtl/csa_tree.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/lane_correct.sv",
    "build/eco/src/rtl/lane_stats.sv",
    "build/eco/src/rtl/crc16.sv",
    "build/eco/src/rtl/link_fifo.sv",
    "build/eco/src/rtl/link_frame.sv",
    "build/eco/src/rtl/link_route.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/link_tx.sv",
    "build/eco/src/rtl/stat_link.sv",
    "build/eco/src/rtl/epoch_ctrl.sv",
    "build/eco/src/rtl/sign_corr.sv",
    "build/eco/src/rtl/snapshot.sv",
    "build/eco/src/rtl/lms_mac.sv",
    "build/eco/src/rtl/lms_path.sv",
    "build/eco/src/rtl/lms_port.sv",
    "build/eco/src/rtl/lms_sched.sv",
    "build/eco/src/rtl/lms_intake.sv",
    "build/eco/src/rtl/lms_window.sv",
    "build/eco/src/rtl/lms_dist.sv",
    "build/eco/src/rtl/lms_solver.sv",
    "build/eco/src/rtl/axil_reset.sv",
    "build/eco/src/rtl/axil_cross.sv",
    "build/eco/src/rtl/axil_access.sv",
    "build/eco/src/rtl/axil_regs.sv",
    "build/eco/src/rtl/radome_ical.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "radome_tb",
    "files": [
      "build/eco/src/tb/radome_tb_pkg.sv",
      "build/eco/src/tb/axil_master.sv",
      "build/eco/src/tb/link_port.sv",
      "build/eco/src/tb/die_emulator.sv",
      "build/eco/src/tb/sample_driver.sv",
      "build/eco/src/tb/cor_checker.sv",
      "build/eco/src/tb/stats_ref.sv",
      "build/eco/src/tb/snapshot_ref.sv",
      "build/eco/src/tb/solver_ref.sv",
      "build/eco/src/tb/radome_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=correction",
      "+test=swap",
      "+test=signs",
      "+test=slave",
      "+test=link_reset",
      "+test=reset_alone",
      "+test=reset_length",
      "+test=coef_resend",
      "+test=die_reset",
      "+test=solver",
      "+test=snapshot",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correction.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_msps",
    "claimed": 1280
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-power DSP architecture by scheduling and assignment (hearing-aid example)"
    ]
  }
}
