{
  "top": "sync_channel",
  "files": [
    "rtl/ditchling_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/chan_input.sv",
    "rtl/cp_autocorr.sv",
    "rtl/plateau_detect.sv",
    "rtl/peak_detect.sv",
    "rtl/preamble_xcorr.sv",
    "rtl/timing_flywheel.sv",
    "rtl/cp_strip.sv",
    "rtl/pair_fifo.sv",
    "rtl/chan_control.sv",
    "rtl/chan_ring_node.sv",
    "rtl/chan_settings.sv",
    "rtl/sync_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ditchling_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/channel_power.sv",
      "rtl/gate_control.sv",
      "rtl/symbol_counter.sv",
      "rtl/offset_tracker.sv",
      "rtl/aligner.sv",
      "rtl/align_bank.sv",
      "rtl/readout.sv",
      "rtl/ring_node.sv",
      "rtl/ditchling_sync.sv",
      "tb/sample_source.sv",
      "tb/channel_model.sv",
      "tb/ditchling_tb.sv"
    ],
    "instance": "dut.u_channel0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=rejoin",
      "+test=unlocked",
      "+test=stall",
      "+test=rate",
      "+test=long_prefix",
      "+test=ring",
      "+test=resets",
      "+test=bond_spread",
      "+test=bond_phase",
      "+test=pending_prefix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/channel_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sync_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}