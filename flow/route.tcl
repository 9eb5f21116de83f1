source flow/common.tcl
source flow/repair.tcl
set start [clock seconds]
set_thread_count $threads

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

# DETAILED_ONLY starts again from the globally routed database, whose guides it keeps.
set detailed_only [expr {[info exists ::env(DETAILED_ONLY)] && $::env(DETAILED_ONLY)}]
# FILL_ONLY starts again from the detailed route, which is written before the fill.
set fill_only [expr {[info exists ::env(FILL_ONLY)] && $::env(FILL_ONLY)}]
if {$fill_only} {
    set detailed_only 1
    read_db $build_dir/route.odb
} elseif {$detailed_only} {
    read_db $build_dir/grt.odb
} else {
    read_db $build_dir/cts.odb
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# The enable is constant in every sign-off mode and is left free here only so that shift paths get hold repair.
# Its setup paths to clk_reg flops fall under the latency-free crossing bound, which no tree can meet.
set_false_path -setup -from [get_ports scan_en]
set_parasitic_estimates
set block [ord::get_db_block]

proc corner_summary {stage file} {
    set stream [open $file a]
    foreach corner {slow fast} {
        puts $stream [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
    }
    close $stream
}
set padded_master_pattern {^(AO221x2|AO32x1|OA211x2)_ASAP7_75t_}
set padding_sites 1
set route_slew_margin 20                 ;# percent below the slew limit
set route_cap_margin 20
set summary_file $report_dir/route.txt
if {!$detailed_only} {
    file delete $summary_file
}

# REPAIR BEFORE THE GLOBAL ROUTE
# Routed wires run longer than the placement estimates, and run W6 left routing with 161 pins over
# the 320 ps slew limit at SS (worst 380 ps). Slew and capacitance are repaired again here with a
# margin. Run R8 repaired on the global route's parasitics instead, in the router's incremental
# mode, and the global router stopped in the first repair step (GRT-0228, an edge usage of 65535).
# PRE_ROUTE_REPAIR=0 leaves this out.
if {!$detailed_only && (![info exists ::env(PRE_ROUTE_REPAIR)] || $::env(PRE_ROUTE_REPAIR))} {
    set_dont_use $dont_use
    estimate_parasitics -placement
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}

# PLACEMENT PADDING
# After the detailed router's first iteration of run W6, AO221x2 carried 25.3% of the M2 markers at
# 2.3% of the cells, AO32x1 11.7% at 2.0% and OA211x2 3.5% at 0.8%: their pins sit close together on
# M1 and are all reached through M2. These cells get one free site on either side before the global
# route. PAD_CELLS=0 leaves this out.
if {!$detailed_only && (![info exists ::env(PAD_CELLS)] || $::env(PAD_CELLS))} {
    set padded_masters {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[regexp $padded_master_pattern [$cell getName]]} {
                lappend padded_masters [$cell getName]
            }
        }
    }
    if {[llength $padded_masters] == 0} {
        error "no master matches $padded_master_pattern"
    }
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
    puts "placement padding of $padding_sites sites on [llength $padded_masters] masters: $padded_masters"
}
if {!$detailed_only} {
    join_picker_region
    detailed_placement
    global_connect
}

