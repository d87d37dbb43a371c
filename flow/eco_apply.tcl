source flow/setup.tcl

# ECO APPLICATION
# The swaps that flow/eco.tcl chose are made on a fresh copy of the routed database, and those
# of flow/eco_setup.tcl on a fresh copy of the ECO's database (ECO_SOURCE, ECO_SWAPS). The
# extraction in that session drops the router's patch wires from its database, and a GDS written
# from it lacked six M2 patches of the scheduler's database (sign-off lvs, gds/wires).
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route.odb"}]
set swaps_file [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "eco_swaps.txt"}]
read_db $out_dir/$source
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $out_dir/$swaps_file]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set new_master [$db findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 42 "ECO: $name or $master is not in the database."
  }
  # A clock cell is dont_touch; the capture clock round swaps some, so the flag is lifted for the
  # swap alone (flow/eco_swap.tcl, CAPTURE CLOCKS).
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $new_master]} {
    utl::error FLW 43 "ECO: $name could not take $master."
  }
  $inst setDoNotTouch $dont_touch
  incr count
}
close $channel
utl::info FLW 44 "ECO: $count flavor swaps made on the routed database."
global_connect
write_db $out_dir/eco.odb
