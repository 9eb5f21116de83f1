# REPAIR PROCEDURES
# Shared by the route stage (repair on the global route) and the ECO stage (repair on the
# extracted wires of the detailed route).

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
# buffer_ports skips inputs under case analysis, and on the C10 tree it also buffered 584 outputs
# that already had a buffer. Here each port whose net meets a pin of anything but a buffer or a tie
# cell gets a buffer of its own.
proc buffer_ports {block} {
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
        puts "port buffer on $port"
    }
    return $port_buffers
}

# Unchanged cells, and cells swapped to another threshold voltage, are locked, so that only new
# and resized cells move.
proc place_changed_cells {block insts_before} {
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
    join_picker_region
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
