# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }

set rtl_files [lsort [glob -nocomplain rtl/*.v]]
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
set top kadina

# LIBRARIES
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $flop_lib

set buffer_master fakeram_256x128
set staging_master fakeram7_256x256
set macro_libs [list $lib_dir/$buffer_master.lib $lib_dir/$staging_master.lib]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# Synthesis maps to LVT alone. The physical stages read SLVT as well, so that setup repair can
# swap a cell on a failing path (at most 28% of the cells may be SLVT).
set physical_libs $cell_libs
foreach group {AO INVBUF OA SIMPLE} {
    lappend physical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
lappend physical_libs $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
set physical_lefs [list $cell_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/$buffer_master.lef $lef_dir/$staging_master.lef]

# SYNTHESIS
set clock_period 1000
# ABC maps each unit without wires, and run F3 lost about 40% of the mapped delay to them after
# placement, so the mapping aims at 650 ps.
set abc_delay_target 650
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, and scan replaces every plain flop later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASR* DHL* DLL*}

# FLOORPLAN
set site asap7sc7p5t
set start_utilization 0.48
set aspect_ratio 2.0
# The outline was fixed at RTL freeze from the frozen netlist (runs W5 and W6). A larger netlist is
# placed in it while it fits at the starting utilization, so the bump map stays as it is.
set frozen_die {423.4 220.4}
set row_height 0.270
set core_margin 2.16                     ;# 8 rows, 40 sites, 45 M4 tracks
set bump_pitch 50.0
set bump_edge_max 25.0
set pad_size 16.0

set macro_halo 2.0
set macro_gap 0.432                      ;# between back-to-back pairs

# Channel share of each macro pair is weighted by its pin count.
set pins_per_macro [dict create $buffer_master 267 $staging_master 523]
set macro_orient {MY R0}                 ;# first of a pair faces east, second west

set pin_groups {
    west  {rec0_* rec1_* idx_*}
    east  {drain_*}
    south {reg_* scan_* clk_core clk_reg rst_core_n rst_reg_n}
}
set pin_layers {
    west  {M4 M6}
    east  {M4 M6}
    south {M5 M7}
}

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
set m7_strap {width 0.544 spacing 0.160 pitch 10.80 offset 1.000}

# M8 straps pair up per rail because the layer stops at 2 um width.
set m8_strap {width 1.60 spacing 1.00 pitch 20.0 offset 4.0}

# M9 alternates every 2.5 um so each pad covers three straps of either rail.
set m9_strap {width 1.44 pitch 5.0 center 1.25}

set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set source_points_per_strap 3

# PLACEMENT
# Near the utilization, so that the control logic spreads under the macros it serves (run F6
# against F5: -344 ps against -366 ps after repair).
set place_density 0.52
if {[info exists ::env(PLACE_DENSITY)]} { set place_density $::env(PLACE_DENSITY) }
set placed_utilization {0.44 0.62}
# The pick loop region (a trial with PICK_REGION=1, see common.tcl): centre in um, cell density
# inside, width to height.
# The centre lies at the picker flops' median position in run F2, between the buffer banks that
# the picker reads and the routing unit that takes its destinations.
set picker_region_centre {140.0 50.0}
set picker_region_density 0.40
set picker_region_aspect 2.0
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5

# ROUTING
# Share of each layer that global routing holds back, and of M2 (see the route stage).
set layer_adjustment 0.25
set m2_adjustment 0.35
