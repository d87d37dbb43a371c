source flow/setup.tcl

read_db $out_dir/place.odb
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# SCAN CHAIN REFERENCE
# The chains as stitched at placement are the reference that the shift simulation of the final netlist checks.
exec env LEVEL=$level DATABASE=$out_dir/place.odb REPORT=$out_dir/scan_chains.rpt \
  openroad -no_init -exit flow/scan_report.tcl >@ stdout 2>@ stderr

# TIE CELLS
# The RTL ties the scan outputs low, and stitching moved each port to its last flop, which left
# the tie cell on a net without loads that still has the port's name. Such tie cells are removed.
# One tie cell served a flop and four ports of the scheduler, and its wire broke the slew limit,
# so every load gets its own.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      utl::info FLW 24 "Removed [$inst getName] and its unloaded net [$net getName]."
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_high_cell/H] 0]

# CLOCK WIRES
# The platform's clock wire estimate is the M2 value. The tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# registers. Their clock pins leave the net while the tree is built, and each then joins the
# ungated leaf net whose driver is nearest to it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# A buffer of the tree whose input traces back to the root without a clock gate.
proc is_ungated_buffer {inst root_net} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq $root_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set root_net [[$block findBTerm clk] getNet]
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set best_distance -1
  set best_net NULL
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
      continue
    }
    if {![is_ungated_buffer [$driver getInst] $root_net]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2 \
      + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 20 "No ungated leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect $best_net
  utl::info FLW 21 [format "%s clock on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [$best_net getName] [ord::dbu_to_microns $best_distance]]
}

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $out_dir/cts_latency.rpt
source flow/clock_gates.tcl

# TIMING REPAIR
# scan_en is freed so that shift paths get hold repair too. Its setup is left out, because the
# functional clock would time the enable tree, which only shift mode uses.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKPOINT
write_db $out_dir/cts.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt
report_tns > $out_dir/cts_summary.rpt
report_wns >> $out_dir/cts_summary.rpt
report_worst_slack -max >> $out_dir/cts_summary.rpt
report_worst_slack -min >> $out_dir/cts_summary.rpt
foreach corner_name $corners {
  report_checks -path_delay max -corner $corner_name -format end >> $out_dir/cts_summary.rpt
  report_checks -path_delay min -corner $corner_name -format end >> $out_dir/cts_summary.rpt
}
report_clock_skew >> $out_dir/cts_summary.rpt
report_design_area >> $out_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/cts_summary.rpt
