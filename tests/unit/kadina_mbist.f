rtl/kadina_clock_gate.v
rtl/kadina_buffer_ram.v
rtl/kadina_staging_ram.v
rtl/kadina_mbist.v
tb/models/asap7_cells.v
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x256.v
tests/unit/kadina_mbist_tb.v
