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
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
source flow/eco_swap.tcl

# The constraints are read after the extraction, as sign-off reads them: the port budgets count
# from the register whose clock arrives nearest the mean, and chosen without parasitics that
# register put the scheduler's input paths 6 ps early (+2.5 ps here, -3.6 ps at sign-off,
# build/s7).
file delete $out_dir/eco_summary.rpt $out_dir/eco_drc.rpt
extract eco_before
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
partition_setup_margin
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
# Where hold still misses, the capturing registers' clock cells take faster flavors
# (flow/eco_swap.tcl, CAPTURE CLOCKS). The scheduler leaves what is left to its hold buffers below,
# which build/s9 closed with, so only the slice and the top run this.
set swaps(clock) 0
if {$level ne "rf_sched"} {
  for {set round 0} {$round < 4} {incr round} {
    set clock_swaps [capture_clock_round]
    incr swaps(clock) $clock_swaps
    report_state "capture clocks, round [expr {$round + 1}], $clock_swaps clock cells made faster"
    if {$clock_swaps == 0} {
      break
    }
  }
}
utl::info FLW 121 "ECO: $swaps(clock) clock cells made faster for the hold of the registers below them."

# SLEW
# The top of the ninth pass kept 5 pins over the slew limit at SS, the worst 5.7% over it
# (build/t21e), and the slice 47 (build/p14), so the drivers of such pins take faster flavors too.
set slew_before [sta::max_slew_violation_count]
set swaps(slew) 0
for {set round 0} {$round < 2} {incr round} {
  set slew_swaps [swap_slew_round]
  incr swaps(slew) $slew_swaps
  if {$slew_swaps == 0} {
    break
  }
}
set slew_after [sta::max_slew_violation_count]
report_state "slew: $slew_before pins over the limit, $slew_after after $swaps(slew) swaps"
utl::info FLW 97 "ECO: $swaps(slew) drivers made faster for slew; pins over the limit $slew_before before, $slew_after after."

# The swaps are written out and made on a fresh copy of the routed database (flow/eco_apply.tcl),
# since the extraction above dropped the router's patch wires from this one.
set channel [open $out_dir/eco_swaps.txt w]
foreach swap $::swap_list {
  puts $channel $swap
}
close $channel
exec openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr

# What the swaps left of hold is mended with delay buffers (flow/eco_hold.tcl), which places
# them and lists the nets to route again. The hold ECO of the slice and the top routed its own
# nets until the eleventh pass, and did not converge: on build/p12 289 buffers left 12,847
# violations after three iterations; on build/p14e 62 buffers left 3,821 shorts that stood from
# the 4th to the 64th iteration, after a second detailed_route in the same session (the first had
# stopped on a pin without access point, DRT-1231); on build/t22 the route of 6 buffers and 105
# nets took 10 minutes an iteration over the whole die and was stopped. The ECO reroute below,
# which routed build/t22's 11 nets from 618 violations to none in 27 minutes (build/t22r), now
# routes the hold ECO's nets as well, each attempt in a session of its own.
file delete $out_dir/eco_hold_nets.txt $out_dir/eco_reroute_pins.txt $out_dir/eco_reroute_nets.txt \
  $out_dir/eco_unrouted.odb $out_dir/eco_unrouted_nets.txt $out_dir/eco_reroute_drc.rpt
# Where the hold ECO stops before it writes its database, the swapped database stands and
# sign-off reports the hold that is left.
# The scheduler runs it with the repair's buffers (build/s9: 80 buffers, SIGNOFF PASS), and the
# slice with delay cells that each drive one register's pin (flow/eco_hold.tcl), since the repair
# put its buffers on loaded nets there and its slew buffers did not route (below). The top does
# not: the reroutes of its hold buffers stood at M6 shorts and V6 cut spacings in the channels beside the
# scheduler, on build/t24 (8 buffers, 146 nets: 46 violations from the 20th to the 33rd
# iteration, 10 minutes each) and on build/t25 (8 buffers, their 16 nets: 134 after 14
# iterations, falling by about 5 an iteration), and both were stopped; on build/t22 the hold
# ECO's own route of 6 buffers had been stopped as well. The slice's repair failed five times:
# on build/p15d its 77 buffers routed, but the rows of the bank channel had no free sites, a scan
# link's hold buffer stood 247 um east of its flops, and setup fell to -204.6 ps (third after
# build/p12h and build/p14e); on build/p19h its delay cells on loaded nets took setup to
# -2,683 ps, and on build/p19i its slew buffers, 677, stood at 23,331 violations after two
# iterations of their reroute.
if {$level eq "sopris_rf"} {
  utl::warn FLW 98 "Hold ECO not run on $level; the database keeps the swaps alone."
} elseif {[catch {exec openroad -no_init -exit flow/eco_hold.tcl >@ stdout 2>@ stderr} message]} {
  utl::warn FLW 92 "Hold ECO failed, so the database keeps the swaps alone: $message"
  file delete $out_dir/eco_hold_nets.txt
}

