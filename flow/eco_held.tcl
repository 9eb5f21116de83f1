source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

# ECO ROUTE WITH THE UNTOUCHED WIRES HELD
# A scratch session that routes only the nets that the ECO stage left without wires. It reads the
# repaired design from its DEF (eco.def, written by the ECO stage next to eco.odb), turns every net
# that still has its detailed wires into a special net whose shapes are those wires, so that the
# routers see them as fixed and route nothing else, and writes the routed result as eco_held.def.
# scripts/def_splice.py then takes the new nets' wiring from that file into eco.def, whose other
# nets keep their wiring exactly, and the ECO route stage (HOLD_WIRES=1) goes on from the result.
#
# In run D1E the detailed router visited the whole die in each iteration with the untouched wires
# kept as ordinary wires (70 minutes an iteration at eight threads) and stopped in its third on a
# pin without access point (DRT-1231); each full route since has moved setup at SS by tens of
# picoseconds.

# HELD_LEFS replaces the cell LEFs, for a trial on a design mapped to other cells.
if {[info exists ::env(HELD_LEFS)]} { set physical_lefs $::env(HELD_LEFS) }
read_lef $tech_lef
foreach lef $physical_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
set def_in $build_dir/eco.def
if {[info exists ::env(HELD_DEF_IN)]} { set def_in $::env(HELD_DEF_IN) }
set def_out $build_dir/eco_held.def
if {[info exists ::env(HELD_DEF_OUT)]} { set def_out $::env(HELD_DEF_OUT) }
read_def $def_in
set block [ord::get_db_block]
set summary_file $report_dir/eco_held.txt
file delete $summary_file

# GLOBAL ROUTE OF EVERY NET
# The global router does not count special wires against its capacity, so with the wires held first
# it sent the open nets through full regions, and the detailed router of trial H0 was left with
# 5,830 violations after three iterations, most of them shorts. Every signal net is
# therefore routed globally while all are still ordinary nets, and the held ones drop their guides
# when they become special.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -congestion_iterations 30 -congestion_report_file $report_dir/eco_held_congestion.rpt -verbose

# HELD WIRES
# Each path shape of a net's wire becomes a box of a special wire on the same net: a segment keeps
# its rectangle, end extensions included, and a via keeps its via and origin.
proc hold_wires {block} {
    set nets 0
    set boxes 0
    set open_nets {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire == "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set s [$shape cget -shape]
                if {[$s isVia]} {
                    set via [$s getTechVia]
                    if {$via == "NULL"} {
                        set via [$s getVia]
                    }
                    set box [$s getBox]
                    set origin [$s getViaXY]
                    odb::dbSBox_create $swire $via [lindex $origin 0] [lindex $origin 1] NONE
                } else {
                    odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
                }
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr nets
    }
    return [list $nets $boxes $open_nets]
}
lassign [hold_wires $block] held_nets held_boxes open_nets
puts "eco_held: $held_nets nets held with $held_boxes shapes, [llength $open_nets] nets to route"
set stream [open $summary_file a]
puts $stream "held_nets $held_nets"
puts $stream "held_shapes $held_boxes"
puts $stream "nets_to_route [llength $open_nets]"
close $stream
if {[llength $open_nets] == 0} {
    error "eco_held: no net to route in $def_in"
}

# DETAILED ROUTE OF THE OPEN NETS
set drc_report $report_dir/eco_held_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Every net that had no wire must have one now.
set still_open 0
foreach name $open_nets {
    if {[[$block findNet $name] getWire] == "NULL"} { incr still_open }
}
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set stream [open $summary_file a]
puts $stream "nets_still_open $still_open"
puts $stream "drc_violations $violations"
close $stream
if {$still_open} {
    error "eco_held: $still_open of [llength $open_nets] nets still have no wire"
}
write_def $def_out
stage_time eco_held $start
