source scripts/flat_session.tcl

# PATHS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $report_dir/setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 200 -digits 1 > $report_dir/hold_ends.rpt

# SUMMARY
set failures $session_failures
set channel [open $report_dir/summary.rpt w]
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  # An empty timing graph gives an infinite slack, which must not read as met.
  if {$worst > 1e-6} {
    lappend failures "no $check paths were timed"
    continue
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set line [format "%s %s %s wns %.1f ps tns %.1f ps" $corner $::mode $check $wns $tns]
  puts $line
  puts $channel $line
  if {$wns < 0} {
    lappend failures [format "%s slack %.1f ps" $check $wns]
  }
}
close $channel

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL $corner $::mode: [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS $corner $::mode"
