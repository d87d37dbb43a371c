source flow/setup.tcl

read_db $out_dir/floorplan.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# SDFH is DFFHQN with a scan mux, so the swap keeps D, CLK and QN on their nets. A flop in a
# placement region takes its new cell with it.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 2 "Swapped $swapped flops for scan flops."

# The constraints are read after the swap, because an exception that names a flop is dropped
# with the flop's old instance.
read_constraints $::env(SDC_FILE)

# PARTITION INPUTS
# The partitions' timing views give their inputs no slew limit, and repair_design then left a
# 200 um wire into a slice unbuffered. The top takes the kit's limit of 320 ps as its own.
if {$level eq "sopris_rf"} {
  set_max_transition 320 [current_design]
}

# PORT BUFFERS
# Every level buffers its ports, the partitions too: a partition's port that meets logic directly
# fails the sign-off's port buffer rule (89 of the scheduler's ports in the first pass).
# buffer_ports passes over an input under case analysis, so scan_en is freed while it runs. Its
# buffer then exists before global placement, and repair_design builds the enable tree from it.
remove_buffers
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# GLOBAL PLACEMENT
# The slice is 39% full, and at a density of 0.62 its logic packed into the eastern part left
# 3,500 router violations spread there.
set density [dict get {rf_slice 0.5 rf_sched 0.62 sopris_rf 0.62} $level]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
write_db $out_dir/place_global.odb

# OUTPUT PORT BUFFERS
# Global placement spread the top's output buffers along the 4 um east strip, a median 8.7 um and
# up to 43.5 um from their ports, and their nets overflowed the strip by 8,748 at global route
# (build/t28). Each is put at its port before legalization.
if {$level eq "sopris_rf"} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^output\d+$} [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set box [$bterm getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 127 "$moved output port buffers placed at their ports."
}
estimate_parasitics -placement

# CLOCK GATE COPIES
# Large gates are split before the chains are stitched, since the chains keep each gate's
# registers together: split after stitching, a chain ran back and forth between the copies'
# branches, and the slice's tree stage repaired 4,392 hold misses with 7,211 buffers.
# At the top, global placement leaves registers over the partitions, and the legalizer then moves
# them up to 50 um into the strip or channel nearest to each. Split on those first places, one
# copy of station 1's writeback gate kept registers over slice 1 that went to the west strip and
# to the channel north of the slice, and its leaf net reached all three from the strip: 42.8 fF
# to 8 registers and a clock slew of 158 ps at TT (build/t13b). The top's cells are legalized
# before its gates are split.
if {$level eq "sopris_rf"} {
  join_regions
  detailed_placement -max_displacement {100 100}
}
source flow/clock_gate_split.tcl

# SCAN CHAINS
source flow/scan.tcl
estimate_parasitics -placement

# REMAINING PORT BUFFERS
# The scan ports that were unused before stitching get their buffers here. The clock ports are
# left to the clock tree. repair_design passed over the nets of buffers inserted here, so an
# output's buffer drives its pin alone from beside it, and the long wire stays on the net of the
# last scan flop.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [regexp {^(input|output)\d+$} [[[lindex $iterms 0] getInst] getName]]} {
    continue
  }
  set target [list -net [$net getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set location [list \
      [ord::dbu_to_microns [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]] \
      [ord::dbu_to_microns [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]]
    set target [list -load_pins [get_ports [$bterm getName]] -location $location]
  }
  # Without given names, insert_buffer crashed in makeNewInstName on these nets.
  incr port_buffers
  insert_buffer -buffer_cell $buffer_cell {*}$target \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
}

# REPAIR
# repair_design leaves a net under case analysis alone, so scan_en is freed while it runs. A
# fanout limit here made the reset net a chain of 17 buffers and cost 350 ps.
# The slice takes a fanout limit of its own, for the flow only: without one, its routed wires left
# 400 pins over the slew limit at SS, 264 of them on two placement buffers with 219 and 128 loads
# and 105 on four buffers of the scan enable's tree with 53 to 74 loads (build/p12n sign-off).
if {$level eq "rf_slice"} {
  set_max_fanout $slice_max_fanout [current_design]
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 2

# Cloning in repair_timing can leave slew violations behind.
repair_design

# DETAILED PLACEMENT
# Global placement leaves some of the top's cells over the partitions, up to half a slice from
# the nearest free row, where the default reach of 27 um found no site (DPL-0036). Those moves
# break slew limits, so the nets are repaired and placed again, at most three times.
join_regions
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
    break
  }
  repair_design
  join_regions
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKPOINT
write_db $out_dir/place.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/place_timing.rpt
report_tns > $out_dir/place_summary.rpt
report_wns >> $out_dir/place_summary.rpt
report_worst_slack -max >> $out_dir/place_summary.rpt
report_design_area >> $out_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/place_summary.rpt

# UTILIZATION
# Cells and taps over the core less the macros and their halos.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set halo [ord::microns_to_dbu $macro_halo]
set cell_area 0.0
set macro_area 0.0
set flavor_count(L) 0
set flavor_count(R) 0
set flavor_count(SL) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      incr flavor_count($flavor)
    }
  }
}
set flavor_total [expr {$flavor_count(L) + $flavor_count(R) + $flavor_count(SL)}]
set channel [open $out_dir/place_summary.rpt a]
puts $channel [format "cell_area_um2 %.1f" [expr {$cell_area / 1e6}]]
puts $channel [format "free_core_area_um2 %.1f" [expr {($core_area - $macro_area) / 1e6}]]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $channel [format "cells_lvt %d rvt %d slvt %d slvt_pct %.1f" $flavor_count(L) $flavor_count(R) \
  $flavor_count(SL) [expr {100.0 * $flavor_count(SL) / $flavor_total}]]
close $channel
