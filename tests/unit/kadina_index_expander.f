tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_index_expander.v
tests/unit/kadina_index_expander_tb.v
