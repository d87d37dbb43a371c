# CLOCK GATES
# The tree builder starts a gate's branch anywhere from 100 ps before the other registers to about
# level with them, and a gate's clock pin arrives 150 to 200 ps before the registers that launch
# its enable. Buffers ahead of a gate's clock pin bring its registers to within 20 ps of the
# ungated ones, and, where the enable still misses setup, up to 40 ps past them. Sign-off holds
# port registers to 5% of the period from the mean, and 60 ps broke that on the scheduler.
set gate_balance_limit 20e-12
set gate_skew_limit 40e-12
set gate_buffer_limit 16

proc enable_slack {gate} {
  sta::worst_slack_cmd max
  return [get_property [get_pins [$gate getName]/ENA] slack_max]
}

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
lassign [clock_sinks $clock_net] ungated_sinks clock_gates
set ungated_mean [mean_arrival $ungated_sinks]
utl::info FLW 22 [format "%d ungated clock sinks at %.1f ps on average, %d clock gates" \
  [llength $ungated_sinks] [expr {$ungated_mean * 1e12}] [llength $clock_gates]]

set gate_buffers 0
foreach gate $clock_gates {
  set gate_name [$gate getName]
  set gated_sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  set slack [enable_slack $gate]
  set start_slack $slack
  set offset [expr {[mean_arrival $gated_sinks] - $ungated_mean}]
  set start_offset $offset
  set step 0.0
  set added 0
  while {$added < $gate_buffer_limit && ($offset < -$gate_balance_limit \
      || ($slack < 0 && $offset + $step <= $gate_skew_limit))} {
    incr gate_buffers
    incr added
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate_name/CLK] \
      -buffer_name gate_delay_$gate_buffers -net_name gate_delay_net_$gate_buffers
    set previous $offset
    set offset [expr {[mean_arrival $gated_sinks] - $ungated_mean}]
    set step [expr {$offset - $previous}]
    set slack [enable_slack $gate]
  }
  if {$added} {
    utl::info FLW 23 [format "%s: %d registers from %.1f to %.1f ps, enable slack %.1f to %.1f ps, %d buffers" \
      $gate_name [llength $gated_sinks] [expr {$start_offset * 1e12}] [expr {$offset * 1e12}] \
      $start_slack $slack $added]
  }
}
estimate_parasitics -placement
