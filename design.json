{
  "top": "orillia_dbc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/cdc_send.sv",
    "rtl/cdc_receive.sv",
    "rtl/apb_regs.sv",
    "rtl/command_splitter.sv",
    "rtl/command_table.sv",
    "rtl/completion_writer.sv",
    "rtl/control_endpoint.sv",
    "rtl/core_regs.sv",
    "rtl/descriptor_store.sv",
    "rtl/ep_port_mux.sv",
    "rtl/event_writer.sv",
    "rtl/host_cpl_pipe.sv",
    "rtl/host_req_pipe.sv",
    "rtl/in_transfer.sv",
    "rtl/out_transfer.sv",
    "rtl/packet_transmit.sv",
    "rtl/pkt_buf.sv",
    "rtl/port_status.sv",
    "rtl/ring_dma.sv",
    "rtl/ring_mgr.sv",
    "rtl/ring_walker.sv",
    "rtl/tag_table.sv",
    "rtl/trb_cache.sv",
    "rtl/orillia_dbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orillia_dbc_tb",
    "files": [
      "model/orillia_dbc_model_pkg.sv",
      "tb/orillia_dbc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=host_pass +seed=1",
      "+test=out_align +seed=1",
      "+test=in_align +seed=1",
      "+test=control +seed=1",
      "+test=errors +seed=1",
      "+test=disable +seed=1",
      "+test=resets +seed=1",
      "+test=irq +seed=1",
      "+test=credits +seed=1",
      "+test=order +seed=1",
      "+test=workload +seed=1",
      "+test=replay +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/orillia_dbc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orillia_dbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
