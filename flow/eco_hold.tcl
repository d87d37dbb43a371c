source flow/setup.tcl

# HOLD ECO
# Hold that the routes broke is mended with delay buffers on the routed database. The tree
# stage repairs hold on estimated wires, and the global route's estimate of the fifth pass's
# slice already missed by 151 ps at FF on the western banks' SRAM write data, which flavor swaps
# cannot reach. Only the new buffers are placed, the nets they cut are routed again, and the
# other wires stay.
read_db $out_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The swaps left every wire as it was, so the extraction made before them still holds. The
# constraints follow it, as in flow/eco.tcl.
foreach corner_name $corners {
  read_spef -corner $corner_name $out_dir/eco_before.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/eco_swap.tcl
# The margin is 2 ps. With 5 ps the repair took 210 endpoints and put in 211 buffers on the
# ninth-pass slice, where 4 endpoints missed, by 5.4 ps at most (build/p14), and the route of 289
# such buffers on build/p12 went 34,906, 13,283 and 12,847 violations and was stopped. The
# extraction here is the one that sign-off reads (build/p14: -5.4 ps in both).
set hold_margin_ps 2.0
# PARTITION OUTPUTS
# At the top, a register that a partition's output feeds gets 11 ps more: flat timing of the tenth
# pass read the scheduler's outputs into the stations 9.7 to 10.4 ps worse than the partitions'
# Liberty views did (cmd_merge_line[3] into station 2: -10.4 ps flat, -0.7 ps on the views,
# build/t22r), so that repair against the views alone leaves them short in the assembled block.
# The extra margin is set as hold uncertainty on those registers' clock pins, which the repair
# reads like any other uncertainty. The top does not run this stage at present (flow/eco.tcl,
# FLW-98); the margin and the top's own rule below serve it when it does.
set partition_margin_ps 11.0
if {$level eq "sopris_rf"} {
  set clock_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin_ps + $partition_margin_ps}]] {
    set start [get_property $path_end startpoint]
    set start_instance [$start instance]
    if {$start_instance eq "NULL" || [get_property $start_instance ref_name] ni $partitions} {
      continue
    }
    set end_pin [get_property $path_end endpoint]
    set end_instance [$end_pin instance]
    if {$end_instance eq "NULL"} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $end_instance -filter "is_clock == 1"] {
      lappend clock_pins $clock_pin
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] > 0} {
    # The constraints give every clock 30 ps of setup and 10 ps of hold uncertainty; a pin's own
    # value replaces the clock's for both checks, so the setup value is set again with it.
    set_clock_uncertainty -hold [expr {10.0 + $partition_margin_ps}] $clock_pins
    set_clock_uncertainty -setup 30.0 $clock_pins
  }
  utl::info FLW 107 "Hold ECO: [llength $clock_pins] registers fed by a partition output get $partition_margin_ps ps more margin."
}
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 84 [format "Hold ECO: worst hold %.1f ps before, with the margins of partition outputs" \
  [expr {$hold_before * 1e12}]]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
utl::info FLW 109 "Hold ECO: $slew_before pins over the slew limit and $capacitance_before over the capacitance limit before."
if {$hold_before >= 0 && $slew_before + $capacitance_before == 0} {
  utl::info FLW 85 "Hold ECO: nothing to mend."
  exit
}

