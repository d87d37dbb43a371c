# OUTLINE
initialize_floorplan -die_area "0 0 $top_width $top_height" \
  -core_area "0 $slice_margin $top_width [expr {$top_height - $slice_margin}]" -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# From north to south: slice 0, slice 1, scheduler, slice 2 and slice 3. Slices 2 and 3 are
# mirrored so that every command edge faces the scheduler. The northern slices are stacked
# down from the north edge, the southern ones up from the south edge, and the scheduler sits
# midway. A mirrored slice sits half an M4 pitch off the grid, which puts its M4 pins on the
# top's tracks.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "rf_slice"} {
    regexp {u_slice(\d)} [$inst getName] -> index
    set slice($index) $inst
  } elseif {$master_name eq "rf_sched"} {
    set sched $inst
  }
}
set core_top [expr {$top_height - $slice_margin}]
set slice0_y [snap_down [expr {$core_top - $slice_height}] 0.192]
set slice1_y [snap_down [expr {$slice0_y - $partition_channel - $slice_height}] 0.192]
set slice3_y [expr {[snap_up $slice_margin 0.192] + 0.024}]
set slice2_y [expr {[snap_up [expr {$slice3_y + $slice_height + $partition_channel}] 0.192] + 0.024}]
set sched_y [snap_down [expr {($slice1_y + $slice2_y + $slice_height - $sched_height) / 2}] 0.192]
place_macro -macro_name [$slice(0) getName] -location [list $partition_x $slice0_y] -orientation R0
place_macro -macro_name [$slice(1) getName] -location [list $partition_x $slice1_y] -orientation R0
place_macro -macro_name [$sched getName] -location [list $partition_x $sched_y] -orientation R0
place_macro -macro_name [$slice(2) getName] -location [list $partition_x $slice2_y] -orientation MX
place_macro -macro_name [$slice(3) getName] -location [list $partition_x $slice3_y] -orientation MX

# OPERAND PINS
# Each operand port is level with the slice pin that drives it.
foreach index {0 1 2 3} {
  foreach iterm [$slice($index) getITerms] {
    if {![string match op_src* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$iterm getBBox]
      set y_center [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin_row [list [$bterm getName]] M4 east $y_center 0
    }
  }
}

# SCHEDULER PORTS
set sched_box [$sched getBBox]
set sched_top [ord::dbu_to_microns [$sched_box yMax]]
set sched_bottom [ord::dbu_to_microns [$sched_box yMin]]
set east_pins [concat op_valid [get_port_names "op_tag*"]]
set east_length [expr {[llength $east_pins] * 0.096}]
place_pin_row $east_pins M4 east [expr {($sched_top + $sched_bottom + $east_length) / 2}] -0.096

# The scheduler's scan chains, the top's two core chains and the scan enable enter here too,
# beside the scheduler's own scan pins at its west edge.
set west_scan_pins [list scan_en]
foreach chain {16 17 18 19 20 21} {
  lappend west_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pins [concat clk rst_n instr_valid instr_ready [get_port_names "instr_data*"] \
  wb_valid [get_port_names "wb_warp*"] [get_port_names "wb_reg*"] $west_scan_pins]
set west_length [expr {[llength $west_pins] * 0.096}]
place_pin_row $west_pins M4 west [expr {($sched_top + $sched_bottom + $west_length) / 2}] -0.096

# WRITEBACK DATA
# The data and mask of each slice enter beside it, lane 0 first from the north as on the slice.
# Slice 0's pins stop below the control port region in the north-west corner: spread over the
# corner too, their input stage crowded the region's edge, where the first pass left 1,600 of
# its 4,766 router violations.
set control_height 24.0
foreach index {0 1 2 3} {
  set pins {}
  for {set lane [expr {8 * $index}]} {$lane < 8 * ($index + 1)} {incr lane} {
    lappend pins "wb_mask\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend pins "wb_data\[$bit\]"
    }
  }
  set box [$slice($index) getBBox]
  set slice_top [ord::dbu_to_microns [$box yMax]]
  set slice_bottom [ord::dbu_to_microns [$box yMin]]
  if {$index == 0} {
    set slice_top [expr {$core_top - $control_height - 2.0}]
  }
  set pitch [expr {($slice_top - $slice_bottom) / [llength $pins]}]
  if {$index < 2} {
    place_pin_row $pins M4 west [expr {$slice_top - $pitch / 2}] -$pitch
  } else {
    place_pin_row $pins M4 west [expr {$slice_bottom + $pitch / 2}] $pitch
  }
}

# CONTROL PORT
# The control port's scan chain enters beside it. Its 75 pins stay over the west strip: 47 on M5
# at every fourth track (0.192 um, as far as x = 9.8 um), and the other 28 on M7 at every second
# track between the strip's two pairs of M7 supply straps. All on M5 at 0.192 um they ran to
# x = 16.2 um, over slice 0, whose north edge is 0.6 um below them, and build/t11 left 171 of its
# 441 router violations as shorts with slice 0 near its west edge, most on the control port's
# nets; all on M5 at every other track, within the strip, the global route's demand rose from
# 736,628 to 824,403 (build/t16 against build/t13).
set control_pins [concat cfg_clk cfg_rst_n cfg_req cfg_write [get_port_names "cfg_addr*"] \
  [get_port_names "cfg_wdata*"] cfg_ack [get_port_names "cfg_rdata*"] "scan_in\[22\]" "scan_out\[22\]"]
place_pin_row [lrange $control_pins 0 46] M5 north 1.0 0.192
place_pin_row [lrange $control_pins 47 end] M7 north 2.24 0.128

# SLICE SCAN PORTS
# Each slice's four chains enter on the east edge beside the slice's command edge, where its own
# scan pins are, below the operand pins. Ports on the south edge put 466 um of wire ahead of
# slice 0 (setup -705 ps in the first pass).
foreach index {0 1 2 3} {
  set pins {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * ($index + 1)} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set box [$slice($index) getBBox]
  if {$index < 2} {
    place_pin_row $pins M4 east [expr {[ord::dbu_to_microns [$box yMin]] + 2.0}] 0.192
  } else {
    place_pin_row $pins M4 east [expr {[ord::dbu_to_microns [$box yMax]] - 2.0}] -0.192
  }
}

# CONTROL PORT REGION
# The control port, the bridge and the cfg_clk reset synchronizer are kept in the north-west corner
# of the west strip, beside the cfg_ pins, so that the bounded crossings between the clocks stay short.
set control_region [odb::dbRegion_create $block control]
$control_region setRegionType INCLUSIVE
odb::dbBox_create $control_region 0 [ord::microns_to_dbu [expr {$core_top - $control_height}]] \
  [ord::microns_to_dbu [expr {$partition_x - $macro_halo}]] [ord::microns_to_dbu $core_top]
set control_group [odb::dbGroup_create $control_region control]
foreach inst [$block getInsts] {
  if {[regexp {^u_(cfg_port|cfg_bridge|reset\.u_cfg_sync)\.} [$inst getName]]} {
    $control_group addInst $inst
  }
}
