set level $::env(LEVEL)
set database $::env(DATABASE)
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "PLAN FAIL: $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# PLAN FIGURES
# Utilization band: the slices take what the 1.5 outline leaves (about 39%, planned 52%), the scheduler is planned at 58%.
set utilization_band(rf_slice) {30 65}
set utilization_band(rf_sched) {50 66}
set utilization_band(sopris_rf) {0 100}
set chains(rf_slice) 4
set chains(rf_sched) 4
set chains(sopris_rf) 3
set pin_layers(rf_slice) {M4 M5 M6}
set pin_layers(rf_sched) {M4 M5 M6}
set pin_layers(sopris_rf) {M4 M5 M6 M7}
set halo_um 2.0
set channel_um 18.0

# Port name pattern and the edge it must stand on.
set pin_sides(rf_slice) {
  {op_src*} east
  {cmd_*} south
  {wb_*} south
  {clk} south
  {rst_n} south
  {scan_*} south
}
set pin_sides(rf_sched) {
  {instr_*} west
  {wb_*} west
  {csr_*} west
  {clk} west
  {rst_n} west
  {scan_*} west
  {op_*} east
  {cmd_*} north
}
set pin_sides(sopris_rf) {
  {instr_*} west
  {wb_*} west
  {clk} west
  {rst_n} west
  {op_*} east
  {cfg_*} north
  {scan_*\[22\]} north
  {scan_en} west
  {scan_*\[1[6-9]\]} west
  {scan_*\[2[01]\]} west
  {scan_*} east
}

# INSTANCES
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength [$block getInsts]] == 0} {
  fail "no instances in $database"
}

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([microns [$box getDX]] + 2 * $halo_um) * ([microns [$box getDY]] + 2 * $halo_um)}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_band($level) low high
puts [format "utilization %.1f%% of %.0f um2 (band %s to %s%%)" $utilization [expr {$core_area - $macro_area}] $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}
if {$level eq "sopris_rf"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  puts [format "outline %.2f x %.2f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
  if {$ratio < 1.4 || $ratio > 1.6} {
    fail [format "outline ratio %.3f is not about 1.5" $ratio]
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $halo_um]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr intruders
    }
  }
}
puts "cells inside a macro keep-out: $intruders"
if {$intruders > 0} {
  fail "$intruders cells inside the ${halo_um} um keep-out of a macro"
}

# MACRO ORIENTATION
if {$level eq "rf_slice"} {
  if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs, expected 8"
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    set pair {}
    foreach inst $macros {
      if {[regexp "g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.u_sram(\\d)" [$inst getName] -> half]} {
        set pair_inst($half) $inst
        lappend pair $half
      }
    }
    if {[lsort $pair] ne {0 1}} {
      fail "bank $bank has SRAMs {$pair}"
      continue
    }
    # Banks 0 and 2 face each other across the channel. Banks 1 and 3 are stacked columns whose
    # pins face the logic. The south row is flipped, so that its read pins lie next to the row gap.
    set first $pair_inst(0)
    set second $pair_inst(1)
    set expected [dict get {0 {MY R0} 1 {MY R180} 2 {R180 MX} 3 {R0 MX}} $bank]
    if {[list [$first getOrient] [$second getOrient]] ne $expected} {
      fail "bank $bank orientations [$first getOrient] and [$second getOrient], expected $expected"
    }
    if {$bank % 2 == 0} {
      set gap [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      if {$gap < $channel_um - 0.1} {
        fail "bank $bank pin channel is $gap um, narrower than $channel_um"
      }
      if {[[$first getBBox] yMin] != [[$second getBBox] yMin]} {
        fail "bank $bank SRAMs are not in one row"
      }
    } elseif {[[$first getBBox] xMin] != [[$second getBBox] xMin]} {
      fail "bank $bank SRAMs are not in one column"
    }
    foreach inst [list $first $second] {
      set north [expr {[$inst getOrient] in {R0 MY}}]
      set edge [expr {$north ? [[$inst getBBox] yMax] - [$core yMax] : [[$inst getBBox] yMin] - [$core yMin]}]
      if {abs($edge) > [ord::microns_to_dbu 0.1]} {
        fail "[$inst getName] is not flush with the [expr {$north ? "north" : "south"}] core edge"
      }
    }
  }
  # Bank 3 stands east of every other SRAM, beside the operand strip.
  set east_column [ord::microns_to_dbu 1e9]
  foreach inst $macros {
    if {[regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
      set east_column [[$inst getBBox] xMin]
    }
  }
  foreach inst $macros {
    if {![regexp {g_bank\\?\[3\\?\]} [$inst getName]] && [[$inst getBBox] xMax] > $east_column} {
      fail "[$inst getName] stands east of bank 3's column"
    }
  }
}

# PIN SIDES AND LAYERS
set misplaced 0
set checked_pins 0
set supply_layers(rf_slice) {M6}
set supply_layers(rf_sched) {M6}
set supply_layers(sopris_rf) {M9}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set wrong {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch $supply_layers($level) $layer] < 0 && [lsearch $wrong $layer] < 0} {
          lappend wrong $layer
        }
      }
    }
    if {[llength $wrong] > 0} {
      fail "supply pin $name also on $wrong, planned on $supply_layers($level) only"
    }
    continue
  }
  set side ""
  foreach {pattern edge} $pin_sides($level) {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked_pins
      set layer [[$box getTechLayer] getName]
      if {[lsearch $pin_layers($level) $layer] < 0} {
        fail "pin $name on $layer, allowed $pin_layers($level)"
      }
      switch $side {
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        default { set on_edge 1 }
      }
      if {!$on_edge} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "pin $name is not on the $side edge"
        }
      }
    }
  }
}
puts "pins checked: $checked_pins"
if {$checked_pins == 0} {
  fail "no placed pins"
}
if {$misplaced > 0} {
  fail "$misplaced pins off their planned edge"
}

# SCAN CHAINS
# Each scan output is traced back through SI pins, buffers and inverters to a scan input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set length 0
  set reached ""
  set end_flop ""
  set steps 0
  while {$net ne "NULL" && $steps < 200000} {
    incr steps
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set reached [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {$end_flop eq ""} {
        set end_flop [$inst getName]
      }
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$length == 0} {
    continue
  }
  incr chain_count
  incr chained $length
  puts "chain $name: $length flops from $reached"
  if {![string match scan_in* $reached]} {
    fail "chain $name does not start at a scan input"
  }
  if {[string match *sync*meta* $end_flop]} {
    fail "chain $name ends on a synchronizer's first stage"
  }
}
puts "scan flops $scan_flops, chained $chained, chains $chain_count"
if {$chain_count != $chains($level)} {
  fail "$chain_count scan chains, planned $chains($level)"
}
if {$scan_flops == 0 || $chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# POWER LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [expr {$level eq "sopris_rf" ? 9 : 6}]} {
        fail "supply [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

if {$failures > 0} {
  puts "PLAN CHECK FAIL: $failures"
  exit 1
}
puts "PLAN CHECK PASS"
