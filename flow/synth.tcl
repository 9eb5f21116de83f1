yosys -import
source flow/settings.tcl
set start [clock seconds]

# LIBRARIES
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# ELABORATION
read_verilog {*}$rtl_files
hierarchy -check -top $top
# The hierarchy is kept through mapping, so ABC maps each unit on its own. The flat design
# (about 170,000 generic gates) did not finish in ABC within an hour.
synth -top $top -run :fine

# The Kogge-Stone carry map replaces the stock ripple adders, and the kit adder cells are left out.
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# Flops take the names of the registers they hold, so that crossing entries, reports and the
# equivalence proof can name them. Tcl has a rename of its own, hence the yosys prefix.
yosys rename -wire {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load"
close $stream

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script "+strash;dch,-f;map,-D,$abc_delay_target;topo;stime,-c" -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args

# PICK_REGION=1 (a trial, see common.tcl) keeps the bank picker's instance name on its cells through
# the flattening, so that placement can hold them in a region. Other units' cells keep the short
# names. The module carries its parameters in its name, hence the pattern.
if {[info exists ::env(PICK_REGION)] && $::env(PICK_REGION)} {
    yosys select -assert-min 1 {*\kadina_bank_picker*/t:*}
    yosys rename -enumerate -pattern pick_% {*\kadina_bank_picker*/t:*}
}

flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# REPORTS
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:BUFx* t:HB*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF* t:SDF*]] "\n"]]
set summary [open $report_dir/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "flops $flops"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

set stream [open $report_dir/stage_times.txt a]
puts $stream "synth [expr {[clock seconds] - $start}]"
close $stream
