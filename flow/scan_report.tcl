set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]

set problems {}

proc problem {message} {
  global problems
  lappend problems $message
  puts "scan: $message"
}

# Names are written as the netlist spells them, without the database's escapes.
proc plain_name {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[plain_name [[$iterm getMTerm] getName]]"
}

# NEXT STAGE
# Collects what a net feeds on the scan path: SI pins, a partition's scan input or a scan
# output port, seen through any buffers and inverters. A buffer tree that ends only in
# functional logic adds nothing.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list pin $iterm $inversions]
      }
    } elseif {[string match SDF* $master_name]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB)} $master_name] || [regexp {^(INV|CKINV)} $master_name]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        set step [regexp {^(INV|CKINV)} $master_name]
        lappend found {*}[scan_loads $output_net [expr {$inversions + $step}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# CHAIN STARTS
# A chain starts at a scan input port. At the top, the stretch behind a partition's scan
# output also starts here, and the stretch ahead of its scan input ends there, so that the
# partition's own report fills the gap.
set starts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend starts [list [$bterm getName] [$bterm getNet]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_out* [[$iterm getMTerm] getName]]} {
      lappend starts [list [pin_name $iterm] [$iterm getNet]]
    }
  }
}
set starts [lsort -dictionary -index 0 $starts]
if {[llength $starts] == 0} {
  problem "no scan input port in $level"
}

# TRACE
set lines {}
set chain_lines {}
set chained 0
foreach start $starts {
  lassign $start start_name net
  set position 0
  set end_name ""
  set last $start_name
  while {1} {
    set loads {}
    if {$net ne "NULL"} {
      set loads [scan_loads $net 0]
    }
    if {[llength $loads] == 0} {
      problem "chain from $start_name stops after $last and reaches no scan output"
      break
    }
    if {[llength $loads] > 1} {
      problem "chain from $start_name forks after $last into [llength $loads] scan paths"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    if {$inversions % 2} {
      lappend lines "invert $start_name [expr {$position + 1}]"
    }
    if {$kind eq "port"} {
      set end_name [$object getName]
      break
    }
    if {$kind eq "pin"} {
      set end_name [pin_name $object]
      break
    }
    set name [$object getName]
    if {[info exists chain_of($name)]} {
      problem "flop [plain_name $name] is on the chain from $chain_of($name) and again on the chain from $start_name"
      break
    }
    set chain_of($name) $start_name
    incr position
    incr chained
    lappend lines "$start_name $position [plain_name $name] [[$object getMaster] getName]"
    set last [plain_name $name]
    set net [[$object findITerm QN] getNet]
  }
  # A synchronizer's first stage may go metastable, so no chain ends on one.
  if {$end_name ne "" && $position > 0 && [regexp {(^|\.)meta(\$[^.]*)?$} $last]} {
    problem "chain from $start_name ends on the synchronizer first stage $last"
  }
  if {$end_name ne ""} {
    lappend chain_lines "chain $start_name $end_name $position"
    utl::info FLW 60 "Chain $start_name to $end_name: $position flops."
  }
}

# UNCHAINED FLOPS
set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![info exists chain_of([$inst getName])]} {
    incr unchained
    if {$unchained <= 10} {
      problem "flop [plain_name [$inst getName]] is on no chain"
    }
  }
}
if {$unchained > 10} {
  problem "[expr {$unchained - 10}] more flops are on no chain"
}
utl::info FLW 61 "$scan_flops scan flops, $chained on [llength $chain_lines] chains."

# REPORT
set channel [open $::env(REPORT) w]
foreach line [concat $lines $chain_lines] {
  puts $channel $line
}
close $channel

if {[llength $problems] > 0} {
  file rename -force $::env(REPORT) $::env(REPORT).bad
  utl::error FLW 62 "[llength $problems] scan chain faults in $level, report moved to $::env(REPORT).bad"
}
