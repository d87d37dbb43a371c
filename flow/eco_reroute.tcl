source flow/setup.tcl

# ECO REROUTE
# The nets that the detailed router left with a violation lose their wires and are routed again,
# globally and in detail, while every other wire stays. On the tenth pass's top (build/t22) all 25
# violations lay on 11 nets from a partition's east pins to the port buffers in the east strip,
# 1.0 to 1.5 um inside the partition, where its global route had taken them: the gcell of such a
# pin lies inside the partition, and its edge at the boundary has no M4 capacity, so the global
# route went two gcells west on M6 inside the partition to reach M7 beside the 1.2 um band
# (flow/global_route.tcl). Here the band at each partition's east edge is widened to 3.0 um,
# five gcells, so that the shortest way out of the pin's gcell is east again, the way the
# detailed router takes for the partitions' other east pins.
read_db $out_dir/eco.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# NETS
# The nets that the router's last report names, those that the hold ECO cut or placed a buffer
# beside (eco_hold_nets.txt), those that the last attempt left unrouted (eco_reroute_nets.txt),
# and those of pins that an earlier attempt of this step found without access point
# (eco_reroute_pins.txt); flow/eco.tcl writes the last two. Every violation must name
# its sources, and every signal net that it names must be in the database.
# An attempt that continues on the last one's database reads that attempt's report.
# A further attempt after a reroute that ended with violations names that reroute's report in
# ECO_REROUTE_REPORT (flow/eco.tcl).
set report $out_dir/route_drc.rpt
if {[file exists $out_dir/eco_reroute_nets.txt]} {
  set report $out_dir/eco_reroute_drc.rpt
}
if {[info exists ::env(ECO_REROUTE_REPORT)]} {
  set report $::env(ECO_REROUTE_REPORT)
}
if {![file exists $report]} {
  utl::error FLW 100 "ECO reroute: the router's report $report is missing."
}
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type:} $text]
set sources [regexp -all -inline {\n\s*srcs:([^\n]*)} $text]
if {[llength $sources] != 2 * $violations} {
  utl::error FLW 101 "ECO reroute: $violations violations in $report, [expr {[llength $sources] / 2}] with sources."
}
proc find_net {name origin} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 102 "ECO reroute: net $name of $origin is not in the database."
  }
  return $net
}
set nets [dict create]
foreach {match line} $sources {
  foreach source [split [string trim $line]] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    if {$name in {VDD VSS}} {
      continue
    }
    set net [find_net $name $report]
    dict set nets [$net getName] $net
  }
}
set report_nets [dict size $nets]
set hold_nets 0
if {[file exists $out_dir/eco_hold_nets.txt]} {
  set channel [open $out_dir/eco_hold_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set net [find_net $name eco_hold_nets.txt]
    dict set nets [$net getName] $net
    incr hold_nets
  }
  close $channel
}
set unrouted_nets 0
if {[file exists $out_dir/eco_reroute_nets.txt]} {
  set channel [open $out_dir/eco_reroute_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set net [find_net $name eco_reroute_nets.txt]
    dict set nets [$net getName] $net
    incr unrouted_nets
  }
  close $channel
}
set pin_nets 0
if {[file exists $out_dir/eco_reroute_pins.txt]} {
  set channel [open $out_dir/eco_reroute_pins.txt]
  foreach pin_name [split [string trim [read $channel]] \n] {
    # The router names the pin as the database does, with its brackets escaped.
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 108 "ECO reroute: the cell of $pin_name is not in the database."
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      incr pin_nets
    }
  }
  close $channel
}
utl::info FLW 103 "ECO reroute: $violations violations in [file tail $report] on $report_nets signal nets,\
  $hold_nets nets of the hold ECO, $unrouted_nets left unrouted by the last attempt, $pin_nets of pins\
  without access point: [dict size $nets] nets."
if {[dict size $nets] == 0} {
  exit
}

# EAST BANDS
if {$level eq "sopris_rf"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set band [ord::microns_to_dbu 3.0]
  set bands 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {rf_slice rf_sched}} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]
    incr bands
  }
  if {$bands != 5} {
    utl::error FLW 104 "ECO reroute: $bands east bands made, 5 expected."
  }
}

# SRAM EDGE BANDS
if {$level eq "rf_slice"} {
  source flow/sram_bands.tcl
  sram_edge_bands 8
}

# GLOBAL ROUTE
# As in the global route stage, the partitions and SRAMs are counted as cells, so that M7 over
# them stays open (flow/global_route.tcl, BLOCKS AS CELLS).
proc set_block_masters_type {type} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in {rf_slice rf_sched fakeram7_64x256}} {
        $master setType $type
      }
    }
  }
}
set top_layer [expr {$level eq "sopris_rf" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_block_masters_type CORE
global_route -start_incremental
# A net that has no wire, such as a new cell's, keeps the guides that the hold ECO's update gave
# it (flow/eco_hold.tcl); the update here does not route nets made in an earlier session.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set failed [catch {global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/eco_reroute_congestion.rpt} message]
set_block_masters_type BLOCK
if {$failed} {
  utl::error FLW 105 "ECO reroute: global route failed: $message"
}

# DETAILED ROUTE
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $out_dir/eco_reroute_drc.rpt -droute_end_iter $end_iteration -verbose 1
# A signal net with two or more pins and no wire is named, and the database is kept for a look.
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  set channel [open $out_dir/eco_unrouted_nets.txt w]
  puts $channel [join $unrouted \n]
  close $channel
  write_db $out_dir/eco_unrouted.odb
  utl::error FLW 106 "ECO reroute: [llength $unrouted] nets are not routed: [lrange $unrouted 0 19]"
}
write_db $out_dir/eco.odb