# The nets that the router left with violations, and those of the hold ECO, are routed again
# (flow/eco_reroute.tcl). Where the router stops on a pin without access point, that pin's net
# loses its wires too and the step runs again from the same database, in a new session.
for {set attempt 1} {1} {incr attempt} {
  set attempt_log $out_dir/eco_reroute_$attempt.log
  set failed [catch {exec openroad -no_init -exit flow/eco_reroute.tcl > $attempt_log 2>@1} message]
  set channel [open $attempt_log]
  set route_log [read $channel]
  close $channel
  puts $route_log
  if {!$failed} {
    break
  }
  if {$attempt >= 4} {
    utl::error FLW 90 "ECO reroute failed in attempt $attempt: $message"
  }
  if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::warn FLW 91 "ECO reroute: $pin_name had no access point; its net is routed again."
    set channel [open $out_dir/eco_reroute_pins.txt a]
    puts $channel $pin_name
    close $channel
  } elseif {[regexp {FLW-0106} $route_log] && [file exists $out_dir/eco_unrouted.odb]} {
    # A route that ended with nets unrouted is kept, and the next attempt routes those nets on it
    # alone, since the others are routed.
    utl::warn FLW 115 "ECO reroute: attempt $attempt left nets unrouted; they are routed on its database."
    file rename -force $out_dir/eco_unrouted.odb $out_dir/eco.odb
    file rename -force $out_dir/eco_unrouted_nets.txt $out_dir/eco_reroute_nets.txt
    file delete $out_dir/eco_hold_nets.txt $out_dir/eco_reroute_pins.txt
  } else {
    utl::error FLW 90 "ECO reroute failed in attempt $attempt: $message"
  }
}

# A reroute that ends with violations is followed by up to two more, each on the last one's
# database with only the nets that its report names: on build/r1h the reroute of the hold ECO's
# 1,317 nets kept the routed slice's 2 M4 spacing violations (net11027 between two SRAMs) from its
# 5th iteration to its 64th, while on build/r1 the reroute of that net alone had cleared them.
for {set again 1} {$again <= 2} {incr again} {
  # A reroute with no nets to route writes no report.
  if {![file exists $out_dir/eco_reroute_drc.rpt]} {
    break
  }
  set channel [open $out_dir/eco_reroute_drc.rpt]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$left == 0} {
    break
  }
  utl::info FLW 138 "ECO reroute: $left violations left; their nets are routed again (attempt $again)."
  file copy -force $out_dir/eco_reroute_drc.rpt $out_dir/eco_reroute_again_$again.rpt
  file delete $out_dir/eco_hold_nets.txt $out_dir/eco_reroute_pins.txt $out_dir/eco_reroute_nets.txt
  set ::env(ECO_REROUTE_REPORT) $out_dir/eco_reroute_again_$again.rpt
  set failed [catch {exec openroad -no_init -exit flow/eco_reroute.tcl > $out_dir/eco_reroute_again_$again.log 2>@1} message]
  unset ::env(ECO_REROUTE_REPORT)
  if {$failed} {
    utl::error FLW 139 "ECO reroute: attempt $again on the violations left failed: $message"
  }
}

# The hold buffers and their new wires cost setup on the paths beside them: the scheduler's
# sign-off after its hold ECO read setup -3.6 ps where this stage had left +0.8 ps
# (build/signoff/rf_sched_s6b). The database is extracted again and its setup misses get one
# more set of swaps (flow/eco_setup.tcl), which change no wire.
exec openroad -no_init -exit flow/eco_setup.tcl >@ stdout 2>@ stderr
