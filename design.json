{
  "top": "txnc",
  "files": [
    "rtl/txnc_rls_pkg.sv",
    "rtl/txnc.sv",
    "rtl/txnc_apb.sv",
    "rtl/txnc_basis.sv",
    "rtl/txnc_cancel.sv",
    "rtl/txnc_capture.sv",
    "rtl/txnc_clock_gate.sv",
    "rtl/txnc_cmult.sv",
    "rtl/txnc_coef.sv",
    "rtl/txnc_core_regs.sv",
    "rtl/txnc_datapath.sv",
    "rtl/txnc_delay.sv",
    "rtl/txnc_event_sync.sv",
    "rtl/txnc_fh.sv",
    "rtl/txnc_fir.sv",
    "rtl/txnc_model.sv",
    "rtl/txnc_mult.sv",
    "rtl/txnc_nco.sv",
    "rtl/txnc_nco_table.sv",
    "rtl/txnc_reset_copy.sv",
    "rtl/txnc_reset_sync.sv",
    "rtl/txnc_rls.sv",
    "rtl/txnc_rls_copy.sv",
    "rtl/txnc_rls_ctrl.sv",
    "rtl/txnc_rls_mac.sv",
    "rtl/txnc_rls_mult.sv",
    "rtl/txnc_rls_range.sv",
    "rtl/txnc_rls_recip.sv",
    "rtl/txnc_rls_refit.sv",
    "rtl/txnc_rls_vectors.sv",
    "rtl/txnc_smp_in.sv",
    "rtl/txnc_smp_out.sv",
    "rtl/txnc_stream.sv",
    "rtl/txnc_sync.sv",
    "rtl/mem/txnc_ram_256x128.sv",
    "rtl/mem/txnc_ram_256x32.sv",
    "rtl/mem/txnc_ram_256x64.sv",
    "rtl/mem/txnc_rf_128x64.sv",
    "rtl/mem/txnc_rf_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_smp",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txnc_tb",
    "files": [
      "tb/txnc_tb_pkg.sv",
      "tb/txnc_tb_clock.sv",
      "tb/txnc_tb_apb.sv",
      "tb/txnc_tb_stream.sv",
      "tb/txnc_tb_fronthaul.sv",
      "tb/txnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=datapath +seed=1",
      "+test=datapath +seed=2",
      "+test=streams +seed=3",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=irq",
      "+test=silent,filter_mode,restart_trip",
      "+test=refit_exact,block_start +case=tests/cases/rls_refit_exact.hex +next_case=tests/cases/rls_refit_guard.hex",
      "+test=apb",
      "+test=clip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}