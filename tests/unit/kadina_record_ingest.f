tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_record_ingest.v
tests/unit/kadina_record_ingest_tb.v
