# PORT REGISTER CLOCKS
# Sign-off wants each register on a port path of the core clock within 50 ps of their mean clock
# arrival at every corner. In run V1 the routed tree put u_bank_picker.owned[3] 85 ps after the
# mean at SS (5 of 1,276 registers over), while the tree stage's placement estimate had all of
# them within 44 ps. These procedures move the clock pin of each port register that lies more than
# a limit from the mean, on the routed wires that the ECO stage reads:
# - a late register moves up its own chain of clock buffers, to the net whose sinks see the
#   arrival nearest the mean, never above a clock gate or onto another branch;
# - an early register gets a buffer in front of its clock pin.
# A move is left out where it would cost the register's own paths more slack than they have.

# Registers at the core clock's ports: those that a data input reaches, and those that reach an
# output. The clock, reset and scan enable inputs are left out, and so are clock gates and the
# reset synchronizers.
proc port_registers {} {
    set inputs [delete_from_list [all_inputs] [get_ports {clk_core clk_reg rst_core_n rst_reg_n scan_en}]]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set names [dict create]
    foreach pin $pins {
        set inst [get_full_name $pin]
        regsub {/[^/]*$} $inst {} inst
        dict set names $inst 1
    }
    set registers {}
    foreach inst [dict keys $names] {
        if {[string match u_reset_* $inst]} continue
        set clk [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/CLK"]
        if {$clk eq ""} continue
        set db_inst [[ord::get_db_block] findInst $inst]
        # The database keeps the netlist's escapes in front of brackets.
        if {$db_inst eq "NULL"} { set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] }
        if {$db_inst eq "NULL"} { error "port registers: no instance $inst in the database" }
        if {[string match ICG* [[$db_inst getMaster] getName]]} continue
        if {[lsearch [lmap c [get_property $clk clocks] {get_name $c}] clk_core] < 0} continue
        set arrival [get_property $clk arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend registers [list $inst $arrival [$db_inst getName]]
    }
    return $registers
}

proc port_arrival_spread {registers} {
    set sum 0.0
    foreach row $registers { set sum [expr {$sum + [lindex $row 1]}] }
    set mean [expr {$sum / [llength $registers]}]
    set worst 0.0
    set worst_name ""
    foreach row $registers {
        set deviation [expr {abs([lindex $row 1] - $mean)}]
        if {$deviation > $worst} {
            set worst $deviation
            set worst_name [lindex $row 0]
        }
    }
    return [list $mean $worst $worst_name]
}

# Worst setup slack of the paths into a pin and out of an instance, at any corner, in ps.
proc pin_setup_slack {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}
proc launch_setup_slack {inst} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_cells $inst] -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc move_port_registers {block limit margin buffer_cell} {
    set registers [port_registers]
    lassign [port_arrival_spread $registers] mean worst worst_name
    puts [format "port registers: %d, mean clock arrival %.1f ps, worst %.1f ps from it (%s)" \
        [llength $registers] $mean $worst $worst_name]
    # Every decision is taken on the timing as read; the changes follow.
    set moves {}
    set early [dict create]
    set skipped 0
    foreach row $registers {
        lassign $row name arrival db_name
        set deviation [expr {$arrival - $mean}]
        if {abs($deviation) <= $limit} continue
        set inst [$block findInst $db_name]
        set pin [$inst findITerm CLK]
        set escaped [string map {[ \\[ ] \\]} $name]
        if {$deviation > 0} {
            # Up the register's own chain of buffers; each candidate net is judged by the arrival at
            # the input of the buffer that it drives on the way down.
            set best ""
            set best_arrival $arrival
            set net [$pin getNet]
            for {set level 0} {$level < 4} {incr level} {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver $iterm }
                }
                if {$driver eq "NULL"} break
                set driver_inst [$driver getInst]
                if {![string match BUF* [[$driver_inst getMaster] getName]]} break
                set up_arrival [get_property [get_pins [$driver_inst getName]/A] arrival_max_rise]
                set net [[$driver_inst findITerm A] getNet]
                if {abs($up_arrival - $mean) < abs($best_arrival - $mean)} {
                    set best $net
                    set best_arrival $up_arrival
                }
                if {$up_arrival <= $mean} break
            }
            if {$best eq ""} {
                puts [format "  %s: %+.1f ps, no earlier net on its own branch" $name $deviation]
                incr skipped
                continue
            }
            set gain [expr {$arrival - $best_arrival}]
            set slack [pin_setup_slack $escaped/D]
            if {$slack < $gain + $margin} {
                puts [format "  %s: %+.1f ps, left: its data pin has %.1f ps of setup slack for a %.1f ps move" \
                    $name $deviation $slack $gain]
                incr skipped
                continue
            }
            puts [format "  %s: %+.1f ps, clock pin to %s (%.1f ps)" $name $deviation [$best getName] $best_arrival]
            lappend moves [list $pin $best]
        } else {
            set slack [launch_setup_slack $escaped]
            if {$slack < -$deviation + $margin} {
                puts [format "  %s: %+.1f ps, left: its launch paths have %.1f ps of setup slack" $name $deviation $slack]
                incr skipped
                continue
            }
            puts [format "  %s: %+.1f ps, behind a buffer" $name $deviation]
            dict lappend early [[$pin getNet] getName] [list $inst $escaped/CLK]
        }
    }
    foreach move $moves {
        lassign $move pin net
        $pin disconnect
        $pin connect $net
    }
    # The early registers on one clock net share one buffer, placed at the first of them.
    set buffers 0
    dict for {net_name entries} $early {
        set pins {}
        foreach entry $entries { lappend pins [lindex $entry 1] }
        set location [[lindex $entries 0 0] getLocation]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -buffer_name eco_port_clock_$buffers \
            -location [list [expr {[lindex $location 0] / 1e3}] [expr {[lindex $location 1] / 1e3}]]
        incr buffers
    }
    return [list [llength $moves] $buffers $skipped $mean $worst]
}
