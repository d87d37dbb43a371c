set band_height [ord::microns_to_dbu 10.0]

# PORT NETS
# A port net that feeds a single port buffer is followed to the buffer's output.
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_output_pin {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match output* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

proc is_free_output {pin} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# CHAIN PORTS
# The chains take the scan ports that the RTL leaves unused, in bit order.
set free_inputs {}
foreach port [get_port_names "scan_in*"] {
  if {[load_count [scan_input_net $port]] == 0} {
    lappend free_inputs $port
  }
}
set free_outputs {}
foreach port [get_port_names "scan_out*"] {
  if {[is_free_output [scan_output_pin $port]]} {
    lappend free_outputs $port
  }
}

# FLOPS BY CHAIN
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {$level eq "sopris_rf"} {
  set cfg_flops {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    lappend cfg_flops [sta::sta_to_db_inst $cell]
  }
  set core_flops {}
  foreach inst $scan_flops {
    if {[lsearch -exact $cfg_flops $inst] < 0} {
      lappend core_flops $inst
    }
  }
  set chain_groups [list [list $core_flops 2] [list $cfg_flops 1]]
} else {
  set chain_groups [list [list $scan_flops 4]]
}

# CLOCK DOMAINS
# A flop's clock net before the tree is built names its clock gate, or the root. The chains
# keep the flops of one gate together, because a shift path between two gated branches carries
# their skew, which gave -48 ps of hold at the fast corner where location alone set the order.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# SRAM COLUMNS
# A chain that runs across the whole slice in every band crossed its SRAM columns about 160
# times, on the tracks that the buses need there (runs/route-04-slice-columns.rst). Domains are
# therefore taken region by region, the regions being the spaces between SRAM columns.
set column_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc column_index {x} {
  set index 0
  foreach centre $::column_centres {
    if {$x > $centre} {
      incr index
    }
  }
  return $index
}

# The region of the scan ports comes first and the farthest last, so that a chain leaves and
# returns beside its ports. Ending in the bank channel, three chains missed their scan outputs'
# setup by up to 151 ps after global route.
set port_column [column_index [[[$block findBTerm [lindex $free_inputs 0]] getBBox] xMin]]

proc region_of {x} {
  set index [column_index $x]
  return [expr {2 * abs($index - $::port_column) + ($index > $::port_column)}]
}

# ORDER BY DOMAIN AND LOCATION
# Domains are taken by region, and within a region by the 10 um band of their centre from south
# to north. Within a domain flops are taken region by region, and within a region in 10 um
# bands, alternately east and west. Each chain takes every count-th flop of its group, and runs
# north on every other one and back south on the rest, so that it begins and ends beside the scan
# ports. A chain that ended at the far edge put 400 um of wire ahead of its scan output.
set chains {}
foreach group $chain_groups {
  lassign $group flops count
  array unset domain_x
  array unset domain_y
  array unset domain_count
  foreach inst $flops {
    set domain [clock_domain $inst]
    lassign [$inst getLocation] x y
    if {![info exists domain_count($domain)]} {
      set domain_x($domain) 0
      set domain_y($domain) 0
      set domain_count($domain) 0
    }
    incr domain_x($domain) $x
    incr domain_y($domain) $y
    incr domain_count($domain)
  }
  set domain_keys {}
  foreach domain [array names domain_count] {
    set band [expr {$domain_y($domain) / $domain_count($domain) / $band_height}]
    set x [expr {$domain_x($domain) / $domain_count($domain)}]
    lappend domain_keys [list [region_of $x] $band [expr {$band % 2 ? -$x : $x}] $domain]
  }
  set rank 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $domain_keys]]] {
    set domain_rank([lindex $entry 3]) $rank
    incr rank
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $domain_rank([clock_domain $inst]) [region_of $x] $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend ordered [lindex $entry 4]
  }
  utl::info FLW 5 "[llength $flops] flops in [array size domain_count] clock domains."
  for {set i 0} {$i < $count} {incr i} {
    set members {}
    for {set k $i} {$k < [llength $ordered]} {incr k $count} {
      lappend members [lindex $ordered $k]
    }
    set north {}
    set south {}
    foreach {up down} $members {
      lappend north $up
      if {$down ne ""} {
        lappend south $down
      }
    }
    lappend chains [concat $north [lreverse $south]]
  }
}

# STITCHING
if {[llength $chains] > [llength $free_inputs] || [llength $chains] > [llength $free_outputs]} {
  utl::error FLW 3 "[llength $chains] chains but only [llength $free_inputs] scan inputs and [llength $free_outputs] scan outputs are free"
}
set enable_net [scan_input_net scan_en]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable_net
}
foreach chain $chains input $free_inputs output $free_outputs {
  if {$chain eq ""} {
    continue
  }
  # The chain must not end on the first stage of a synchronizer: the last flop that is not one
  # moves to the end.
  set keep [llength $chain]
  while {$keep > 0 && [regexp {(^|\.)meta(\$[^.]*)?$} [[lindex $chain [expr {$keep - 1}]] getName]]} {
    incr keep -1
  }
  if {$keep == 0} {
    utl::error FLW 125 "Chain $input to $output holds synchronizer first stages only."
  }
  if {$keep < [llength $chain]} {
    set last [lindex $chain [expr {$keep - 1}]]
    set chain [concat [lreplace $chain [expr {$keep - 1}] [expr {$keep - 1}]] [list $last]]
    utl::info FLW 126 "Chain $input to $output: [$last getName] moved to the end, ahead of the scan output."
  }
  set previous_net [scan_input_net $input]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  set end_pin [scan_output_pin $output]
  $end_pin disconnect
  $end_pin connect $previous_net
  utl::info FLW 4 "Chain $input to $output: [llength $chain] flops."
}
