source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

# LIBRARIES
# Repair sees the slow and the fast corner at once. The fakeram views are typical only, so they serve both.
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

read_db $build_dir/scan.odb

# STAGE SETTINGS
set clock_leaf_reach 30.0                ;# um from a leaf buffer beyond which its sinks get their own buffer
set clock_leaf_diameter 25.0             ;# um, the extent of one such group
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 100.0               ;# ps ahead of the flops' mean clock latency
set early_clock_flops {u_reset_core.second_stage}
set early_clock_lead 250.0
set gate_balance_limit 30.0              ;# ps between a gate's flops and the mean of all flops
read_constraints constraints/func.sdc
set_parasitic_estimates
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The builder would put the macros on a tree of their own that runs well ahead of the flops, so their
# clock pins leave the net now and join the register tree once it is built. It also renames nets and
# removes the buffers that placement put on them, so each pin keeps the port or clock gate it hangs from.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set source ""
    while {$source eq ""} {
        foreach bterm [$net getBTerms] {
            set source [list port [$bterm getName]]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$source ne "" || $driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[string match BUF* [[$driver_inst getMaster] getName]]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            set source [list pin [$driver_inst getName] [[$driver getMTerm] getName]]
        }
    }
    if {$source eq ""} {
        error "[$inst getName]/clk has no driver"
    }
    lappend macro_clocks [list $pin $source $macro_clock_lead]
    $pin disconnect
}

# BUFFERS ON CLOCK NETS
# Repair before the tree treats the clock gates' outputs as data and splits them with buffers. The
# builder then takes each buffer as one sink and the flops behind it are clocked early: in run W2
# the flops' latency spread from 188 to 796 ps. Every buffer in the clock network goes before the
# tree is built.
set clock_roots {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_reg}} {
        lappend clock_roots [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    }
}
set clock_buffers {}
set frontier $clock_roots
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend clock_buffers [$inst getName]
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set frontier $next
}
puts "buffers removed from clock nets: [llength $clock_buffers]"
# remove_buffers without an argument strips every buffer in the design
if {[llength $clock_buffers]} {
    remove_buffers {*}$clock_buffers
}

# CLOCK TREE
# The builder balances the gated branches against the free ones with delay buffers of its own.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# LONG CLOCK LEAVES
# Some leaf nets of the builder reach far beyond their buffer. In run W6 a BUFx12 at x = 44 um clocked
# two flops at x = 176 um, and 534 flop clock pins came over the 60 ps slew limit at TT, all of them on
# 95 nets that reach more than 38 um (only 13 of the 27,347 pins within 30 um of their buffer were
# over). Sinks beyond the reach go, in groups of the cluster diameter (about four flops), to a buffer
# at the group's centre, fed from the leaf buffer's own input so that they keep the leaf's depth. Hung
# on the leaf itself (run T7), such buffers left setup TNS at -54,303 ps against -43,321. Where a clock gate drives the
# leaf, the group's buffer hangs on the gate's output. The small buffer keeps the clock power down.
set leaf_splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        if {$distance > $clock_leaf_reach} {
            lappend far [list $iterm $x $y $distance]
        }
    }
    set far [lsort -real -decreasing -index 3 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink iterm x y
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / 1000.0 <= $clock_leaf_diameter} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend leaf_splits [list $net $group]
        set far $rest
    }
}
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_index 0
set leaf_sinks 0
foreach split $leaf_splits {
    lassign $split net group
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set master $leaf_master
    set feed $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver_inst [$iterm getInst]
        if {[string match BUF* [[$driver_inst getMaster] getName]]} {
            set feed [[$driver_inst findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block $master clock_leaf_buffer_[incr leaf_index]]
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
        incr leaf_sinks
    }
}
puts "long clock leaves: $leaf_sinks sinks moved to $leaf_index buffers"

# EARLY CLOCK PINS
# The core reset synchronizer's second stage drives the clock gates' enables, and the gates are clocked
# about 250 ps ahead of the flops: in run W6 that path missed setup by 134 ps at SS. The stage's clock
# pin leaves its leaf and hangs, like the macros below, on the ungated branch nearest to an early target.
foreach name $early_clock_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "early clock flop $name not found"
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    lappend macro_clocks [list $pin [list port clk_core] $early_clock_lead]
}

# Each macro hangs on a buffer of its own, fed from the ungated branch of its clock that comes nearest
# to the flops' mean latency less 100 ps and lies near the pin. The early clock covers most of the
# macro's 50 ps input hold and the read paths gain the same time. The nearest leaf is no guide,
# because the leaves of the ungated tree feed the clock gates, 450 ps ahead of the flops.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

set latency_sum 0.0
set latency_count 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set latency_sum [expr {$latency_sum + $arrival}]
    incr latency_count
}
set flop_latency [expr {$latency_sum / $latency_count}]
puts [format "flop clock latency %.1f ps mean, macro target %.1f ps" $flop_latency [expr {$flop_latency - $macro_clock_lead}]]

