# CLOCK BALANCE
# The tree builder builds each gate's branch on its own and leaves the gates' registers 100 to
# 180 ps apart, with the few ungated registers 150 ps ahead of them. Every register is brought to
# one target instead, the mean arrival below which 90% of the gated registers lie. Buffers go
# ahead of each early gate's clock pin and ahead of the ungated subtrees, until their registers
# are within 15 ps of the target. Where a gate's enable still misses setup, its clock may go up
# to 40 ps past it.
set balance_limit 15e-12
set target_share 0.9
set gate_skew_limit 40e-12
set buffer_limit 12

proc enable_slack {gate} {
  sta::worst_slack_cmd max
  return [get_property [get_pins [$gate getName]/ENA] slack_max]
}

# The input pins of the buffers below a net whose subtrees reach registers only. The builder's
# dummy loads reach nothing and are left out. Registers that share a net with a clock gate or an
# SRAM branch get a buffer of their own first, so that they can be delayed apart: 1,500 of the
# scheduler's registers were left 185 ps early that way.
proc ungated_roots {net} {
  set roots {}
  set direct {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      continue
    }
    if {![string match ICG* $master] && $master ne "fakeram7_64x256" && $master ni $::partitions} {
      lappend direct [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set first_direct $iterm
    }
  }
  lassign [clock_sinks $net] sinks gates
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} {
      set mixed 1
    }
  }
  if {[llength $gates]} {
    set mixed 1
  }
  if {[llength $direct] && $mixed} {
    global split_count
    incr split_count
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $direct {
      lassign [pin_microns $pin] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $direct \
      -location [list [expr {$x_sum / [llength $direct]}] [expr {$y_sum / [llength $direct]}]] \
      -buffer_name ungated_split_$split_count -net_name ungated_split_net_$split_count
    # insert_buffer appends a number to the names, so the new buffer is found from its load.
    set split_buffer [[[$first_direct getNet] getFirstOutput] getInst]
    lappend roots [get_pins [$split_buffer getName]/A]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match ungated_split_* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    lassign [clock_sinks $output_net] sinks gates
    if {[llength $sinks] == 0 && [llength $gates] == 0} {
      continue
    }
    set srams 0
    foreach pin $sinks {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} {
        incr srams
      }
    }
    if {[llength $gates] == 0 && $srams == 0} {
      lappend roots [get_pins [$inst getName]/A]
    } elseif {[llength $sinks] > $srams} {
      lappend roots {*}[ungated_roots $output_net]
    }
  }
  return $roots
}

