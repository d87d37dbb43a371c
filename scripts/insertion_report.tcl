source scripts/flat_session.tcl

set corner_name $spef_name
set sram_cell [file rootname [file tail $sram_liberty]]
set clock_names {clk cfg_clk}

foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    error "$::env(SDC_FILE) defines no clock $name"
  }
  if {![get_property $clock is_propagated]} {
    error "$name is ideal, so its arrivals are not insertion delays"
  }
}

# SCAN ENABLE
# OpenSTA disables a clock gate's CLK to GCLK arc when its SE pin is held at 1, so in shift no clock
# reached the registers behind a gate (684 of 4,323 in the scheduler). The gate passes the clock in
# shift, and nothing else on the clock network depends on scan_en, so its case analysis is lifted.
if {$::mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The arrival of the rising edge at a pin, less the time of the clock edge that launched it. The
# path's tag names that clock and says whether it was propagated.
proc clock_arrival {pin clock min_max} {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrives at $name"
  }
  set tag [$path tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> source mark kind]} {
    error "no clock arrives at $name, only a data arrival ($tag)"
  }
  if {$source ne $clock} {
    error "$source arrives at $name, which is on the $clock tree"
  }
  if {$kind ne "prop"} {
    error "$clock reaches $name as an ideal clock"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

proc arriving_clock {pin} {
  global clock_names
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] || $clock ni $clock_names} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $clock
}

proc owner {name} {
  global partition_instances
  foreach {instance partition} $partition_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_text {values} {
  if {[llength $values] == 0} {
    return none
  }
  return [format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

sta::find_timing

# SRAM CLOCK PINS
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"]
if {[llength $srams] == 0} {
  error "no $sram_cell in the design"
}
set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
if {[llength $sram_pins] != [llength $srams]} {
  error "[llength $srams] SRAMs but [llength $sram_pins] SRAM clock pins"
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

# PARTITION CLOCK PINS
# A partition pin is hierarchical in the flat netlist and has no arrival of its own, so the first
# cell inputs on the net behind it stand in. A pin is a clock pin when those inputs are on a clock
# network, whichever clock it is.
set partition_pins {}
foreach {instance partition} $partition_instances {
  set found 0
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set name [get_full_name $pin]
    set inputs {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {![get_property $load is_hierarchical] && [sta::is_clock $load]} {
        lappend inputs $load
      }
    }
    if {[llength $inputs] > 0} {
      lappend partition_pins $name $inputs
      incr found
    }
  }
  if {$found == 0} {
    error "no clock enters $instance"
  }
}

# ARRIVALS
# Flops, SRAM clock pins and the cells behind each partition clock pin, early and late, for every
# clock. A pin that no clock reaches, or only an ideal one, stops the report.
foreach clock $clock_names {
  set flop_pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $flop_pins] == 0} {
    error "$clock reaches no register"
  }
  foreach pin $flop_pins {
    set name [get_full_name $pin]
    if {$name in $sram_names} {
      continue
    }
    set early [clock_arrival $pin $clock min]
    set late [clock_arrival $pin $clock max]
    set group [owner $name]
    lappend flop_early($clock,$group) $early
    lappend flop_late($clock,$group) $late
    lappend clock_flops($clock) $late
  }
  if {![info exists clock_flops($clock)]} {
    error "$clock reaches no flop"
  }
}

foreach clock $clock_names {
  set sram_clock($clock) {}
  set pin_clock($clock) {}
}

foreach pin $sram_pins {
  set name [get_full_name $pin]
  set clock [arriving_clock $pin]
  set late [clock_arrival $pin $clock max]
  lappend sram_clock($clock) [list $name [clock_arrival $pin $clock min] $late]
  lappend sram_late($clock,[owner $name]) $late
}

foreach {name inputs} $partition_pins {
  set clock [arriving_clock [lindex $inputs 0]]
  foreach input $inputs {
    lappend pin_clock($clock) [list $name [get_full_name $input] \
      [clock_arrival $input $clock min] [clock_arrival $input $clock max]]
  }
}

if {[llength $session_failures] > 0} {
  error "the flat design is not fit to report on: [join $session_failures {, }]"
}

# REPORT
set report [open $report_dir/insertion.rpt w]
puts $report "INSERTION DELAY $corner_name ($corner corner), mode $::mode"
puts $report "Arrivals of the rising clock edge from the clock port, ps. Early and late carry the 5% derates."
if {$::mode eq "shift"} {
  puts $report "The case analysis on scan_en is lifted, since OpenSTA stops the clock at a clock gate held in test mode."
}

foreach clock $clock_names {
  puts $report ""
  puts $report "CLOCK $clock"
  puts $report ""
  puts $report [format "%-16s %7s %9s %9s %9s %9s %9s" flops sinks early_min early_max late_min late_max late_mean]
  foreach group [concat top [dict keys $partition_instances]] {
    if {![info exists flop_late($clock,$group)]} {
      puts $report [format "%-16s %7d" $group 0]
      continue
    }
    set early $flop_early($clock,$group)
    set late $flop_late($clock,$group)
    puts $report [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late]]
  }

  puts $report ""
  if {[llength $pin_clock($clock)] == 0} {
    puts $report "partition clock pins: none on $clock"
  } else {
    puts $report [format "%-16s %-48s %9s %9s" "partition pin" "first cell input" early late]
    foreach entry $pin_clock($clock) {
      lassign $entry name input early late
      puts $report [format "%-16s %-48s %9.1f %9.1f" $name $input $early $late]
    }
  }

  puts $report ""
  if {[llength $sram_clock($clock)] == 0} {
    puts $report "SRAM clock pins: none on $clock"
  } else {
    puts $report [format "%-48s %9s %9s" "SRAM clock pin" early late]
    foreach entry [lsort -dictionary -index 0 $sram_clock($clock)] {
      lassign $entry name early late
      puts $report [format "%-48s %9.1f %9.1f" $name $early $late]
    }
    puts $report ""
    puts $report [format "%-16s %7s %9s %9s %9s" "SRAMs" sinks late_min late_max late_mean]
    foreach group [dict keys $partition_instances] {
      if {[info exists sram_late($clock,$group)]} {
        set late $sram_late($clock,$group)
        puts $report [format "%-16s %7d %9.1f %9.1f %9.1f" $group [llength $late] \
          [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late]]
      }
    }
  }
}
close $report

# SUMMARY ROWS
# Late arrivals only. The rows of every corner and mode are gathered under one heading by the make target.
set summary [open $report_dir/summary.txt w]
set row "%-6s %-6s %-8s %14s %14s %9s %9s %9s %7s"
puts $summary [format $row corner mode clock partition_pins sram_pins flop_min flop_max flop_mean flops]
foreach clock $clock_names {
  set flops $clock_flops($clock)
  puts $summary [format $row $corner_name $::mode $clock \
    [range_text [lmap entry $pin_clock($clock) {lindex $entry 3}]] \
    [range_text [lmap entry $sram_clock($clock) {lindex $entry 2}]] \
    [format %.1f [tcl::mathfunc::min {*}$flops]] [format %.1f [tcl::mathfunc::max {*}$flops]] \
    [format %.1f [mean $flops]] [llength $flops]]
}
close $summary

puts "INSERTION REPORT DONE $corner $::mode"
