source flow/common.tcl

read_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_parasitic_estimates
estimate_parasitics -placement

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power
