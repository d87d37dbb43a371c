source flow/setup.tcl

# PARTITION INSERTION
# The top matches the trunk's branches against the arrival of each partition's registers behind
# its clock pin. The timing view gives only the earliest and latest clock tree paths, whose mean
# counted the fourth-pass slice's registers about 30 ps early (189.1 and 470.0 ps against a
# target of 358.9 ps), so the mean over the partition's register and SRAM clock pins is written
# here from the final database and its extracted parasitics, at the slow corner, with the clock
# arriving at the pin at 0 and no driving cell on it, as in the views. The arrivals are late ones
# with the SDC's derate, as the top's tree stage and the flat clock report read them.
# An early view (EARLY_VIEW=1, flow/abstract.tcl) takes its arrivals from the global route
# database with wires estimated from the placement.
set early [expr {[info exists ::env(EARLY_VIEW)] && $::env(EARLY_VIEW)}]
read_db $out_dir/[expr {$early ? "grt" : "final"}].odb
set ::clock_tree_built 1
read_constraints $out_dir/abstract_slow.sdc
if {$early} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $out_dir/final.spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source flow/clock_arrival.tcl

set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_64x256"]
set pins [concat [all_registers -clock clk -edge_triggered -clock_pins] \
  [get_pins -quiet -of_objects $srams -filter "name == clk"]]
set count [llength $pins]
if {$count == 0} {
  utl::error FLW 80 "No register clock pins found."
}
sta::worst_slack_cmd max
set arrivals {}
foreach pin $pins {
  lappend arrivals [clock_arrival $pin]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
if {$mean <= 0} {
  utl::error FLW 81 "The clock pins have no arrival."
}
set channel [open $out_dir/[expr {$early ? "early/" : ""}]${level}_insertion.txt w]
puts $channel "# Written by flow/partition_insertion.tcl from [expr {$early ? "grt" : "final"}].odb: late clock arrival at SS from the"
puts $channel "# clock pin over $count register and SRAM clock pins, ps."
puts $channel [format "mean %.1f" [expr {$mean * 1e12}]]
puts $channel [format "min %.1f" [expr {[lindex $arrivals 0] * 1e12}]]
puts $channel [format "max %.1f" [expr {[lindex $arrivals end] * 1e12}]]
close $channel
utl::info FLW 82 [format "%s: %d clock pins, mean %.1f ps, from %.1f to %.1f ps" $level $count \
  [expr {$mean * 1e12}] [expr {[lindex $arrivals 0] * 1e12}] [expr {[lindex $arrivals end] * 1e12}]]
