source flow/settings.tcl

proc read_libraries {} {
    global platform_dir tech_lef physical_lefs macro_lefs physical_libs macro_libs

    read_lef $tech_lef
    foreach lef $physical_lefs {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }

    source $platform_dir/liberty_suppressions.tcl

    # Cell libraries go first because the SDC takes its units (ps, fF) from the first Liberty read.
    foreach lib [concat $physical_libs $macro_libs] {
        read_liberty $lib
    }
}

proc set_parasitic_estimates {} {
    global platform_dir m8_resistance m9_resistance clock_wire_layer signal_layers clock_layers

    source $platform_dir/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops any power grid analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance

    # The platform clock estimate assumes 51 ohm/um, but the tree is routed on M5 at 19.
    set_wire_rc -clock -layer $clock_wire_layer

    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Any STA warning while the SDC is read (an object that matches nothing) stops the stage.
proc read_constraints {sdc} {
    set ::flow_scan_free 1
    tee -variable log [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $problems]} {
        error "$sdc: [llength $problems] STA messages while reading:\n[join $problems \n]"
    }
}

# Unconstrained endpoints, unclocked registers and combinational loops stop the stage.
proc check_constrained {report} {
    tee -variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
    tee -variable unconstrained { report_checks -unconstrained -path_delay max -group_path_count 1 -format end }
    set stream [open $report w]
    puts $stream $log
    puts $stream $unconstrained
    close $stream
    if {[regexp -line {^\[WARNING STA-\d+\]} $log] || [regexp {unconstrained|Warning} $log]} {
        error "check_setup is not clean, see $report"
    }
}

# West and east pins stay below the macro row, where M4 is free and the logic band starts.
proc place_io_pins {} {
    global pin_groups pin_layers core_margin macro_halo
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pin_top [expr {[$die dy] / 1e3}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin_top [expr {min($pin_top, [[$inst getBBox] yMin] / 1e3 - $macro_halo)}]
        }
    }

    foreach {side region} [list west left:$core_margin-$pin_top east right:$core_margin-$pin_top south bottom:*] {
        set names {}
        foreach pattern [dict get $pin_groups $side] {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }

    # The core clock enters at the middle of the south edge, under the network. The location is the
    # pin's centre, so it sits half its length above the edge to stay inside the die.
    set clock_pin_length 0.5
    place_pin -pin_name clk_core -layer M5 -location [list [expr {[$die dx] / 2e3}] [expr {$clock_pin_length / 2}]] \
        -pin_size [list 0.048 $clock_pin_length]

    place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south] \
        -min_distance 2 -min_distance_in_tracks
}

proc stage_time {stage start} {
    global report_dir
    set stream [open $report_dir/stage_times.txt a]
    puts $stream "$stage [expr {[clock seconds] - $start}]"
    close $stream
}
