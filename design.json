{
  "top": "cdu",
  "files": [
    "rtl/cdu_arrival_lane.v",
    "rtl/cdu_async_fifo.v",
    "rtl/cdu_axi_regs.v",
    "rtl/cdu_bank_array.v",
    "rtl/cdu_bank_ram.v",
    "rtl/cdu_clock_gate.v",
    "rtl/cdu_clock_mux.v",
    "rtl/cdu_forward.v",
    "rtl/cdu_merge.v",
    "rtl/cdu_out_queue.v",
    "rtl/cdu_pacer.v",
    "rtl/cdu_pacing_lane.v",
    "rtl/cdu_queue_ram.v",
    "rtl/cdu_reset_sync.v",
    "rtl/cdu_rx_port.v",
    "rtl/cdu_sync.v",
    "rtl/cdu_tx_port.v",
    "rtl/cdu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdu_tb",
    "files": [
      "models/ICGx2_ASAP7_75t_L.v",
      "tb/cdu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/one_bank_cells.hex",
      "tb/hold_cells.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_bank",
      "+test=one_dest",
      "+test=hot_queue",
      "+test=distance",
      "+test=reset_rx0",
      "+test=reset_rx1",
      "+test=reset_core",
      "+test=hold",
      "+test=errors",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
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
