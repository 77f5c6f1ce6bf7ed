{
  "top": "vet_engine",
  "files": [
    "rtl/vet_pkg.sv",
    "rtl/vet_sync.sv",
    "rtl/vet_clock_gate.sv",
    "rtl/vet_clock_mux.sv",
    "rtl/vet_sram_256x64.sv",
    "rtl/vet_regfile_64x64.sv",
    "rtl/vet_clocking.sv",
    "rtl/vet_ingress.sv",
    "rtl/vet_remap_cache.sv",
    "rtl/vet_lookup_fetch.sv",
    "rtl/vet_response_queue.sv",
    "rtl/vet_lookup.sv",
    "rtl/vet_lock_table.sv",
    "rtl/vet_tracker_pick.sv",
    "rtl/vet_tracker.sv",
    "rtl/vet_line_buffer.sv",
    "rtl/vet_channel_port.sv",
    "rtl/vet_router.sv",
    "rtl/vet_regs.sv",
    "rtl/vet_migrate.sv",
    "rtl/vet_control.sv",
    "rtl/vet_ring.sv",
    "rtl/vet_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vet_tb",
    "files": ["tb/vet_tb_pkg.sv", "tb/vet_tb_channel.sv", "tb/vet_tb_ring.sv", "tb/vet_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_sweep",
      "+test=latency,idle_ready,burst_ready",
      "+test=misses,lru_sweep",
      "+test=ordering,remap_sets",
      "+test=fills,counterexamples",
      "+test=migration,migration_accept",
      "+test=backpressure,write_credits",
      "+test=core_reset,ring_reset,migration_reset,response_reset",
      "+test=resets,answer_reset",
      "+test=repeat,chains",
      "+test=idle_gates,repeat_deep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vet_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_accepted_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
