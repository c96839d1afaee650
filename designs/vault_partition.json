{
  "top": "vault_partition",
  "files": [
    "rtl/bank_ram.v",
    "rtl/clock_gate.v",
    "rtl/completion_queue.v",
    "rtl/crc32_advance.v",
    "rtl/crc32_beat_term.v",
    "rtl/crc32_fold.v",
    "rtl/drain.v",
    "rtl/flit_assembly.v",
    "rtl/ingest.v",
    "rtl/ingest_pipeline.v",
    "rtl/prefetch_buffer.v",
    "rtl/reorder_banks.v",
    "rtl/round_robin_pick.v",
    "rtl/secded_decode.v",
    "rtl/secded_syndrome.v",
    "rtl/slot_table.v",
    "rtl/vault_partition.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "accordion_tb",
    "files": [
      "rtl/accordion_rsp.v",
      "rtl/apb_registers.v",
      "rtl/config_crossing.v",
      "rtl/credit_counter.v",
      "rtl/error_counters.v",
      "rtl/frame_packer.v",
      "rtl/lane_landing.v",
      "rtl/frame_scheduler.v",
      "rtl/length_queue.v",
      "rtl/request_crossing.v",
      "rtl/reset_pipeline.v",
      "rtl/reset_sync.v",
      "rtl/sync_cell.v",
      "rtl/tail_sealer.v",
      "rtl/vault_port.v",
      "tb/accordion_model.sv",
      "tb/accordion_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_vault0",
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
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/accordion_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/vault_partition/setup.tcl", "sdc": ["constraints/vault_partition/flow.sdc"]},
  "goal": {"figure": "bench_link_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
