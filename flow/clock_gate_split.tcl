# CLOCK GATE SPLIT
# A gate with more registers than one leaf serves gets copies, one for each cluster of at most
# split_size registers, and each copy stands at the centre of its cluster. The slice's 19 gates
# of the operand buses and the writeback FIFO drive 256 to 264 registers each, two thirds of the
# slice's, and the tree builder put two to three buffer levels below them, which set the
# partition's insertion (runs/route-04-slice-columns.rst). The copies are placed again with
# the other cells.
set split_size 48

# A part whose registers' centre lies in a partition or an SRAM is parted by band: the strip west
# or east of every block, or the channel between blocks, beside as many blocks wholly south of the
# register. In build/t11 and build/t12, 12 of the top's 64 gate copies held registers on both sides
# of a slice, or in the west strip and a channel: one leaf net of station 1 ran across slice 1 and
# took 119 ps to its farthest register at FF (hold -118.0 ps at global route, build/t12). Each band
# is a convex free area, so its own centre is free.
proc centre_blocked {items} {
  set x_sum 0
  set y_sum 0
  foreach item $items {
    incr x_sum [lindex $item 0]
    incr y_sum [lindex $item 1]
  }
  return [in_block_halo [expr {$x_sum / [llength $items]}] [expr {$y_sum / [llength $items]}]]
}

proc band_of {x y} {
  global block_boxes
  set south 0
  set west 1e18
  set east -1e18
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y} {
      incr south
    }
    set west [expr {min($west, $x0)}]
    set east [expr {max($east, $x1)}]
  }
  if {$x <= $west} {
    return west_$south
  }
  if {$x >= $east} {
    return east_$south
  }
  return channel_$south
}

# Halves a list of {x y iterm} along its longer side until every part is small enough.
proc bisect {items size} {
  if {[llength $items] > 1 && [centre_blocked $items]} {
    array set bands {}
    foreach item $items {
      lappend bands([band_of [lindex $item 0] [lindex $item 1]]) $item
    }
    if {[array size bands] > 1} {
      set parts {}
      foreach band [lsort [array names bands]] {
        set parts [concat $parts [bisect $bands($band) $size]]
      }
      return $parts
    }
  }
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split_gates 0
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $split_size && [llength [bisect $loads $split_size]] == 1} {
    continue
  }
  incr split_gates
  set index 0
  foreach cluster [bisect $loads $split_size] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
      $net setSigType [$gated_net getSigType]
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      set group [$gate getGroup]
      if {$group ne "NULL"} {
        $group addInst $copy
      }
      incr copies
    }
    set x_sum 0
    set y_sum 0
    foreach item $cluster {
      incr x_sum [lindex $item 0]
      incr y_sum [lindex $item 1]
    }
    $copy setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 72 "Split $split_gates clock gates with more than $split_size registers, or with registers in more than one band around a block, into $copies more copies."
