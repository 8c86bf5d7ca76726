{
  "top": "ibuf_port",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_sync.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_rx_in.sv",
    "rtl/ibuf_elastic.sv",
    "rtl/ibuf_classify.sv",
    "rtl/ibuf_writer.sv",
    "rtl/ibuf_desc_queue.sv",
    "rtl/ibuf_port_regs.sv",
    "rtl/ibuf_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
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
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_tb",
    "files": [
      "rtl/ibuf_apb.sv",
      "rtl/ibuf_bank.sv",
      "rtl/ibuf_clock_mux.sv",
      "rtl/ibuf_packer.sv",
      "rtl/ibuf_passthru.sv",
      "rtl/ibuf_regs.sv",
      "rtl/ibuf_slot_out.sv",
      "rtl/ibuf_sram.sv",
      "rtl/ibuf_top.sv",
      "rtl/ibuf_xbar.sv",
      "model/ibuf_model_pkg.sv",
      "tb/ibuf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ibuf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibuf_port/config.mk",
    "sdc": [
      "constraints/ibuf_port.func.sdc",
      "constraints/ibuf_port.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}