tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_staging_writer.v
tests/unit/kadina_staging_writer_tb.v
