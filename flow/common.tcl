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
# The first stage of the port reset synchronizer takes rst_reg_n, which has no input delay, at its
# D pin, so check_setup lists it as unconstrained although set_max_delay bounds its path. An
# endpoint listed so passes only where report_checks times its path under such a bound.
proc check_constrained {report} {
    tee -variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
    tee -variable unconstrained { report_checks -unconstrained -path_delay max -group_path_count 1 -format end }

    set kept {}
    set bounded {}
    set listing 0
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
            set listing 1
            continue
        }
        if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
            tee -variable path [list report_checks -to [get_pins $pin] -path_delay max -format end]
            if {[regexp {max_delay/setup group path delay} $path]} {
                lappend bounded $pin
            } else {
                lappend kept "unconstrained endpoint $pin"
            }
            continue
        }
        set listing 0
        lappend kept $line
    }
    set remaining [join $kept "\n"]

    set stream [open $report w]
    puts $stream $log
    puts $stream $unconstrained
    puts $stream "endpoints bounded by set_max_delay alone: [llength $bounded] [join $bounded { }]"
    close $stream
    if {[regexp -line {^\[WARNING STA-\d+\]} $remaining] || [regexp {unconstrained|Warning} $remaining]} {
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

# PICK LOOP REGION (a trial, PICK_REGION=1 at synthesis and placement; see the placement record,
# runs L1 and L2, where it made placed timing worse and was left out of the flow)
# The pick loop (ready flags, the per-bank grant, pending and blocked flags) closes in one cycle
# inside the bank picker. Placed freely, the picker's cells spread over about 300 by 100 um, and
# in run F1 five buffers on two long nets took 338 of the 1,057 ps of one loop path. The picker's
# cells (named u_bank_picker.* by synthesis) go into an exclusive region sized from their area.
proc create_picker_region {} {
    global picker_region_centre picker_region_density picker_region_aspect
    set block [ord::get_db_block]
    set area 0.0
    set members {}
    foreach inst [$block getInsts] {
        if {![string match u_bank_picker.* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        lappend members $inst
    }
    if {![llength $members]} {
        error "no u_bank_picker cells for the pick loop region"
    }
    set box_area [expr {$area / $picker_region_density}]
    set height [expr {sqrt($box_area / $picker_region_aspect)}]
    set width [expr {$box_area / $height}]
    lassign $picker_region_centre centre_x centre_y
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max([$core xMin], int(($centre_x - $width / 2) * $dbu))}]
    set y0 [expr {max([$core yMin], int(($centre_y - $height / 2) * $dbu))}]
    set x1 [expr {min([$core xMax], $x0 + int($width * $dbu))}]
    set y1 [expr {min([$core yMax], $y0 + int($height * $dbu))}]
    set region [odb::dbRegion_create $block pick_loop]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region pick_loop]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "pick loop region: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f um" [llength $members] $area \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The global placer diverged with the region in place (GPL-0307 in runs L1 and L2: the wire length
# grew twentyfold in its second pass). The design is therefore placed globally without it, and the
# picker's cells are then mapped into the region: their positions between the 2nd and 98th
# percentile of either axis are scaled onto the box, so that the picker keeps its own arrangement.
# Legalization moves the other cells out of the box.
proc map_picker_into_region {} {
    set block [ord::get_db_block]
    set region [$block findRegion pick_loop]
    set group [$block findGroup pick_loop]
    set box [lindex [$region getBoundaries] 0]
    set members [$group getInsts]
    set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
    set count [llength $members]
    set low [expr {int(0.02 * ($count - 1))}]
    set high [expr {int(0.98 * ($count - 1))}]
    set x0 [lindex $xs $low]
    set x1 [lindex $xs $high]
    set y0 [lindex $ys $low]
    set y1 [lindex $ys $high]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set room_x [expr {[$box xMax] - [$box xMin] - [$master getWidth]}]
        set room_y [expr {[$box yMax] - [$box yMin] - [$master getHeight]}]
        set fx [expr {min(1.0, max(0.0, double($x - $x0) / max(1, $x1 - $x0)))}]
        set fy [expr {min(1.0, max(0.0, double($y - $y0) / max(1, $y1 - $y0)))}]
        $inst setLocation [expr {[$box xMin] + int($fx * $room_x)}] [expr {[$box yMin] + int($fy * $room_y)}]
    }
    puts [format "pick loop region: %d cells mapped from %.1f %.1f %.1f %.1f um" $count \
        [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
}

# Buffers that repair, the clock tree or scan adds belong to no group. Those that stand inside the
# region join its group before legalization, so that they are not moved out of it.
proc join_picker_region {} {
    set block [ord::get_db_block]
    set region [$block findRegion pick_loop]
    if {$region eq "NULL"} return
    set group [$block findGroup pick_loop]
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "pick loop region: $joined cells joined"
}
