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

# LEGALIZATION
# Clock buffers that the tree puts in a full SRAM channel can lie beyond the default search of
# the detailed placer (DPL-0036), so a failed legalization is tried again with a wider search.
proc legalize {} {
  join_regions
  if {[catch {detailed_placement}]} {
    detailed_placement -max_displacement {2000 400}
  }
}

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

# CLOCK GATE PLACEMENT
# The placer puts a clock gate by its enable logic, up to 150 um from its registers, and the
# builder then starts the gate's branch there (a slice gate's registers came 180 ps after the gate,
# a top gate's 350 ps). Each gate moves to the centre of its registers before the tree is built.
set blocked_centres 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set x [expr {$x_sum / $loads}]
  set y [expr {$y_sum / $loads}]
  # A centre inside a block goes to the gate's register nearest to it, so that the legalizer
  # keeps the gate beside its registers.
  if {[in_block_halo $x $y]} {
    set best 1e18
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [list $load_x $load_y]
      }
    }
    lassign $nearest x y
    incr blocked_centres
  }
  $inst setLocation $x $y
}
utl::info FLW 94 "$blocked_centres clock gates had their registers' centre in a block and stand at their nearest register."
legalize

source flow/clock_arrival.tcl

# GATE FEED
# In a partition, the clock gates can hang on a feed buffer of their own at their centre, and the
# tree builder gives that feed's net a tree of its own. Once the trees are built, the feed is
# taken off the register tree and driven from a buffer beside the clock pin, so that the gates
# are clocked about a register tree earlier.
# Below a gate, its registers lie another 100 to 180 ps further on: as leaves of the register
# tree, the gates' registers came 110 ps after the ungated ones (scheduler, 420.3 ps against
# 311.5 ps, build/s5), and the balance then delayed every register to the gates' arrival. Fed
# early, the gates take delay buffers instead, and the target falls to the later of the two
# (366.9 ps in the scheduler). This serves where the ungated registers make the register tree deep,
# at more than four for each gate. In the slice, with 111 ungated registers and 232 gates, the
# gates are most of the tree's leaves already, and behind a feed of their own they came 66 ps
# later (target 423.1 ps against 357.5 ps, build/p9 against build/p8), so it keeps them there.
set early_feeds {}
if {$level ne "sopris_rf"} {
  set root_net [[$block findBTerm clk] getNet]
  set pins {}
  set ungated 0
  set x_sum 0
  set y_sum 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      incr ungated
      continue
    }
    lappend pins $iterm
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  utl::info FLW 77 "[llength $pins] clock gates and $ungated other clock pins on the clock pin's net."
  if {[llength $pins] && $ungated > 4 * [llength $pins]} {
    set net [odb::dbNet_create $block gate_clock_net]
    $net setSigType CLOCK
    set feed [place_buffer gate_clock_feed BUFx16f_ASAP7_75t_L \
      [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}] $root_net $net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 83 "[llength $pins] clock gates on the gate feed."
    lappend early_feeds $feed
    legalize
  }
}

