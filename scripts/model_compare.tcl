set view $::env(TIMING_VIEW)
set compare_dir $::env(COMPARE_DIR)
set sram_cell fakeram7_64x256
if {$view ni {model flat table}} {
  error "TIMING_VIEW must be model, flat or table, not $view"
}

# Reads a session's slack file into a dict {check group figure} -> {slack sram startpoint endpoint pins}.
proc read_slacks {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "check\tgroup\tfigure\tslack_ps\tsram\tstartpoint\tendpoint\tpins"} {
    error "$file has no header line"
  }
  set slacks [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      error "$file: line not understood: $line"
    }
    lassign $fields check group figure slack sram startpoint endpoint pins
    dict set slacks [list $check $group $figure] [list $slack $sram $startpoint $endpoint $pins]
  }
  return $slacks
}

# TABLE
# The last step joins the sessions' slack files, with no design loaded.
if {$view eq "table"} {
  set figures {model boundary model_path all}
  set figure_names {model model boundary "flat, boundary" model_path "flat, model's path" all "flat, all paths"}
  set rows {}
  set estimates {}
  set groups_seen 0
  foreach mode $::env(COMPARE_MODES) {
    foreach corner $::env(COMPARE_CORNERS) {
      set model [read_slacks $compare_dir/model-$corner-$mode/slack.tsv]
      set flat [read_slacks $compare_dir/flat-$corner-$mode/slack.tsv]
      set keys [lsort -unique [concat [dict keys $model] [dict keys $flat]]]
      set groups {}
      foreach key $keys {
        lappend groups [lrange $key 0 1]
      }
      foreach check_group [lsort -unique $groups] {
        lassign $check_group check group
        set values [dict create]
        set marks [dict create]
        foreach figure $figures {
          set key [list $check $group $figure]
          set slacks [expr {$figure eq "model" ? $model : $flat}]
          if {![dict exists $slacks $key]} {
            error "$mode $corner $check $group: no $figure figure"
          }
          lassign [dict get $slacks $key] slack sram startpoint endpoint pins
          dict set values $figure $slack
          dict set marks $figure $sram
          if {$figure eq "model"} {
            set model_pins $pins
          }
        }

        # A model figure rests on the SRAM's view when the flat path through the same pins does. With
        # no such flat path it is counted as resting on it.
        set note ""
        dict set marks model [dict get $marks model_path]
        if {[dict get $values model] ne "none" && [dict get $values model_path] eq "none" && [llength $model_pins] > 0} {
          dict set marks model 1
          set note " (no flat path through the model path's pins)"
        }

        set row [list $mode $corner $check $group]
        foreach figure $figures {
          set slack [dict get $values $figure]
          if {[dict get $marks $figure]} {
            append slack " *"
            lappend estimates "$mode $corner $check $group, [dict get $figure_names $figure]$note"
          }
          lappend row $slack
          if {$figure eq "boundary"} {
            set model_slack [dict get $values model]
            set flat_slack [dict get $values boundary]
            if {[string is double -strict $model_slack] && [string is double -strict $flat_slack]} {
              lappend row [format %+.1f [expr {$model_slack - $flat_slack}]]
            } else {
              lappend row none
            }
          }
        }
        lappend rows $row
        incr groups_seen
      }
    }
  }
  if {$groups_seen == 0} {
    error "the sessions timed no path group"
  }

  set header {Mode Corner Check Group Model {Flat, boundary} Difference {Flat, model's path} {Flat, all paths}}
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach field $row width $widths {
      lappend cells [format "%-*s" $width $field]
    }
    lappend lines [string trimright [join $cells "  "]]
  }

  set table $compare_dir/model_compare.txt
  set channel [open $table w]
  puts $channel "Worst slack (ps) by path group of sopris_rf: top on the partitions' Liberty views against flat timing"
  puts $channel ""
  puts $channel [join $lines \n]
  puts $channel ""
  puts $channel "Model: the top's netlist and SPEF, with each partition a Liberty cell from the hand-off folder."
  puts $channel "Flat, boundary: the flat paths that the model also times, which start in the top or pass a partition pin."
  puts $channel "Difference: model less flat, boundary."
  puts $channel "Flat, model's path: the worst flat path with the start, partition pins and end of the model's worst path."
  puts $channel "Flat, all paths: every flat path, those inside one partition included."
  puts $channel ""
  puts $channel "Every model figure rests on the partitions' abstracts. A figure marked * also rests on the single"
  puts $channel "typical Liberty view of $sram_cell, which both corners use, because its flat path has an SRAM pin"
  puts $channel "(for a model figure, the flat path with the same pins). These figures are estimates:"
  if {[llength $estimates] == 0} {
    puts $channel "  none"
  }
  foreach estimate $estimates {
    puts $channel "  $estimate"
  }
  close $channel

  set channel [open $table]
  puts -nonewline [read $channel]
  close $channel
  puts "MODEL COMPARE TABLE WRITTEN"
  exit 0
}

# SAME DATABASES
# The hand-off folder and the sign-off output must come from the same databases, or the two timings
# would differ for that reason too.
set manifest $::env(VIEWS_DIR)/manifest.tsv
if {![file readable $manifest]} {
  error "$manifest is missing"
}
set channel [open $manifest]
set manifest_lines [split [read $channel] \n]
close $channel
set database_sha [dict create]
foreach line $manifest_lines {
  set fields [split $line \t]
  if {[llength $fields] == 9 && [lindex $fields 1] in {liberty netlist}} {
    dict set database_sha [lindex $fields 2] [lindex $fields 8]
  }
}
set level_dirs [dict create $::env(FLAT_TOP) $::env(FLAT_TOP_DIR)]
foreach {partition dir} $::env(FLAT_PARTITION_DIRS) {
  dict set level_dirs $partition $dir
}
dict for {level dir} $level_dirs {
  if {![dict exists $database_sha $level]} {
    error "$manifest names no database of $level"
  }
  set sha [lindex [exec sha256sum $dir/layout/final.odb] 0]
  if {$sha ne [dict get $database_sha $level]} {
    error "$dir/layout/final.odb is not the database of the hand-off views of $level"
  }
}
puts "databases: the sign-off output and $manifest name the same database of each level"

# The flat session looks up the model session's worst paths.
if {$view eq "flat"} {
  set model_slacks [read_slacks $compare_dir/model-$::env(CORNER)-$::env(MODE)/slack.tsv]
}

# SESSION
# The model session reads the partitions' Liberty views first, so that the top's netlist links their
# instances to them, and then builds the flat session's top alone.
set partitions [dict keys $::env(FLAT_PARTITION_DIRS)]
if {$view eq "model"} {
  foreach partition $partitions {
    set model $::env(VIEWS_DIR)/${partition}_$::env(CORNER).lib
    if {![file readable $model]} {
      error "$model is missing"
    }
    read_liberty $model
  }
  set ::env(FLAT_PARTITION_DIRS) {}
}
source scripts/flat_session.tcl

if {$view eq "model"} {
  set partition_instances {}
  foreach partition $partitions {
    set instances [get_cells -filter "ref_name == $partition"]
    if {[llength $instances] == 0} {
      error "$top has no instance of $partition"
    }
    foreach instance $instances {
      if {[get_property $instance is_hierarchical]} {
        error "[get_full_name $instance] is linked to a netlist, not to its Liberty view"
      }
      lappend partition_instances [get_full_name $instance] $partition
    }
  }
  puts "partition models: $partition_instances"
}
set partition_pins [get_pins -of_objects [get_cells [dict keys $partition_instances]]]

# PATH GROUPS
# A path end does not name its group, so it is told from the kind of check, as sta groups them. Every
# group is checked against a search restricted to it below.
proc path_group {path_end} {
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  if {[$path_end is_gated_clock]} {
    return "gated clock"
  }
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$path_end target_clk]]
}