proc tree_nets {net} {
    set nets [list $net]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# LATE GATED BRANCHES
# The builder balances a gated branch against the others only coarsely. On the A8 tree the index
# port registers behind u_index_expander.stage0_gate came 125 ps after the flops' mean, behind six
# of the builder's delay buffers, and missed hold against their port budget by 70 ps (115 ps on
# the global route). A core clock gate whose flops' mean latency lies more than the limit after
# the mean of all flops moves up its own chain of buffers to the net whose arrival makes up the
# difference, and buffers left without a load go. Hung on a buffer of its own on the nearest
# branch elsewhere (run T9), the gates came later still, behind long wires.
set gate_moves 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum 0.0
    set count 0
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
            set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} continue
    set excess [expr {$sum / $count - $flop_latency}]
    if {$excess <= $gate_balance_limit} continue
    set pin [$inst findITerm CLK]
    set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set target [expr {$gate_arrival - $excess}]
    # the gate's own chain of buffers up to the clock port or another gate
    set chain {}
    set net [$pin getNet]
    set on_core 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_core"} { set on_core 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        lappend chain [list $net [get_property [get_pins [$driver_inst getName]/Y] arrival_max_rise]]
        set net [[$driver_inst findITerm A] getNet]
    }
    # The mean is that of the core clock's flops, so only gates on the core clock's own tree move.
    if {!$on_core || ![llength $chain]} continue
    set best [lindex $chain 0 0]
    set best_error inf
    foreach entry $chain {
        lassign $entry net arrival
        if {abs($arrival - $target) < $best_error} {
            set best_error [expr {abs($arrival - $target)}]
            set best $net
        }
    }
    set old_net [$pin getNet]
    if {$best eq $old_net} continue
    puts [format "%s: flops %.1f ps after the mean, gate moved from %.1f ps to %s" \
        [$inst getName] $excess $gate_arrival [$best getName]]
    $pin disconnect
    $pin connect $best
    # buffers that fed nothing but this gate go with it
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
        set driver_inst [[lindex [$old_net getITerms] 0] getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        set upstream [[$driver_inst findITerm A] getNet]
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
    incr gate_moves
}
puts "late gated branches moved: $gate_moves"

set macro_index 0
foreach entry $macro_clocks {
    lassign $entry pin source lead
    set target [expr {$flop_latency - $lead}]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {[lindex $source 0] eq "port"} {
        set root [[$block findBTerm [lindex $source 1]] getNet]
    } else {
        set root [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }
    set best $root
    set best_cost inf
    foreach net [tree_nets $root] {
        # A macro's own clock net is no candidate: a second macro behind its buffer came 160 ps late in run W6.
        if {[regexp {^(macro|early)_clock_} [$net getName]]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {![llength $drivers]} continue
        set driver [lindex $drivers 0]
        lassign [$driver getAvgXY] found x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        # one picosecond of latency error weighs as much as two micrometres of wire
        set cost [expr {abs($arrival - $target) + 0.5 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }

    set macro_name [[$pin getInst] getName]
    set kind [expr {[[[$pin getInst] getMaster] isBlock] ? "macro_clock" : "early_clock"}]
    incr macro_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${kind}_buffer_$macro_index]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set macro_net [odb::dbNet_create $block ${kind}_$macro_index]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    puts [format "%s/%s through %s from %s (target %.1f ps)" $macro_name [[$pin getMTerm] getName] [$buffer getName] [$best getName] $target]
}

# TIMING REPAIR
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# The enable is constant in every sign-off mode and is left free here only so that shift paths get hold repair.
# Its setup paths to clk_reg flops fall under the latency-free crossing bound, which no tree can meet.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
# A database that misses setup by far (a trial run) skips setup repair with REPAIR_SETUP=0, because
# repair then runs for hours with little gain.
if {![info exists ::env(REPAIR_SETUP)] || $::env(REPAIR_SETUP)} {
    # Repair of the worst endpoint alone ended on its own in 30 minutes (run B8, -85.7 to -32.4 ps),
    # where -repair_tns 100 had shown no progress after 33 minutes (run B6). SETUP_ARGS replaces it.
    set setup_args {-repair_tns 0 -max_passes 20}
    if {[info exists ::env(SETUP_ARGS)]} { set setup_args $::env(SETUP_ARGS) }
    repair_timing -setup -verbose {*}$setup_args
}
# Hold repair stops at the default buffer cap (RSZ-0060), mostly on QN to SI shift paths, so the cap is raised.
# HOLD_MARGIN and HOLD_ITERATIONS let a trial run bound the repair, which has taken over an hour here.
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
    # The barred *xp* cells include the kit's hold buffers, without which repair strings BUFx2 at
    # about 20 ps a stage.
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    # A margin of 20 ps took three times as long as none for 6 ps of worst slack (runs D6 and G6).
    set hold_margin 5
    if {[info exists ::env(HOLD_MARGIN)]} { set hold_margin $::env(HOLD_MARGIN) }
    set hold_args {}
    if {[info exists ::env(HOLD_ITERATIONS)]} { set hold_args [list -max_iterations $::env(HOLD_ITERATIONS)] }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose {*}$hold_args
}

# DETAILED PLACEMENT
join_picker_region
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.txt
set summary [open $report_dir/cts.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
}
close $summary
tee -file $timing_report {report_clock_skew -setup}
tee -append -file $timing_report {report_clock_skew -hold}
tee -append -file $timing_report {report_clock_latency}
foreach corner {slow fast} {
    tee -append -file $timing_report "report_checks -corner $corner -path_delay max -group_path_count 5 -format end"
    tee -append -file $timing_report "report_checks -corner $corner -path_delay min -group_path_count 5 -format end"
}
tee -append -file $timing_report {report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1}
report_design_area

# Buffers and cells added in this stage join the supply nets.
global_connect

write_db $build_dir/cts.odb
stage_time cts $start
