source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

# ECO ON THE ROUTED DATABASE, REPAIR
# Repairs the routed design on its extracted wires: a buffer on each port that meets logic directly,
# slew and capacitance, setup and hold. Only the nets whose pins changed or moved lose their wires;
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

# The pins of every net and the master and place of every instance, to find what the repair touched.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# The threshold voltage flavours of a cell share its layout and pins, so a swap between them keeps
# the cell's place and wires; any other change of master counts as a new cell.
proc footprint {master} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
}
proc snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        dict set nets [$net getName] [net_pins $net]
    }
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [list $nets $insts]
}
lassign [snapshot $block] nets_before insts_before
puts "eco: [dict size $nets_before] signal nets, [dict size $insts_before] instances before the repair"

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, and on the C10 tree it also buffered 584 outputs
# that already had a buffer. Here each port whose net meets a pin of anything but a buffer or a tie
# cell gets a buffer of its own.
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
    set port [$bterm getName]
    set buffer_name eco_port_[regsub -all {[^A-Za-z0-9_]} $port _]
    # The clock ports are left to the tree.
    if {[llength [get_clocks -quiet $port]]} { continue }
    set iterms [$net getITerms]
    # A port is buffered when only buffers (or a tie cell) meet it.
    set buffered [expr {[llength $iterms] > 0}]
    foreach iterm $iterms {
        if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
        set bbox [$bterm getBBox]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $buffer_name \
            -location [list [expr {[$bbox xCenter] / 1e3}] [expr {[$bbox yCenter] / 1e3}]]
    } else {
        # The buffer drives the port alone, and the internal loads stay on the driver.
        set loads {}
        foreach iterm $iterms {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set bbox [$bterm getBBox]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $buffer_name \
            -location [list [expr {[$bbox xCenter] / 1e3}] [expr {[$bbox yCenter] / 1e3}]]]
        # insert_buffer puts the buffer after the driver for every load: the internal loads go back.
        set buffer [$block findInst [get_full_name $buffer]]
        set driver_net [[$buffer findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $driver_net
        }
    }
    incr port_buffers
    puts "eco: port buffer on $port"
}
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
# Unchanged cells, and cells swapped to another threshold voltage, are locked, so that only new
# and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} { continue }
    if {[lindex [dict get $insts_before $name] 0] ne [footprint [$inst getMaster]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts $stream "eco_port_buffers $port_buffers"
puts $stream "eco_instances_changed [dict size $moved]"
puts $stream "eco_nets_rerouted [llength $touched]"
close $stream

global_connect
write_db $build_dir/eco.odb
stage_time eco $start