# The top names its register tree's root net here, a partition balances from its clock pin.
if {![info exists balance_net]} {
  set balance_net [[[ord::get_db_block] findBTerm clk] getNet]
}
lassign [clock_sinks $balance_net] ungated_sinks clock_gates
set ungated_mean [mean_arrival $ungated_sinks]
foreach gate $clock_gates {
  set gated_sinks($gate) [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  set gate_mean($gate) [mean_arrival $gated_sinks($gate)]
}

# TARGET
# The gates' means are weighed by their registers, so that a few late lanes do not set the
# target for all. Gates past the target stay as they are and are reported.
set target $ungated_mean
if {[llength $clock_gates]} {
  set weighted {}
  set total 0
  foreach gate $clock_gates {
    lappend weighted [list $gate_mean($gate) [llength $gated_sinks($gate)]]
    incr total [llength $gated_sinks($gate)]
  }
  set counted 0
  foreach entry [lsort -real -index 0 $weighted] {
    lassign $entry mean count
    incr counted $count
    if {$counted >= $target_share * $total} {
      set target [expr {max($target, $mean)}]
      break
    }
  }
  foreach gate $clock_gates {
    if {$gate_mean($gate) > $target + $balance_limit} {
      utl::warn FLW 26 [format "%s: %d registers at %.1f ps, %.1f ps past the target" \
        [$gate getName] [llength $gated_sinks($gate)] [expr {$gate_mean($gate) * 1e12}] \
        [expr {($gate_mean($gate) - $target) * 1e12}]]
    }
  }
}
utl::info FLW 22 [format "%d ungated clock sinks at %.1f ps on average, %d clock gates, target %.1f ps" \
  [llength $ungated_sinks] [expr {$ungated_mean * 1e12}] [llength $clock_gates] [expr {$target * 1e12}]]

# DELAY BUFFERS
# insert_buffer drops the parasitics of the net it splits, so arrivals read between insertions are
# too early (by 52 ps in the slice) until parasitics are estimated again, which takes about 20 s
# here. Buffers are therefore added in rounds: each round estimates once, reads every branch, and
# gives each early branch as many buffers as its gap needs at the delay that a buffer added in
# the rounds before. A branch whose gate enable misses setup aims up to 40 ps past the target.
proc add_delay {pins count prefix} {
  global delay_count
  for {set k 0} {$k < $count} {incr k} {
    foreach pin $pins {
      incr delay_count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [pin_microns $pin] \
        -buffer_name ${prefix}_$delay_count -net_name ${prefix}_net_$delay_count
    }
  }
}

if {![info exists delay_count]} {
  set delay_count 0
}
if {![info exists split_count]} {
  set split_count 0
}
# Each ungated subtree is a branch of its own, since their arrivals differ by up to 200 ps.
set branches {}
foreach root [ungated_roots $balance_net] {
  set root_inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
  set root_sinks [lindex [clock_sinks [[$root_inst findITerm Y] getNet]] 0]
  if {[llength $root_sinks]} {
    lappend branches [list [$root_inst getName] [list $root] $root_sinks $target]
  }
}
foreach gate $clock_gates {
  set aim $target
  if {[enable_slack $gate] < 0} {
    set aim [expr {$target + $gate_skew_limit}]
  }
  lappend branches [list [$gate getName] [list [get_pins [$gate getName]/CLK]] $gated_sinks($gate) $aim]
}

set step 18e-12
set added_total 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pending {}
  foreach branch $branches {
    lassign $branch name pins sinks aim
    set mean [mean_arrival $sinks]
    set mean_now($name) $mean
    if {$round > 0 && [info exists added_now($name)] && $added_now($name) > 0} {
      lappend gains [expr {($mean - $mean_before($name)) / $added_now($name)}]
    }
    set gap [expr {$aim - $balance_limit / 2 - $mean}]
    if {$gap > $balance_limit / 2} {
      lappend pending [list $branch [expr {max(1, int($gap / $step))}]]
    }
  }
  if {[info exists gains] && [llength $gains]} {
    set step [expr {max(5e-12, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  unset -nocomplain gains added_now
  if {[llength $pending] == 0} {
    break
  }
  foreach entry $pending {
    lassign $entry branch count
    lassign $branch name pins
    set count [expr {min($count, $buffer_limit)}]
    set mean_before($name) $mean_now($name)
    set added_now($name) $count
    set driven [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    set prefix [expr {[string match ICG* [[$driven getMaster] getName]] ? "gate_delay" : "ungated_delay"}]
    add_delay $pins $count $prefix
    incr added_total [expr {$count * [llength $pins]}]
  }
  utl::info FLW 27 [format "Clock balance round %d: %d branches early, %.1f ps a buffer" $round \
    [llength $pending] [expr {$step * 1e12}]]
}
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch name pins sinks aim
  set mean [mean_arrival $sinks]
  if {abs($mean - $aim) > $balance_limit} {
    utl::warn FLW 23 [format "%s: %d registers at %.1f ps, %.1f ps from its aim" $name [llength $sinks] \
      [expr {$mean * 1e12}] [expr {($mean - $aim) * 1e12}]]
  }
}
utl::info FLW 28 [format "Clock balance: %d delay buffers, target %.1f ps" $added_total [expr {$target * 1e12}]]
