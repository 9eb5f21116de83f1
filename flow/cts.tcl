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
    lappend macro_clocks [list $pin $source]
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
set macro_target [expr {$latency_sum / $latency_count - 100.0}]
puts [format "flop clock latency %.1f ps mean, macro target %.1f ps" [expr {$latency_sum / $latency_count}] $macro_target]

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

set macro_index 0
foreach entry $macro_clocks {
    lassign $entry pin source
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
        if {[string match macro_clock_* [$net getName]]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {![llength $drivers]} continue
        set driver [lindex $drivers 0]
        lassign [$driver getAvgXY] found x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        # one picosecond of latency error weighs as much as two micrometres of wire
        set cost [expr {abs($arrival - $macro_target) + 0.5 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }

    set macro_name [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] macro_clock_buffer_[incr macro_index]]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set macro_net [odb::dbNet_create $block macro_clock_$macro_index]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    puts "$macro_name/clk through [$buffer getName] from [$best getName]"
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
    repair_timing -setup -repair_tns 100
}
# Hold repair stops at the default buffer cap (RSZ-0060), mostly on QN to SI shift paths, so the cap is raised.
# HOLD_MARGIN and HOLD_ITERATIONS let a trial run bound the repair, which has taken over an hour here.
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
    # The barred *xp* cells include the kit's hold buffers, without which repair strings BUFx2 at
    # about 20 ps a stage.
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set hold_margin 20
    if {[info exists ::env(HOLD_MARGIN)]} { set hold_margin $::env(HOLD_MARGIN) }
    set hold_args {}
    if {[info exists ::env(HOLD_ITERATIONS)]} { set hold_args [list -max_iterations $::env(HOLD_ITERATIONS)] }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose {*}$hold_args
}

# DETAILED PLACEMENT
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
