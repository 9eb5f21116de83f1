source flow/common.tcl

# CORNER
# CORNER=TT reads the typical views of the same cells, the corner at which sign-off measures
# power; CORNER=SS (the default) reads the flow's slow views.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner eq "SS"} {
    read_libraries
} elseif {$corner eq "TT"} {
    read_lef $tech_lef
    foreach lef [concat $physical_lefs $macro_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $physical_libs $macro_libs] {
        set typical [string map {_SS_ _TT_} $lib]
        if {$typical eq $lib && [lsearch -exact $macro_libs $lib] < 0} {
            error "no typical view named for $lib"
        }
        read_liberty $typical
    }
} else {
    error "CORNER is $corner; SS or TT"
}
puts "power_corner $corner"
read_db $::env(ODB)

# CLOCK TREE
# The tree builder names its buffers clkbuf_*. Without them the clock nets are unbuffered, and
# propagated slews on them run far past the power tables, so the clocks stay ideal.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc $::env(SDC)

# PARASITICS
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
foreach port {rec0_valid rec1_valid idx_valid drain_valid} {
    puts "port_activity $port [get_property [get_ports $port] activity]"
}

set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts "clock_tree_buffers $tree_buffers"
puts "worst_clock_slew_ps $worst_slew"

# POWER
report_power -digits 4

# IDLE BREAKDOWN
# Each cell's power goes to a file when asked, for the breakdown by clock root and unit.
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    report_power -instances [get_cells *] -digits 7 > $::env(INSTANCES)
    puts "instance_report $::env(INSTANCES)"
}