# GLOBAL ROUTE
if {!$detailed_only} {
    # A quarter of every layer is held back, as the platform does, and the tree keeps to M4 and above.
    # M2 holds back more: after the detailed router's first iteration of run W6, 57% of its markers
    # lay on M2, while global routing had filled M2 to only 44%, since it does not count the pin
    # access that M2 carries. On the T8 tree, setup at SS on the global route was -177 ps with 0.25
    # on every layer, -169 ps with 0.35 on M2, and -294 ps with 0.5 on M2 and 0.35 on M3.
    set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
    set_global_routing_layer_adjustment M2 $m2_adjustment
    # Pin access is left to the detailed router: called here as well, it ran twice (19 and 16 minutes in run W2).

    # ALLOW_CONGESTION lets a trial database route on with overflow, so that the stages after it can be tried.
    set congestion_args {}
    if {[info exists ::env(ALLOW_CONGESTION)]} {
        set congestion_args -allow_congestion
    }
    tee -variable grt_log "global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose $congestion_args"
    # the last figure of the Total row is the total overflow
    regexp -line {^Total\s.*\s(\d+)\s*$} $grt_log -> overflow
    set stream [open $summary_file a]
    puts $stream "global_route_overflow [expr {[info exists overflow] ? $overflow : "unknown"}]"
    close $stream

    estimate_parasitics -global_routing
    corner_summary global_route $summary_file

    set grt_report $report_dir/grt_timing.txt
    tee -file $grt_report {report_checks -corner slow -path_delay max -group_path_count 10 -format end}
    tee -append -file $grt_report {report_checks -corner slow -path_delay min -group_path_count 10 -format end}
    tee -append -file $grt_report {report_checks -corner fast -path_delay min -group_path_count 10 -format end}
    tee -append -file $grt_report {report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}

    # REPAIR ON THE GLOBAL ROUTE
    # GRT_REPAIR=1 repairs here what the ECO stage repairs after the detailed route: port buffers,
    # slew and capacitance, setup and hold, on the global route's parasitics. In run D1E the ECO's
    # route took as long as a whole detailed route and lost two iterations to a stop of the router
    # (DRT-1231); repaired here, the design is routed in detail once. The incremental global route
    # stopped the router in R8 and ended the process in E1, so every net is routed globally again.
    # Nets that the repair made or changed have no global route until then and are estimated from
    # placement.
    if {[info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR)} {
        lassign [snapshot $block] nets_before insts_before
        set port_buffers [buffer_ports $block]
        set_dont_use $dont_use
        repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
        corner_summary grt_repair_design $summary_file
        repair_timing -setup -verbose -repair_tns 0 -max_iterations 200
        corner_summary grt_repair_setup $summary_file
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
        corner_summary grt_repair_hold $summary_file
        place_changed_cells $block $insts_before
        global_connect
        write_db $build_dir/grt_repair.odb
        unset -nocomplain overflow
        tee -variable grt_log "global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion_repaired.rpt -verbose $congestion_args"
        regexp -line {^Total\s.*\s(\d+)\s*$} $grt_log -> overflow
        set stream [open $summary_file a]
        puts $stream "grt_repair_port_buffers $port_buffers"
        puts $stream "global_route_repaired_overflow [expr {[info exists overflow] ? $overflow : "unknown"}]"
        close $stream
        estimate_parasitics -global_routing
        corner_summary global_route_repaired $summary_file
        tee -append -file $grt_report {report_checks -corner slow -path_delay max -group_path_count 10 -format end}
        tee -append -file $grt_report {report_checks -corner fast -path_delay min -group_path_count 10 -format end}
        tee -append -file $grt_report {report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    }

    # The globally routed database lets a detailed route be tried again without the global route.
    write_db $build_dir/grt.odb
    # GRT_ONLY=1 ends a trial run here, where ideas are judged before the detailed route.
    if {[info exists ::env(GRT_ONLY)] && $::env(GRT_ONLY)} {
        stage_time global_route $start
        exit
    }
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so this finds nothing to repair.
if {!$detailed_only} {
    check_antennas -report_file $report_dir/antenna_global_route.txt
}

# DETAILED ROUTE
set drc_report $report_dir/route_drc.rpt
# A trial run can cap the router's repair iterations (DROUTE_END_ITER) and keep what is left as DRC misses.
set iteration_args {}
if {[info exists ::env(DROUTE_END_ITER)]} {
    set iteration_args [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
if {!$fill_only} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 {*}$iteration_args
    write_db $build_dir/route.odb
}

# FILL
# Only the plain fillers go in after routing, because the decap cells carry M1 that can break spacing to the wires.
# Each threshold voltage needs its own fillers, or the gaps beside SLVT cells stop the fill (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The router patches are lost once parasitics are extracted, so both views are written first.
# The ECO stage starts from route.odb and the extracted parasitics, and writes the final views.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
write_verilog $build_dir/routed.v

# REPORTS
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
# The router's log gives the wire length by layer.
set stream [open $summary_file a]
puts $stream "drc_violations $violations"
close $stream
check_antennas -report_file $report_dir/antenna_route.txt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef
corner_summary route $summary_file

set timing_report $report_dir/route_timing.txt
tee -file $timing_report {report_clock_skew -setup}
tee -append -file $timing_report {report_clock_skew -hold}
tee -append -file $timing_report {report_clock_latency}
foreach corner {slow fast} {
    tee -append -file $timing_report "report_checks -corner $corner -path_delay max -group_path_count 5 -format end"
    tee -append -file $timing_report "report_checks -corner $corner -path_delay min -group_path_count 5 -format end"
}
tee -append -file $timing_report {report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1}
report_design_area

stage_time route $start
