{
  "top": "csr_indexer",
  "files": [
    "build/eco/rtl/csr_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/value_bank.sv",
    "build/eco/rtl/pointer_bank.sv",
    "build/eco/rtl/ingest_compactor.sv",
    "build/eco/rtl/write_stager.sv",
    "build/eco/rtl/row_dispatcher.sv",
    "build/eco/rtl/row_reader.sv",
    "build/eco/rtl/bank_arbiter.sv",
    "build/eco/rtl/bank_crossbar.sv",
    "build/eco/rtl/output_packer.sv",
    "build/eco/rtl/csr_slice.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/event_counter.sv",
    "build/eco/rtl/pipe_station.sv",
    "build/eco/rtl/request_splitter.sv",
    "build/eco/rtl/slice_align.sv",
    "build/eco/rtl/axi_regs.sv",
    "build/eco/rtl/clock_divider.sv",
    "build/eco/rtl/reset_pipeline.sv",
    "build/eco/rtl/csr_indexer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csr_indexer_tb",
    "files": [
      "build/eco/tb/csr_model_pkg.sv",
      "build/eco/tb/csr_indexer_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=registers",
      "+test=store_full",
      "+test=partial_rows",
      "+test=dense_stall",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/csr_model_pkg.sv",
  "macros": [
    "csr_slice",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csr_indexer_func.sdc"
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
