source flow/common.tcl

# CLOCK BRANCHES AND THEIR SLACK
# For each branch of the clock tree (a clock gate's output, or a clock port for the flops that no
# gate clocks): its flops, their mean clock arrival, and the worst setup and hold slack of the paths
# that end at them and of the paths that start from them. A branch whose captures miss setup while
# its launches have setup to spare, and whose captures keep hold, can take a later clock (useful
# skew). Reads a routed database and one extraction at the slow corner only, so hold is the slow
# corner's and the fast corner's hold is not read here.
#
# With IDEAL=1 the clocks stay ideal (no tree latency, no skew): the slack is then that of the
# logic and wires alone, and the clock column is left empty.
#
#   ODB=... SPEF=... [IDEAL=1] openroad -no_init -exit scripts/clock_branch_slack.tcl
#
# The table goes to standard output and to $OUT (default build/checks/clock_branch_slack.txt).

foreach name {ODB SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock_branch_slack: $name not given or not found"
        exit 1
    }
}
set out build/checks/clock_branch_slack.txt
if {[info exists ::env(OUT)]} { set out $::env(OUT) }
file mkdir [file dirname $out]

read_libraries
read_db $::env(ODB)
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/func.sdc
set_parasitic_estimates
read_spef $::env(SPEF)
set block [ord::get_db_block]

# The branch of a clock pin: up through buffers to a clock gate's output or a port.
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return "[string range $master 0 [expr {[string first _ $master] - 1}]] [$inst getName]"
    }
}

proc worst {a b} {
    if {$a eq "" || $a eq "INF"} { return $b }
    if {$b eq "" || $b eq "INF"} { return $a }
    return [expr {min($a, $b)}]
}

set branches [dict create]
set flops 0
set unread 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    incr flops
    set name [$inst getName]
    set branch [branch_of [$inst findITerm CLK]]
    # OpenSTA ends with a segmentation fault on a clock pin's arrival when the clocks are ideal.
    set arrival [expr {$ideal ? 0.0 : [get_property [get_pins $name/CLK] arrival_max_rise]}]
    set capture_setup [get_property [get_pins $name/D] slack_max]
    set capture_hold [get_property [get_pins $name/D] slack_min]
    if {[$inst findITerm SI] ne "NULL"} {
        set capture_hold [worst $capture_hold [get_property [get_pins $name/SI] slack_min]]
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set launch_setup [get_property [get_pins $name/$output] slack_max]
    set launch_hold [get_property [get_pins $name/$output] slack_min]
    if {$arrival eq "" || $arrival eq "INF"} {
        incr unread
        continue
    }
    if {![dict exists $branches $branch]} {
        dict set branches $branch [list 0 0.0 INF INF INF INF 0]
    }
    lassign [dict get $branches $branch] count sum cs ch ls lh failing
    incr count
    set sum [expr {$sum + $arrival}]
    set cs [worst $cs $capture_setup]
    set ch [worst $ch $capture_hold]
    set ls [worst $ls $launch_setup]
    set lh [worst $lh $launch_hold]
    if {$capture_setup ne "" && $capture_setup ne "INF" && $capture_setup < 0} { incr failing }
    dict set branches $branch [list $count $sum $cs $ch $ls $lh $failing]
}
if {$flops == 0 || $unread == $flops} {
    puts "clock_branch_slack: no flop with a clock arrival in $::env(ODB)"
    exit 1
}

proc ps {value} {
    if {$value eq "" || $value eq "INF"} { return "-" }
    return [format %.1f $value]
}
set rows {}
dict for {branch values} $branches {
    lassign $values count sum cs ch ls lh failing
    lappend rows [list $branch $count [expr {$sum / $count}] $cs $ch $ls $lh $failing]
}
set rows [lsort -real -index 3 [lmap row $rows {lset row 3 [expr {[lindex $row 3] eq "INF" ? 1e9 : [lindex $row 3]}]; set row}]]
set stream [open $out w]
set header [format "%-58s %6s %8s %9s %9s %9s %9s %7s" branch flops "clock" "setup in" "hold in" "setup out" "hold out" "failing"]
foreach channel [list stdout $stream] {
    puts $channel "slow corner, [expr {$ideal ? {ideal clocks} : {propagated clocks}}], $::env(ODB), $::env(SPEF)"
    puts $channel "slack in ps; clock = mean flop clock arrival in ps; failing = flops whose D misses setup"
    puts $channel $header
    foreach row $rows {
        lassign $row branch count clock cs ch ls lh failing
        puts $channel [format "%-58s %6d %8s %9s %9s %9s %9s %7d" [lindex $branch 1] $count \
            [expr {$ideal ? "-" : [format %.1f $clock]}] \
            [ps [expr {$cs == 1e9 ? "INF" : $cs}]] [ps $ch] [ps $ls] [ps $lh] $failing]
    }
    puts $channel "$flops flops, $unread without a clock arrival, [llength $rows] branches"
}
close $stream