# PLACEMENT
# Each new buffer takes the nearest free sites of a row to where the repair put it. The detailed
# placer was not used here: with the other cells locked it could not place the members of the
# slice's placement regions (DPL-0017), and unlocked it would move them off their wires.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
# FILLERS
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
# GLOBAL ROUTE
# The new cells' nets are created inside an incremental global route, which keeps their guides in
# the database for the ECO reroute's detailed route. Nets made in an earlier session are not
# routed by a later incremental update: on build/p15 and build/p15b the reroute left the 77 nets
# of the new cells unrouted, with no guides (FLW-106). As in the reroute, the partitions and SRAMs
# are counted as cells (flow/global_route.tcl, BLOCKS AS CELLS).
proc set_block_masters_type {type} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in {rf_slice rf_sched fakeram7_64x256}} {
        $master setType $type
      }
    }
  }
}
set top_layer [expr {$level eq "sopris_rf" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# They are blocks again while the repair and the placement below read them, and cells again for
# the update.
set_block_masters_type CORE
global_route -start_incremental
set_block_masters_type BLOCK

# SLICE: DELAY CELLS AT THE ENDPOINTS
# In the slice, each register that misses hold gets delay cells of its own, each driving that
# register's pin alone, since the repair below put its delay cells on loaded nets: on build/p19h
# HB4xp67 hold18421 drove 89.4 fF with 1,272 ps of slew on the path from cmd_evict_valid into
# bank 2's lanes, and setup fell to -2,683 ps. An endpoint takes cells only while its setup slack
# is above the guard, and at most three. insert_buffer drops the parasitics of the net that it
# splits, so the arrivals read after a round are early, which can only add cells; the later rounds
# therefore read only the registers that missed in the first, since the other loads of a split net
# would read early too. The slice's pins
# over the slew limit keep their swaps: on build/p19i the slew repair's 677 buffers left 4,009
# nets to route again, which stood at 23,331 violations after two iterations.
proc endpoint_delay_cells {margin_ps guard_ps cell} {
  set count 0
  set skipped 0
  array set cells {}
  for {set round 0} {$round < 3} {incr round} {
    # The endpoints are read off the paths before any slack is asked for, since that query can
    # update the timing and free the paths (a crash in Path::vertex).
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin_ps] {
      lappend ends [get_property $path_end endpoint]
    }
    set pins {}
    foreach pin $ends {
      if {[$pin instance] eq "NULL"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || ![string is double $setup] || $setup < $guard_ps} {
        incr skipped
        continue
      }
      set name [get_full_name $pin]
      if {$round == 0} {
        set cells($name) 0
      } elseif {![info exists cells($name)]} {
        continue
      } elseif {$cells($name) >= 3} {
        incr skipped
        continue
      }
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      incr count
      set name [get_full_name $pin]
      incr cells($name)
      set result [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_microns $pin] \
        -buffer_name endpoint_hold_$count -net_name endpoint_hold_net_$count]
      set db_inst [sta::sta_to_db_inst $result]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] getName] ne $cell} {
        utl::error FLW 135 "Hold ECO: insert_buffer made no delay cell at $name."
      }
      # The placement below starts from the cell's location, which insert_buffer leaves at the
      # east end of the rows (build/r1h: 38 of 47 cells at x = 290.6 um, and setup -390.7 ps): the
      # cell is put on its register's pin.
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      if {!$found} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set pin_x [$box xMin]
        set pin_y [$box yMin]
      }
      $db_inst setLocation $pin_x $pin_y
    }
    utl::info FLW 136 [format "Hold ECO: endpoint delay cells, round %d: %d cells, worst hold %.1f ps." \
      [expr {$round + 1}] [llength $pins] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  utl::info FLW 137 "Hold ECO: $count endpoint delay cells on [array size cells] registers;\
    $skipped endpoint readings left for their setup slack or their three cells."
}

if {$level eq "rf_slice"} {
  source flow/clock_arrival.tcl
  endpoint_delay_cells $hold_margin_ps 50.0 BUFx2_ASAP7_75t_R
} else {
  # SLEW AND CAPACITANCE
  # Pins that the routed wires took over the slew or capacitance limit, which the flavor swaps of
  # flow/eco.tcl could not bring back (the ninth-pass slice kept 12 over the slew limit and 2 over
  # the capacitance limit, build/p14s), get the repair's buffers or larger drivers. A resized cell
  # is placed again like a new one, and its nets are routed again.
  if {$slew_before + $capacitance_before > 0} {
    if {[catch {repair_design} message]} {
      utl::warn FLW 110 "Hold ECO: slew repair stopped: $message"
    }
    utl::info FLW 111 "Hold ECO: [sta::max_slew_violation_count] pins over the slew limit and\
      [sta::max_capacitance_violation_count] over the capacitance limit after the repair."
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5} message]} {
    utl::warn FLW 86 "Hold ECO: repair stopped: $message"
  }
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
set new_insts {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend new_insts $inst
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
    incr resized
  }
}
utl::info FLW 112 "Hold ECO: [expr {[llength $new_insts] - $resized}] new cells, $resized resized."
if {[llength $new_insts] == 0} {
  utl::info FLW 85 "Hold ECO: nothing to mend."
  exit
}

