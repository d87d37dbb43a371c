set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sopris_rf"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out_dir $::env(OUT_DIR)
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set_thread_count $threads
file mkdir $out_dir

set supply 0.7
set limit_pct 2.0
set activity 0.2
set sram_mw 3.0
set sram_master fakeram7_64x256

# TYPICAL LIBERTY
# Power is taken at the typical corner (TT, 0.7 V, 25 C), the supply that the drop is judged against.
set lib_dir $platform_dir/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

# The partitions' abstracts carry no power and exist at the slow corner only, so they serve for linking.
if {$level eq "sopris_rf"} {
  foreach partition {rf_slice rf_sched} {
    read_liberty $build_dir/$partition/${partition}_slow.lib
  }
}

# DESIGN
read_db $build_dir/$level/place.odb
set ::mode func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity $activity -duty 0.5

# VECTORLESS POWER
# design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups.
set groups [sta::design_power [sta::cmd_scene]]
set total_mw [expr {[lindex $groups 3] * 1e3}]
set macro_mw [expr {[lindex $groups 19] * 1e3}]
set logic_mw [expr {$total_mw - $macro_mw}]

if {$level ne "sopris_rf"} {
  puts [format "LOGIC POWER %s %.3f mW (%.3f mW with %s macros from Liberty)" \
    $level $logic_mw $total_mw $sram_master]
  exit 0
}

# PARTITION POWER
# Each partition's own logic is estimated in a session of its own on its placed database, with the
# same activity. Its SRAMs count at the plan's fixed figure instead of the Liberty's.
proc partition_logic_mw {partition} {
  global out_dir
  set log $out_dir/power_$partition.log
  if {[catch {exec env LEVEL=$partition openroad -no_init -exit [info script] > $log 2>@1}]} {
    error "power estimate of $partition failed, see $log"
  }
  set text [read [set handle [open $log]]]
  close $handle
  if {![regexp "LOGIC POWER $partition (\[0-9.\]+) mW" $text -> power]} {
    error "no logic power for $partition in $log"
  }
  return $power
}

set block [ord::get_db_block]
foreach partition {rf_slice rf_sched} {
  set partition_mw($partition) [partition_logic_mw $partition]
}

set partition_total_mw 0.0
set partition_rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists partition_mw($master)]} {
    continue
  }
  set srams [expr {$master eq "rf_slice" ? 8 : 0}]
  set power_mw [expr {$partition_mw($master) + $srams * $sram_mw}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  set partition_total_mw [expr {$partition_total_mw + $power_mw}]
  lappend partition_rows [format "  %-9s %-9s logic %6.2f mW + %d SRAMs x %.1f mW = %6.2f mW" \
    [$inst getName] $master $partition_mw($master) $srams $sram_mw $power_mw]
}
if {[llength $partition_rows] != 5} {
  error "expected 5 partition instances, found [llength $partition_rows]"
}

# SOURCES
# The feed points come from the same generator as the sign-off configuration, once with points
# along the strap under each pad and once with one point per bump.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set def_file $out_dir/sopris_rf_place.def
write_def $def_file
set generator [file join [file dirname [info script]] bump_sources.py]
foreach style {pads single} {
  foreach net {VDD VSS} {
    set vsrc($style,$net) $out_dir/${net}_$style.vsrc
    set options [expr {$style eq "single" ? "--single" : ""}]
    exec python3 $generator $def_file --format vsrc --net $net {*}$options > $vsrc($style,$net)
  }
}

# ANALYSIS
# Only the pad sources are judged. The single point per bump shows what the pads gain.
set results {}
set failures 0
foreach style {pads single} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $vsrc($style,$net) \
      -voltage_file $out_dir/${net}_$style.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*V} $report -> drop_v]} {
      error "no worst IR drop in the report of $net with $style sources"
    }
    if {![regexp {Total power\s*:\s+([-0-9.eE+]+)\s*W} $report -> psm_power_w]} {
      error "no total power in the report of $net with $style sources"
    }
    set drop_mv [expr {$drop_v * 1e3}]
    set drop_pct [expr {100.0 * $drop_v / $supply}]
    set sources [llength [split [string trim [read [set handle [open $vsrc($style,$net)]]]] "\n"]]
    close $handle
    set verdict [expr {$drop_pct <= $limit_pct ? "met" : "over"}]
    if {$style eq "pads" && $verdict eq "over"} {
      incr failures
    }
    lappend results [format "%-7s %-4s %5d points  %6.2f mW  worst drop %6.2f mV  %5.2f%%  %s" \
      $style $net $sources [expr {$psm_power_w * 1e3}] $drop_mv $drop_pct $verdict]
  }
}

# SUMMARY
set summary [list \
  "Top IR drop, limit $limit_pct% of $supply V per rail" \
  [format "  top cells  %.2f mW vectorless, activity %.2f, TT" $logic_mw $activity] \
  {*}$partition_rows \
  [format "  total      %.2f mW" [expr {$logic_mw + $partition_total_mw}]] \
  {*}$results]
set handle [open $out_dir/top_ir.rpt w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

if {$failures > 0} {
  puts "TOP IR FAIL: $failures rail(s) over $limit_pct% with the pad sources"
  exit 1
}
puts "TOP IR PASS"
