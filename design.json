{
  "top": "karpathos_corr",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stream_in.sv",
    "rtl/phase_bank.sv",
    "rtl/rotator.sv",
    "rtl/frame_buffer.sv",
    "rtl/operand_xbar.sv",
    "rtl/cmac_lane.sv",
    "rtl/result_xbar.sv",
    "rtl/acc_bank.sv",
    "rtl/corr_ctrl.sv",
    "rtl/dump_ctrl.sv",
    "rtl/corr_core.sv",
    "rtl/async_fifo.sv",
    "rtl/stream_out.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/config_xfer.sv",
    "rtl/karpathos_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.6667, "target_ns": 6.6667},
    {"port": "clk_rd", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rd_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "karpathos_corr_tb",
    "files": ["tb/karpathos_tb_pkg.sv", "tb/axis_checker.sv", "tb/karpathos_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.6667",
      "+test=idle +period_ns=6.6667",
      "+test=scans +period_ns=6.6667",
      "+test=errors +period_ns=6.6667",
      "+test=core_reset +period_ns=6.6667",
      "+test=rd_reset +period_ns=6.6667",
      "+test=ring_reset +period_ns=6.6667",
      "+test=reset_sweep +period_ns=6.6667",
      "+test=ring +period_ns=6.6667",
      "+test=backpressure +period_ns=7.2727",
      "+test=limits +period_ns=6.6667",
      "+test=random +seed=1 +period_ns=6.6667"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/karpathos_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 18},
  "lineage": {"kind": "own", "documents": []}
}
