tb/models/asap7_cells.v
rtl/kadina_clock_gate.v
rtl/kadina_routing_unit.v
rtl/kadina_benes.v
tests/unit/kadina_routing_unit_tb.v
