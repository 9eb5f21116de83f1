tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_bank_picker.v
tests/unit/kadina_bank_picker_tb.v
