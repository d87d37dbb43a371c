# SRAM
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# SLICE
# Banks 0 and 2 stand at the west edge as facing pairs around a channel. Banks 1 and 3 each take
# one column of two SRAMs whose pins face the logic, bank 1 from the west and bank 3 from the east,
# so that no bus crosses more than one SRAM column (R11, runs/route-04-slice-columns.rst). The
# operand pins lie east of bank 3, in a strip where the operand wires drop from M6 to their M4 pins.
set channel_width 18.0
set operand_strip 8.0
set slice_height 101.52                  ;# 2115 M4 tracks
set slice_margin 0.54                    ;# two rows
set pair_width [expr {2 * $sram_width + $channel_width}]
set column_gap 0.216                     ;# back to back, inside the halos
set west_width [expr {$pair_width + $column_gap + $sram_width}]

# The command pins of both partitions start here, at the west end of the slice's logic, so that
# the spine runs straight north and south.
set command_start [expr {$west_width + $macro_halo + 2.0}]

# TOP
# The outline ratio is held and the slices take the width that it leaves, so their
# utilization falls below the planned 52%.
set aspect_ratio 1.5
set partition_channel 10.0
set west_strip 10.0
set east_strip 4.0
set sched_cell_area 3100.0               ;# um2 of cells and taps after placement
set sched_utilization 0.58

set partition_x [snap_up $west_strip 0.432]
set sched_height 20.0
for {set pass 0} {$pass < 3} {incr pass} {
  set top_height [snap_up [expr {4 * $slice_height + $sched_height + 4 * $partition_channel + 2 * $slice_margin}] 0.192]
  set top_width [snap_up [expr {$top_height / $aspect_ratio}] 0.432]
  set slice_width [snap_down [expr {$top_width - $partition_x - $east_strip}] 0.432]
  set sched_height [snap_up [expr {$sched_cell_area / $sched_utilization / $slice_width + 2 * $slice_margin}] 0.192]
}
set sched_width $slice_width
