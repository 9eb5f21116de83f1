source flow/common.tcl

set odb $::env(ODB)
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
if {![file exists $odb]} {
    puts "CLOCK FAIL $odb not found"
    exit 1
}

read_libraries
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_parasitic_estimates
estimate_parasitics -placement

# UTILIZATION
tee -variable area_report {report_design_area}
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_report -> area utilization]} {
    puts "CLOCK FAIL no design area in the report"
    exit 1
}

# CLOCK TREE
# The tree builder names its buffers clkbuf_*, so a database without them has ideal clock nets
# whose estimated latency means nothing.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}

# LATENCY AND SKEW PER CLOCK
set failures 0
set rows {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    tee -variable latency_report [list report_clock_latency -clocks $clock -digits 1]
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency_report -> insertion_min insertion_max]
        || ![regexp {\n\s*([0-9.]+) skew} $latency_report -> skew]} {
        puts "no latency figures for $name"
        incr failures
        continue
    }
    lappend rows [list $name $insertion_min $insertion_max $skew]
}

puts ""
puts [format "%-10s %12s %12s %10s" clock "insertion min" "insertion max" skew]
foreach row $rows {
    lassign $row name insertion_min insertion_max skew
    puts [format "%-10s %10s ps %10s ps %7s ps" $name $insertion_min $insertion_max $skew]
}
puts "utilization $utilization% ($area um2 of cells and macros), $tree_buffers clock tree buffers"

if {$tree_buffers == 0} {
    puts "CLOCK FAIL $odb has no clock tree, so skew and insertion delay are not measured"
    exit 1
}
if {$failures > 0 || [llength $rows] == 0} {
    puts "CLOCK FAIL $failures clocks without figures"
    exit 1
}
puts "CLOCK PASS [llength $rows] clocks reported, utilization $utilization%"
