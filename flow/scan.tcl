source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

read_libraries
read_db $build_dir/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set core_chains 15

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} break
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# Collects the flops reached from a pin through combinational cells, up to a few levels.
proc flops_near {start_iterms direction sequential levels} {
    set found {}
    set frontier $start_iterms
    set seen [dict create]
    for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {$direction eq "back"} {
                set hops [list [driver_of $net]]
            } else {
                set hops [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            }
            foreach hop $hops {
                if {$hop eq "NULL"} continue
                set inst [$hop getInst]
                if {[dict exists $sequential [$inst getName]]} {
                    lappend found [$inst getName]
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach pin [$inst getITerms] {
                    if {$direction eq "back" && [$pin isInputSignal]} { lappend next $pin }
                    if {$direction eq "forward" && [$pin isOutputSignal]} { lappend next $pin }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# SCAN CELLS
# DFFHQN and SDFH have different pins, so each flop is rebuilt in place rather than swapped by master.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan flops: $swapped"

# CLOCK DOMAINS
set scan_flops {}
set sequential [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
        dict set sequential [$inst getName] 1
    }
}

set domain [dict create]
set members [dict create clk_core {} clk_reg {}]
foreach inst $scan_flops {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $members $port]} {
        error "[$inst getName] is clocked from '$port', not clk_core or clk_reg"
    }
    dict set domain [$inst getName] $port
    dict lappend members $port $inst
}

# SYNCHRONIZER FIRST STAGES
# Flop names do not survive synthesis, so a first stage is found as a flop with a flop of the other clock
# in its input cone. Bridge data registers match as well, which only keeps them from ending a chain.
set capture [dict create]
foreach inst [dict get $members clk_reg] {
    set name [$inst getName]
    foreach other [flops_near [list [$inst findITerm D]] back $sequential 6] {
        if {[dict exists $domain $other] && [dict get $domain $other] ne "clk_reg"} {
            dict set capture $name 1
        }
    }
    foreach other [flops_near [list [$inst findITerm QN]] forward $sequential 6] {
        if {[dict exists $domain $other] && [dict get $domain $other] eq "clk_core"} {
            dict set capture $other 1
        }
    }
}
foreach inst $scan_flops {
    if {[string match *meta* [$inst getName]]} {
        dict set capture [$inst getName] 1
    }
}
puts "crossing capture flops: [dict size $capture]"

# CHAIN ORDER
# Each chain runs up the west half of its strip and back down the east half, so both ends stay near the south pins.
proc serpentine {insts band} {
    set points [lmap inst $insts {list $inst {*}[$inst getLocation]}]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]

    set order {}
    foreach side [list $west $east] direction {increasing decreasing} {
        set rows [dict create]
        foreach point $side {
            dict lappend rows [expr {[lindex $point 2] / $band}] $point
        }
        set row_keys [lsort -integer -$direction [dict keys $rows]]
        set flip 0
        foreach key $row_keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}[lmap point $row {lindex $point 0}]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

set band [expr {round(5.0 * $dbu)}]
set core_points [lmap inst [dict get $members clk_core] {list $inst [lindex [$inst getLocation] 0]}]
set core_flops [lmap point [lsort -integer -index 1 $core_points] {lindex $point 0}]
set core_total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_total / $core_chains}]
    set last [expr {($chain + 1) * $core_total / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last] $band]
}
lappend chains [serpentine [dict get $members clk_reg] $band]

# A first stage that would end a chain trades places with the last flop that is not one.
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![dict exists $capture [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "every flop of a chain captures a crossing"
    }
    if {$index != $end} {
        set keeper [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $keeper]]
    }
    lappend ordered $chain
}

set lengths [lmap chain [lrange $ordered 0 [expr {$core_chains - 1}]] {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "clk_core chains range from $shortest to $longest flops"
}

# STITCHING
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_report [open $report_dir/scan_chains.txt w]
# Every SDFH stage inverts, so with parity 1 scan_out[i] returns the complement of what entered scan_in[i].
puts $chain_report "# chain clock length parity flops"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $ordered $chain]

    # scan input buffer
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_bterm getNet]
    if {[llength [$in_net getITerms]]} {
        error "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set pin_box [$in_bterm getBBox]
    $in_buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low, through a port buffer or straight from a tie cell. The buffer now takes
    # the last QN, and a port on a bare tie net moves to a new buffer.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_driver [driver_of [$out_bterm getNet]]
    if {$out_driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver to replace"
    }
    set out_buffer [$out_driver getInst]
    if {[string match TIE* [[$out_buffer getMaster] getName]]} {
        set tie_net [$out_driver getNet]
        set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        set pin_box [$out_bterm getBBox]
        $out_buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
        $out_buffer setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block scan_out_buffered_$chain]
        $out_bterm connect $out_net
        [$out_buffer findITerm Y] connect $out_net
    } else {
        set tie_net [[$out_buffer findITerm A] getNet]
        [$out_buffer findITerm A] disconnect
    }
    [$out_buffer findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set clock [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
    set names [lmap inst $flops {$inst getName}]
    puts $chain_report "$chain $clock [llength $flops] [expr {[llength $flops] % 2}] $names"
}
close $chain_report
puts "chain lengths: [lmap chain $ordered {llength $chain}]"

# SCAN ENABLE TREE
# repair_design strings the enable through a long chain of buffers, so it gets a clustered tree first.
# Each level splits its loads at the median of the longer side until a group holds at most 12, and drives
# every group from a buffer at its centre.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

proc buffer_level {loads level master} {
    global block
    set drivers {}
    set index 0
    foreach members [split_loads $loads 12] {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set name scan_enable_${level}_[incr index]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    return $drivers
}

set enable_loads {}
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend enable_loads [list $iterm $x $y]
    }
}
foreach driver [$scan_en_net getITerms] {
    if {[$driver isOutputSignal]} {
        error "scan_en is driven inside the block by [[$driver getInst] getName]"
    }
}
set level 0
set enable_masters [list [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx8_ASAP7_75t_L] [$db findMaster BUFx12_ASAP7_75t_L]]
while {[llength $enable_loads] > 12} {
    set master [lindex $enable_masters [expr {min($level, 2)}]]
    set enable_loads [buffer_level $enable_loads [incr level] $master]
}
set enable_bterm [$block findBTerm scan_en]
set pin_box [$enable_bterm getBBox]
set root [odb::dbInst_create $block [lindex $enable_masters 2] scan_enable_root]
$root setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm Y] connect $root_net
foreach load $enable_loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $root_net
}
[$root findITerm A] connect $scan_en_net
puts "scan enable tree: $level levels below the port buffer, which drives [llength $enable_loads]"

# REPAIR
read_constraints constraints/func.sdc
set_parasitic_estimates
set_dont_use $dont_use
estimate_parasitics -placement
repair_design

# Setup repair sees the functional mode, in which sign-off holds scan_en low. The scan flops' setup
# and the chain loads on their outputs cost the placed design about 50 ps (run W2).
set_case_analysis 0 [get_ports scan_en]
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    repair_timing -setup -repair_tns 100 -max_utilization 70
}

# DETAILED PLACEMENT
join_picker_region
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $report_dir/scan_timing.txt
tee -file $timing_report {report_worst_slack -max}
tee -append -file $timing_report {report_tns -max}
tee -append -file $timing_report {report_worst_slack -min}
tee -append -file $timing_report {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end}
report_design_area
set stream [open $report_dir/scan.txt w]
puts $stream [format "functional_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $stream [format "functional_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $stream

# Buffers and cells added in this stage join the supply nets.
global_connect

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
stage_time scan $start
