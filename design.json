{
  "top": "dordogne_bge",
  "files": [
    "rtl/bge_rls_pkg.sv",
    "rtl/bge_clock_gate.sv",
    "rtl/bge_clock_mux.sv",
    "rtl/bge_reset_sync.sv",
    "rtl/bge_sram_2p512x32.sv",
    "rtl/bge_sram_1p64x64.sv",
    "rtl/bge_prefix_adder.sv",
    "rtl/bge_reciprocal.sv",
    "rtl/bge_normalizer.sv",
    "rtl/bge_charge_tracker.sv",
    "rtl/bge_gain_scaler.sv",
    "rtl/bge_lane.sv",
    "rtl/bge_slot_tracker.sv",
    "rtl/bge_rls_seed_table.sv",
    "rtl/bge_rls_multiplier.sv",
    "rtl/bge_rls_microcode.sv",
    "rtl/bge_rls_engine.sv",
    "rtl/bge_axi_regs.sv",
    "rtl/dordogne_bge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.4,
      "target_ns": 8.4
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.8,
      "target_ns": 16.8
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dordogne_bge_tb",
    "files": [
      "tb/bge_tb_reference.sv",
      "tb/dordogne_bge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_core+lanes+lane_restart+topup_timing +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random_cfg+banks +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random_both+rls+rls_params +verilator+rand+reset+2 +verilator+seed+13",
      "+test=random_core+rls_reset +verilator+rand+reset+2 +verilator+seed+14",
      "+test=random_cfg+resets+both_resets +verilator+rand+reset+2 +verilator+seed+15",
      "+test=random_both+registers+axi_drop +verilator+rand+reset+2 +verilator+seed+16",
      "+test=random_core+rls_curve +verilator+rand+reset+2 +verilator+seed+17",
      "+test=random_cfg+shift +verilator+rand+reset+2 +verilator+seed+18",
      "+test=random_both+cfg_reset_words+rls_timing +verilator+rand+reset+2 +verilator+seed+19",
      "+test=random_core+rls_limits+core_cuts +verilator+rand+reset+2 +verilator+seed+20",
      "+test=random_cfg+rls_observe+cfg_cuts +verilator+rand+reset+2 +verilator+seed+21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bge_model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dordogne_bge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbunch_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
