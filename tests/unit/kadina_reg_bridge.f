rtl/kadina_clock_gate.v
rtl/kadina_sync.v
rtl/kadina_reset_sync.v
rtl/kadina_reg_bridge.v
rtl/kadina_reg_file.v
tb/models/asap7_cells.v
tests/unit/kadina_reg_bridge_tb.v
