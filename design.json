{
  "top": "pcs_monitor",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/reset_stage.v",
    "rtl/sync_bit.v",
    "rtl/rx_port.v",
    "rtl/marker_lock.v",
    "rtl/symbol_align.v",
    "rtl/gf_expand.v",
    "rtl/gf_multiply_constant.v",
    "rtl/gf_multiply_expanded.v",
    "rtl/syndrome_engine.v",
    "rtl/key_solver.v",
    "rtl/result_sync.v",
    "rtl/settings_sync.v",
    "rtl/elastic_buffer.v",
    "rtl/status_parity.v",
    "rtl/tx_status_insert.v",
    "rtl/tx_port.v",
    "rtl/pcs_lane.v",
    "rtl/histogram_ram.v",
    "rtl/rx_capture.v",
    "rtl/lane_select.v",
    "rtl/lane_crossbar.v",
    "rtl/ser_monitor.v",
    "rtl/lane_watchdog.v",
    "rtl/prefix_level.v",
    "rtl/counter_increment.v",
    "rtl/histogram_engine.v",
    "rtl/settings_load.v",
    "rtl/csr_port.v",
    "rtl/csr_block.v",
    "rtl/pcs_monitor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_4",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_5",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_6",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_7",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_monitor_tb",
    "files": [
      "tb/pcs_monitor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=reg_reset",
      "+test=rx_clk_stop",
      "+test=ser",
      "+test=crossbar",
      "+test=hist_race",
      "+test=settings",
      "+test=lock_loss",
      "+test=rx_reset_short"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcs_model.py",
  "macros": [
    "fakeram_256x64",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_monitor/config.mk",
    "sdc": [
      "constraints/pcs_monitor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
