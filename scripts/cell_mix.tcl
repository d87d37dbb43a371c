set slvt_limit $::env(SLVT_LIMIT_PCT)
set hold_limit $::env(HOLD_AREA_LIMIT_PCT)

# Physical cells are left out of both counts, as in the placement figures.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {FILLER* DECAP* TAPCELL*}

# repair_timing -hold names its buffers hold1, hold2 and so on.
set hold_pattern {hold[0-9]*}

proc count_cells {block} {
  global physical_types physical_names hold_pattern
  set counts [dict create cells 0 slvt 0 area 0.0 hold_cells 0 hold_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in $physical_types} {
      continue
    }
    set physical 0
    foreach pattern $physical_names {
      if {[string match $pattern $name]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match $hold_pattern [$inst getName]]} {
      dict incr counts hold_cells
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
  }
  return $counts
}

# DATABASES
# The top is read as the design. Each partition is read into a database of its own and counted
# once for every instance of it in the top.
foreach database [concat $::env(TOP_DATABASE) [dict values $::env(PARTITION_DATABASES)]] {
  if {![file readable $database]} {
    error "$database is missing"
  }
}
read_db $::env(TOP_DATABASE)
set top_block [ord::get_db_block]
set levels [list [$top_block getName] $top_block 1]
foreach {partition database} $::env(PARTITION_DATABASES) {
  set copies 0
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      incr copies
    }
  }
  if {$copies == 0} {
    error "[$top_block getName] has no instance of $partition"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  lappend levels $partition [[$db getChip] getBlock] $copies
}

# COUNTS
set total [dict create cells 0 slvt 0 area 0.0 hold_cells 0 hold_area 0.0]
puts [format "%-10s %6s %8s %6s %7s %11s %10s %6s %11s" \
  level copies cells slvt slvt_pct area_um2 hold_cells hold hold_pct]
foreach {level block copies} $levels {
  set counts [count_cells $block]
  if {[dict get $counts cells] == 0} {
    error "$level has no standard cells"
  }
  puts [format "%-10s %6d %8d %6d %7.2f %11.1f %10d %6.1f %11.2f" $level $copies \
    [dict get $counts cells] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
    [dict get $counts area] [dict get $counts hold_cells] [dict get $counts hold_area] \
    [expr {100.0 * [dict get $counts hold_area] / [dict get $counts area]}]]
  dict for {key value} $counts {
    dict set total $key [expr {[dict get $total $key] + $copies * $value}]
  }
}

# TARGETS
set slvt_pct [expr {100.0 * [dict get $total slvt] / [dict get $total cells]}]
set hold_pct [expr {100.0 * [dict get $total hold_area] / [dict get $total area]}]
puts [format "block: %d cells, %d SLVT, %.1f um2, %d hold buffers of %.1f um2" \
  [dict get $total cells] [dict get $total slvt] [dict get $total area] \
  [dict get $total hold_cells] [dict get $total hold_area]]
set failures {}
# The SLVT share may reach its limit, the hold buffer area must stay under its own.
foreach {target value limit met} [list "SLVT share" $slvt_pct $slvt_limit [expr {$slvt_pct <= $slvt_limit}] \
    "hold buffer area" $hold_pct $hold_limit [expr {$hold_pct < $hold_limit}]] {
  set verdict [expr {$met ? "PASS" : "FAIL"}]
  puts [format "%s %.2f%%, limit %s%%: %s" $target $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s %.2f%% over %s%%" $target $value $limit]
  }
}

if {[llength $failures] > 0} {
  puts "CELL MIX FAIL: [join $failures {, }]"
  exit 1
}
puts "CELL MIX PASS"
