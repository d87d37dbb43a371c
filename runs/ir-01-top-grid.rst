Static IR drop of the top grid with bump pad sources
====================================================

The top's grid (``flow/floorplan.tcl``) carries both rails on M9 straps 1.6 um
wide, one per rail every 50 um, under the flip-chip bump columns. Below them
are the M8 straps (1.6 um, one per rail every 25 um), the M7 straps over the
whole block and the M1 and M2 rails of the top's own cells. The partitions are
joined to M7 at their M6 supply pins. The plan gives the top 2% of the 0.7 V
supply per rail, and design review finding R14 asks for the drop with each
16 um bump pad fed at points along the M9 strap under it, against a single
point per bump.

We ran ``scripts/top_ir.tcl`` on the placed top database, from the checkout's
root::

   OUT_DIR=build/top_ir NUM_THREADS=2 openroad -no_init -exit scripts/top_ir.tcl

It writes its summary to ``top_ir.rpt`` and the voltage of every instance to
``NET_SOURCES.voltage.csv`` in that folder.

Sources
-------

``scripts/bump_sources.py`` reads the straps and the die (311.04 x 466.368 um)
from the top's DEF. VSS bumps stand at 12.5 um + 50 um steps in x and y, and
VDD bumps 25 um further in both directions, so that every bump lies over an M9
strap of its own rail. The script fails if a pad has no strap of its rail under
it. Each pad is fed at points 2 um apart along the strap under it, clipped to
the strap's ends, which gives 54 VDD pads with 486 points and 60 VSS pads with
528 points. With ``--single`` each bump gets one point on the strap nearest the
pad centre. The same output, in TOML, is the ``[power]`` sources table of the
top's sign-off configuration.

Power
-----

Power is taken at the typical corner (TT, 0.7 V, 25 C) from a vectorless
estimate with an activity of 0.2 on every net and ideal clocks at 900 MHz, with
placement parasitics. Each partition's logic is estimated the same way on its
own placed database, and its SRAMs count at the plan's 3.0 mW each instead of
the Liberty figure (2.6 mW).

.. list-table::
   :header-rows: 1

   * - Load
     - Logic (mW)
     - SRAMs (mW)
     - Total (mW)
   * - Top cells
     - 9.56
     -
     - 9.56
   * - ``rf_slice``, each of four
     - 22.89
     - 24.0
     - 46.89
   * - ``rf_sched``
     - 10.39
     -
     - 10.39
   * - Block
     -
     -
     - 207.5

M8 and M9 have no resistance in the platform's ``setRC.tcl``, so the script
sets them from the kit's extraction rules (``rcx_patterns.rules``, RESOVER at
minimum width): 8.44656e-3 for M8 and 8.89465e-3 for M9, in the units of
``setRC.tcl``. PSM turns them into 0.338 and 0.356 ohm per square at the
40 nm minimum width, against 0.401 ohm per square on M7.

Results
-------

With the pads the drop falls by a quarter on VDD and by half on VSS, but
neither rail meets 2%::

   pads    VDD    486 points  207.00 mW  worst drop  24.40 mV   3.49%  over
   pads    VSS    528 points  207.00 mW  worst drop  21.40 mV   3.06%  over
   single  VDD     54 points  207.00 mW  worst drop  31.50 mV   4.50%  over
   single  VSS     60 points  207.00 mW  worst drop  43.20 mV   6.17%  over
   TOP IR FAIL: 2 rail(s) over 2.0% with the pad sources

.. list-table::
   :header-rows: 1

   * - Sources
     - Points (VDD, VSS)
     - VDD drop (mV)
     - VDD (% of 0.7 V)
     - VSS drop (mV)
     - VSS (% of 0.7 V)
     - Power (mW)
   * - One point per bump
     - 54, 60
     - 31.5
     - 4.50
     - 43.2
     - 6.17
     - 207.5
   * - Points along the strap under each pad
     - 486, 528
     - 24.4
     - 3.49
     - 21.4
     - 3.06
     - 207.5

The worst VDD node is in the top's west strip at about (7, 328) um, among the
writeback input stage's flops and clock gates, where the nearest VDD strap on
M9 is 30 um away. The partitions' pins see 18.6 to 20.6 mV (slices) and 21.6 mV
(scheduler) on VDD. On VSS the scheduler's pins are the worst node.

More source points will not close the gap, because most of the drop is below
M9. We checked this on VDD in a session with the same loads, changing only
the sources or the layer resistances:

.. list-table::
   :header-rows: 1

   * - Case
     - Worst VDD drop (mV)
   * - Points along the strap under each pad
     - 24.4
   * - Every M9 node within each pad (2,592 nodes)
     - 24.1
   * - Every node of every M9 strap
     - 22.4
   * - M9 without resistance
     - 22.4
   * - M8 and M9 without resistance
     - 12.3

M8 accounts for about 10 mV. The other 12 mV are in the V8 cuts, M7 and the
via stacks down to the rails. The fix belongs in the top grid below M9, with
wider and denser M8 straps (the layer allows 2.0 um) and more M7 over the
partitions and the west strip. It has not been tried, so ``top_ir_drop`` stays
in ``signoff/pending`` at 3.49% (VDD) and 3.06% (VSS).

Seen to fail
------------

- ``bump_sources.py`` on a copy of the DEF without the VDD strap at
  x = 137.5 um stops with
  ``VDD pad at (137.5, 37.5) has no M9 strap of VDD under it``. It also stops
  with a bump map moved off the straps (``--origin 0``), on a DEF without
  special nets, and on an M9 wire that it cannot parse.
- ``top_ir.tcl`` on a copy of the top database with that strap deleted exits 1
  with the same message from the generator, and on a build folder without the
  scheduler's placed database it exits 1 because the partition estimate fails.
- On the real database it exits 1 with ``TOP IR FAIL``, as above.

Not covered
-----------

- Each partition is a current sink at its M6 pins. PSM splits the current
  equally over the pin shapes (each strap's middle and both ends), so where the
  SRAMs draw inside a slice is not modelled, and the drop inside the
  partitions is left to their own 1% runs.
- The power is vectorless, with ideal clocks and placement parasitics, not the
  workload's activity on the routed netlist that sign-off uses.
- PSM reports the drop to three significant digits (0.1 mV).
- The bump map offset of 25 um in y as well as x is our assumption, since the
  straps fix only x.
- The sign-off ir check was not run, since the top has no routed database yet.
