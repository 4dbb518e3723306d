{
  "top": "gldpc_dec",
  "files": [
    "rtl/gldpc_axil_regs.sv",
    "rtl/gldpc_bank_port.sv",
    "rtl/gldpc_chain.sv",
    "rtl/gldpc_clock_gate.sv",
    "rtl/gldpc_dec.sv",
    "rtl/gldpc_hazard.sv",
    "rtl/gldpc_lane.sv",
    "rtl/gldpc_list_buffer.sv",
    "rtl/gldpc_loader.sv",
    "rtl/gldpc_prior_buffer.sv",
    "rtl/gldpc_reset_sync.sv",
    "rtl/gldpc_rotator.sv",
    "rtl/gldpc_sequencer.sv",
    "rtl/gldpc_sign_buffer.sv",
    "rtl/gldpc_sram_256x128.sv",
    "rtl/gldpc_sram_256x64.sv",
    "rtl/gldpc_sram_64x256.sv",
    "rtl/gldpc_unloader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8866,
      "target_ns": 1.8866
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gldpc_dec_tb",
    "files": [
      "tb/gldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=special",
      "+test=chain",
      "+test=protocol",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_event",
      "+test=reset_start_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_start_axi +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_start_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gldpc_dec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}