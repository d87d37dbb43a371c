source flow/setup.tcl

read_db $out_dir/place.odb
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set unconstrained_report [utl::teeStringEnd]
set unconstrained [regexp -all -line {^\S+\s+\S+\s+\S+\s+\S+\s+\(unconstrained\)} $unconstrained_report]
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[string trim $setup_report] ne "" || $unconstrained > 0} {
  utl::warn FLW 10 "Unconstrained endpoints or clocking problems in check_setup."
  incr failures
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::warn FLW 11 "Macro [$inst getName] is not fixed."
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 12 "Macro [$inst getName] lies outside the core."
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    utl::warn FLW 13 "Macro [$inst getName] is off the manufacturing grid."
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::warn FLW 14 "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
      incr failures
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 15 "check_placement: $message"
  incr failures
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::warn FLW 16 "$unconnected supply pins are not connected."
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 17 "check_power_grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 19 "$failures placement checks failed."
}
utl::info FLW 18 "Placement checks passed."
