source flow/common.tcl
source flow/repair.tcl
set start [clock seconds]
set_thread_count $threads

# ECO ON THE ROUTED DATABASE, THRESHOLD VOLTAGES ONLY
# The LVT and SLVT flavours of a cell share its layout and pins, so a swap between them keeps every
# wire. Each repair that adds or moves a cell costs a detailed route of the whole die here (runs F1
# and F2, three hours and more), and each such route moved setup at SS by tens of picoseconds. This
# stage changes flavours only: setup repair restricted to threshold voltage swaps, then the drivers
# of pins over the slew limit. A check at the end stops the stage if anything else changed.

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

# The routed and filled database of the ECO route stage, and its extraction.
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# As in the route stage: the enable is constant in every sign-off mode and is left free here.
set_false_path -setup -from [get_ports scan_en]
# The wire estimates of the other stages, without their routing layers: set_routing_layers hooks the
# global router to the database, and a swap then stopped the process in its callback (signal 11 in
# GlobalRouter::addDirtyNet, run V1's first start).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set block [ord::get_db_block]
set summary_file $report_dir/eco_vt.txt
file delete $summary_file

proc corner_summary {stage file} {
    set stream [open $file a]
    foreach corner {slow fast} {
        puts $stream [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f slew_violations %d" \
            $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}] \
            [sta::max_slew_violation_count]]
    }
    close $stream
}
corner_summary before $summary_file
lassign [snapshot $block] nets_before insts_before

# Endpoints that miss hold before the ECO, at either corner.
proc hold_violators {corner} {
    set ends {}
    foreach path_end [find_timing_paths -corner $corner -path_delay min -sort_by_slack -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_full_name [$path_end pin]]
    }
    return $ends
}
set hold_before [dict create]
foreach corner {slow fast} {
    foreach end [hold_violators $corner] { dict set hold_before $corner,$end 1 }
}

# The SLVT twin of an LVT master, or NULL.
proc slvt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return NULL }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# LATE GATED BRANCHES
# VT_CLOCK=1 (a trial, off by default): the clock gates whose flops are clocked later than the core
# clock's flops by more than the limit, with every buffer of their tree, take SLVT, which brings
# those flops' clock earlier without moving a wire. In run V2 (67 gates, 1,527 cells) hold got worse
# at both corners (-19.9 to -27.6 ps at SS, -40.4 to -49.1 ps at FF) and setup TNS too.
proc gate_tree_buffers {net} {
    set buffers {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend buffers $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set frontier $next
    }
    return $buffers
}
proc flop_mean_arrival {nets} {
    set sum 0.0
    set count 0
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set inst [$iterm getInst]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [list $sum $count]
}
set clock_swapped {}
if {[info exists ::env(VT_CLOCK)] && $::env(VT_CLOCK)} {
    set late_limit 30.0
    if {[info exists ::env(VT_CLOCK_LIMIT)]} { set late_limit $::env(VT_CLOCK_LIMIT) }
    set core_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend core_nets $net }
    }
    lassign [flop_mean_arrival $core_nets] sum count
    set core_mean [expr {$sum / $count}]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        set buffers [gate_tree_buffers $gclk]
        set nets [list $gclk]
        foreach buffer $buffers { lappend nets [[$buffer findITerm Y] getNet] }
        lassign [flop_mean_arrival $nets] sum count
        if {!$count} continue
        set excess [expr {$sum / $count - $core_mean}]
        if {$excess <= $late_limit} continue
        set moved 0
        foreach cell [concat [list $inst] $buffers] {
            set twin [slvt_twin [$cell getMaster]]
            if {$twin eq "NULL" || $twin eq ""} continue
            $cell swapMaster $twin
            lappend clock_swapped [$cell getName]
            incr moved
        }
        puts [format "late branch %s: %.1f ps after the mean of %.1f ps, %d cells to SLVT" [$inst getName] $excess $core_mean $moved]
    }
    corner_summary vt_clock $summary_file
}

