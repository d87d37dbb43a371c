Fourteenth pass: the SRAMs' clock lead at both corners, the slice routed
========================================================================

The slice of the mended RTL routes without violations, in 8 iterations and 29
minutes (``build/p19``), after the tree stage stopped filling the western banks'
channel with hold buffers. Its sign-off is not clean: hold, IR drop, port
register skew and slew are open (below). The top was started again on the slice's
and the scheduler's final views (``build/t30``) and is routing.

Slice: why ``build/p17`` congested
----------------------------------

``build/p17`` (thirteenth pass) overflowed by 69 at global route, 56 of it at
x = 40 to 50 um, in the 18 um channel between the western banks' SRAMs, and its
detailed route stood near 2,200 violations after 20 iterations. Counted by
instance (``build/p17``, tree stage database, cells at x = 33 to 52 um), the
channel held 3,759 cells after placement and 5,817 after the global route's
repair; 2,100 of them were hold buffers from the tree stage, whose hold repair
put in 5,035 in all (4,828 and 207 in its two rounds). Of the channel's hold
buffers, 937 drove the write data pins of the four western SRAMs directly and
508 the write staging's inverters ahead of them.

The tree stage clocks each SRAM 30 ps ahead of the registers that drive it, and
it measured that lead at the slow corner only. The SRAMs' feeds run from the
partition's clock pin as long wires, whose delay the fast corner keeps, while
the registers' branches are mostly cells, which the fast corner speeds up. At
SS bank 0's ``u_sram1`` was clocked at 341.9 ps and its lane registers at about
384 ps; at FF the same SRAM came at 225.7 ps and the register at 188.9 ps, so
every write data pin needed about 50 ps of delay (the SRAM's hold time is 50
ps).

The tree stage now keeps the lead at both corners: a delay buffer goes ahead of
an SRAM only while the SRAM is more than 10 ps before its aim at SS and at FF
(``flow/cts.tcl``, ``flow/clock_arrival.tcl``, ``9ca8760``). On ``build/p19``
no shared delay buffer and 7 single ones went in (2 and 13 on ``build/p17``),
the SRAMs were clocked at 240.9 to 281.7 ps at SS and 134.4 to 158.0 ps at FF
against registers at a mean of 355.5 ps and 174.1 ps, and the hold repair put
in 1,541 buffers (1,342 and 199), 249 of them in the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/p17``
     - ``build/p19``
   * - Tree stage hold buffers (in the channel)
     - 5,035 (2,100)
     - 1,541 (249)
   * - Global route overflow
     - 69
     - 10
   * - Global route setup after repair, SS
     - -171.3 ps
     - -35.1 ps
   * - Global route stage
     - 52 min at 6 threads
     - 37 min at 8 threads
   * - Detailed route
     - 2,278 violations at the 21st iteration, stopped
     - 29,014, 6,764, 6,153, 352, 16, 2, 2 and 0 violations, 29 min

Slice ``build/p19``
-------------------

``make abstract-rf_slice`` at 8 threads from an empty folder at ``9ca8760``:
synthesis 78 s, floorplan 13 s, placement 253 s, tree 511 s, global route
2,245 s, detailed route 1,746 s, ECO 292 s, final 115 s, views 247 s (92
minutes). The ECO read the routed database at setup -81.2 ps and hold -114.8 ps
and made 2,257 flavor swaps and 64 clock cells faster; setup ended at -13.6 ps
and hold at -99.4 ps. The slice does not run the hold ECO (``flow/eco.tcl``,
FLW-0098).

Sign-off (``signoff run signoff/rf_slice.toml -j 4``,
``build/signoff/rf_slice_p19``): SIGNOFF FAIL, 22 groups passed, among them
drc, lvs, routing, macros, equiv, rtl, gatesim, bench and mutants. With the
pending list's rows for slack and IR drop, the run that recorded the figures
(``--record``, ``build/signoff/rf_slice_p19r``) says SIGNOFF OPEN with the same
22 passed and ir, slack, clocks and electrical open. Failed or open in the first
run:

.. code-block:: text

   FAIL  ir           drop/VDD: 1.2334 % (at most 1), 8.63 mV at clkload0 (120.69, 38.61)
                      drop/VSS: 1.1333 % (at most 1), 7.93 mV at clkbuf_1_0_0_clk (120.636, 38.34)
   FAIL  slack        setup/func/SS: -0.013616 ns, read_pending to u_operand.g_bus[2].u_bus_gate.u_icg_split_4/ENA; 2 of 17640 endpoints
                      hold/func/FF: -0.099364 ns, g_bank[1]...lane_q[4] to g_bank[2].u_bank.high_q/SI; 49 of 17640 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.1539 ns (at most 0.05555); 533 of 3712 port registers over
                      slew/func/TT: 61.517 ps (at most 60), g_bank[2].u_bank.high_q/CLK
   OPEN  electrical   slew/func/SS: 59 pins over, worst _39955_/A1 0.6512 ns; capacitance: _34269_/Y 25.63 fF (at most 23.04)
   FAIL  record       the recorded figures were those of build/p16b

Power 55.9 mW, cell area 6,743.5 um2, 34,288 cells at synthesis.

What the misses come from, as read from the sign-off reports:

