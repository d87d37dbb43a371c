# OUTLINE
# Rails on the edge of the die lose their vias (PDN-0195), so the core is inset to the north and south.
initialize_floorplan -die_area "0 0 $slice_width $slice_height" \
  -core_area "0 $slice_margin $slice_width [expr {$slice_height - $slice_margin}]" -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
# Each SRAM stands on a multiple of the M4 pitch so that its pins are on tracks. Banks 0 and 2 are
# the north and south rows of the western pair; u_sram0 is mirrored so that its pins face those of
# u_sram1 across the channel, which holds the banks' read select and write staging. Banks 1 and 3
# each take one column, u_sram0 north and u_sram1 south, with their pins on the logic: bank 1 east
# of the pair, bank 3 west of the operand strip. The south row is flipped north to south, so that
# the read data pins of every SRAM lie next to the row gap rather than on the slice's edge (the
# read pins are the bottom 12 um of the pin edge; runs/busroute-01-empty-slice.rst).
set north_y [snap_down [expr {$slice_height - $slice_margin - $sram_height}] 0.048]
set south_y [snap_up $slice_margin 0.048]
set east_column_x [snap_down [expr {$slice_width - $operand_strip - $sram_width}] 0.054]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram(\d)} $name -> bank half
  switch $bank {
    0 - 2 {
      set x [expr {$half == 0 ? 0.0 : $sram_width + $channel_width}]
      set y [expr {$bank == 0 ? $north_y : $south_y}]
      set pins_east [expr {$half == 0}]
    }
    1 {
      set x [expr {$pair_width + $column_gap}]
      set y [expr {$half == 0 ? $north_y : $south_y}]
      set pins_east 1
    }
    3 {
      set x $east_column_x
      set y [expr {$half == 0 ? $north_y : $south_y}]
      set pins_east 0
    }
  }
  if {$y == $north_y} {
    set orientation [expr {$pins_east ? "MY" : "R0"}]
  } else {
    set orientation [expr {$pins_east ? "R180" : "MX"}]
  }
  place_macro -macro_name $name -location [list [snap_down $x 0.054] $y] -orientation $orientation
}

# WESTERN BANKS
# The cells of banks 0 and 2 are held in the channel between their SRAMs, each bank in the half
# of its own row: their registers and clock gates, the read selects on the SRAMs' read pins, the
# write staging's input selects and the inverters from the staging registers to the SRAMs' write
# pins. Left free, the placer put 141 staging registers east of the pair, and with only the
# registers held it put their selects and inverters there, so that the SRAM pin nets crossed bank
# 1's column as well. Held in one region for both banks, the cells of the two rows mixed over the
# channel's height, and their wires overflowed it north to south (runs/route-04-slice-columns.rst).
set block [ord::get_db_block]
set channel_x0 [ord::microns_to_dbu [expr {$sram_width + $macro_halo}]]
set channel_x1 [ord::microns_to_dbu [expr {$sram_width + $channel_width - $macro_halo}]]
set row_split [ord::microns_to_dbu [expr {($south_y + $sram_height + $north_y) / 2}]]

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$inst getGroup] eq "NULL"}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Gates behind an input pin, as long as each drives at most two loads, so that nets shared with
# other banks stay out.
proc hold_fanin {group iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [load_count $net] > 2} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_logic [$driver getInst]]} {
    return
  }
  $group addInst [$driver getInst]
  foreach input [[$driver getInst] getITerms] {
    if {[$input getIoType] eq "INPUT"} {
      hold_fanin $group $input [expr {$depth - 1}]
    }
  }
}

# Gates ahead of an output pin, up to the next register or SRAM.
proc hold_fanout {group iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL"} {
    return
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT" || ![is_logic [$load getInst]]} {
      continue
    }
    $group addInst [$load getInst]
    foreach output [[$load getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        hold_fanout $group $output [expr {$depth - 1}]
      }
    }
  }
}

foreach bank {0 2} {
  set region [odb::dbRegion_create $block bank_$bank]
  $region setRegionType INCLUSIVE
  if {$bank == 0} {
    odb::dbBox_create $region $channel_x0 $row_split $channel_x1 [ord::microns_to_dbu [expr {$slice_height - $slice_margin}]]
  } else {
    odb::dbBox_create $region $channel_x0 [ord::microns_to_dbu $slice_margin] $channel_x1 $row_split
  }
  set group [odb::dbGroup_create $region bank_$bank]
  foreach inst [$block getInsts] {
    if {![regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\." [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
          hold_fanout $group $iterm 1
        }
      }
      continue
    }
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    if {[string match *lane_q* [$inst getName]]} {
      hold_fanin $group [$inst findITerm D] 3
      hold_fanout $group [$inst findITerm QN] 2
    }
  }
  utl::info FLW 71 "[llength [$group getInsts]] cells of bank $bank held in its half of the channel."
}

# OPERAND PINS
# The operands use M4 alone, because a mirrored copy can put only one of M4 and M6 on the top's tracks.
set operand_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach source {0 1 2} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend operand_pins "op_src${source}\[$bit\]"
    }
  }
}
set column_length [expr {[llength $operand_pins] * 0.096}]
place_pin_row $operand_pins M4 east [expr {($slice_height + $column_length) / 2}] -0.096

# COMMAND EDGE
# The command bundle, the clock and the reset come first, from the west end of the logic; the
# writeback bus follows, and the scan pins close the row at its east end, nearest the top's scan
# ports on the east edge.
set command_pins [concat [get_port_names "cmd_*"] clk rst_n]
place_pin_row $command_pins M5 south $command_start 0.192

set writeback_pins {wb_valid}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend writeback_pins "wb_mask\[$lane\]"
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend writeback_pins "wb_data\[$bit\]"
  }
}
set command_end [expr {$command_start + [llength $command_pins] * 0.192}]
set writeback_start [expr {$command_end + 4.0}]
place_pin_row $writeback_pins M5 south $writeback_start 0.288

set scan_pins [concat scan_en [get_port_names "scan_in*"] [get_port_names "scan_out*"]]
set scan_start [expr {$writeback_start + [llength $writeback_pins] * 0.288 + 2.0}]
place_pin_row $scan_pins M5 south $scan_start 0.192
set row_end [expr {$scan_start + [llength $scan_pins] * 0.192}]
if {$row_end > $east_column_x - $macro_halo} {
  utl::error FLW 70 [format "The south pin row ends at %.1f um, over the eastern SRAM column at %.1f um" \
    $row_end $east_column_x]
}
