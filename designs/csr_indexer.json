{
  "top": "csr_indexer",
  "files": [
    "rtl/csr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/value_bank.sv",
    "rtl/pointer_bank.sv",
    "rtl/ingest_compactor.sv",
    "rtl/write_stager.sv",
    "rtl/row_dispatcher.sv",
    "rtl/row_reader.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/output_packer.sv",
    "rtl/csr_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/event_counter.sv",
    "rtl/capture_station.sv",
    "rtl/pipe_station.sv",
    "rtl/request_splitter.sv",
    "rtl/slice_align.sv",
    "rtl/revision_cell.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_pipeline.sv",
    "rtl/csr_indexer.sv"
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
      "tb/csr_model_pkg.sv",
      "tb/csr_indexer_tb.sv"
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
  "model": "tb/csr_model_pkg.sv",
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
