source flow/common.tcl

set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }

read_libraries
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {status item detail} {
    global failures
    if {$status eq "FAIL"} { incr failures }
    puts [format "%-4s %-22s %s" $status $item $detail]
}

# UTILIZATION
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used_area / ([$core dx] * double([$core dy]))}]
lassign $placed_utilization low high
verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}] utilization \
    [format "%.3f (planned %.2f to %.2f)" $utilization $low $high]

# MACRO ROW
set row_macros {}
foreach master_name [list $buffer_master $staging_master] {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    lappend row_macros {*}[lsort -dictionary $names]
}

set problems {}
set previous_right [$core xMin]
foreach name $row_macros position [lrepeat [expr {[llength $row_macros] / 2}] {*}$macro_orient] {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    if {[$macro getOrient] ne $position} { lappend problems "$name is [$macro getOrient], planned $position" }
    if {[$box yMax] != [$core yMax]} { lappend problems "$name is not flush with the core top" }
    if {[$box xMin] < $previous_right} { lappend problems "$name is out of order" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed" }
    set previous_right [$box xMax]
}
verdict [expr {[llength $problems] || [llength $row_macros] != 12 ? "FAIL" : "PASS"}] macro_orientation \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $row_macros] macros in order, pairs MY R0 facing their channels"}]

# KEEP-OUTS
set halo [expr {round($macro_halo * 1e3) - 1}]
set intruders {}
foreach name $row_macros {
    set box [[$block findInst $name] getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x_high && [$cell xMax] > $x_low && [$cell yMin] < $y_high && [$cell yMax] > $y_low} {
            lappend intruders "[$inst getName] near $name"
        }
    }
}
verdict [expr {[llength $intruders] ? "FAIL" : "PASS"}] macro_keepout \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# PORTS
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set planned ""
    dict for {side patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set planned $side }
        }
    }
    if {$planned eq ""} {
        lappend misplaced "$name has no planned side"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {
                [$box xMin] <= [$die xMin] ? "west" :
                [$box xMax] >= [$die xMax] ? "east" :
                [$box yMin] <= [$die yMin] ? "south" :
                [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$side ne $planned || $layer ni [dict get $pin_layers $planned]} {
                lappend misplaced "$name on $side $layer, planned $planned [dict get $pin_layers $planned]"
            }
        }
    }
    incr checked
}
verdict [expr {[llength $misplaced] ? "FAIL" : "PASS"}] port_sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins, first: [lindex $misplaced 0]" : "$checked ports on their planned side and layer"}]

# ROUTING LAYERS
set top_signal [$tech findLayer [lindex $signal_layers 1]]
set top_level [$top_signal getRoutingLevel]
set above {}
if {[[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] > $top_level} {
    lappend above "clock layers reach [lindex $clock_layers 1]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above "net [$net getName]"; break }
        }
    }
    foreach swire [$net getSWires] {
        if {[llength [$swire getWires]]} { lappend above "special wire on signal net [$net getName]"; break }
    }
}
verdict [expr {[llength $above] ? "FAIL" : "PASS"}] routing_layers \
    [expr {[llength $above] ? "[llength $above] items above [lindex $signal_layers 1], first: [lindex $above 0]" : "signals end at [lindex $signal_layers 1], M8 and M9 carry VDD and VSS only"}]

# SCAN CHAINS
proc next_scan_flop {net} {
    # Follows a net through buffers and inverters to the scan input or port that it feeds.
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return "port:[$bterm getName]" }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops == 0} {
    verdict SKIP scan_chains "no scan flops in this database, chains are stitched after global placement"
} else {
    set lengths {}
    set problems {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {1} {
            set next [next_scan_flop $net]
            if {$next eq "" || [string match port:* $next]} { set end $next; break }
            incr length
            set net [[$next findITerm QN] getNet]
            if {$length > 100000} break
        }
        if {$end ne "port:scan_out\[$chain\]"} { lappend problems "chain $chain ends at '$end'" }
        lappend lengths $length
    }
    set core_lengths [lrange $lengths 0 14]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest > 1.05 * $shortest} { lappend problems "clk_core chains range from $shortest to $longest flops" }
    if {[tcl::mathop::+ {*}$lengths] != $scan_flops} { lappend problems "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops on chains" }
    verdict [expr {[llength $problems] ? "FAIL" : "PASS"}] scan_chains \
        [expr {[llength $problems] ? [join $problems "; "] : "16 chains, lengths $lengths"}]
}

# BUMP MAP AS USED
# Sign-off feeds the rails at the committed source points, so they must be those that the grid was built on.
set problems {}
foreach name {bump_map.csv power_sources.toml} {
    set built $build_dir/$name
    set committed signoff/$name
    if {![file exists $built] || ![file exists $committed]} {
        lappend problems "$name missing"
        continue
    }
    set stream [open $built]
    set built_text [read $stream]
    close $stream
    set stream [open $committed]
    set committed_text [read $stream]
    close $stream
    if {$built_text ne $committed_text} { lappend problems "signoff/$name differs from the grid's, run make power-sources" }
}
verdict [expr {[llength $problems] ? "FAIL" : "PASS"}] bump_map \
    [expr {[llength $problems] ? [join $problems "; "] : "committed bump map and sources match the grid"}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
