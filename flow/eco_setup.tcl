source flow/setup.tcl

# LAST SWAPS
# The ECO's database after its hold buffers (flow/eco_hold.tcl) is extracted again, and the
# setup paths that miss, or pass by less than the margin, get faster flavors on the cells that
# keep the hold guard (flow/eco_swap.tcl); then the hold paths that miss get slower ones. Flavor swaps change no wire, so the database needs no
# new route. Without this step the scheduler's sign-off after its hold ECO read setup -3.6 ps
# (build/signoff/rf_sched_s6b), where the swaps before the buffers had left +0.8 ps.
read_db $out_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source flow/eco_swap.tcl

# The constraints follow the extraction, as in flow/eco.tcl.
extract eco_after_hold
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
partition_setup_margin
report_state "after the hold ECO, extracted"
set ::swap_list {}
set total 0
for {set round 0} {$round < 3} {incr round} {
  set setup_swaps [swap_round max]
  incr total $setup_swaps
  report_state "last swaps, round [expr {$round + 1}], $setup_swaps setup swaps"
  if {$setup_swaps == 0} {
    break
  }
}
utl::info FLW 93 "ECO: $total cells made faster by their flavor after the hold ECO."

# LAST HOLD SWAPS
# The hold buffers' routes and the swaps above can leave a small hold miss that nothing after
# them mends: the scheduler's ECO of build/s10 ended at -0.1 ps (a scan link in the capture
# register, u_capture.g_warp[8].head_q[58] into g_warp[3].next_q[57]/SI), which its sign-off read
# as -0.1 ps too. Hold paths get the same slower-flavor swaps as in flow/eco.tcl, and then the
# capture clock round, on every level, since no buffers follow here.
set hold_total 0
for {set round 0} {$round < 2} {incr round} {
  set hold_swaps [swap_round min]
  incr hold_total $hold_swaps
  report_state "last swaps, hold round [expr {$round + 1}], $hold_swaps hold swaps"
  if {$hold_swaps == 0} {
    break
  }
}
for {set round 0} {$round < 4} {incr round} {
  set clock_swaps [capture_clock_round]
  incr hold_total $clock_swaps
  report_state "last swaps, capture clocks, round [expr {$round + 1}], $clock_swaps clock cells made faster"
  if {$clock_swaps == 0} {
    break
  }
}
utl::info FLW 124 "ECO: $hold_total cells made slower, or clock cells faster, for hold after the hold ECO."
if {$total + $hold_total == 0} {
  exit
}

# The swaps are made on a fresh copy of the ECO's database, since the extraction dropped the
# router's patch wires from this one (flow/eco_apply.tcl).
set channel [open $out_dir/eco_swaps_last.txt w]
foreach swap $::swap_list {
  puts $channel $swap
}
close $channel
exec env ECO_SOURCE=eco.odb ECO_SWAPS=eco_swaps_last.txt openroad -no_init -exit flow/eco_apply.tcl \
  >@ stdout 2>@ stderr
