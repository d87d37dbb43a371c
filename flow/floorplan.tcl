source flow/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "sopris_rf"} {
  foreach partition $partitions {
    read_lef $build_dir/$partition/$partition.lef
  }
}
read_verilog $out_dir/synth.v
link_design $level
read_constraints $::env(SDC_FILE)

# HELPERS
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Places pins one after another along an edge, pitch um apart from start, each on the track of
# its layer nearest its place. With several layers the pins take them in turn. A negative pitch
# runs south or west.
proc place_pin_row {pins layers side start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$side eq "east" || $side eq "west"} {
      lassign [$grid getGridPatternY 0] origin count spacing
    } else {
      lassign [$grid getGridPatternX 0] origin count spacing
    }
    set position [ord::microns_to_dbu [expr {$start + $index * $pitch}]]
    set track [expr {round(double($position - $origin) / $spacing)}]
    set offset [ord::dbu_to_microns [expr {$origin + $track * $spacing}]]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    switch $side {
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $offset] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $offset] }
      north { set location [list $offset [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $offset [ord::dbu_to_microns [$die yMin]]] }
    }
    if {$side eq "east" || $side eq "west"} {
      set size [list 0.240 $width]
    } else {
      set size [list $width 0.240]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# OUTLINE, MACROS AND PINS
source flow/outline.tcl
source flow/$level.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "sopris_rf"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # The slice's east-west wires cross its SRAM rows on M6 alone, so its M6 straps stand twice as far
  # apart as the scheduler's (runs/busroute-01-empty-slice.rst).
  set m6_pitch [expr {$level eq "rf_slice" ? 10.8 : 5.4}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # The bumps are 50 um apart for each rail, offset by 25 um, so each M9 strap lies under a bump column.
  # With M7 every 10.8 um and M8 1.6 um wide every 25 um the top dropped 3.5% (runs/ir-02-top-grid.rst).
  # M7 every 5.4 um gives the west strip two pairs, and M8 takes the widest strap that the deck allows.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 0.9
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
  add_pdn_connect -grid core -layers {M1 M2}
  # The V6 cuts of the rail stacks stood 34 nm apart under each M7 strap, and the deck wants 45 nm
  # (51,829 markers of V6.S.1-2-3 in the third pass's top, runs/route-04-slice-columns.rst).
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The V6 array under an M7 strap needs this cut pitch to meet the deck's 45 nm spacing.
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}
pdngen

# SUPPLY PINS
# pdngen also makes pins where the rails and lower straps meet the die edge. Only the top straps are
# joined from above, so every other supply pin is removed.
set supply_layer [expr {$level eq "sopris_rf" ? "M9" : "M6"}]
foreach supply {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# CHECKPOINT
write_db $out_dir/floorplan.odb
report_design_area
