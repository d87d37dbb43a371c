# TRUNK SINKS
# The clk port drives the five partition clock pins, the top's clock gates and its ungated
# registers. Each group gets a branch of its own, so that the partitions' latency can be matched
# before the registers' tree is built.
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] in $partitions} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 5} {
  utl::error FLW 40 "The clk port reaches [llength $partition_pins] partition clock pins, not five."
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc core_location {x y} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ROOT AND STRIP FEEDS
# The root buffer stands beside the clk port on the west edge. Each branch then starts from a
# feed buffer in the west strip at the branch's own height and runs east along its channel, so
# no trunk wire crosses a partition. Fed from one centre buffer across the slices and the
# scheduler, the branches to the southern slices came out 230 ps later than the northern ones
# once routed, since the global route put such crossings on the layers that the partitions block.
set trunk_net [clock_net clock_trunk_net]
lassign [core_location {*}[pin_location [lindex [$port_net getBTerms] 0]]] x y
place_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $x $y $port_net $trunk_net
set strip_x [ord::microns_to_dbu 4.0]

proc strip_feed {name y} {
  global trunk_net strip_x
  set net [clock_net ${name}_feed_net]
  place_buffer ${name}_feed BUFx16f_ASAP7_75t_L $strip_x $y $trunk_net $net
  return $net
}

# PARTITION BRANCHES
# A leaf buffer outside the partition's edge, beside its clock pin.
set index 0
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [pin_location $iterm] x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < 1000} {
    set x [expr {[$box xMin] - 2000}]
  } elseif {$y - [$box yMin] < 1000} {
    set y [expr {[$box yMin] - 1000}]
  } else {
    set y [expr {[$box yMax] + 300}]
  }
  set net [clock_net partition_clock_net_$index]
  lassign [core_location $x $y] x y
  place_buffer partition_clock_buffer_$index BUFx16f_ASAP7_75t_L $x $y [strip_feed partition_$index $y] $net
  $iterm connect $net
  set branch([$inst getName]) partition_${index}_feed
  incr index
}

