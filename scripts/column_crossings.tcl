# Counts the signal nets whose pins lie on both sides of each of the slice's SRAM columns, and
# sorts them by the cell that drives them (buffers and inverters followed back to their source).
# Usage: DATABASE=build/rf_slice/place.odb openroad -no_init -exit scripts/column_crossings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# COLUMNS
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set column [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    if {$column ni $columns} {
      lappend columns $column
    }
  }
}
if {![llength $columns]} {
  error "no SRAM in $::env(DATABASE)"
}
set columns [lsort -integer -index 0 $columns]

proc source_of {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "port"
  }
  set inst [$driver getInst]
  if {$depth < 6 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [source_of [$input getNet] [expr {$depth + 1}]]
    }
  }
  return "[$inst getName]/[[$driver getMTerm] getName]"
}

# NET SPANS
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set scan 0
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] >= 2} {
    lappend spans [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $scan]
  }
}

# CROSSINGS
foreach column $columns {
  lassign $column x0 x1
  array unset kinds
  array set kinds {}
  set total 0
  foreach span $spans {
    lassign $span net low high scan
    if {$low >= $x0 || $high <= $x1} {
      continue
    }
    incr total
    if {[$net getSigType] eq "CLOCK"} {
      set kind clock
    } elseif {$scan} {
      set kind scan
    } else {
      regsub -all {\\?\[\d+\\?\]} [source_of $net 0] {[]} kind
      regsub -all {_\d+_} $kind {(gate)} kind
    }
    if {![info exists kinds($kind)]} {
      set kinds($kind) 0
    }
    incr kinds($kind)
  }
  puts [format "Column %.1f to %.1f um: %d crossing nets" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $total]
  foreach kind [lsort [array names kinds]] {
    if {$kinds($kind) >= 8} {
      puts [format "%6d %s" $kinds($kind) $kind]
    }
  }
}
