{
  "top": "accordion_rsp",
  "files": [
    "build/accordion_rsp_eco3/src/rtl/accordion_rsp.v",
    "build/accordion_rsp_eco3/src/rtl/apb_registers.v",
    "build/accordion_rsp_eco3/src/rtl/bank_ram.v",
    "build/accordion_rsp_eco3/src/rtl/clock_gate.v",
    "build/accordion_rsp_eco3/src/rtl/completion_queue.v",
    "build/accordion_rsp_eco3/src/rtl/config_crossing.v",
    "build/accordion_rsp_eco3/src/rtl/crc32_advance.v",
    "build/accordion_rsp_eco3/src/rtl/crc32_beat_term.v",
    "build/accordion_rsp_eco3/src/rtl/crc32_fold.v",
    "build/accordion_rsp_eco3/src/rtl/credit_counter.v",
    "build/accordion_rsp_eco3/src/rtl/drain.v",
    "build/accordion_rsp_eco3/src/rtl/error_counters.v",
    "build/accordion_rsp_eco3/src/rtl/flit_assembly.v",
    "build/accordion_rsp_eco3/src/rtl/frame_packer.v",
    "build/accordion_rsp_eco3/src/rtl/lane_landing.v",
    "build/accordion_rsp_eco3/src/rtl/frame_scheduler.v",
    "build/accordion_rsp_eco3/src/rtl/ingest.v",
    "build/accordion_rsp_eco3/src/rtl/ingest_pipeline.v",
    "build/accordion_rsp_eco3/src/rtl/length_queue.v",
    "build/accordion_rsp_eco3/src/rtl/prefetch_buffer.v",
    "build/accordion_rsp_eco3/src/rtl/reorder_banks.v",
    "build/accordion_rsp_eco3/src/rtl/request_crossing.v",
    "build/accordion_rsp_eco3/src/rtl/reset_pipeline.v",
    "build/accordion_rsp_eco3/src/rtl/reset_sync.v",
    "build/accordion_rsp_eco3/src/rtl/round_robin_pick.v",
    "build/accordion_rsp_eco3/src/rtl/secded_decode.v",
    "build/accordion_rsp_eco3/src/rtl/secded_syndrome.v",
    "build/accordion_rsp_eco3/src/rtl/slot_table.v",
    "build/accordion_rsp_eco3/src/rtl/sync_cell.v",
    "build/accordion_rsp_eco3/src/rtl/tail_sealer.v",
    "build/accordion_rsp_eco3/src/rtl/vault_partition.v",
    "build/accordion_rsp_eco3/src/rtl/vault_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "accordion_tb",
    "files": [
      "build/accordion_rsp_eco3/src/tb/accordion_model.sv",
      "build/accordion_rsp_eco3/src/tb/accordion_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=apb",
      "+test=credit_starve",
      "+test=short_packets",
      "+test=stalls",
      "+test=errors",
      "+test=slots",
      "+test=credit_lost",
      "+test=credit_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/accordion_rsp_eco3/src/tb/accordion_model.sv",
  "macros": [
    "fakeram_256x128",
    "vault_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/accordion_rsp/setup.tcl",
    "sdc": [
      "constraints/accordion_rsp/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
