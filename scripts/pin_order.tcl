set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
if {![file readable $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# PINS BY EDGE
# Each signal port must have exactly one placed pin shape on the die boundary. The supplies are
# joined from the bumps on M9 and are not part of the pin orders.
set unplaced {}
foreach side {north west east south} {
  set rows($side) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  if {[llength $boxes] > 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    error "$name is not on the die boundary"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend rows($side) [list $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no placed pin: [join [lrange $unplaced 0 9] {, }]"
}

# CSV FILES
# East and west pins are counted from the north, north and south pins from the west.
foreach side {west east north south} {
  if {[llength $rows($side)] == 0} {
    if {$side in {west east}} {
      error "no pins on the $side edge"
    }
    continue
  }
  if {$side in {west east}} {
    set sorted [lsort -integer -decreasing -index 4 $rows($side)]
    set order_name order_from_north
  } else {
    set sorted [lsort -integer -increasing -index 3 $rows($side)]
    set order_name order_from_west
  }
  set channel [open $out_dir/$side.csv w]
  puts $channel "$order_name,pin,direction,layer,side,x_um,y_um"
  set order 0
  set previous ""
  foreach row $sorted {
    lassign $row name direction layer x y
    set position [list [expr {$side in {west east} ? $y : $x}] $layer]
    if {$position eq $previous} {
      error "two pins at one place on the $side edge, the second is $name"
    }
    set previous $position
    incr order
    puts $channel [join [list $order $name $direction $layer $side [microns $x] [microns $y]] ,]
  }
  close $channel
  puts [format "edge %-5s %5d pins, %s" $side $order $out_dir/$side.csv]
}

puts "PIN ORDER DONE"
