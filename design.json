{
  "top": "bohinj_lfs",
  "files": [
    "rtl/lfs_pkg.sv",
    "rtl/lfs_ack_gen.sv",
    "rtl/lfs_ack_tracker.sv",
    "rtl/lfs_beat_gen.sv",
    "rtl/lfs_beat_monitor.sv",
    "rtl/lfs_bitmap.sv",
    "rtl/lfs_clock_gate.sv",
    "rtl/lfs_clock_mux.sv",
    "rtl/lfs_config_crossing.sv",
    "rtl/lfs_counter.sv",
    "rtl/lfs_dup_filter.sv",
    "rtl/lfs_elastic_buffer.sv",
    "rtl/lfs_failover.sv",
    "rtl/lfs_framer.sv",
    "rtl/lfs_gap_list.sv",
    "rtl/lfs_increment.sv",
    "rtl/lfs_ingress.sv",
    "rtl/lfs_link_start.sv",
    "rtl/lfs_rail_rx.sv",
    "rtl/lfs_rail_tx.sv",
    "rtl/lfs_receive.sv",
    "rtl/lfs_replay_store.sv",
    "rtl/lfs_reset_sync.sv",
    "rtl/lfs_ring_node.sv",
    "rtl/lfs_sequencer.sv",
    "rtl/lfs_sram_256x128.sv",
    "rtl/lfs_sram_64x64.sv",
    "rtl/lfs_status_crossing.sv",
    "rtl/lfs_sync.sv",
    "rtl/lfs_transmit.sv",
    "rtl/bohinj_lfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfs_tb",
    "files": [
      "tb/lfs_bench_pkg.sv",
      "tb/lfs_reference.sv",
      "tb/lfs_channel.sv",
      "tb/lfs_ring_master.sv",
      "tb/lfs_scoreboard.sv",
      "tb/lfs_port_checker.sv",
      "tb/lfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loss",
      "+test=burst",
      "+test=failover",
      "+test=oneway +scan_period_ns=10",
      "+test=noise",
      "+test=linkstart",
      "+test=resets",
      "+test=registers",
      "+test=timeout",
      "+test=bitmap",
      "+test=downrail"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lfs_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 256.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
