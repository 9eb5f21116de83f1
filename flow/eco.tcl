source flow/common.tcl
source flow/repair.tcl
source flow/port_skew.tcl
set start [clock seconds]
set_thread_count $threads

# ECO ON THE ROUTED DATABASE, REPAIR
# Repairs the routed design on its extracted wires: the clock pins of port registers far from the
# mean arrival (flow/port_skew.tcl), a buffer on each port that meets logic directly, slew and
# capacitance, setup and hold. Only the nets whose pins changed or moved lose their wires;
# the ECO route stage (eco_route.tcl) routes them again.
#
# The guide for such a round opens and closes it with global_route -start_incremental and
# -end_incremental. In trial E1 on the route of R12, the global router ended the process without a
# message at -end_incremental (21,840 nets touched), as it had stopped in run R8 (GRT-0228), so the
# ECO route stage routes globally afresh instead.

# LIBRARIES
read_lef $tech_lef
foreach lef $physical_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib $physical_libs {
    read_liberty -corner slow $lib
}
foreach lib $physical_libs {
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# The detailed route before its fill, and the parasitics that the route stage extracted from it.
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# As in the route stage: the enable is constant in every sign-off mode and left free for hold repair.
set_false_path -setup -from [get_ports scan_en]
set_parasitic_estimates
# ECO_SPEF_SLOW and ECO_SPEF_FAST take another extraction for either corner, such as sign-off's.
set spef_slow $build_dir/routed.spef
set spef_fast $build_dir/routed.spef
if {[info exists ::env(ECO_SPEF_SLOW)]} { set spef_slow $::env(ECO_SPEF_SLOW) }
if {[info exists ::env(ECO_SPEF_FAST)]} { set spef_fast $::env(ECO_SPEF_FAST) }
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
set block [ord::get_db_block]
set summary_file $report_dir/eco.txt
file delete $summary_file

proc corner_summary {stage file} {
    set stream [open $file a]
    foreach corner {slow fast} {
        puts $stream [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
    }
    close $stream
}
corner_summary before $summary_file

lassign [snapshot $block] nets_before insts_before
puts "eco: [dict size $nets_before] signal nets, [dict size $insts_before] instances before the repair"

# PORT REGISTER CLOCKS
# ECO_PORT_SKEW=0 leaves the port registers' clock pins where the tree put them.
set port_clock_moves {0 0 0}
if {![info exists ::env(ECO_PORT_SKEW)] || $::env(ECO_PORT_SKEW)} {
    # Registers more than 40 ps from the mean move, which leaves 10 ps of the 50 ps bar to the route.
    set port_clock_moves [move_port_registers $block 40.0 10.0 BUFx2_ASAP7_75t_L]
    corner_summary port_clocks $summary_file
}

# PORT BUFFERS
set port_buffers [buffer_ports $block]
puts "eco: $port_buffers port buffers"

# REPAIR
set_dont_use $dont_use
set eco_slew_margin 10
set eco_cap_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
corner_summary repair_design $summary_file
if {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP)} {
    # In trial E1 the worst slack stopped moving after about 150 repair steps, and the remaining
    # steps only lowered the total; 200 steps bound the repair.
    set setup_args {-repair_tns 0 -max_iterations 200}
    if {[info exists ::env(ECO_SETUP_ARGS)]} { set setup_args $::env(ECO_SETUP_ARGS) }
    repair_timing -setup -verbose {*}$setup_args
    corner_summary repair_setup $summary_file
}
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set hold_margin 5
    if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
    corner_summary repair_hold $summary_file
}

# PLACEMENT OF THE NEW AND RESIZED CELLS
place_changed_cells $block $insts_before

# WIRES OF THE TOUCHED NETS
lassign [snapshot $block] nets_after insts_after
set moved {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [lrange [dict get $insts_before $name] 0 3] ne [lrange $state 0 3]} {
        dict set moved $name 1
    }
}
proc touched_nets {block nets_before nets_after moved} {
    set touched {}
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $moved [lindex [split $pin /] 0]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} { lappend touched $name }
    }
    return $touched
}
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net == "NULL"} { continue }
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set touched [touched_nets $block $nets_before $nets_after $moved]
puts "eco: [dict size $moved] instances new, resized or moved, [llength $touched] nets touched,\
 [destroy_wires $block $touched] wires removed"
set stream [open $summary_file a]
puts $stream "eco_port_clock_moves [lindex $port_clock_moves 0]"
puts $stream "eco_port_clock_buffers [lindex $port_clock_moves 1]"
puts $stream "eco_port_clock_left [lindex $port_clock_moves 2]"
puts $stream "eco_port_buffers $port_buffers"
puts $stream "eco_instances_changed [dict size $moved]"
puts $stream "eco_nets_rerouted [llength $touched]"
close $stream

global_connect
write_db $build_dir/eco.odb
# The held-wire ECO route (flow/eco_held.tcl) starts from the DEF.
write_def $build_dir/eco.def
stage_time eco $start
