source flow/libraries.tcl

set top $::env(FLAT_TOP)
set corner $::env(CORNER)
set ::mode $::env(MODE)
set ::env(SIGNOFF_MODE) $::mode
set report_dir $::env(REPORT_DIR)
set spef_name $::env(SPEF_NAME)
file mkdir $report_dir
sta::set_thread_count $::env(NUM_THREADS)
suppress_msg 1212

# Checks that spoil the result but leave a design to report on are collected here, and the
# calling script fails on any of them after its reports are written.
set session_failures {}

# Runs a script with its report output captured, so warnings can be counted. The output is
# echoed to the log, and an error is passed on after the capture has ended.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    return -options $options $result
  }
  return $log
}

# LEVEL FOLDERS
# Each folder holds a level's sign-off output: layout/final.v and parasitics/NAME.spef.
set level_dirs [dict create $top $::env(FLAT_TOP_DIR)]
foreach {partition dir} $::env(FLAT_PARTITION_DIRS) {
  dict set level_dirs $partition $dir
}
dict for {level dir} $level_dirs {
  foreach file [list $dir/layout/final.v $dir/parasitics/$spef_name.spef] {
    if {![file readable $file]} {
      error "$level: $file is missing"
    }
  }
}

# LIBERTY
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_liberty $sram_liberty

# NETLISTS
# A module that is not found is linked as a black box without an error. Only physical cells
# may be, because a partition left out would drop its paths silently.
set link_log [capture {
  dict for {level dir} $level_dirs {
    read_verilog $dir/layout/final.v
  }
  link_design $top
}]
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    error "$module has no netlist or Liberty and was linked as a black box"
  }
}

# PARTITION INSTANCES
set partition_instances {}
foreach {partition dir} $::env(FLAT_PARTITION_DIRS) {
  set instances [get_cells -hierarchical -filter "ref_name == $partition"]
  if {[llength $instances] == 0} {
    error "$top has no instance of $partition"
  }
  foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
      error "[get_full_name $instance] is not linked to its netlist"
    }
    lappend partition_instances [get_full_name $instance] $partition
  }
}
puts "partition instances: $partition_instances"

# PARASITICS
# A partition's SPEF names its nets from its own top, so every instance reads it under its path.
set spef_log [capture {
  read_spef [dict get $level_dirs $top]/parasitics/$spef_name.spef
  foreach {instance partition} $partition_instances {
    read_spef -path $instance [dict get $level_dirs $partition]/parasitics/$spef_name.spef
  }
}]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings] > 0} {
  lappend session_failures "[llength $spef_warnings] warnings while reading the SPEF files"
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc_log [capture {
  read_sdc $::env(SDC_FILE)
}]
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  lappend session_failures "[llength $sdc_warnings] warnings while reading $::env(SDC_FILE)"
}

# ANNOTATION
# A driver without loads, such as a clock tree's dummy load cell, has no net to annotate.
set annotation [capture {
  report_parasitic_annotation -report_unannotated
}]
set channel [open $report_dir/annotation.rpt w]
puts -nonewline $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> unannotated_count unannotated_list partial]} {
  error "report_parasitic_annotation gave no driver counts"
}
set unannotated_drivers [regexp -all -inline -line {^ \S+$} $unannotated_list]
if {[llength $unannotated_drivers] != $unannotated_count} {
  error "report_parasitic_annotation listed [llength $unannotated_drivers] of $unannotated_count drivers"
}
set unannotated 0
foreach name $unannotated_drivers {
  set pin [get_pins -quiet [string trim $name]]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || [llength $net] == 0
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated + $partial > 0} {
  lappend session_failures "$unannotated unannotated and $partial partially annotated drivers"
}
