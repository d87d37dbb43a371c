# ECO SWAPS
# Procedures shared by the ECO's first swaps (flow/eco.tcl) and its last (flow/eco_setup.tcl).
# A cell on a failing setup path takes the next faster flavor (R, then L, then SL) unless a hold
# path through it has less than the guard; a cell on a failing hold path takes the next slower
# flavor unless a setup path through it has less than the guard.
set guard_ps 10.0
# Setup paths within 5 ps of failing are swapped too: sign-off read the scheduler's setup 2.1 ps
# below this stage's own extraction (-1.3 ps against +0.8 ps, build/s6). The timer's commands
# take times in the Liberty's unit, ps; until the eleventh pass the margin was written in seconds
# (5e-12), which the search read as 5e-12 ps, so that only failing paths were swapped.
set setup_margin_ps 5.0

# PARTITION INPUTS
# The partitions' Liberty views read the paths into them too well: their setup checks are single
# numbers, written without the 5% derates and for a sharp edge at the pin, and flat timing of the
# tenth pass read station 3's cmd_op_bus_q[5] into slice 3's operand source registers 77.6 ps
# worse than the views did (-25.5 ps flat, +51.8 ps on the views, build/t22r): 47 ps of derate on
# the slice's 676 ps of data path and 272 ps of clock tree, and the rest the 138 ps edge that the
# top's inverter gives the slice's input buffer. At the top, the swaps therefore read the paths
# into a partition with 80 ps more setup uncertainty at its clock pin, which is where the views
# place those checks. The sign-off constraints are not changed.
set partition_setup_margin_ps 80.0
proc partition_setup_margin {} {
  global level partitions partition_setup_margin_ps
  if {$level ne "sopris_rf"} {
    return
  }
  set clock_pins {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $partitions} {
      lappend clock_pins [get_pins [get_full_name $inst]/clk]
    }
  }
  if {[llength $clock_pins] != 5} {
    utl::error FLW 113 "ECO: [llength $clock_pins] partition clock pins found, 5 expected."
  }
  # The constraints give every clock 30 ps of setup and 10 ps of hold uncertainty. A pin's own
  # uncertainty replaces the clock's for both checks, so the hold value is set again with it: the
  # ECO of build/t26 set the setup value alone, read hold at the partitions' clock pins without
  # uncertainty, and took scan_in[3] into slice 0 at +7.1 ps where sign-off read -1.9 ps.
  set_clock_uncertainty -setup [expr {30.0 + $partition_setup_margin_ps}] $clock_pins
  set_clock_uncertainty -hold 10.0 $clock_pins
  utl::info FLW 114 "ECO: paths into the partitions read with $partition_setup_margin_ps ps more setup uncertainty."
}

# Extracts the database in its present state and reads the result at both corners.
proc extract {name} {
  global out_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner_name $corners {
    read_spef -corner $corner_name $out_dir/$name.spef
  }
}

proc report_state {label} {
  global out_dir
  set channel [open $out_dir/eco_summary.rpt a]
  puts $channel [format "%s: setup %.1f ps, tns %.0f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $channel
}

# The least slack of the other check through a cell's outputs, in ps.
proc output_slack {instance check} {
  set least 1e9
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && [string is double $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Swaps the flavor of every cell on the failing paths of one check, once each round. The cells
# are collected first, since a swap makes the paths that were found stale.
proc swap_round {check} {
  global guard_ps setup_margin_ps
  set other [expr {$check eq "max" ? "min" : "max"}]
  set instances {}
  array set seen {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$check eq "max" ? $setup_margin_ps : 0}]] {
    foreach pin [[$path_end path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL"} {
        continue
      }
      set name [get_full_name $instance]
      if {![info exists seen($name)]} {
        set seen($name) 1
        lappend instances $instance
      }
    }
  }
  # The other check's slack is read for every cell before any swap, so that the timer is updated
  # once a round rather than once a swap.
  set swaps {}
  foreach instance $instances {
    # The tree builder's buffers are frozen (dont_touch) once the tree is matched, so they keep
    # their flavor here; the top's trunk cells and the clock gates are not, and take swaps under
    # the same guard as any cell.
    set db_instance [sta::sta_to_db_inst $instance]
    if {$db_instance eq "NULL" || [$db_instance isDoNotTouch]} {
      continue
    }
    set master [get_property $instance ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} {
      continue
    }
    set index [lsearch -exact {R L SL} $flavor]
    if {$check eq "max"} {
      set next [lindex {L SL {}} $index]
    } else {
      set next [lindex {{} R L} $index]
    }
    if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
      continue
    }
    if {[output_slack $instance $other] < $guard_ps} {
      continue
    }
    lappend swaps $instance ${base}_ASAP7_75t_$next
  }
  set swapped 0
  foreach {instance cell} $swaps {
    set name [[sta::sta_to_db_inst $instance] getName]
    if {[replace_cell $instance $cell]} {
      lappend ::swap_list [list $name $cell]
      incr swapped
    }
  }
  return $swapped
}

