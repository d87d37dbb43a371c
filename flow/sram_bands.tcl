# SRAM EDGE BANDS
# The router left two M2 spacings at bank 3's SRAM u_sram0 on the slice of the ninth pass after
# its 64 iterations (build/p14), and the same two after each of the eleventh pass's reroutes
# (build/p15, build/p15b, build/p15d): both nets run up the last M3 track beside the SRAM's west
# edge (x = 255.069 um, the edge at 255.096 um) and drop to M2 there, and the M2 enclosure of that
# via ends 13 nm from the SRAM's M2 obstruction (rdata_low[235] at y = 64.611 um, net16495 at
# y = 67.230 um). An M2 band of 0.045 um beside the edges did not keep the via off: the reroute of
# build/p16 put it in the band and left 3 violations (a short with the band, two spacings). A thin
# M3 obstruction along each side edge of every SRAM takes that last track instead, so that an M3
# wire beside an SRAM runs one track (36 nm) further out, and the M2 ends of its vias stand 49 nm
# from the edge. The SRAM's pins are on M4 and its own M1 to M4 are obstructed, so no pin is
# reached through the band, and no cell stands within its halo.
# An edge that lies on the die's edge gets no band: a band outside the die widened the slice's
# abstract by 0.045 um (build/p16, whose bank 0 SRAM stands at x = 0), and the top's sign-off
# then found the slice's LEF changed (macros).
proc sram_edge_bands {expected} {
  set block [ord::get_db_block]
  set m3 [[ord::get_db_tech] findLayer M3]
  set band [ord::microns_to_dbu 0.045]
  set die [$block getDieArea]
  set srams 0
  set bands 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] - $band >= [$die xMin]} {
      odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
      incr bands
    }
    if {[$box xMax] + $band <= [$die xMax]} {
      odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
      incr bands
    }
    incr srams
  }
  if {$srams != $expected} {
    utl::error FLW 122 "SRAM edge bands: $srams SRAMs found, $expected expected."
  }
  utl::info FLW 123 "SRAM edge bands: $bands M3 bands of 0.045 um beside the side edges of $srams SRAMs."
}
