source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

# ECO ROUTE
# Routes the repaired database (eco.odb) again. In run D1E the nets that the repair did not touch
# kept their detailed wires, and the router stopped twice in its third iteration on a pin without
# access point on such a net (DRT-1231), so that no routed result came out. Here every signal net
# loses its wires and the whole design is routed again, as in the route stage. KEEP_WIRES=1 keeps
# the wires of the untouched nets, as in run D1E.
#
# HOLD_WIRES=1 routes only the nets that the repair left without wires: flow/eco_held.tcl routes
# them in a scratch session in which every other net's wires are fixed shapes, scripts/def_splice.py
# takes their wiring into eco.def, and this stage reads the result (eco_spliced.def) and goes on
# from the fill. Every other net keeps its wiring exactly.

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

set hold_wires [expr {[info exists ::env(HOLD_WIRES)] && $::env(HOLD_WIRES)}]
if {$hold_wires} {
    read_def $build_dir/eco_spliced.def
} else {
    read_db $build_dir/eco.odb
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# As in the route stage: the enable is constant in every sign-off mode and left free for hold repair.
set_false_path -setup -from [get_ports scan_en]
set_parasitic_estimates
set block [ord::get_db_block]
set summary_file $report_dir/eco_route.txt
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

set keep_wires [expr {[info exists ::env(KEEP_WIRES)] && $::env(KEEP_WIRES)}]
if {$hold_wires} {
    # Every net that joins two or more pins must have its wires after the splice.
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] != "NULL"} { continue }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
            if {$open_nets <= 5} { puts "eco: [$net getName] has no wire after the splice" }
        }
    }
    if {$open_nets} { error "eco route: $open_nets nets without wires in eco_spliced.def" }
} elseif {!$keep_wires} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend signal_nets [$net getName] }
    }
    set stream [open $summary_file a]
    puts $stream "eco_wires_removed [destroy_wires $block $signal_nets]"
    close $stream
}

global_connect
set drc_report $report_dir/eco_drc.rpt
if {$hold_wires} {
    # The scratch session's detailed route is this stage's.
    set drc_report $report_dir/eco_held_drc.rpt
} else {
    # The whole design is routed globally again, as in the route stage, since the incremental global
    # route ended the process in trial E1. Nets that keep their wires keep them in the detailed route.
    set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
    set_global_routing_layer_adjustment M2 $m2_adjustment
    global_route -congestion_iterations 30 -congestion_report_file $report_dir/eco_congestion.rpt -verbose
    # GRT_ONLY=1 ends a trial here, where the repair is judged before the detailed route.
    if {[info exists ::env(GRT_ONLY)] && $::env(GRT_ONLY)} {
        estimate_parasitics -global_routing
        corner_summary eco_global_route $summary_file
        write_db $build_dir/eco_grt.odb
        stage_time eco_global_route $start
        exit
    }

    # ANTENNAS
    # As in the route stage: the technology LEF has no antenna rules, so this finds nothing to repair.
    check_antennas -report_file $report_dir/antenna_eco_global_route.txt

    # DETAILED ROUTE
    # With KEEP_WIRES=1 the router can stop on a pin without access point on a net the repair did not touch (DRT-1231).
    # That net loses its wires too and the router starts again, at most five times.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable drt_log {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1}} message]} {
            break
        }
        if {$attempt >= 5 || ![regexp {DRT-1231} $message]} {
            error "detailed route of the ECO: $message"
        }
        if {![regexp -line {DRT-1231\] Pin (\S+) does not have access point} $drt_log -> pin]} {
            error "detailed route of the ECO: DRT-1231 without a pin name in the log"
        }
        set slash [string last / $pin]
        set instance [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $instance]
        if {$inst == "NULL"} { set inst [$block findInst [string map {\\ {}} $instance]] }
        if {$inst == "NULL"} { error "detailed route of the ECO: no instance $instance" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco: DRT-1231 on $pin, net [$net getName] is routed again"
        destroy_wires $block [list [$net getName]]
    }
}
write_db $build_dir/eco_route.odb

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORTS
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set stream [open $summary_file a]
puts $stream "drc_violations $violations"
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
corner_summary eco $summary_file

set timing_report $report_dir/eco_timing.txt
foreach corner {slow fast} {
    tee -append -file $timing_report "report_checks -corner $corner -path_delay max -group_path_count 5 -format end"
    tee -append -file $timing_report "report_checks -corner $corner -path_delay min -group_path_count 5 -format end"
}
tee -append -file $timing_report {report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1}
report_design_area

stage_time eco_route $start