# CLOCK TREE
# The top's trunk and register tree are built by flow/clock_trunk.tcl. In a partition, the
# builder treats the clock gates as macros and delays the ungated registers to the latency of
# the gated branches it assumes, 180 ps of delay buffers in the slice, so -no_insertion_delay
# turns that off and flow/clock_gates.tcl balances every branch against the measured arrivals.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
if {$level eq "sopris_rf"} {
  source flow/clock_trunk.tcl
} else {
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none -no_insertion_delay
  legalize
  if {[llength $early_feeds]} {
    set root_net [[$block findBTerm clk] getNet]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set early_net [odb::dbNet_create $block early_clock_net]
    $early_net setSigType CLOCK
    place_buffer early_clock_root BUFx16f_ASAP7_75t_L [$pin_box xMin] \
      [expr {max([$pin_box yMin], [$core yMin])}] $root_net $early_net
    foreach feed $early_feeds {
      set input [$feed findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $early_net
      # A register tree buffer that drove only this feed is removed, up its chain.
      while {$old_net ne "NULL" && $old_net ne $root_net && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set next_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
      }
    }
    utl::info FLW 78 "[llength $early_feeds] feeds driven from the clock pin: [join [lmap feed $early_feeds {$feed getName}] {, }]."
    legalize
  }
}

# SRAM CLOCK
# Each SRAM gets a buffer beside its clock pin, fed from one buffer beside the clock pin of the
# partition. Delay buffers ahead of that buffer then bring the SRAMs to the mean arrival of the
# registers. Hung on distant leaves of the register tree instead, an SRAM was clocked 180 ps late
# through its wire, and its inputs missed hold by 120 ps. With the first buffer at the SRAMs'
# centre, its wire from the clock pin delayed every register by 74 ps, so it stands at the pin.
set_propagated_clock [all_clocks]
if {[llength $sram_clock_pins]} {
  set root_net [[$block findBTerm clk] getNet]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set sram_root_net [odb::dbNet_create $block sram_clock_net]
  $sram_root_net setSigType CLOCK
  place_buffer sram_clock_root BUFx16f_ASAP7_75t_L [$pin_box xMin] \
    [expr {max([$pin_box yMin], [$core yMin])}] $root_net $sram_root_net
  set index 0
  foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $iterm connect $net
    place_buffer sram_clock_buffer_$index BUFx8_ASAP7_75t_L [$box xMax] [$box yMin] $sram_root_net $net
    incr index
  }
  legalize
}

# CLOCK REPEATERS
# The slice's clock nets get repeaters, so that their routed wires stay short, and its tree's
# large cells stand clear of the row ends (flow/clock_repeaters.tcl). The scheduler's outline is
# 19.2 um tall and its sign-off met hold without them (build/s11).
if {$level eq "rf_slice"} {
  source flow/clock_repeaters.tcl
  repeat_clock_nets 50 BUFx12_ASAP7_75t_L
  clear_row_ends 6
  legalize
}

# CLOCK BALANCE
if {$level ne "sopris_rf"} {
  estimate_parasitics -placement
  source flow/clock_gates.tcl
}

