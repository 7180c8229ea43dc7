{
  "top": "ditchling_sync",
  "files": [
    "build/eco2/rtl/ditchling_pkg.sv",
    "build/eco2/rtl/sync_bit.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/sram_2p_1024x32.sv",
    "build/eco2/rtl/sram_2p_256x32.sv",
    "build/eco2/rtl/chan_input.sv",
    "build/eco2/rtl/cp_autocorr.sv",
    "build/eco2/rtl/plateau_detect.sv",
    "build/eco2/rtl/peak_detect.sv",
    "build/eco2/rtl/preamble_xcorr.sv",
    "build/eco2/rtl/timing_flywheel.sv",
    "build/eco2/rtl/cp_strip.sv",
    "build/eco2/rtl/pair_fifo.sv",
    "build/eco2/rtl/chan_control.sv",
    "build/eco2/rtl/loss_mark.sv",
    "build/eco2/rtl/chan_ring_node.sv",
    "build/eco2/rtl/chan_settings.sv",
    "build/eco2/rtl/sync_channel.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/channel_power.sv",
    "build/eco2/rtl/gate_control.sv",
    "build/eco2/rtl/symbol_counter.sv",
    "build/eco2/rtl/offset_tracker.sv",
    "build/eco2/rtl/aligner.sv",
    "build/eco2/rtl/align_bank.sv",
    "build/eco2/rtl/readout.sv",
    "build/eco2/rtl/ring_node.sv",
    "build/eco2/rtl/ditchling_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp0",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_smp1",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_smp2",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_smp3",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ditchling_tb",
    "files": [
      "build/eco2/tb/sample_source.sv",
      "build/eco2/tb/channel_model.sv",
      "build/eco2/tb/ditchling_tb.sv"
    ],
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
  "model": "build/eco2/tb/channel_model.sv",
  "macros": [
    "sync_channel",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ditchling_sync.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}