{
  "top": "rma_port",
  "files": [
    "rtl/rma_pkg.sv",
    "rtl/rma_sync.sv",
    "rtl/rma_reset_sync.sv",
    "rtl/rma_clock_gate.sv",
    "rtl/rma_clock_mux.sv",
    "rtl/rma_ring_node.sv",
    "rtl/rma_ingress.sv",
    "rtl/rma_source_table.sv",
    "rtl/rma_issue.sv",
    "rtl/rma_port_crossing.sv",
    "rtl/rma_egress.sv",
    "rtl/rma_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_port",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meaux_rma_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/rma_sram_data.sv",
      "rtl/rma_sram_tag.sv",
      "rtl/rma_bank_alu.sv",
      "rtl/rma_bank_data.sv",
      "rtl/rma_bank_lru.sv",
      "rtl/rma_bank_queue.sv",
      "rtl/rma_bank_response.sv",
      "rtl/rma_bank.sv",
      "rtl/rma_crossbar.sv",
      "rtl/rma_host_port.sv",
      "rtl/rma_event_port.sv",
      "rtl/rma_clock_gen.sv",
      "rtl/meaux_rma.sv",
      "tb/rma_ref_model.sv",
      "tb/rma_host_memory.sv",
      "tb/rma_transport_partner.sv",
      "tb/rma_event_consumer.sv",
      "tb/rma_ring_master.sv",
      "tb/meaux_rma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +stress",
      "+test=review",
      "+test=resets",
      "+test=resets,link_drop_response,link_short_drop,link_port_pulse,link_credit_depth +seed=2",
      "+test=sweep",
      "+test=ring",
      "+test=directed",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rma_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rma_port.func.sdc"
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
