source flow/libraries.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

set partitions {rf_slice rf_sched}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set macro_halo 2.0
# The slice's fanout limit, set by its placement and global-route stages for their repair alone;
# the sign-off constraints set none.
set slice_max_fanout 32

# LIBERTY
# The stages from the clock tree on time the slow and fast corners in one session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $library_corner]
  }
  foreach lib $liberty_files($library_corner) {
    read_liberty {*}$corner_option $lib
  }
  read_liberty {*}$corner_option $sram_liberty
  if {$level eq "sopris_rf"} {
    foreach partition $partitions {
      read_liberty {*}$corner_option $build_dir/$partition/${partition}_$library_corner.lib
    }
  }
}

# PORTS
proc get_port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# CONSTRAINTS
# Any STA warning while the SDC is read, such as a pattern that matches no object, stops the stage.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_log [utl::teeStringEnd]
  set sdc_warnings [regexp -all -inline {\[WARNING STA-[^\n]*} $sdc_log]
  if {[llength $sdc_warnings] > 0} {
    utl::error FLW 1 "[llength $sdc_warnings] warnings while reading $sdc_file"
  }
}

# PLACEMENT REGIONS
# A buffer that repair puts between cells of one placement region, or between such a cell and an
# SRAM, joins the region's group, so that it is legalized inside the region. Left outside, the
# slice's hold buffers on the bank channel's SRAM pins were legalized up to 120 um away, and their
# wires overflowed the western columns (runs/route-04-slice-columns.rst). Buffers on wires that
# leave the region stay free.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc ends_in_group {inst group depth} {
  set net [[$inst findITerm Y] getNet]
  if {$depth > 40} {
    return 0
  }
  # The tree builder's dummy loads drive nothing.
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[$load getGroup] eq $group} {
      continue
    }
    # An SRAM load counts as inside, a partition's as outside: counted inside, the repeaters of
    # the control bridge's nets to the scheduler all joined the control port's region, and the
    # last one drove 212 um of wire down the west strip to the scheduler's pin (41.5 fF, 176 ps at
    # SS; flat setup -85.8 ps, build/t11).
    if {[[$load getMaster] isBlock]} {
      if {[[$load getMaster] getName] in $::partitions} {
        return 0
      }
      continue
    }
    if {[$load getGroup] ne "NULL" || ![is_buffer $load] || ![ends_in_group $load $group [expr {$depth + 1}]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# BLOCKED POINTS
# A point inside a partition or an SRAM, or within its halo, where no cell can stand. A clock
# gate or buffer set there is legalized to whatever free site is nearest, away from its loads.
# The blocks' boxes are read once, since the blocks stay where the floorplan put them.
proc in_block_halo {x y} {
  global macro_halo block_boxes
  if {![info exists block_boxes]} {
    set halo [ord::microns_to_dbu $macro_halo]
    set block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# In the slice the tree builder's buffers and dummy loads (named clkbuf_ and clkload) stay out of
# the regions. Joined, they put 40 tree buffers and 23 dummy loads in each half of the bank
# channel, against 8 or 9 tree buffers and no dummy load, and 1,234 hold buffers with them against
# 924: the channel's global route overflowed by 672 (build/p10), and with the SRAMs counted as
# cells its detailed route still had 1,624 violations after 10 iterations (build/p11), where the
# fourth pass's slice routed clean in eight (build/p6). Outside, the legalizer sets them in the
# band between the SRAM rows, which delays the western banks' lanes
# (runs/route-04-slice-columns.rst).
set regions_take_clock_tree [expr {$level ne "rf_slice"}]

proc is_tree_builder_cell {inst} {
  return [regexp {^(clkbuf_|clkload)} [$inst getName]]
}

proc join_regions {} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_buffer $inst]} {
      continue
    }
    if {!$::regions_take_clock_tree && [is_tree_builder_cell $inst]} {
      continue
    }
    set source $inst
    for {set depth 0} {$depth < 40} {incr depth} {
      set input [$source findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set source [[[$input getNet] getFirstOutput] getInst]
      set group [$source getGroup]
      if {$group ne "NULL"} {
        if {[ends_in_group $inst $group 0]} {
          $group addInst $inst
          incr joined
        }
        break
      }
      if {![is_buffer $source]} {
        break
      }
    }
  }
  return $joined
}
