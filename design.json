{
  "top": "pensford_dpd",
  "files": [
    "rtl/dpd_apb.sv",
    "rtl/dpd_backsub.sv",
    "rtl/dpd_backsub_divider.sv",
    "rtl/dpd_basis_fb.sv",
    "rtl/dpd_basis_fwd.sv",
    "rtl/dpd_branch.sv",
    "rtl/dpd_branch_sum.sv",
    "rtl/dpd_cache_ctrl.sv",
    "rtl/dpd_cache_horner.sv",
    "rtl/dpd_cdc.sv",
    "rtl/dpd_cfg_ram.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_fwd_path.sv",
    "rtl/dpd_lut_ram.sv",
    "rtl/dpd_qr_array.sv",
    "rtl/dpd_qr_comp.sv",
    "rtl/dpd_qr_phase_stage.sv",
    "rtl/dpd_qr_stage.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sync.sv",
    "rtl/pensford_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pensford_dpd_tb",
    "files": [
      "tb/pensford_dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +apb_phase_ps=1300 +seed=1",
      "+test=interval_min +apb_phase_ps=3700 +seed=2 +fb_lag=0",
      "+test=forward +apb_phase_ps=400 +seed=3",
      "+test=change +apb_phase_ps=2900 +seed=4 +fb_lag=0",
      "+test=resets +apb_phase_ps=4100 +seed=5",
      "+test=reset_sweep +apb_phase_ps=2200 +seed=6",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +apb_phase_ps=3300 +seed=7",
      "+test=random_alone +verilator+rand+reset+2 +verilator+seed+12 +apb_phase_ps=1100 +seed=12",
      "+test=apb_collide +apb_phase_ps=900 +seed=8",
      "+test=cordic +apb_phase_ps=4700 +seed=9",
      "+test=diag +apb_phase_ps=1800 +seed=10",
      "+test=long_count +apb_phase_ps=2600 +seed=11 +watchdog=400000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pensford_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
