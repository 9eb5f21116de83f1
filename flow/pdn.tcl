source flow/common.tcl
set start [clock seconds]
set_thread_count $threads

read_libraries
read_db $build_dir/floorplan.odb
set_parasitic_estimates
set block [ord::get_db_block]

# BUMPS
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1e3}]
set die_height [expr {[$die dy] / 1e3}]
set bump_csv $build_dir/bump_map.csv
set sources_toml $build_dir/power_sources.toml
exec python3 scripts/bump_map.py --die $die_width $die_height \
    --pitch $bump_pitch --pad $pad_size \
    --strap-width [dict get $m9_strap width] --strap-pitch [dict get $m9_strap pitch] \
    --strap-center [dict get $m9_strap center] --points $source_points_per_strap \
    --csv $bump_csv --toml $sources_toml

set bumps {}
set stream [open $bump_csv]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string match "name,*" $line]} continue
    lappend bumps [split $line ,]
}
close $stream

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Two side-by-side M8 straps form each rail group, with 1 um between them as the wide-metal rule asks.
set m8_width [dict get $m8_strap width]
set m8_gap [dict get $m8_strap spacing]
set m8_group_spacing [expr {2 * $m8_gap + $m8_width}]
foreach shift [list 0.0 [expr {$m8_width + $m8_gap}]] {
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_group_spacing \
        -pitch [dict get $m8_strap pitch] -offset [expr {[dict get $m8_strap offset] + $shift}] -starts_with POWER -extend_to_boundary
}

# M9 straps line up with the bump columns, so every pad covers whole straps of both rails.
# The offset counts to the centre of the first VDD strap from the core edge.
set m9_width [dict get $m9_strap width]
set m9_pitch [dict get $m9_strap pitch]
set first_column [lindex $bumps 0 2]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set m9_offset [expr {fmod($first_column + [dict get $m9_strap center] - $core_left, $m9_pitch)}]
if {$m9_offset < 0} { set m9_offset [expr {$m9_offset + $m9_pitch}] }
# Where a VSS strap fits between the core edge and the first VDD strap, the pattern starts with it,
# because the pad of an edge bump covers it.
set m9_first POWER
if {$m9_offset >= $m9_pitch / 2} {
    set m9_offset [expr {$m9_offset - $m9_pitch / 2}]
    set m9_first GROUND
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing rules, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
define_pdn_grid -name macros -macro -cells [list $buffer_master $staging_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# BUMP PINS
# Each bump owns the M9 segments of its rail inside its 16 um footprint, and nothing else becomes a pin.
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [expr {round($pad_size / 2 * 1e3)}]
set pin_count [dict create VDD 0 VSS 0]
set rail_straps [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $net setSpecial

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    dict set rail_straps $net_name $straps

    foreach bump $bumps {
        lassign $bump name bump_net x y
        if {$bump_net ne $net_name} continue
        set center_x [expr {round($x * 1e3)}]
        set center_y [expr {round($y * 1e3)}]
        set found 0
        foreach strap $straps {
            lassign $strap x_min x_max y_min y_max
            if {$x_min < $center_x - $half_pad || $x_max > $center_x + $half_pad} continue
            if {$y_min > $center_y - $half_pad || $y_max < $center_y + $half_pad} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 $x_min [expr {$center_y - $half_pad}] $x_max [expr {$center_y + $half_pad}]
            $bpin setPlacementStatus FIRM
            incr found
        }
        if {$found < 2} {
            error "$name ($net_name) covers $found M9 straps of its rail"
        }
        dict incr pin_count $net_name $found
    }
}

# Every source point for sign-off must lie on an M9 strap of its own net.
set stream [open $sources_toml]
set sources [read $stream]
close $stream
foreach net_name {VDD VSS} {
    regexp -line "^$net_name = (.*)$" $sources -> points
    foreach {x y} [regexp -all -inline {[-0-9.]+(?=[],])} $points] {
        set point_x [expr {round($x * 1e3)}]
        set point_y [expr {round($y * 1e3)}]
        set on_strap 0
        foreach strap [dict get $rail_straps $net_name] {
            lassign $strap x_min x_max y_min y_max
            if {$point_x >= $x_min && $point_x <= $x_max && $point_y >= $y_min && $point_y <= $y_max} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            error "$net_name source ($x, $y) is not on an M9 strap of $net_name"
        }
    }
}

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $report_dir/pdn_$net_name.rpt
}

set stream [open $report_dir/pdn.txt w]
puts $stream "bumps [llength $bumps]"
puts $stream "bump_pins_VDD [dict get $pin_count VDD]"
puts $stream "bump_pins_VSS [dict get $pin_count VSS]"
close $stream

write_db $build_dir/pdn.odb
stage_time pdn $start