# SETUP
# OpenROAD's own swap move (repair_timing -sequence vt_swap) stopped the process in the global
# router's database callback on its first swap (signal 11 in GlobalRouter::addDirtyNet, run V1), so
# the swaps are made here: every LVT cell on the worst path to each failing endpoint at the slow
# corner takes its SLVT twin, for a few rounds. Clock network cells are not on these data paths.
proc db_inst_of_pin {pin} {
    # a port has no instance
    if {[catch {sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]} inst] || $inst eq ""} { return NULL }
    return $inst
}
proc swap_failing_paths {corner max_paths} {
    set swapped {}
    foreach path_end [find_timing_paths -corner $corner -path_delay max -sort_by_slack -slack_max 0 \
                          -group_path_count $max_paths -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} { continue }
            set inst [db_inst_of_pin $pin]
            if {$inst eq "NULL"} { continue }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq "NULL" || $twin eq ""} { continue }
            $inst swapMaster $twin
            lappend swapped [$inst getName]
        }
    }
    return $swapped
}
set setup_swapped {}
set setup_rounds 4
if {[info exists ::env(VT_SETUP_ROUNDS)]} { set setup_rounds $::env(VT_SETUP_ROUNDS) }
for {set round 1} {$round <= $setup_rounds} {incr round} {
    set swapped [swap_failing_paths slow 5000]
    puts "setup round $round: [llength $swapped] cells to SLVT, worst slack now [format %.1f [expr {[sta::worst_slack_scene slow max] * 1e12}]] ps"
    lappend setup_swapped {*}$swapped
    if {![llength $swapped]} break
}
corner_summary vt_setup $summary_file

# SLEW AND CAPACITANCE
# A pin over its slew or capacitance limit takes its driver to SLVT, which drives harder on the same
# layout. The pins come from the violator reports, and every line of them must parse.
proc limit_violators {check} {
    tee -variable report [list report_check_types -$check -violators]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*$} $line] || [regexp {^(max slew|max capacitance|Pin |-+$|Corner:|Scene:)} [string trim $line]]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [string trim $line] -> pin]} {
            lappend pins $pin
        } elseif {[regexp {^(\S+)\s*$} [string trim $line] -> pin] } {
            # long pin names stand on a line of their own, the figures on the next
            lappend pins $pin
        } elseif {[regexp {^[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [string trim $line]]} {
            continue
        } else {
            error "$check violator report: line not parsed: $line"
        }
    }
    return [lsort -unique $pins]
}
set slew_swaps 0
set slew_swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach pin_name [concat [limit_violators max_slew] [limit_violators max_capacitance]] {
        # register names hold brackets, which get_pins would read as a pattern
        set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
        if {$pin eq ""} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [db_inst_of_pin $driver]
            if {$inst eq "NULL"} { continue }
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq "NULL" || $twin eq ""} { continue }
            $inst swapMaster $twin
            lappend slew_swapped [$inst getName]
            incr swapped
        }
    }
    puts "slew round $round: $swapped drivers to SLVT"
    incr slew_swaps $swapped
    if {!$swapped} break
}
corner_summary vt_slew $summary_file

# HOLD
# A swap speeds up short paths as well. Where an endpoint misses hold after the swaps and did not
# before, the cells swapped here on its shortest path go back to LVT.
set swapped_here [dict create]
foreach name [concat $setup_swapped $slew_swapped] { dict set swapped_here $name 1 }
set reverted 0
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -corner $corner -path_delay min -sort_by_slack -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[dict exists $hold_before $corner,[get_full_name [$path_end pin]]]} { continue }
        foreach pin [[$path_end path] pins] {
            set inst [db_inst_of_pin $pin]
            if {$inst eq "NULL" || ![dict exists $swapped_here [$inst getName]]} { continue }
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} { continue }
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
            incr reverted
        }
    }
}
puts "hold: $reverted cells back to LVT"
corner_summary vt_hold $summary_file

# NOTHING BUT FLAVOURS CHANGED
lassign [snapshot $block] nets_after insts_after
set problems {}
if {$nets_after ne $nets_before} { lappend problems "the nets or their pins changed" }
set swaps 0
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name]} {
        lappend problems "new instance $name"
        continue
    }
    set before [dict get $insts_before $name]
    if {[lrange $before 0 3] ne [lrange $state 0 3]} { lappend problems "$name changed master footprint or place" }
}
if {[dict size $insts_after] != [dict size $insts_before]} { lappend problems "instance count changed" }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]] && [string match *_ASAP7_75t_SL [$master getName]]} { incr swaps }
}
if {[llength $problems]} {
    error "eco_vt: [llength $problems] changes beyond flavours, first: [lindex $problems 0]"
}
set stream [open $summary_file a]
puts $stream "clock_swaps [llength $clock_swapped]"
puts $stream "setup_swaps [llength $setup_swapped]"
puts $stream "slew_driver_swaps $slew_swaps"
puts $stream "hold_reverts $reverted"
puts $stream "slvt_cells_without_fill $swaps"
close $stream

# REPORTS
set timing_report $report_dir/eco_vt_timing.txt
tee -file $timing_report {report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end}
tee -append -file $timing_report {report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end}
tee -append -file $timing_report {report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -append -file $timing_report {report_check_types -max_slew -max_capacitance -violators}

write_db $build_dir/signoff.odb
write_def $build_dir/signoff.def
write_verilog $build_dir/signoff.v
stage_time eco_vt $start
