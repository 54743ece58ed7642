{
  "top": "silistra_dll",
  "files": [
    "rtl/silistra_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_bit.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/deskew.sv",
    "rtl/bond.sv",
    "rtl/rx_frame.sv",
    "rtl/rx_dll.sv",
    "rtl/rx_buffer.sv",
    "rtl/ack_sched.sv",
    "rtl/fc_credit.sv",
    "rtl/tx_dll.sv",
    "rtl/dllp_gen.sv",
    "rtl/tx_frame.sv",
    "rtl/tx_stripe.sv",
    "rtl/ahb_slave.sv",
    "rtl/csr.sv",
    "rtl/silistra_dll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.79976,
      "target_ns": 0.79976
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.79976,
      "target_ns": 0.79976
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silistra_dll_tb",
    "files": [
      "model/silistra_ref_pkg.sv",
      "tb/silistra_dll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ack_latency",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=rates",
      "+test=rx_link +size_checks",
      "+test=tx_replay +size_checks",
      "+test=framing",
      "+test=seq_wrap",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ahb +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/silistra_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/silistra_dll_func.sdc"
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