set rows [$block getRows]
set first_row [lindex $rows 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
# A row index may hold several rows, where macros split the rows (the slice's SRAM columns): the
# gap search reads them all, since with the last one alone the slice's delay cells went to the
# east end of their rows (build/r1h).
array unset row_of
foreach row $rows {
  lassign [$row getOrigin] x y
  lappend row_of([expr {$y / $row_height}]) $row
}
array unset taken
proc mark_taken {box} {
  global row_height taken
  for {set index [expr {[$box yMin] / $row_height}]} {$index * $row_height < [$box yMax]} {incr index} {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    mark_taken [$inst getBBox]
  }
}

# The nearest gap of the given width in one row, or an empty list.
proc row_gap {index x width} {
  global row_of taken site_width
  if {![info exists row_of($index)]} {
    return {}
  }
  set spans [lsort -integer -index 0 [expr {[info exists taken($index)] ? $taken($index) : {}}]]
  set best {}
  foreach row $row_of($index) {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set start $row_x
    foreach span [concat $spans [list [list $row_end $row_end]]] {
      lassign $span span_start span_end
      set gap_end [expr {min($span_start, $row_end)}]
      if {$gap_end - $start >= $width} {
        set candidate [expr {min(max($x, $start), $gap_end - $width)}]
        set candidate [expr {$row_x + (($candidate - $row_x + $site_width - 1) / $site_width) * $site_width}]
        if {$candidate + $width <= $gap_end && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
          set best $candidate
        }
      }
      set start [expr {max($start, $span_end)}]
    }
  }
  return $best
}

# Two sites are left free on each side, since a buffer that abutted a flop took the access points
# of the flop's scan enable pin (DRT-1231), and with one site free the slice's hold buffers did so
# at u_fifo.g_entry[5].entry_q[161]/SE on build/p14e and again on build/p15, whose net then stayed
# unrouted.
set free_sites 2
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [expr {[[$inst getMaster] getWidth] + 2 * $free_sites * $site_width}]
  set home [expr {$y / $row_height}]
  set best {}
  for {set offset 0} {$offset <= 40} {incr offset} {
    foreach index [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
      set gap [row_gap $index $x $width]
      if {$gap ne ""} {
        set cost [expr {abs($gap - $x) + abs($index - $home) * $row_height}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $gap $index]
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= $offset * $row_height} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 89 "Hold ECO: no free sites near [$inst getName]."
  }
  lassign $best cost gap index
  set row [lindex $row_of($index) 0]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$gap + $free_sites * $site_width}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  mark_taken [$inst getBBox]
}

# NETS TO ROUTE
# Every net of a new buffer is routed again, and so is every net of the cells beside one, since
# the buffer can take their pins' access points: routed without that, the slice stopped on a
# neighbour's pin (DRT-1231). The route is the ECO reroute's (flow/eco_reroute.tcl), in a session
# of its own: the hold ECO's own route, in this session, left build/p14e with 3,821 shorts that
# stood from the 4th to the 64th iteration, after a second detailed_route in one session (the
# first had stopped on DRT-1231), and build/t22's took 10 minutes an iteration over the whole die.
set new_cells [llength $new_insts]
set cut_nets [dict create]
set bin_size 5000
array unset bins
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $inst
}
# At the top only the new cells' own nets are routed again: with the neighbours' nets as well, the
# reroute of build/t24 (8 buffers, 146 nets) stood at 46 violations, M6 shorts and V6 cut
# spacings, from its 20th to its 33rd iteration, which had grown to 10 minutes each, and was
# stopped; a pin that a new cell leaves without access point still adds its net to the next
# attempt (flow/eco.tcl).
set neighbours {}
foreach inst [expr {$level eq "sopris_rf" ? {} : $new_insts}] {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  for {set i [expr {$x / $bin_size - 1}]} {$i <= $x / $bin_size + 1} {incr i} {
    for {set j [expr {$y / $bin_size - 1}]} {$j <= $y / $bin_size + 1} {incr j} {
      if {![info exists bins($i,$j)]} {
        continue
      }
      foreach other $bins($i,$j) {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - 1000 && [$other_box xMin] <= [$box xMax] + 1000 && \
            [$other_box yMax] >= [$box yMin] - $row_height && [$other_box yMin] <= [$box yMax] + $row_height} {
          lappend neighbours $other
        }
      }
    }
  }
}
foreach inst [concat $new_insts $neighbours] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cut_nets [$net getName] $net
    }
  }
}
dict for {name net} $cut_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# With leave to overflow, as in the global route stage: without it the update of build/p12's
# hold ECO was still in the global router's maze route 45 minutes after the repair.
set_block_masters_type CORE
set failed [catch {global_route -end_incremental -allow_congestion} message]
set_block_masters_type BLOCK
if {$failed} {
  utl::error FLW 116 "Hold ECO: global route failed: $message"
}
set channel [open $out_dir/eco_hold_nets.txt w]
foreach name [dict keys $cut_nets] {
  puts $channel $name
}
close $channel
utl::info FLW 87 "Hold ECO: $new_cells new or resized cells, [dict size $cut_nets] nets to route again."

# FILL
# The rows are filled in a session of its own (flow/eco_fill.tcl): in this one the placer's grid
# was built by the repair, before the new buffers were placed, and the fillers covered them
# (DPL-0033, 256 of the scheduler's buffers).
write_db $out_dir/eco_unfilled.odb
exec openroad -no_init -exit flow/eco_fill.tcl >@ stdout 2>@ stderr
