source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

read_libraries
read_db $build_dir/pdn.odb
read_constraints constraints/func.sdc
set_parasitic_estimates
check_constrained $report_dir/place_check_setup.txt
set_dont_use $dont_use

set pick_region [expr {[info exists ::env(PICK_REGION)] && $::env(PICK_REGION)}]

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_io_pins

# CI places for wire length and routability alone (PLACE_TIMING=0) to save time. Timing-driven
# placement is the default, because without it the control units gather far from their macros.
if {[info exists ::env(PLACE_TIMING)] && $::env(PLACE_TIMING) == 0} {
    global_placement -routability_driven -density $place_density
} else {
    # With the pick loop region the timing-driven passes only weigh the nets (their repair is not
    # kept): buffers that they left on the picker's nets would stay behind when its cells move.
    set keep_args {}
    if {$pick_region} { set keep_args {-keep_resize_below_overflow 0} }
    global_placement -timing_driven -routability_driven -density $place_density {*}$keep_args
}

# PICK LOOP REGION (trial, PICK_REGION=1)
if {$pick_region} {
    create_picker_region
    map_picker_into_region
    # Cells of other units that stood where the region now lies move out of it.
    detailed_placement -max_displacement {200 100}
}

# REPAIR
estimate_parasitics -placement
repair_design

# Setup repair here gives the placed timing that the clock tree stage starts from. CI places
# without it (PLACE_REPAIR=0) to save time.
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    repair_timing -setup -repair_tns 100 -max_utilization 70
}

# DETAILED PLACEMENT
join_picker_region
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
set timing_report $report_dir/place_timing.txt
tee -file $timing_report {report_worst_slack -max}
tee -append -file $timing_report {report_tns -max}
tee -append -file $timing_report {report_worst_slack -min}
tee -append -file $timing_report {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end}
tee -append -file $timing_report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}

set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set stream [open $report_dir/place.txt w]
# The sta commands return seconds.
puts $stream [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $stream [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $stream [format "utilization %.3f" [expr {$cell_area / $core_area}]]
puts $stream "instances [llength [$block getInsts]]"
close $stream

# Buffers and cells added in this stage join the supply nets.
global_connect

write_db $build_dir/place.odb
stage_time place $start
