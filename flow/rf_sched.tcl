# OUTLINE
initialize_floorplan -die_area "0 0 $sched_width $sched_height" \
  -core_area "0 $slice_margin $sched_width [expr {$sched_height - $slice_margin}]" -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# WEST EDGE
# Instructions, result tags, the register bus and scan enter here, on M4 and M6 in turn.
set west_pins [concat clk rst_n \
  [get_port_names "instr_*"] [get_port_names "wb_*"] [get_port_names "csr_*"] \
  scan_en [get_port_names "scan_in*"] [get_port_names "scan_out*"]]
set west_pitch [expr {($sched_height - 2 * $slice_margin) / [llength $west_pins]}]
place_pin_row $west_pins {M4 M6} west [expr {$sched_height - $slice_margin - $west_pitch / 2}] -$west_pitch

# EAST EDGE
set east_pins [concat op_valid [get_port_names "op_tag*"]]
set east_length [expr {[llength $east_pins] * 0.096}]
place_pin_row $east_pins M4 east [expr {($sched_height + $east_length) / 2}] -0.096

# NORTH EDGE
# One set of command pins serves both halves of the spine. The stations south of the
# scheduler reach them on M7, which crosses the scheduler in 20 um.
set command_pins [get_port_names "cmd_*"]
place_pin_row $command_pins M5 north $command_start 0.192
