# CLOCK ARRIVALS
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

# The earliest arrival over the hold analysis points, which is the fast corner's, where the wires
# weigh more against the cells than at the slow corner.
proc clock_arrival_early {pin} {
  set vertex [lindex [$pin vertices] 0]
  set earliest ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  $paths finish
  if {$earliest eq ""} {
    utl::error FLW 128 "No early clock arrival at [get_full_name $pin]."
  }
  return $earliest
}

proc mean_arrival_early {pins} {
  sta::worst_slack_cmd min
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_early $pin]}]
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

# CLOCK BUFFERS
proc place_buffer {name master_name x y input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc pin_microns {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