# The pins over the slew limit, read from the timer's own report. A line of its table that is not
# understood stops the stage, and so does a count of pins that differs from the timer's.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  array set seen {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.e]+\s+[-\d.e]+\s+-[\d.e]+ \(VIOLATED\)$} $line -> pin_name]} {
      utl::error FLW 95 "ECO: unparsed line in the slew report: $line"
    }
    if {![info exists seen($pin_name)]} {
      set seen($pin_name) 1
      lappend pins $pin_name
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    utl::error FLW 96 "ECO: the slew report names [llength $pins] pins, the timer counts $count."
  }
  return $pins
}

# A cell that drives a pin over the slew limit takes the next faster flavor, whose stronger drive
# sharpens the edge, unless a hold path through it has less than the guard. Like the other swaps,
# this changes no placement or wire.
proc swap_slew_round {} {
  global guard_ps
  set swaps {}
  array set seen {}
  foreach pin_name [slew_violators] {
    # A port is driven from outside when it is an input; an output port's net has its driver here.
    if {[string first / $pin_name] < 0} {
      set port [get_ports $pin_name]
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set bterm [[ord::get_db_block] findBTerm $pin_name]
      set driver {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend driver [get_pins [$iterm getName]]
        }
      }
    } else {
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
    }
    if {[llength $driver] != 1} {
      continue
    }
    set instance [get_cells -of_objects $driver]
    set name [get_full_name $instance]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set db_instance [sta::sta_to_db_inst $instance]
    if {$db_instance eq "NULL" || [$db_instance isDoNotTouch]} {
      continue
    }
    set master [get_property $instance ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} {
      continue
    }
    set next [lindex {L SL {}} [lsearch -exact {R L SL} $flavor]]
    if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
      continue
    }
    if {[output_slack $instance min] < $guard_ps} {
      continue
    }
    lappend swaps $instance ${base}_ASAP7_75t_$next
  }
  set swapped 0
  foreach {instance cell} $swaps {
    set name [[sta::sta_to_db_inst $instance] getName]
    if {[replace_cell $instance $cell]} {
      lappend ::swap_list [list $name $cell]
      incr swapped
    }
  }
  return $swapped
}

