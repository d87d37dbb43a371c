source flow/setup.tcl

# ECO
# The routed database is extracted, and the paths that still miss are mended by threshold voltage
# swaps alone. The kit's flavors of a cell share its layout but for the implant layers, so a swap
# needs no placement or routing change. An ECO that resized and buffered cells and routed their
# nets again left the scheduler's detailed route with 848,682 violations after its first
# iteration (runs/route-02-second-pass.rst), so those moves are left to the stages before.
# Setup: a cell on a failing path takes the next faster flavor (R, then L, then SL) unless a hold
# path through it has less than the guard. Hold: a cell on a failing hold path takes the next
# slower flavor unless a setup path through it has less than the guard.
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set guard_ps 10.0
# Setup paths within 5 ps of failing are swapped too: sign-off read the scheduler's setup 2.1 ps
# below this stage's own extraction (-1.3 ps against +0.8 ps, build/s6).
set setup_margin 5e-12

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
  global guard_ps setup_margin
  set other [expr {$check eq "max" ? "min" : "max"}]
  set instances {}
  array set seen {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$check eq "max" ? $setup_margin : 0}]] {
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
    # The clock tree is frozen after it is matched, so its cells keep their flavor.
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

file delete $out_dir/eco_summary.rpt
extract eco_before
report_state "routed, extracted"

set ::swap_list {}
set swaps(max) 0
set swaps(min) 0
for {set round 0} {$round < $rounds} {incr round} {
  set setup_swaps [swap_round max]
  set hold_swaps [swap_round min]
  incr swaps(max) $setup_swaps
  incr swaps(min) $hold_swaps
  report_state "round [expr {$round + 1}], $setup_swaps setup and $hold_swaps hold swaps"
  if {$setup_swaps + $hold_swaps == 0} {
    break
  }
}
utl::info FLW 40 "ECO: $swaps(max) cells made faster and $swaps(min) slower by their flavor."

# The swaps are written out and made on a fresh copy of the routed database (flow/eco_apply.tcl),
# since the extraction above dropped the router's patch wires from this one.
set channel [open $out_dir/eco_swaps.txt w]
foreach swap $::swap_list {
  puts $channel $swap
}
close $channel
exec openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr

# What the swaps left of hold is mended with delay buffers (flow/eco_hold.tcl). Where its route
# cannot finish, as on the fourth-pass slice (DRT-1231 on one flop's scan enable, twice), the
# swapped database stands and sign-off reports the hold that is left.
if {[catch {exec openroad -no_init -exit flow/eco_hold.tcl >@ stdout 2>@ stderr} message]} {
  utl::warn FLW 92 "Hold ECO failed, so the database keeps the swaps alone: $message"
}
