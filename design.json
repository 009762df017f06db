{
  "top": "aisne_mc",
  "files": [
    "rtl/mc_pkg.sv",
    "rtl/mc_clock_gate.sv",
    "rtl/mc_sync.sv",
    "rtl/mc_reset_sync.sv",
    "rtl/mc_clock_mux.sv",
    "rtl/mc_sram_64x64.sv",
    "rtl/mc_crc8.sv",
    "rtl/mc_dbi.sv",
    "rtl/mc_request_queue.sv",
    "rtl/mc_bank_timers.sv",
    "rtl/mc_scheduler.sv",
    "rtl/mc_replay_tracker.sv",
    "rtl/mc_power_control.sv",
    "rtl/mc_write_path.sv",
    "rtl/mc_read_path.sv",
    "rtl/mc_channel.sv",
    "rtl/mc_fabric_port.sv",
    "rtl/mc_command_fifo.sv",
    "rtl/mc_entry_tracker.sv",
    "rtl/mc_write_buffer.sv",
    "rtl/mc_read_buffer.sv",
    "rtl/mc_ahb_regs.sv",
    "rtl/mc_gate_control.sv",
    "rtl/mc_ring_stage.sv",
    "rtl/aisne_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aisne_mc_tb",
    "files": [
      "model/mc_reference_model.sv",
      "tb/gddr6_channel_model.sv",
      "tb/aisne_mc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=crc_replay",
      "+test=retry_limit",
      "+test=backpressure",
      "+test=power",
      "+test=reset_mc",
      "+test=reset_fab",
      "+test=regs",
      "+test=modes",
      "+test=recovery_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mc_reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "mc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aisne_mc/settings.mk",
    "sdc": [
      "constraints/aisne_mc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_stream_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIRM: Fair and High-Performance Memory Control for Persistent Memory Systems"
    ]
  }
}