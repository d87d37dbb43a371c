# SRAM
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# SLICE
set channel_width 14.0
set pair_gap 4.0
set slice_height 101.52                  ;# 2115 M4 tracks
set slice_margin 0.54                    ;# two rows
set pair_width [expr {2 * $sram_width + $channel_width}]
set west_width [expr {2 * $pair_width + $pair_gap}]

# The command pins of both partitions start here, so that the spine runs straight north and south.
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
