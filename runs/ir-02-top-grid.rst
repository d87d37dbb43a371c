Top grid for the 2% IR share
============================

The first analysis of the top's grid gave a worst static drop of 24.4 mV
(3.49%) on VDD and 21.4 mV (3.06%) on VSS with the bump pads as sources,
against the top's share of 2% of the 0.7 V supply (design review finding R14).
We rebuilt the grid on copies of the placed top and kept the variant that meets
the share with margin on both rails.

Cause
-----

We rebuilt the old grid on a copy of the placed top first, and it gave the same
drop on VDD (24.4 mV) and 21.1 mV on VSS (the scheduler's estimate is now
10.20 mW instead of 10.39 mW). Setting groups of layers to zero resistance at
the worst VDD node showed two separate causes:

- The writeback input stage's clock gates in the west strip sit about 5 um from
  the only M7 pair in the strip. They draw through the 0.018 um M1 and M2 rails
  and single-cut via stacks. With M1 to M6 at zero resistance the worst drop
  fell from 24.4 mV to 6.8 mV, and with V1 to V5 at zero it fell to 19.4 mV.
- M8 and M9 carry the block's current sideways from the bump columns. With both
  at zero resistance the worst drop was 12.1 mV, and the scheduler became the
  worst node.

Fix
---

The new grid keeps the rails, the M9 straps under the bump columns and the
partition vias, and changes three things:

- M7 pairs every 5.4 um instead of 10.8 um, starting at 0.9 um, so the west
  strip holds two pairs and every rail in the strips and channels gets a via
  stack every 5.4 um. M7 straps cover 20.1% of the die (10.3% before), so
  about three quarters of the M7 tracks stay free for the top's signals.
- M8 straps 2.0 um wide every 10 um per rail instead of 1.6 um every 25 um.
  The top routes no signal on M8, so the layer can take 39.9% cover.
- M9 straps 2.0 um wide instead of 1.6 um.

The new lines are the ``sopris_rf`` branch of the power grid section in
``flow/floorplan.tcl``.

Variants
--------

Each variant was built from ``build/sopris_rf/place.odb`` with the old supply
wires and pins removed, and analysed by ``scripts/top_ir.tcl`` unchanged,
with ``BUILD_DIR`` pointing at a folder (``VARIANT``) that holds the new top database and the
partitions' own builds::

   BUILD_DIR=VARIANT OUT_DIR=VARIANT/ir NUM_THREADS=2 \
     openroad -no_init -exit scripts/top_ir.tcl

The loads are the same for every variant: 9.56 mW in the top's cells, 46.89 mW
per slice and 10.20 mW in the scheduler, 207.3 mW in all.

.. list-table::
   :header-rows: 1

   * - Grid
     - M7
     - M8
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - Before
     - 0.544 um, 10.8 um pitch
     - 1.6 um, 25 um pitch
     - 24.4
     - 3.49
     - 21.1
     - 3.01
   * - Wider M8 and M9 only
     - 0.544 um, 10.8 um pitch
     - 2.0 um, 12.5 um pitch
     - 17.5
     - 2.50
     - 15.2
     - 2.17
   * - Tighter M7
     - 0.544 um, 5.4 um pitch
     - 2.0 um, 12.5 um pitch
     - 11.1
     - 1.59
     - 10.7
     - 1.53
   * - Tighter M7, denser M8 (chosen)
     - 0.544 um, 5.4 um pitch
     - 2.0 um, 10 um pitch
     - 9.61
     - 1.37
     - 10.2
     - 1.46

Wider M8 alone left the west strip clock gates at 17.5 mV. The tighter M7
brought them under 10 mV, and the scheduler's pins became the worst node on
both rails. The denser M8 took 1.5 mV off VDD and 0.5 mV off VSS there. The
chosen grid's report::

   pads    VDD    486 points  207.00 mW  worst drop   9.61 mV   1.37%  met
   pads    VSS    528 points  207.00 mW  worst drop  10.20 mV   1.46%  met
   single  VDD     54 points  207.00 mW  worst drop  11.20 mV   1.60%  met
   single  VSS     60 points  207.00 mW  worst drop  12.40 mV   1.77%  met
   TOP IR PASS

The old grid, analysed the same way, exits 1 with
``TOP IR FAIL: 2 rail(s) over 2.0% with the pad sources``.

Not checked
-----------

- No DRC was run on the new grid. The strap widths stay within the kit's 2.0 um
  limit on M8 and M9, and the via cut pitches are the ones the old grid used.
  pdngen gave no warning and wrote no failed-via report.
- The grid has not been through placement, routing or the sign-off ir check.
  The via stacks from M2 to M7 go from 2,920 to 5,006 per rail, so the top's
  M3 to M6 in the strips and channels lose more tracks. The top's global route
  must confirm that the west strip and the channels still route.
- The scheduler's drop rests on PSM's model of an abstract's pins, which puts
  each partition's current on its M6 pin shapes. On the tighter M7 grid, M6 at
  zero resistance took the scheduler's VDD drop from 11.1 mV to 5.0 mV.
- The power is the same vectorless estimate as before, with placement
  parasitics and the 3.0 mW SRAM figure, so the drop is an estimate.
