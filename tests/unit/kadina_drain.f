tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_drain.v
tests/unit/kadina_drain_tb.v
