# CLOCK REPEATERS
# The slice's clock nets reach across a 296 um outline: the tree builder's first level drove nine
# leaf buffers over 346 um of routed wire, and the SRAM feed's buffer at the clock pin drove all
# eight SRAMs' buffers over 648 um. At the fast corner the routed wires took 117 ps and 131 ps
# (slews of 349 ps and 389 ps), 104 ps more than the placement estimate had given the SRAM feed,
# and the sign-off's hold misses of build/p19 sat behind those two nets (runs/route-14-sram-lead.rst).
# Each clock net therefore gets repeaters, so that no load lies further than a set distance
# from its driver, along a path that stays off the macros.

# The macros' outlines, widened by a micron, in database units.
proc repeater_blocked_boxes {} {
  set boxes {}
  set margin [ord::microns_to_dbu 1.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc repeater_point_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The point at a path length of step from (x0, y0) towards (x1, y1) on an L-shaped path, with
# the vertical leg first or the horizontal leg first.
proc repeater_l_point {x0 y0 x1 y1 step vertical_first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  if {$vertical_first} {
    if {$step <= abs($dy)} {
      return [list $x0 [expr {$y0 + $sy * $step}]]
    }
    return [list [expr {$x0 + $sx * ($step - abs($dy))}] $y1]
  }
  if {$step <= abs($dx)} {
    return [list [expr {$x0 + $sx * $step}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * ($step - abs($dx))}]]
}

proc repeater_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Loads further than max_length (um) from their driver get a repeater max_length along the path
# towards them; loads whose repeaters would stand within 8 um of each other share one. Each pass
# takes every chain one step on, until no load is out of reach. A load whose path crosses a macro
# both ways keeps its wire, and is named.
proc repeat_clock_nets {max_length cell} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $max_length]
  set step [expr {$reach * 4 / 5}]
  set merge [ord::microns_to_dbu 8.0]
  set boxes [repeater_blocked_boxes]
  set count 0
  set unreached {}
  for {set pass 0} {$pass < 12} {incr pass} {
    set clock_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
      }
    }
    set inserted 0
    foreach net $clock_nets {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [repeater_iterm_xy $driver] x0 y0
      set groups {}
      foreach iterm $loads {
        lassign [repeater_iterm_xy $iterm] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
          continue
        }
        set point ""
        foreach vertical_first {1 0} {
          lassign [repeater_l_point $x0 $y0 $x1 $y1 $step $vertical_first] px py
          if {[repeater_point_free $px $py $boxes]} {
            set point [list $px $py]
            break
          }
        }
        if {$point eq ""} {
          lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          continue
        }
        lassign $point px py
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index] gx gy members
          set size [llength $members]
          set mx [expr {$gx / $size}]
          set my [expr {$gy / $size}]
          if {abs($mx - $px) + abs($my - $py) <= $merge} {
            lappend members $iterm
            lset groups $index [list [expr {$gx + $px}] [expr {$gy + $py}] $members]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $px $py [list $iterm]]
        }
      }
      foreach group $groups {
        lassign $group gx gy members
        set size [llength $members]
        set pins {}
        foreach iterm $members {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        incr count
        set result [insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr {$gx / $size}]] [ord::dbu_to_microns [expr {$gy / $size}]]] \
          -buffer_name clock_repeater_$count -net_name clock_repeater_net_$count]
        set repeater [sta::sta_to_db_inst $result]
        if {$repeater eq "NULL" || [[$repeater getMaster] getName] ne $cell} {
          utl::error FLW 129 "insert_buffer made no repeater clock_repeater_$count."
        }
        [[$repeater findITerm Y] getNet] setSigType CLOCK
        [[$repeater findITerm A] getNet] setSigType CLOCK
        incr inserted
      }
    }
    utl::info FLW 134 "Clock repeaters, pass [expr {$pass + 1}]: $inserted."
    if {!$inserted} {
      break
    }
  }
  if {$inserted} {
    utl::error FLW 130 "Clock repeaters still being added after 12 passes."
  }
  foreach name [lsort -unique $unreached] {
    utl::warn FLW 131 "Clock pin $name lies more than $max_length um from its driver on a path that crosses a macro either way."
  }
  utl::info FLW 132 "$count clock repeaters ($cell), no load more than $max_length um from its driver but [llength [lsort -unique $unreached]]."
}

# ROW ENDS
# The rail of a row is fed from the straps, and its end beside a macro lies a few microns beyond
# the last strap: two of the tree's strongest cells at the west end of a logic row (a BUFx16f
# and a CKINVDCx6p67 dummy load, 0.6 um from the end) gave build/p19's worst drop, 1.233% of VDD
# against 1% (runs/route-14-sram-lead.rst). The tree's large buffers and dummy loads move
# clear of the row ends.
proc clear_row_ends {distance} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $distance]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx12|BUFx16f|CKINVDC)} $master]} {
      continue
    }
    if {[string match CKINVDC* $master]} {
      if {![string match clkload* [$inst getName]]} {
        continue
      }
    } else {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$y < $ry0 || $y >= $ry1 || $x0 < $rx0 || $x1 > $rx1} {
        continue
      }
      if {$rx1 - $rx0 < 4 * $gap} {
        break
      }
      lassign [$inst getLocation] lx ly
      if {$x0 - $rx0 < $gap} {
        $inst setLocation [expr {$lx + $gap - ($x0 - $rx0)}] $ly
        incr moved
      } elseif {$rx1 - $x1 < $gap} {
        $inst setLocation [expr {$lx - ($gap - ($rx1 - $x1))}] $ly
        incr moved
      }
      break
    }
  }
  utl::info FLW 133 "$moved clock cells moved $distance um clear of their row ends."
}