# SRAM DELAY
# Each SRAM is clocked 30 ps ahead of the registers that drive its inputs, or of the registers'
# mean if that is earlier. Its inputs need about 50 ps of hold at every corner, and at the
# registers' mean arrival 4,300 of the slice's 5,866 hold buffers went to its write, address and
# enable pins (runs/route-04-slice-columns.rst). Measured against the common mean alone, the
# western banks' SRAMs, whose write registers sit on the channel's own clock feed and so came
# earlier, took 985 hold buffers on their write data in the channel (build/p7). A shared chain
# ahead of the SRAM root brings the earliest aim in, and each later SRAM gets delay buffers of its
# own. The read data leave the SRAMs that much earlier, which their setup paths can take.
# The lead holds at both corners. The SRAMs' feeds are mostly wire, whose delay the fast corner
# keeps, while the registers' branches are mostly cells: aimed at the slow corner alone, the
# SRAMs of build/p17 were clocked 13.6 to 35.1 ps before the registers' mean at SS, but at FF
# bank 0's u_sram1 came 36.8 ps after a lane register that drives its write data, and the hold repair put 937 buffers on the western SRAMs' write data pins and
# 508 on the inverters ahead of them, 2,100 in the 18 um channel, where the global route then
# overflowed (runs/route-14-sram-lead.rst).
set sram_lead 30e-12
if {[llength $sram_clock_pins]} {
  estimate_parasitics -placement
  lassign [clock_sinks $root_net] registers gates
  foreach gate $gates {
    lappend registers {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  }
  set sram_pins {}
  foreach iterm $sram_clock_pins {
    lappend sram_pins [get_pins [[$iterm getInst] getName]/clk]
  }
  set register_pins {}
  foreach pin $registers {
    if {$pin ni $sram_pins} {
      lappend register_pins $pin
    }
  }
  set register_mean [mean_arrival $register_pins]
  set register_mean_early [mean_arrival_early $register_pins]
  set sram_entries {}
  set index 0
  foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set data_pins {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
      if {[get_full_name $pin] ne "$name/clk"} {
        lappend data_pins $pin
      }
    }
    set driver_pins {}
    foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend driver_pins $pin
      }
    }
    if {![llength $driver_pins]} {
      utl::error FLW 74 "No register drives the inputs of SRAM $name."
    }
    set aim [expr {min($register_mean, [mean_arrival $driver_pins]) - $sram_lead}]
    set aim_early [expr {min($register_mean_early, [mean_arrival_early $driver_pins]) - $sram_lead}]
    lappend sram_entries [list [get_pins $name/clk] sram_clock_buffer_$index $aim $aim_early]
    incr index
  }
  # An SRAM's margin is the smaller of its two corners' distances before their aims.
  proc sram_margins {entries} {
    set margins {}
    foreach entry $entries {
      lassign $entry pin buffer aim aim_early
      lappend margins [expr {min($aim - [mean_arrival [list $pin]], \
        $aim_early - [mean_arrival_early [list $pin]])}]
    }
    return $margins
  }
  set delay_buffers 0
  proc sram_delay {buffer} {
    global delay_buffers
    incr delay_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
      -location [pin_microns [get_pins $buffer/A]] \
      -buffer_name sram_clock_delay_$delay_buffers -net_name sram_clock_delay_net_$delay_buffers
  }
  while {[tcl::mathfunc::min {*}[sram_margins $sram_entries]] > 10e-12 && $delay_buffers < 30} {
    sram_delay sram_clock_root
    estimate_parasitics -placement
  }
  set shared $delay_buffers
  # One round inserts a buffer on every SRAM still more than 10 ps before its aim.
  for {set round 0} {$round < 12} {incr round} {
    set inserted 0
    foreach entry $sram_entries margin [sram_margins $sram_entries] {
      if {$margin > 10e-12} {
        sram_delay [lindex $entry 1]
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
  foreach entry $sram_entries {
    lassign $entry pin buffer aim aim_early
    utl::info FLW 21 [format "SRAM %s clocked at %.1f ps (slow) and %.1f ps (fast) against aims of %.1f ps and %.1f ps, registers at %.1f ps and %.1f ps" \
      [get_full_name $pin] [expr {[mean_arrival [list $pin]] * 1e12}] [expr {[mean_arrival_early [list $pin]] * 1e12}] \
      [expr {$aim * 1e12}] [expr {$aim_early * 1e12}] [expr {$register_mean * 1e12}] [expr {$register_mean_early * 1e12}]]
  }
  utl::info FLW 75 "SRAM clock: $shared shared delay buffers, [expr {$delay_buffers - $shared}] on single SRAMs."
}

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $out_dir/cts_latency.rpt

# CLOCK TREE FROZEN
# The branches now carry their matching delays, so every buffer and net of the clock is kept from
# the repairs that follow. global_connect passes over do-not-touch cells, so the supplies are
# connected first.
global_connect
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
utl::info FLW 29 "Clock tree frozen: $clock_cells buffers."

# TIMING REPAIR
# scan_en is freed so that shift paths get hold repair too. Its setup is left out, because the
# functional clock would time the enable tree, which only shift mode uses.
legalize
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design

# A repair move takes about a second with both corners loaded, so the setup repair is capped at
# about ten minutes.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 500
# Hold repair that reaches its buffer limit leaves the rest to sign-off's report instead of
# stopping the stage.
# Functional paths are repaired to a margin of 15 ps first, and the scan inputs then to sign-off's
# own margin: they sit a wire away from the previous flop, and the margin on them took 3,145 of
# the scheduler's 3,637 hold buffers. Case analysis on scan_en does not stop the kit's scan
# inputs' hold checks, so they are taken out of the first pass by a false path.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 40} message]} {
  utl::warn FLW 25 "Hold repair stopped: $message"
}
unset_path_exceptions -hold -to $scan_inputs
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 40} message]} {
  utl::warn FLW 25 "Hold repair stopped: $message"
}
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
legalize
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