# REGISTER TREES
# The top's registers sit in the channels between the partitions and in the strips beside them.
# Each channel's registers, and each strip's beside one partition, form a group that hangs on a
# root of its own at their centre, fed from the west strip. One tree over the whole die height
# left the top's registers at 566 ps. Grouped by the nearest partition, the stations on both
# sides of a slice shared a tree whose buffer stood on the far side of the slice, and their
# clock came 500 ps late with a slew of 0.87 ns (build/t9, station 0 and 1).
set partition_boxes {}
foreach iterm $partition_pins {
  lappend partition_boxes [[$iterm getInst] getBBox]
}
proc register_band {x y} {
  global partition_boxes
  set band 0
  set west 1e12
  set east -1e12
  foreach box $partition_boxes {
    if {[$box yMax] <= $y} {
      incr band
    }
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  # A register at a channel's west end joins the west strip's tree of that band: in the channel's,
  # u_reset.sched_rst_n, 0.3 um east of the partitions' edge, hung on a leaf net from a buffer
  # 112 um away and saw a clock slew of 98.6 ps at TT (build/t19).
  if {$x < $west + [ord::microns_to_dbu 20.0]} {
    return west_$band
  }
  if {$x > $east} {
    return east_$band
  }
  return channel_$band
}

# The top's clock gates each get a leaf buffer of their own beside them, like a partition pin,
# since a gate's registers lie a whole tree further on: hung on a register tree, the station gates'
# registers came 260 ps after the ungated registers beside them.
# The copies of one split gate share a strip feed, and each copy's delay buffers go ahead of its
# own leaf buffer: with a feed for every copy, the root net drove 73 feeds along the strip, and
# its repeaters, 21 feeds each, took 107 ps to reach the strip's north end (build/t8).
array unset group_pins
array unset gate_family
set gate_branches {}
set tree_net_names [list [[[$block findBTerm cfg_clk] getNet] getName]]
foreach iterm $register_pins {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    regsub {_split_[0-9]+$} [$inst getName] "" family
    lappend gate_family($family) $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  lappend group_pins([register_band $x $y]) $iterm
}
set family_index 0
foreach family [lsort [array names gate_family]] {
  set y_sum 0
  foreach iterm $gate_family($family) {
    lassign [core_location {*}[pin_location $iterm]] x y
    incr y_sum $y
  }
  set feed_net [strip_feed gate_family_$family_index [expr {$y_sum / [llength $gate_family($family)]}]]
  incr family_index
  foreach iterm $gate_family($family) {
    set inst [$iterm getInst]
    set index [llength $gate_branches]
    set net [clock_net gate_clock_net_$index]
    lassign [core_location {*}[pin_location $iterm]] x y
    place_buffer gate_clock_buffer_$index BUFx16f_ASAP7_75t_L $x $y $feed_net $net
    $iterm connect $net
    lappend gate_branches [list $inst gate_clock_buffer_$index]
    lappend tree_net_names [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 79 "[llength $gate_branches] clock gates of the top on $family_index strip feeds."
set register_groups {}
foreach group [lsort [array names group_pins]] {
  set x_sum 0
  set y_sum 0
  foreach iterm $group_pins($group) {
    lassign [pin_location $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $group_pins($group)]
  set net [clock_net top_register_clock_$group]
  set y [expr {$y_sum / $count}]
  lassign [core_location [expr {$x_sum / $count}] $y] x y
  place_buffer top_register_root_$group BUFx16f_ASAP7_75t_L $x $y [strip_feed group_$group $y] $net
  lappend register_groups [list $group $net]
  lappend tree_net_names [$net getName]
  foreach iterm $group_pins($group) {
    $iterm connect $net
  }
  utl::info FLW 45 "Top register group $group: $count clock pins."
}

# The names go as one string, since a Tcl list would brace the names with escaped brackets.
clock_tree_synthesis -clk_nets [join $tree_net_names " "] -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -no_insertion_delay

# The trunk's long nets are buffered before the branches are matched, since buffers added by the
# repairs after matching would move the arrivals again.
estimate_parasitics -placement
repair_clock_nets
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER ARRIVALS
proc gate_sinks {gate} {
  return [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
}

set top_target 0.0
foreach entry $register_groups {
  lassign $entry group net
  set top_target [expr {max($top_target, [mean_arrival [lindex [clock_sinks $net] 0]])}]
}
foreach entry $gate_branches {
  lassign $entry gate buffer_name
  set top_target [expr {max($top_target, [mean_arrival [gate_sinks $gate]])}]
}

# PARTITION LATENCY
# Each partition's abstract stage writes the mean late arrival of its register and SRAM clock pins
# behind its clock pin (flow/partition_insertion.tcl). The timing view's earliest and latest clock
# tree paths, whose mean served before, counted the fourth-pass slice's registers about 30 ps early.
proc view_insertion {partition} {
  global build_dir
  set file $build_dir/$partition/${partition}_insertion.txt
  if {![file exists $file]} {
    utl::error FLW 41 "$file is missing; the partition's abstract stage writes it."
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^mean ([0-9.]+)$} $text -> value]} {
    utl::error FLW 41 "$file has no mean line."
  }
  return [expr {$value * 1e-12}]
}

proc partition_arrival {inst} {
  sta::worst_slack_cmd max
  set partition [[$inst getMaster] getName]
  return [expr {[clock_arrival [get_pins [$inst getName]/clk]] + [view_insertion $partition]}]
}

set target $top_target
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set target [expr {max($target, [partition_arrival $inst])}]
}
utl::info FLW 42 [format "Top registers at %.1f ps, common target %.1f ps" [expr {$top_target * 1e12}] \
  [expr {$target * 1e12}]]

# TRUNK BALANCE
# Delay buffers ahead of each branch's feed buffer bring every branch to within 10 ps of the latest
# one. They go ahead of the feed rather than the leaf or register root, since a register root can
# be cloned while its tree is built, and a clone fed 13 registers from ahead of 18 delay buffers (121 ps
# against a mean of 832 ps at sign-off).
# The buffers go in rounds: each round gives every branch as many buffers as its shortfall at
# 25 ps a buffer (about what one adds here), and the arrivals are estimated again once a round.
# One estimate a buffer took most of the trial top's 73 minutes in this stage (build/t7).
set delay_buffers 0
proc delay_branch {buffer_name count} {
  global delay_buffers
  for {set i 0} {$i < $count} {incr i} {
    incr delay_buffers
    set pin [get_pins $buffer_name/A]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [pin_microns $pin] \
      -buffer_name trunk_delay_$delay_buffers -net_name trunk_delay_net_$delay_buffers
  }
}

# Each branch: its feed buffer, how its arrival is measured, and its aim. The writeback input
# stage captures the west inputs, whose minimum delay of 0 counts from the registers' mean
# arrival, so its gates aim 35 ps early: at the mean, half of its 1,131 registers missed hold by
# up to 109 ps at FF, and took most of the 8,176 hold buffers of the tree stage
# (runs/route-04-slice-columns.rst). The port register skew allows 55.6 ps.
set input_lead 35e-12
set branches {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lappend branches [list [$inst getName] $branch([$inst getName]) [list partition_arrival $inst] $target 43]
}
foreach entry $gate_branches {
  lassign $entry gate buffer_name
  set aim [expr {[string match u_wb_stage.* [$gate getName]] ? $target - $input_lead : $target}]
  lappend branches [list [$gate getName] $buffer_name [list mean_arrival [gate_sinks $gate]] $aim 46]
}
foreach entry $register_groups {
  lassign $entry group net
  lappend branches [list "top registers of $group" group_${group}_feed \
    [list mean_arrival [lindex [clock_sinks $net] 0]] $target 44]
}
array unset branch_added
foreach entry $branches {
  set branch_added([lindex $entry 1]) 0
}
for {set round 0} {$round < 12} {incr round} {
  set inserted 0
  foreach entry $branches {
    lassign $entry name buffer_name measure aim
    set shortfall [expr {$aim - [{*}$measure]}]
    if {$shortfall > 10e-12 && $branch_added($buffer_name) < 24} {
      set count [expr {min(24 - $branch_added($buffer_name), max(1, int($shortfall / 25e-12)))}]
      delay_branch $buffer_name $count
      incr branch_added($buffer_name) $count
      incr inserted $count
    }
  }
  utl::info FLW 76 "Trunk balance round $round: $inserted delay buffers."
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $branches {
  lassign $entry name buffer_name measure aim
  utl::info FLW [lindex $entry 4] [format "%s: registers at %.1f ps against %.1f ps with %d delay buffers" \
    $name [expr {[{*}$measure] * 1e12}] [expr {$aim * 1e12}] $branch_added($buffer_name)]
}
legalize
estimate_parasitics -placement
