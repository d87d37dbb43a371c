source flow/setup.tcl

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl

# EMPTY FLOORPLAN
# Only the SRAMs, taps, pins and power grid stay. The buses are then drawn as fixed cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

# GEOMETRY
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu $macro_halo]
set sram_east 0
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram(\d)} [$inst getName] -> bank half
  set sram($bank,$half) $inst
  set box [$inst getBBox]
  set sram_east [expr {max($sram_east, [$box xMax])}]
  if {$bank < 2} {
    set band_north [expr {min($band_north, [$box yMin] - $halo)}]
  } else {
    set band_south [expr {max($band_south, [$box yMax] + $halo)}]
  }
}
set east_west [expr {$sram_east + 2 * $halo}]
set east_east [expr {[$core xMax] - $halo}]

# Places a fixed model cell on the row and site grid.
proc place_model {name master_name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [expr {max(0, ($y - [$core yMin]) / $::row_height)}]
  set site [expr {max(0, ($x - [$core xMin]) / $::site_width)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {[$core xMin] + $site * $::site_width}] [expr {[$core yMin] + $row * $::row_height}]
  $inst setPlacementStatus FIRM
  return $inst
}

proc connect_model {net_name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
}

# BANK READ SELECT AND WRITE STAGING
# Each bank's cells fill its channel in columns, each cell level with its own SRAM pins.
set bits 256
for {set bank 0} {$bank < 4} {incr bank} {
  set west_box [$sram($bank,0) getBBox]
  set east_box [$sram($bank,1) getBBox]
  set channel_west [expr {[$west_box xMax] + $halo}]
  set channel_east [expr {[$east_box xMin] - $halo}]
  set column_step [expr {($channel_east - $channel_west) / 4}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set read_pin [[$sram($bank,0) findITerm "rd_out\[$bit\]"] getBBox]
    set write_pin [[$sram($bank,0) findITerm "wd_in\[$bit\]"] getBBox]
    set column [expr {$bit % 2}]
    set select($bank,$bit) [place_model select_${bank}_$bit NAND2x1_ASAP7_75t_L \
      [expr {$channel_west + $column * $column_step}] [$read_pin yMin]]
    set stage($bank,$bit) [place_model stage_${bank}_$bit NAND2x1_ASAP7_75t_L \
      [expr {$channel_west + (2 + $column) * $column_step}] [$write_pin yMin]]
    connect_model sram_read_${bank}_$bit [$sram($bank,0) findITerm "rd_out\[$bit\]"] \
      [list [$select($bank,$bit) findITerm A]]
    connect_model sram_read_high_${bank}_$bit [$sram($bank,1) findITerm "rd_out\[$bit\]"] \
      [list [$select($bank,$bit) findITerm B]]
    connect_model stage_${bank}_$bit [$stage($bank,$bit) findITerm Y] \
      [list [$sram($bank,0) findITerm "wd_in\[$bit\]"] [$sram($bank,1) findITerm "wd_in\[$bit\]"]]
  }
}

# READ BUSES
# The three bus selects of a bit sit in the band between the SRAM rows, and each bus ends in the east part.
set band_rows [expr {max(1, ($band_north - $band_south) / $row_height)}]
set band_columns [expr {int(ceil(3.0 * $bits / $band_rows))}]
set band_step [expr {($sram_east - [$core xMin]) / $band_columns}]
set east_columns 8
set east_step [expr {($east_east - $east_west) / $east_columns}]
set east_rows [expr {([$core dy] - 2 * $halo) / $row_height}]
set index 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set lane_y [expr {[$core yMax] - $halo - ($bit * $east_rows / $bits) * $row_height}]
  for {set bus 0} {$bus < 3} {incr bus} {
    set mux [place_model bus_${bus}_$bit AND4x1_ASAP7_75t_L \
      [expr {[$core xMin] + ($index / $band_rows) * $band_step}] \
      [expr {$band_south + ($index % $band_rows) * $row_height}]]
    incr index
    set sink [place_model bus_sink_${bus}_$bit BUFx2_ASAP7_75t_L \
      [expr {$east_west + (($bit + $bus) % $east_columns) * $east_step}] $lane_y]
    connect_model bus_${bus}_$bit [$mux findITerm Y] [list [$sink findITerm A]]
  }
  foreach bank {0 1 2 3} pin {A B C D} {
    set bank_loads [list [$stage($bank,$bit) findITerm B]]
    for {set bus 0} {$bus < 3} {incr bus} {
      lappend bank_loads [[$block findInst bus_${bus}_$bit] findITerm $pin]
    }
    connect_model select_${bank}_$bit [$select($bank,$bit) findITerm Y] $bank_loads
  }

  # EVICTION BUS
  set source [place_model evict_$bit BUFx2_ASAP7_75t_L \
    [expr {$east_west + (($bit + 3) % $east_columns) * $east_step}] $lane_y]
  set evict_loads {}
  foreach bank {0 1 2 3} {
    lappend evict_loads [$stage($bank,$bit) findITerm A]
  }
  connect_model evict_$bit [$source findITerm Y] $evict_loads
}

# WRITEBACK DATA
foreach port [concat [get_port_names "wb_data*"] [get_port_names "wb_mask*"]] {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set sink [place_model wb_sink_$port BUFx2_ASAP7_75t_L [$pin_box xMin] [expr {[$core yMin] + 20 * $row_height}]]
  [$sink findITerm A] connect [$bterm getNet]
}
global_connect

# CROSSING COUNT
set crossing_x [[$sram(1,1) getBBox] xMin]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $crossing_x} {
      set west 1
    } elseif {$x > $sram_east} {
      set east 1
    }
  }
  incr crossing [expr {$west && $east}]
}
utl::info FLW 20 "$crossing nets cross the eastern SRAM column."

# GLOBAL ROUTE
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_iterations 20 -congestion_report_file $out_dir/busroute_congestion.rpt
write_db $out_dir/busroute.odb
