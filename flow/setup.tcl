source flow/libraries.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

set partitions {rf_slice rf_sched}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set macro_halo 2.0

# LIBERTY
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_liberty $sram_liberty
if {$level eq "sopris_rf"} {
  foreach partition $partitions {
    read_liberty $build_dir/$partition/${partition}_$corner.lib
  }
}

# PORTS
proc get_port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# CONSTRAINTS
# Any STA warning while the SDC is read, such as a pattern that matches no object, stops the stage.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_log [utl::teeStringEnd]
  set sdc_warnings [regexp -all -inline {\[WARNING STA-[^\n]*} $sdc_log]
  if {[llength $sdc_warnings] > 0} {
    utl::error FLW 1 "[llength $sdc_warnings] warnings while reading $sdc_file"
  }
}
