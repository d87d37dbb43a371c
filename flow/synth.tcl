yosys -import
source flow/libraries.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set clock_period_ps 1111

# LIBRARIES
foreach lib [concat $liberty_files(slow) [list $sram_liberty]] {
  read_liberty -lib -overwrite $lib
}

# RTL
# The top sees its partitions as black boxes and reads their abstracts after synthesis.
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
if {$level eq "sopris_rf"} {
  lappend slang_args --blackboxed-module rf_slice --blackboxed-module rf_sched
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# read_slang hands the black-boxed partitions their local parameters (the genvar of the slice's
# bank loop, the scheduler's count of warp select copies), which the netlist reader of OpenROAD
# cannot take, so they are removed.
if {$level eq "sopris_rf"} {
  setparam -unset b t:rf_slice
  setparam -unset SELECT_COPIES t:rf_sched
}

# GENERIC SYNTHESIS
synth -top $level -flatten -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -flatten -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name every flop after the register it holds, before dfflibmap hides it.
yosys rename -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps to LVT and RVT only. Offered SLVT, it gave SLVT to 30% of the slice's cells for
# 50 ps of slack, so SLVT is left to timing repair in placement.
set liberty_args {}
foreach lib $liberty_files(slow) {
  if {![string match *SLVT* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period_ps \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# REPORTS
check -assert -mapped
set stat_args {}
foreach lib [concat $liberty_files(slow) [list $sram_liberty]] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_args

set all_cells [llength [tee -q -s result.string select -list t:*]]
set filler_cells [llength [tee -q -s result.string select -list t:BUF* t:HB* t:TIE*]]
set sram_cells [llength [tee -q -s result.string select -list t:fakeram7_64x256]]
set partition_cells [llength [tee -q -s result.string select -list t:rf_slice t:rf_sched]]
set flop_cells [llength [tee -q -s result.string select -list t:DFF*]]
set channel [open $out_dir/synth_count.rpt w]
puts $channel "cells $all_cells"
puts $channel "logic_cells [expr {$all_cells - $filler_cells - $sram_cells - $partition_cells}]"
puts $channel "flops $flop_cells"
puts $channel "srams $sram_cells"
puts $channel "partitions $partition_cells"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
