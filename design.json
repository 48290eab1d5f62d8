{
  "top": "radome_ical",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/cleared_register.sv",
    "rtl/masked_register.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/booth_recode.sv",
    "rtl/booth_rows.sv",
    "rtl/csa_tree.sv",
    "rtl/coef_bank.sv",
    "rtl/lane_correct.sv",
    "rtl/lane_stats.sv",
    "rtl/crc16.sv",
    "rtl/link_fifo.sv",
    "rtl/link_frame.sv",
    "rtl/link_route.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/stat_link.sv",
    "rtl/epoch_ctrl.sv",
    "rtl/sign_corr.sv",
    "rtl/snapshot.sv",
    "rtl/lms_mac.sv",
    "rtl/lms_path.sv",
    "rtl/lms_port.sv",
    "rtl/lms_sched.sv",
    "rtl/lms_intake.sv",
    "rtl/lms_window.sv",
    "rtl/lms_dist.sv",
    "rtl/lms_solver.sv",
    "rtl/axil_reset.sv",
    "rtl/axil_cross.sv",
    "rtl/axil_access.sv",
    "rtl/axil_regs.sv",
    "rtl/radome_ical.sv"
  ],
  "inc": [],
  "defines": ["FUNCTIONAL"],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "s_axi_aclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "radome_tb",
    "files": [
      "tb/radome_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/link_port.sv",
      "tb/die_emulator.sv",
      "tb/sample_driver.sv",
      "tb/cor_checker.sv",
      "tb/stats_ref.sv",
      "tb/snapshot_ref.sv",
      "tb/solver_ref.sv",
      "tb/radome_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "throughput_msps", "claimed": 1280},
  "lineage": {"kind": "own", "documents": ["Low-power DSP architecture by scheduling and assignment (hearing-aid example)"]}
}
