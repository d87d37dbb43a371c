Fourth pass: slice columns, gate copies, capture register
=========================================================

The third pass left the slice unroutable: with both bank pairs at its west
edge, the read data of all four banks and the eviction bus crossed the eastern
SRAM column, where only M6 and the row gap run east and west, and its global
route overflowed by 21,451 there (R11, ``runs/route-03-third-pass.rst``). This
pass changed the slice floorplan, split the large clock gates of every level,
and changed the scheduler's capture register for its setup miss.

Slice floorplan
---------------

Three floorplans were placed, and the nets that cross each SRAM column were
counted on the placed database (``scripts/column_crossings.tcl``, which now
counts every column; scan nets are counted where a net also reaches a scan
input):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Western pair (47 to 80 um)
     - Next column
     - Eastern column
   * - third pass: both pairs at the west edge
     - 905
     - 953
     - 1,590
   * - logic between a western and an eastern pair (rejected by review, F1)
     -
     -
     -
   * - banks 1 and 3 as stacked columns facing the logic, cells free
     - 921
     - 937
     - 810
   * - the same, banks 0 and 2 held in their channel
     - 710
     - 861
     - 719

The arrangement with the logic between two facing pairs was reviewed before
any run past placement, and the review showed that the operand buses would
cross the inner column of the eastern pair as well (F1 in
``doc/design_review.rst``). In the floorplan that was built, banks 0 and 2 keep
the western pair with its 14 um channel, and banks 1 and 3 each take one column
of two stacked SRAMs whose pins face the logic, bank 1 back to back with the
pair and bank 3 beside the operand strip. The south pin row starts at the west
end of the logic, which puts the slices' clock pins at x = 148 um on the top
(199 um before).

Left free, the placer put 141 staging registers of banks 0 and 2 in the logic,
and their write data crossed bank 1's column. With only the banks' registers
held in the channel it put their selects and inverters there instead (1,419
nets over each of the two western columns). Held with their read selects,
staging selects and write inverters (3,112 cells, a fence found by following
the SRAM pins and the staging registers' pins), the crossings fell to 710, 861
and 719.
