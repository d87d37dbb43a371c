source flow/setup.tcl

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# ROUTING LAYERS
# The partitions route up to M6, the top up to M7 under its M8 and M9 supply straps.
set top_layer [expr {$level eq "sopris_rf" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# With 0.05 above M2 the slice's global route overflowed by 99, and its detailed route still left
# 9,898 violations after three iterations, 40% of them in the 18 um channel beside the eastern
# SRAM column. At 0.2 the global route sees the vias and end-of-line keep-outs that the detailed
# router needs, and puts its overflow where they are.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$top_layer 0.2
# The top's M5 and M7 carry the west strip's long north-south runs, with few vias. Derated by 0.2,
# the strip's vertical tracks filled next to the channels and in the control port's corner, and
# the global route of build/t21 sent 7 nets across a partition's west edge on its M6 instead
# (44 gcells of capacity 0 at the end of the stage), where the detailed router left 21 of its 24
# violations. On the same tree-stage database the first global route put 4 nets in 21 such
# gcells, and none with M5 and M7 at 0.1 (build/ana22).
if {$level eq "sopris_rf"} {
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M7 0.1
}

# BLOCKS AS CELLS
# The global router takes a block instance's area as blocked up to one layer above its highest
# obstruction, whatever its obstructions say. Over the partitions, whose obstructions end at M6,
# it so lost M7, the one layer that the top routes over them: on the fifth pass's top (build/t9,
# tree stage database) M7 had 398,778 tracks of resource, and 3,084,879 with the partitions
# counted as cells. The nets that cross slices 1 and 2 were then put on M3 over them, where the
# detailed router took M7: 41,366 of the 43,715 overflow, each of it capacity 0 and usage 1.
# Counted as cells, the partitions left an overflow of 3,572, most of it one gcell of M4 at the
# slices' east pins, on the gcell edge at the slice's boundary (capacity 0). The SRAMs, whose
# obstructions end at M4, lost M5 the same way: the slice of build/p10 overflowed by 672 over
# its western SRAM column and by 25 with the SRAMs counted as cells. Their obstructions still
# block the layers below exactly, and they are blocks again before anything else reads them.
proc set_block_masters_type {type} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in {rf_slice rf_sched fakeram7_64x256}} {
        $master setType $type
      }
    }
  }
}

# PARTITION EDGES
# The top's M7 runs over the partitions, whose obstructions end at M6, and its M6 stops at their
# edges. The global route put vias between the two in the gcells at a partition's west and east
# edges, and the detailed router placed them on M7 tracks up to 0.85 um inside, where their M6
# enclosure lay on the partition's M6 supply pins: build/t19 kept 89 such shorts at 40 vias from
# its 22nd to its 50th iteration. M7 is blocked 1.2 um deep, two gcells, inside each partition's
# west and east edges, so that those vias land in the strips beside them.
if {$level eq "sopris_rf"} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set band [ord::microns_to_dbu 1.2]
  set edge_bands 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {rf_slice rf_sched}} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]
    odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]
    incr edge_bands 2
  }
  if {$edge_bands != 10} {
    utl::error FLW 32 "Partition edge bands: $edge_bands made, 10 expected."
  }
}

# GLOBAL ROUTE
pin_access
set_block_masters_type CORE
if {[catch {global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $out_dir/grt_congestion.rpt} message]} {
  set_block_masters_type BLOCK
  error $message
}
set_block_masters_type BLOCK
write_db $out_dir/grt_unrepaired.odb
estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/grt_before_repair.rpt
report_worst_slack -min >> $out_dir/grt_before_repair.rpt

# A buffer that repair puts on a long wire over an SRAM can lie beyond the default search of the
# detailed placer (DPL-0036), so a failed legalization is tried again with a wider search.
proc legalize {} {
  join_regions
  if {[catch {detailed_placement}]} {
    detailed_placement -max_displacement {2000 400}
  }
}

# REPAIR
# scan_en is freed, without its setup, so that repair_design keeps its buffer tree. The top's long
# nets run through channels and strips up to 460 um, and the partitions' views give their inputs
# no slew limit, so the top takes the kit's 320 ps as its own again and buffers every wire longer
# than 150 um; the first pass left 291 pins over the limit, up to 1.21 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# The routed wires' slew came out up to 35% above the estimate from the global route: the
# fourth-pass slice left 1,047 pins over the limit at SS, 794 even at FF, most of them loads of
# 8 placement buffers with 52 to 218 loads (build/p6 sign-off), so the repair aims 25% under the
# limit.
if {$level eq "sopris_rf"} {
  set_max_transition 320 [current_design]
  repair_design -max_wire_length 150 -slew_margin 25 -cap_margin 10
} else {
  if {$level eq "rf_slice"} {
    set_max_fanout $slice_max_fanout [current_design]
  }
  repair_design -slew_margin 25 -cap_margin 10
}
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300
# HOLD
# In a partition, what the routes add to hold is left to the ECO stage: here a hold repair had
# not ended after 20 minutes on the slice. The top's ECO could not route its hold buffers: 166
# of them cut 3,222 nets in the west strip and left 24,989 violations (build/t11e), and 124 of
# them took 862 violations to 1,391 (build/t13e). So the top repairs hold here, before the
# detailed route, in both modes (scan_en is free). The resizer routes the nets it changes again
# incrementally, and without leave to overflow it stopped at the first congested gcell
# (GRT-0232), as the stage's own global route has that leave. On the global route of build/t13
# this repair took hold from -47.3 ps (4,282 ps in all) to -26.3 ps (154 ps) in 7 minutes
# (build/t13h). Its margin is 15 ps: with 5 ps, build/t19 left +4.9 ps here and -10.0 ps at FF
# once routed and extracted.
if {$level eq "sopris_rf"} {
  grt::set_allow_congestion 1
  if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 5} message]} {
    utl::warn FLW 25 "Hold repair at global route stopped: $message"
  }
}
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/grt_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# CHECKPOINT
write_db $out_dir/grt.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/grt_timing.rpt
report_tns > $out_dir/grt_summary.rpt
report_wns >> $out_dir/grt_summary.rpt
report_worst_slack -max >> $out_dir/grt_summary.rpt
report_worst_slack -min >> $out_dir/grt_summary.rpt
foreach corner_name $corners {
  report_checks -path_delay max -corner $corner_name -format end >> $out_dir/grt_summary.rpt
  report_checks -path_delay min -corner $corner_name -format end >> $out_dir/grt_summary.rpt
}
report_design_area >> $out_dir/grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/grt_summary.rpt