- Hold. The worst endpoint is the scan input of ``g_bank[2].u_bank.high_q``,
  whose clock reaches it at 347.6 ps at FF (the tree stage put the registers'
  mean at 174.1 ps):
  the leaf buffer ``clkbuf_leaf_15_clk`` drives its routed wire in 141.4 ps, and
  three delay buffers follow. The SRAMs' address pins miss as well, bank 2's
  ``u_sram0`` ``addr_in[0]`` by 57.0 ps: the feed from ``sram_clock_root`` at the clock pin to bank 2's
  ``u_sram0`` took 172.6 ps through ``sram_clock_buffer_4`` after routing, and
  the SRAM was clocked at 261.1 ps at FF against the tree stage's 156.7 ps, on
  wires estimated at M5's resistance. That feed is one net: ``sram_clock_root``
  (BUFx16f) at the clock pin on the south edge (x = 141.8 um) drives 648.4 um of
  routed wire to the buffers of all eight SRAMs and to three delay buffers.
- IR drop. The clock tree's buffers (``clkbuf_1_0_0_clk``, BUFx16f, and
  ``clkload0``) stand at x = 120.6 um, 0.6 um from the west end of their rows,
  and the nearest M5 strap pair crosses those rails about 4 um further east
  (the straps stand every 5.4 um).
- Port register skew and slew: as on every pass (pending list).

Slice: the hold ECO tried again (``build/p19h``)
------------------------------------------------

With the channel emptier, the hold ECO was run on ``build/p19``'s route, with
``flow/eco.tcl`` changed for that run only to let the slice run it. The repair
found 151 endpoints, put in 115 hold buffers (171 new cells with its slew
repair, which took the slew pins from 59 to 26), and the ECO reroute of 1,436
nets went from 21,474 to 766 violations and then to none. Setup fell to
-4,136.4 ps once extracted, and the final stage read -2,683.2 ps: the repair had
put delay cells on loaded nets, such as ``hold18421`` (HB4xp67) driving 89.4 fF
with 1,272 ps of slew on the path from ``cmd_evict_valid`` into bank 2's lanes.
The repair times against the extraction written before it, which does not hold
the nets that its buffers make; that this is why it chose them was not checked
further. ``build/p19h`` was dropped and the slice keeps its swaps alone.

A second trial (``build/p19i``) timed the hold ECO's session on the global
route's estimate instead (``estimate_parasitics -global_routing`` after the
extraction was read, in that run's copy of ``flow/eco_hold.tcl`` only), so that
the repair's new nets have wires too. On that estimate its slew repair took the
slew pins from 59 to 8 with 677 buffers, and the hold repair went from -94.8 ps
to +2.0 ps with 7 hold buffers and 27 resized cells. The 684 new cells left
4,009 nets to route again, and the ECO reroute went 97,826 and 23,331
violations in its first two iterations, about 15 minutes each at 4 threads. It
was stopped when the pass ended, so its hold and setup after extraction are not
known.

Top: early views and the final ones
-----------------------------------

``build/t29`` (early views from ``build/p17``'s tree stage) was routed again
from its global route at 6 threads and went 268, 232, 201, 198, 183, 182, 178
and 647 violations in its 18th to 25th iterations. Once the slice's final views were written, they
differed from the early ones in two ways that the top depends on: the slice's
mean insertion delay is 326.2 ps (291.3 ps in the early view), and its
obstructions reach y = 101.459 um where the early view stopped at 101.003 um.
The top's tree was balanced to the early figure, so its hold into the slices
would have been read 35 ps worse on the final views, and its wires could have
stood in the 0.46 um that the final obstruction covers. The route was stopped
in its 26th iteration.

``build/t30`` is the top from its synthesis on ``build/p19``'s and
``build/s11``'s final views, at 6 threads: placement 114 s, tree 115 s, global
route 2,005 s with an overflow of 3,296 (3,467 on ``build/t29``), setup +7.1 ps
and hold +12.6 ps at the end of that stage. Its detailed route went 8,858,
1,694, 1,607, 651, 331, 275, 251, 228, 206, 153, 117, 110, 101, 94 violations
in its first 14 iterations, 69 at the 28th and 64 from the 35th to the 43rd,
whose stubborn-tiles pass took 20 minutes (``build/t29`` had stood near 200). It
was stopped in its 44th and started again from its global route
with its last iteration set to 45 (``ROUTE_END_ITER``, 8 threads), so that it
ends in a known time; that run had not ended when the pass ended.

Scheduler
---------

``build/s11`` (thirteenth pass, flow of ``7114f42``) stands. The tree stage's
change of this pass acts on SRAM clock pins only, and the scheduler has none;
its stamps no longer match the flow's files, so ``make`` builds it again from
its tree stage.

Interface corrections
---------------------

Two sentences of the interface specification were false for one case each and
now state the case: the result rate holds only while no warp with dirty lines
is being released (a release's write-backs go ahead of the results' evictions),
and a request held through a control reset is acknowledged at the eighth
``cfg_clk`` edge after the first edge that samples ``cfg_rst_n`` high. No
design file changed.

Not run
-------

On the current RTL: the top's detailed route to its end, ECO, final stage and
sign-off; flat timing, the clock and insertion reports, the cell mix, the scan
shift simulation, the hand-off views and ``make signoff``.
