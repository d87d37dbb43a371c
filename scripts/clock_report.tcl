source scripts/flat_session.tcl

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set sram_cell [file rootname [file tail $sram_liberty]]
set failures $session_failures

set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  error "clk is ideal, so its arrivals are not insertion delays"
}

proc clock_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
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

# SINKS
# Every flop and SRAM clock pin on clk. The SRAM pins are added by cell as well, in case a
# Liberty view without a flop group leaves them out of all_registers.
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"]
set sram_pins [get_pins -quiet -of_objects $srams -filter "name == clk"]
set sinks [dict create]
foreach pin [concat [all_registers -clock clk -edge_triggered -clock_pins] $sram_pins] {
  dict set sinks [get_full_name $pin] $pin
}
if {[dict size $sinks] == 0} {
  error "no register clock pins on clk"
}

# ARRIVALS
# Insertion delay and skew are both read from the late arrivals. The early ones differ by the
# 10% between the derates, which is on-chip variation rather than skew. Arrivals are read per
# vertex, and only after a full timing update.
sta::find_timing
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set channel [open $report_dir/clock_sinks.tsv w]
puts $channel "pin\tgroup\tearly_ps\tlate_ps"
set late_values {}
dict for {name pin} $sinks {
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  set group [owner $name]
  if {$name in $sram_names} {
    set group "$group SRAM"
    set sram_arrival($name) [list $early $late]
  }
  lappend late_values $late
  lappend group_late($group) $late
  puts $channel [format "%s\t%s\t%.1f\t%.1f" $name $group $early $late]
}
close $channel

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $report_dir/clock_insertion.rpt w]

# GROUPS
puts $report [format "%-16s %7s %8s %8s %8s %8s" group sinks min_ps max_ps mean_ps spread_ps]
foreach group [lsort -dictionary [array names group_late]] {
  set values $group_late($group)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $high \
    [mean $values] [expr {$high - $low}]]
}

# PARTITION CLOCK PINS
# A partition pin is hierarchical in the flat netlist and has no arrival of its own, so the
# first cell inputs on the partition's clk net stand in for it.
puts $report ""
puts $report [format "%-16s %-48s %8s %8s" "partition pin" "first cell input" early_ps late_ps]
foreach {instance partition} $partition_instances {
  set net [get_nets $instance/clk]
  set entries 0
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    puts $report [format "%-16s %-48s %8.1f %8.1f" $instance/clk $name \
      [clock_arrival $pin min] [clock_arrival $pin max]]
    incr entries
  }
  if {$entries == 0} {
    lappend failures "no cell behind $instance/clk"
  }
}

# SRAM CLOCK PINS
puts $report ""
puts $report [format "%-48s %8s %8s" "SRAM clock pin" early_ps late_ps]
foreach name [lsort -dictionary [array names sram_arrival]] {
  lassign $sram_arrival($name) early late
  puts $report [format "%-48s %8.1f %8.1f" $name $early $late]
}

# LOCAL SKEW
# Launch against capture on timed paths, with uncertainty and CRPR as report_clock_skew counts them.
puts $report ""
puts $report [capture {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}]
close $report

# TARGETS
set insertion [tcl::mathfunc::max {*}$late_values]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$late_values]}]
puts [format "%s sinks %d, late arrival min %.1f max %.1f mean %.1f ps" $corner [llength $late_values] \
  [tcl::mathfunc::min {*}$late_values] $insertion [mean $late_values]]
puts [format "worst skew on timed paths, with uncertainty and CRPR: setup %.1f ps, hold %.1f ps" \
  [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]
foreach {target value limit} [list "insertion delay" $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %.1f ps, limit %s ps: %s" $target $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s %.1f ps over %s ps" $target $value $limit]
  }
}

if {[llength $failures] > 0} {
  puts "CLOCK REPORT FAIL $corner: [join $failures {, }]"
  exit 1
}
puts "CLOCK REPORT PASS $corner"
