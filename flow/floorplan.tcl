source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

read_libraries
read_verilog $build_dir/synth.v
link_design $top
read_constraints constraints/func.sdc
check_constrained $report_dir/floorplan_check_setup.txt

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outer bump rows and columns stand 10.2 to 25 um inside the die edge. The pad then lies over the core,
# where the M9 straps run, and no bump is missing.
proc snap_to_bump_grid {length} {
    global bump_pitch bump_edge_max pad_size core_margin
    set edge_min [expr {$pad_size / 2 + $core_margin}]
    set steps [expr {floor($length / $bump_pitch)}]
    set rest [expr {$length - $steps * $bump_pitch}]
    if {$rest > 0.0 && $rest < 2 * $edge_min} {
        set length [expr {$steps * $bump_pitch + 2 * $edge_min}]
    }
    set length [expr {ceil($length * 10.0) / 10.0}]
    set edge [expr {($length - floor(($length - $pad_size) / $bump_pitch) * $bump_pitch) / 2}]
    if {$edge < $edge_min || $edge > $bump_edge_max} {
        error "a $length um edge puts the outer bumps $edge um inside"
    }
    return $length
}

# Core height is a multiple of 2.16 um so the top rows end on the M4 track grid that the macro pins need.
set core_step_x 0.432
set core_step_y 2.16
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {ceil(sqrt($core_target / $aspect_ratio) / $core_step_y) * $core_step_y}]
set core_width [expr {ceil($core_target / $core_height / $core_step_x) * $core_step_x}]
set die_width [snap_to_bump_grid [expr {$core_width + 2 * $core_margin}]]
set die_height [snap_to_bump_grid [expr {$core_height + 2 * $core_margin}]]
puts [format "outline from the netlist %.1f x %.1f um" $die_width $die_height]
if {[llength $frozen_die]} {
    lassign $frozen_die die_width die_height
    snap_to_bump_grid $die_width
    snap_to_bump_grid $die_height
}
set core_urx [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $core_step_x) * $core_step_x}]
set core_ury [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $core_step_y) * $core_step_y}]
set core_utilization [expr {($cell_area + $macro_area) / (($core_urx - $core_margin) * ($core_ury - $core_margin))}]
if {$core_utilization > $start_utilization} {
    error [format "the netlist fills %.3f of the frozen outline's core, over the starting utilization" $core_utilization]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_urx $core_ury]
set core [$block getCoreArea]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set buffer_macros {}
set staging_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $buffer_master { lappend buffer_macros [$inst getName] } \
        $staging_master { lappend staging_macros [$inst getName] }
}
set buffer_macros [lsort -dictionary $buffer_macros]
set staging_macros [lsort -dictionary $staging_macros]
if {[llength $buffer_macros] != 8 || [llength $staging_macros] != 4} {
    error "expected 8 $buffer_master and 4 $staging_master, found [llength $buffer_macros] and [llength $staging_macros]"
}
set row_macros [concat $buffer_macros $staging_macros]

set macro_width 0.0
set pair_pins {}
foreach {first second} $row_macros {
    set pins 0
    foreach name [list $first $second] {
        set master [[$block findInst $name] getMaster]
        set macro_width [expr {$macro_width + [$master getWidth] / 1e3}]
        incr pins [dict get $pins_per_macro [$master getName]]
    }
    lappend pair_pins $pins
}
set pair_count [llength $pair_pins]
set channel_space [expr {$core_urx - $core_margin - $macro_width - ($pair_count - 1) * $macro_gap}]
if {$channel_space < $pair_count * 4 * $macro_halo} {
    error "core width [format %.1f [expr {$core_urx - $core_margin}]] um leaves no channels for $macro_width um of macros"
}
set total_pins [tcl::mathop::+ {*}$pair_pins]

# Macro edges are kept on the 0.432 um grid shared by the sites and the M5 tracks.
set x $core_margin
set channels {}
foreach {first second} $row_macros pins $pair_pins {
    set channel [expr {floor($channel_space * $pins / $total_pins / $core_step_x) * $core_step_x}]
    lappend channels $channel
    foreach name [list $first $second] orient $macro_orient {
        set master [[$block findInst $name] getMaster]
        set y [expr {$core_ury - [$master getHeight] / 1e3}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + [$master getWidth] / 1e3}]
        if {$name eq $first} {
            set x [expr {$x + $channel}]
        }
    }
    set x [expr {$x + $macro_gap}]
}
# Overlaps or a macro outside the core stop the flow here.
set placed_macros [lmap name $row_macros {$block findInst $name}]
foreach macro $placed_macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] lies outside the core"
    }
    foreach other $placed_macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
place_io_pins

# REPORT
set stream [open $report_dir/floorplan.txt w]
puts $stream [format "cell_area_um2 %.1f" $cell_area]
puts $stream [format "macro_area_um2 %.1f" $macro_area]
puts $stream [format "die_um %.2f %.2f" $die_width $die_height]
puts $stream [format "core_um %.3f %.3f %.3f %.3f" $core_margin $core_margin $core_urx $core_ury]
puts $stream [format "start_utilization %.3f" $core_utilization]
puts $stream "channels_um [lmap channel $channels {format %.3f $channel}]"
puts $stream "macros $row_macros"
close $stream

write_db $build_dir/floorplan.odb
stage_time floorplan $start
