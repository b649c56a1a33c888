{
  "top": "tl_lane",
  "files": [
    "rtl/tl_pkg.sv",
    "rtl/tl_sync.sv",
    "rtl/tl_reset_sync.sv",
    "rtl/tl_clock_gate.sv",
    "rtl/tl_pulse_sync.sv",
    "rtl/tl_link_lane.sv",
    "rtl/tl_link_core.sv",
    "rtl/tl_block_sync.sv",
    "rtl/tl_descrambler.sv",
    "rtl/tl_fec_decoder.sv",
    "rtl/tl_deskew_fifo.sv",
    "rtl/tl_tx_fifo.sv",
    "rtl/tl_fec_encoder.sv",
    "rtl/tl_scrambler.sv",
    "rtl/tl_tx_gearbox.sv",
    "rtl/tl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl_lane_tb",
    "files": [
      "model/tl_lane_model.sv",
      "tb/tl_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=clean +seed=1",
      "+test=slip +seed=2",
      "+test=slip +seed=3",
      "+test=single +seed=4",
      "+test=single_off +seed=5",
      "+test=double +seed=6",
      "+test=overflow +seed=7",
      "+test=rx_reset +seed=8",
      "+test=tx_reset +seed=9",
      "+test=core_reset +seed=10",
      "+test=clocks +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tl_lane_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl_lane/settings.tcl",
    "sdc": [
      "constraints/tl_lane.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
