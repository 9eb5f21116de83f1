{
  "top": "kadina",
  "files": [
    "rtl/kadina_clock_gate.v",
    "rtl/kadina_sync.v",
    "rtl/kadina_reset_sync.v",
    "rtl/kadina_buffer_ram.v",
    "rtl/kadina_staging_ram.v",
    "rtl/kadina_record_ingest.v",
    "rtl/kadina_index_expander.v",
    "rtl/kadina_bank_picker.v",
    "rtl/kadina_routing_unit.v",
    "rtl/kadina_benes.v",
    "rtl/kadina_staging_writer.v",
    "rtl/kadina_drain.v",
    "rtl/kadina_mbist.v",
    "rtl/kadina_reg_bridge.v",
    "rtl/kadina_reg_file.v",
    "rtl/kadina.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kadina_tb",
    "files": ["tb/kadina_tb.sv"],
    "inc": [],
    "data": ["tests/cases/random_records.hex", "tests/cases/random_index.hex", "tests/cases/random_expected.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput",
      "+test=stream",
      "+test=sustained",
      "+test=peak",
      "+test=random",
      "+test=vectors",
      "+test=corners",
      "+test=registers",
      "+test=bist",
      "+test=bist +mem_fault=staging",
      "+test=reset",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kadina_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_warp", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
