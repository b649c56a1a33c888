{
  "top": "usb4_tl",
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
    "rtl/tl_lane.sv",
    "rtl/tl_clock_mux.sv",
    "rtl/tl_ram_256x128.sv",
    "rtl/tl_ram_32x46.sv",
    "rtl/tl_rf_32x46.sv",
    "rtl/tl_repeater.sv",
    "rtl/tl_lane_align.sv",
    "rtl/tl_destripe.sv",
    "rtl/tl_route.sv",
    "rtl/tl_ingress.sv",
    "rtl/tl_credit.sv",
    "rtl/tl_avail_pkg.sv",
    "rtl/tl_alloc.sv",
    "rtl/tl_xbar.sv",
    "rtl/tl_egress.sv",
    "rtl/tl_adapter_in.sv",
    "rtl/tl_adapter_out.sv",
    "rtl/tl_regs.sv",
    "rtl/usb4_tl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_1",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_2",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_3",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_4",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_5",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_6",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "rx_clk_7",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_0",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_1",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_2",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_3",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_4",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_5",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_6",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "tx_clk_7",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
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
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usb4_tl_tb",
    "files": [
      "model/tl_router_model.sv",
      "tb/usb4_tl_link_pkg.sv",
      "tb/usb4_tl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_packets",
      "+test=blocked",
      "+test=skew,skew_limit,align_zero +verilator+rand+reset+2 +verilator+seed+2",
      "+test=clocks",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_lanes +watchdog_us=120 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=registers,path_invalid",
      "+test=arbitration",
      "+test=partner_reset,reset_mid_packet",
      "+test=realign_partner,realign_position"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tl_router_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeregfile_32x46",
    "tl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/usb4_tl/settings.tcl",
    "sdc": [
      "constraints/usb4_tl.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
