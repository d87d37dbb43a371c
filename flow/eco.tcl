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

# What the swaps left of hold is mended with delay buffers (flow/eco_hold.tcl). Where its route
# cannot finish, as on the fourth-pass slice (DRT-1231 on one flop's scan enable, twice), the
# swapped database stands and sign-off reports the hold that is left.
# Only the scheduler runs the hold ECO. The slice's has not converged: on build/p12 289 buffers
# left 12,847 violations after three iterations, and on build/p14 62 buffers (2 ps margin) and
# their 762 rerouted nets left 3,821 violations that stood from the 4th to the 64th iteration,
# with setup -901.4 ps on the extraction after it (build/p14e). The top's broke its route twice
# (24,989 violations on build/t11e, 1,391 on build/t13e). On build/t22 the detailed route of
# 6 buffers and 105 nets left 375 violations after its first iteration, which took about 10
# minutes over the whole die, and was stopped in its second for time, not for want of progress;
# the reroute below, 11 nets, went from 618 violations after its first iteration to none in 27
# minutes (build/t22r). The top repairs hold at its global route instead (flow/global_route.tcl).
# The slice and the top keep their swaps, and sign-off reports the hold left.
if {$level ne "rf_sched"} {
  utl::warn FLW 98 "Hold ECO not run on $level; the database keeps the swaps alone."
} elseif {[catch {exec openroad -no_init -exit flow/eco_hold.tcl >@ stdout 2>@ stderr} message]} {
  utl::warn FLW 92 "Hold ECO failed, so the database keeps the swaps alone: $message"
}

# The hold buffers and their new wires cost setup on the paths beside them: the scheduler's
# sign-off after its hold ECO read setup -3.6 ps where this stage had left +0.8 ps
# (build/signoff/rf_sched_s6b). The swapped and buffered database is extracted again and
# its setup misses get one more set of swaps (flow/eco_setup.tcl).
exec openroad -no_init -exit flow/eco_setup.tcl >@ stdout 2>@ stderr

# The nets that the router left with violations are routed again (flow/eco_reroute.tcl).
exec openroad -no_init -exit flow/eco_reroute.tcl >@ stdout 2>@ stderr
