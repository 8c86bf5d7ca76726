{
  "top": "ibuf_top",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_apb.sv",
    "rtl/ibuf_bank.sv",
    "rtl/ibuf_classify.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_clock_mux.sv",
    "rtl/ibuf_desc_queue.sv",
    "rtl/ibuf_elastic.sv",
    "rtl/ibuf_packer.sv",
    "rtl/ibuf_passthru.sv",
    "rtl/ibuf_port.sv",
    "rtl/ibuf_port_regs.sv",
    "rtl/ibuf_regs.sv",
    "rtl/ibuf_rx_in.sv",
    "rtl/ibuf_slot_out.sv",
    "rtl/ibuf_sram.sv",
    "rtl/ibuf_sync.sv",
    "rtl/ibuf_top.sv",
    "rtl/ibuf_writer.sv",
    "rtl/ibuf_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_tb",
    "files": [
      "model/ibuf_model_pkg.sv",
      "tb/ibuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=spill",
      "+test=tail",
      "+test=stall",
      "+test=resets",
      "+test=registers",
      "+test=sched",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+9",
      "+test=runts,restarts",
      "+test=apb_reset,apb_resume",
      "+test=late_clocks +verilator+rand+reset+2 +verilator+seed+15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ibuf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "ibuf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibuf_top/config.mk",
    "sdc": [
      "constraints/ibuf_top.func.sdc",
      "constraints/ibuf_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "segment_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}