# CAPTURE CLOCKS
# A hold miss whose data cells all have the slowest flavor already is mended on the capture side:
# a buffer or gate on the capturing register's clock path takes the next faster flavor, which
# brings that register's clock earlier. The slice of the tenth pass kept -5.4 ps at FF at 4 scan
# links between lanes and into the writeback FIFO, whose launching registers and hold buffers were
# R already (g_bank[1].u_bank.g_stage_lane[4].lane_q[30] through hold19134 into
# u_fifo.g_entry[3].entry_q[64]/SI, build/p14s). The walk starts at the register and goes up the
# clock path; each cell is tried in turn: swapped, the timer updated, and kept only if the miss
# improved and no register below it lost setup under the swaps' margin or hold under the hold
# margin, from what it had (setup into it and into any clock gate's enable on the way, hold out of
# it); otherwise it is swapped back. A branch that feeds an SRAM, a port or any other pin, or more
# registers than the limit, is left alone. The tree builder's buffers keep their flavor in every
# other round.
set clock_swap_sink_limit 64
set clock_swap_hold_margin_ps 2.0
proc clock_cell_base {db_instance} {
  set master [[$db_instance getMaster] getName]
  if {[regexp {^((BUF|HB|INV|ICG)\S*)_ASAP7_75t_(L|R|SL)$} $master -> base kind flavor]} {
    return [list $base $kind $flavor]
  }
  return {}
}
# The clock input of a clock buffer or gate, as an ITerm.
proc clock_cell_input {db_instance} {
  set kind [lindex [clock_cell_base $db_instance] 1]
  set pin_name [expr {$kind eq "ICG" ? "CLK" : "A"}]
  return [$db_instance findITerm $pin_name]
}
# The registers that a clock cell's output reaches through buffers and gates, and the gates on the
# way. Returns {} for a branch that reaches anything else or more registers than the limit.
proc clock_branch {db_instance} {
  global clock_swap_sink_limit
  set registers {}
  set gates {}
  set queue [list $db_instance]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getBTermCount] > 0} {
        return {}
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set sink_instance [$sink getInst]
        set sink_pin [[$sink getMTerm] getName]
        set base [clock_cell_base $sink_instance]
        if {[llength $base] && [clock_cell_input $sink_instance] eq $sink} {
          if {[lindex $base 1] eq "ICG"} {
            lappend gates $sink_instance
          }
          lappend queue $sink_instance
        } elseif {$sink_pin eq "CLK" && [[$sink_instance getMaster] isSequential]} {
          lappend registers $sink_instance
        } else {
          return {}
        }
      }
    }
    if {[llength $registers] > $clock_swap_sink_limit} {
      return {}
    }
  }
  return [list $registers $gates]
}
# The least slack, in ps, of one check at the data pins of one direction of an instance.
proc least_pin_slack {db_instance check direction} {
  set least 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$db_instance getName]] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && [string is double $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}
# What an earlier clock worsens below a clock cell: setup into each register and gate enable,
# hold out of each register.
proc branch_slacks {registers gates} {
  set slacks {}
  foreach register $registers {
    lappend slacks [least_pin_slack $register max input] [least_pin_slack $register min output]
  }
  foreach gate $gates {
    lappend slacks [least_pin_slack $gate max input] 1e9
  }
  return $slacks
}
proc swap_clock_cell {cell master} {
  set dont_touch [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set done [replace_cell [sta::find_instance [$cell getName]] $master]
  $cell setDoNotTouch $dont_touch
  return $done
}
proc capture_clock_round {} {
  global setup_margin_ps clock_swap_hold_margin_ps
  # The capturing registers are collected first: the slack queries below update the timer, which
  # makes the path ends that were found stale.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    set end_pin [get_property $path_end endpoint]
    set end_instance [$end_pin instance]
    if {$end_instance ne "NULL"} {
      lappend ends [list [sta::sta_to_db_inst $end_instance] [get_full_name $end_pin]]
    }
  }
  set swapped 0
  array set tried {}
  foreach end $ends {
    lassign $end end_instance end_pin_name
    set clock_iterm [$end_instance findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set end_pin [get_pins $end_pin_name]
    set net [$clock_iterm getNet]
    # The walk goes up at most six cells from the register.
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set base [clock_cell_base $cell]
      if {![llength $base]} {
        break
      }
      lassign $base base_name kind flavor
      set next [lindex {L SL {}} [lsearch -exact {R L SL} $flavor]]
      set name [$cell getName]
      set faster [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster ${base_name}_ASAP7_75t_$next]}]
      set branch [expr {$faster eq "NULL" || [info exists tried($name)] ? {} : [clock_branch $cell]}]
      if {[llength $branch]} {
        set tried($name) 1
        lassign $branch registers gates
        set original [[$cell getMaster] getName]
        set end_before [get_property $end_pin slack_min]
        set before [branch_slacks $registers $gates]
        swap_clock_cell $cell [$faster getName]
        set end_after [get_property $end_pin slack_min]
        set after [branch_slacks $registers $gates]
        set keep [expr {$end_after > $end_before + 0.5}]
        foreach {setup_before hold_before} $before {setup_after hold_after} $after {
          if {$setup_after < min($setup_before, $setup_margin_ps) || \
              $hold_after < min($hold_before, $clock_swap_hold_margin_ps)} {
            set keep 0
            break
          }
        }
        if {$keep} {
          lappend ::swap_list [list $name [$faster getName]]
          incr swapped
          break
        }
        swap_clock_cell $cell $original
      }
      set input [clock_cell_input $cell]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $swapped
}