# Returns {group {slack sram startpoint endpoint pins}} for the worst path of each group among the
# paths that the options select, with the slack in ps. Path ends last only until the next search, so
# everything is read from them here.
proc worst_by_group {min_max options} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$options] {
    set group [path_group $path_end]
    if {[dict exists $worst $group]} {
      error "two $min_max paths of group $group in one search"
    }
    set pins [expr {$::view eq "model" ? [path_pins $path_end] : {}}]
    dict set worst $group [list [sta::time_sta_ui [$path_end slack]] [touches_sram $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $pins]
  }
  return $worst
}

proc touches_sram {path_end} {
  foreach point [get_property $path_end points] {
    if {[get_property [[get_property $point pin] instance] ref_name] eq $::sram_cell} {
      return 1
    }
  }
  return 0
}

# The pins that pick a model path out of the flat design: its start, every partition pin that it
# passes, in order, and its end. A model path starts at an input port or at the output of a
# register or partition, which the flat path passes, so only a port is given as a start. A
# partition input that ends a model path is passed by the flat path as well.
proc path_pins {path_end} {
  set points [get_property $path_end points]
  set last [expr {[llength $points] - 1}]
  set pins {}
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set port [expr {[llength [get_ports -quiet $name]] == 1}]
    set in_partition [expr {!$port && [dict exists $::partition_instances [get_full_name [$pin instance]]]}]
    if {$index == 0} {
      lappend pins [list [expr {$port ? "from" : "through"}] $name]
    } elseif {$in_partition} {
      lappend pins [list through $name]
    } elseif {$index == $last} {
      lappend pins [list to $name]
    }
    incr index
  }
  return $pins
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend groups $group
  }
}
puts "path groups: $groups"

