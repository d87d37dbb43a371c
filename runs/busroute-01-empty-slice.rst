Global route of the empty slice floorplan
=========================================

Before the slice's logic is placed, we route the empty slice floorplan with the
buses that must cross the SRAM rows drawn as fixed cells and pins
(``make busroute-rf_slice``, ``flow/slice_bus_route.tcl``). The model keeps the
SRAMs, pins, taps and power grid, and connects:

- the three 256-bit read buses, from selects in the band to the east part,
- the 256-bit eviction bus to the write staging cells in all four channels,
- the 264 writeback bits from the command edge to the east part,
- every SRAM ``rd_out`` and ``wd_in`` pin to a select or staging cell in its
  channel.

About 876 nets cross the eastern SRAM column, against the 1,030 that the plan
counted for the read and eviction buses alone.

Result
------

Global route on M2 to M6, 20 congestion iterations, 22.6 minutes on 4 threads.
The router's own lines::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              467952        104101           22.25%            10 /  1 / 11003
   M6              485884        227024           46.72%             5 /  1 / 5843
   Total          2626797        683292           26.01%            25 / 12 / 18344
   [WARNING GRT-0115] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow
   * - M2
     - 983
   * - M3
     - 138
   * - M4
     - 11,003
   * - M5
     - 377
   * - M6
     - 5,843
   * - Total
     - 18,344

Of the total, 16,716 lies in horizontal cells over the SRAMs and 1,002 in the
band. The M4 share sits at the SRAM pin edges, where this model connects all 512
data pins of each SRAM at once. The M6 share is the bus crossing.

Diagnosis and next step
-----------------------

The review finding R11 is not closed by this run. The outline is not frozen on
it. Two changes are justified by the map and are the next run:

- a wider M6 strap pitch over the SRAMs (5.4 um to 10.8 um), which frees M6
  tracks where the crossing overflows,
- the south row flipped (MX) so that its pins face the band, which shortens the
  pin-edge wiring on M4.

Not checked: whether the real placed slice routes, since detailed routing has not
been run.
