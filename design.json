{
  "top": "vsdb",
  "files": [
    "rtl/vsdb_pkg.sv",
    "rtl/vsdb_clock_gate.sv",
    "rtl/vsdb_macro_clock_gate.sv",
    "rtl/vsdb_observe_xor.sv",
    "rtl/vsdb_sync.sv",
    "rtl/vsdb_sram_64x64.sv",
    "rtl/vsdb_sram_32x46.sv",
    "rtl/vsdb_commit_queue.sv",
    "rtl/vsdb_sequencer.sv",
    "rtl/vsdb_ecc.sv",
    "rtl/vsdb_align.sv",
    "rtl/vsdb_window.sv",
    "rtl/vsdb_line_store.sv",
    "rtl/vsdb_drain.sv",
    "rtl/vsdb_return_bus.sv",
    "rtl/vsdb_regs.sv",
    "rtl/vsdb_mbist.sv",
    "rtl/vsdb_tap.sv",
    "rtl/vsdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vsdb_tb",
    "files": ["tb/vsdb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+4925",
      "+test=throughput",
      "+test=latency",
      "+test=pagecross",
      "+test=ecc",
      "+test=resets",
      "+test=bist",
      "+test=drain",
      "+test=registers",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsdb_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
