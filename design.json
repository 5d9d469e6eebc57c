{
  "top": "kithara_hse",
  "files": [
    "rtl/hse_pkg.sv",
    "rtl/beat_pipe.sv",
    "rtl/cfg_clock_ctrl.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/cpl_tracker.sv",
    "rtl/hdr_parser.sv",
    "rtl/kithara_hse.sv",
    "rtl/line_buffer.sv",
    "rtl/occ_core.sv",
    "rtl/occ_rx.sv",
    "rtl/parser_eth.sv",
    "rtl/parser_ip.sv",
    "rtl/parser_l4.sv",
    "rtl/policy.sv",
    "rtl/policy_queue.sv",
    "rtl/ram_fifo_64x64.sv",
    "rtl/ram_line_64x256.sv",
    "rtl/ram_table_256x64.sv",
    "rtl/realigner.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_ingress.sv",
    "rtl/sync_bit.sv",
    "rtl/wr_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kithara_hse_tb",
    "files": [
      "tb/kithara_tb_pkg.sv",
      "tb/scoreboard.sv",
      "tb/mac_driver.sv",
      "tb/desc_source.sv",
      "tb/host_memory.sv",
      "tb/cpl_checker.sv",
      "tb/axil_master.sv",
      "tb/port_checks.sv",
      "tb/kithara_hse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=beats",
      "+test=packets,header_rate +header_latency=4",
      "+test=lines",
      "+test=backpressure,header_room",
      "+test=reset_rx,reset_drop",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=registers",
      "+test=parser",
      "+test=combiner,shared_steer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