# SLACK BY GROUP
set rows {}
foreach {check min_max} {setup max hold min} {
  set figures [dict create all [worst_by_group $min_max {}]]
  foreach group $groups {
    set restricted [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 \
      -path_group [list $group]]
    set found [dict exists $figures all $group]
    if {[llength $restricted] != $found || ($found
        && abs([sta::time_sta_ui [[lindex $restricted 0] slack]] - [lindex [dict get $figures all $group] 0]) > 0.001)} {
      error "$check: the worst path of group $group was not told from its check"
    }
  }

  if {$view eq "flat"} {
    # Top paths start at an input or a top register. Paths that leave a partition pass its pins.
    set top_registers {}
    foreach cell [all_registers -cells] {
      if {![dict exists $partition_instances [lindex [split [get_full_name $cell] /] 0]]} {
        lappend top_registers $cell
      }
    }
    set boundary [worst_by_group $min_max [list -through $partition_pins]]
    set from_top [worst_by_group $min_max [list -from [concat [all_inputs -no_clocks] $top_registers]]]
    dict for {group record} $from_top {
      if {![dict exists $boundary $group] || [lindex $record 0] < [lindex [dict get $boundary $group] 0]} {
        dict set boundary $group $record
      }
    }
    dict set figures boundary $boundary

    # The worst flat path through the pins of the model's worst path.
    set model_paths [dict create]
    foreach group $groups {
      set key [list $check $group model]
      if {![dict exists $model_slacks $key]} {
        continue
      }
      set options {}
      foreach kind_name [lindex [dict get $model_slacks $key] 4] {
        lassign $kind_name kind name
        set pin [get_ports -quiet $name]
        if {[llength $pin] == 0} {
          set pin [get_pins -quiet $name]
        }
        if {[llength $pin] != 1} {
          error "$name, a pin of the model's $check path of group $group, is not in the flat netlist"
        }
        lappend options -$kind $pin
      }
      if {[llength $options] == 0} {
        continue
      }
      set found [worst_by_group $min_max $options]
      if {[dict exists $found $group]} {
        dict set model_paths $group [dict get $found $group]
      }
    }
    dict set figures model_path $model_paths
  } else {
    dict set figures model [dict get $figures all]
    dict unset figures all
  }

  dict for {figure worst} $figures {
    foreach group $groups {
      if {[dict exists $worst $group]} {
        lassign [dict get $worst $group] slack sram startpoint endpoint pins
        lappend rows [list $check $group $figure [format %.1f $slack] $sram $startpoint $endpoint $pins]
      } else {
        lappend rows [list $check $group $figure none 0 - - {}]
      }
    }
  }
}

# REPORT
set channel [open $report_dir/slack.tsv w]
puts $channel "check\tgroup\tfigure\tslack_ps\tsram\tstartpoint\tendpoint\tpins"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
foreach row $rows {
  puts [join [lrange $row 0 3] " "]
}

if {[llength $session_failures] > 0} {
  puts "MODEL COMPARE FAIL $view $corner $::mode: [join $session_failures {, }]"
  exit 1
}
puts "MODEL COMPARE DONE $view $corner $::mode"
