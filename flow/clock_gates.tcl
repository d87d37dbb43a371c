# CLOCK GATE SKEW
# The tree builder starts each gate's branch early enough for its registers to meet the others,
# so a gate's clock pin arrives 150 to 200 ps before the registers that launch its enable. Where
# the enable then misses its setup, buffers ahead of the gate's clock pin delay the gate and its
# registers, by at most the skew that the registers behind the gate may take.
set gate_skew_limit 60e-12
set gate_buffer_limit 6

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The register and SRAM clock pins that a net reaches through buffers, and the clock gates on the
# way. A partition's clock pin is left out, since its registers lie a tree further on.
proc clock_sinks {net} {
  set sinks {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {$master ni $::partitions} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $sinks $gates]
}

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
  set slack [enable_slack $gate]
  if {$slack >= 0} {
    continue
  }
  set gate_name [$gate getName]
  set gated_sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  set start_slack $slack
  set offset [expr {[mean_arrival $gated_sinks] - $ungated_mean}]
  set step 0.0
  set added 0
  while {$slack < 0 && $added < $gate_buffer_limit && $offset + $step <= $gate_skew_limit} {
    incr gate_buffers
    incr added
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate_name/CLK] \
      -buffer_name gate_delay_$gate_buffers -net_name gate_delay_net_$gate_buffers
    set previous $offset
    set offset [expr {[mean_arrival $gated_sinks] - $ungated_mean}]
    set step [expr {$offset - $previous}]
    set slack [enable_slack $gate]
  }
  utl::info FLW 23 [format "%s: enable slack %.1f to %.1f ps with %d buffers, %d registers %.1f ps late" \
    $gate_name $start_slack $slack $added [llength $gated_sinks] [expr {$offset * 1e12}]]
}
estimate_parasitics -placement
