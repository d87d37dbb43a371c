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

Slice global route
------------------

Each change below was judged at global route, with 20% of every layer above M2
kept for vias and end-of-line keep-outs as in the third pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where, or what was left
   * - third pass (``build/p3``)
     - both pairs at the west edge
     - 21,451
     - 97% over the eastern column
   * - ``build/p4``
     - columns, one region for both western banks, gates split after the chains
     - 62,156 (M5 30,541, M6 14,272)
     - over the western pair and its channel: the region mixed the two rows'
       cells over the channel's height (71,895 um of vertical span at
       placement), and 7,211 hold buffers went outside it
   * - ``build/p5``
     - a region for each bank in its row's half, gates split before the chains
     - 55,965 (M5 29,528, M6 12,096)
     - the same place: none of the 5,866 hold buffers could be legalized in the
       regions, which take only their members, and they went up to 120 um away
   * - ``build/p6``
     - channel 18 um, repair buffers join the region they serve, SRAMs 30 ps
       ahead, scan inputs repaired to sign-off's margin
     - 13
     - none; vertical span in the channel 24,249 um at placement

The congestion reports were read by 20 x 25 um bins: in ``build/p4`` and
``build/p5`` every bin with overflow lay west of x = 120 um, mostly vertical
wires over the western SRAMs at y = 25 to 75 um, where the router took the
channel's north-south wires when the channel was full.

At global route ``build/p6`` misses setup only at its scan outputs (-150.8 ps at
``scan_out[0]``, four endpoints): every chain ended in the bank channel, 180 um
from its port. Its hold is -45.3 ps at FF on the scan input of a staging
register fed from the FIFO's input register, a chain link across bank 1's
column. Chains now leave and return through the region of their ports.

Clock gates and branches
------------------------

The slice's 19 gates of the operand buses and the writeback FIFO (256 to 264
registers each, two thirds of its registers) are split into copies of at most
48 registers at their clusters' centres. The tree stage's figures (late
arrivals, SS, 5% derate, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Ungated sinks (ps)
     - Common target (ps)
     - Gates past the target
     - Delay buffers
     - Hold buffers
   * - third pass
     - 247.7
     - 425.3
     - 4, up to 25 ps
     - 399
     - 2,298
   * - ``build/p6`` (gates split)
     - 224.7
     - 358.9
     - 17, up to 123 ps (the western banks' lanes)
     - 408
     - 4,438
   * - ``build/p7`` (region feeds)
     - 238.6
     - 357.5
     - 18, up to 61 ps
     - 316
     - 4,834

In ``build/p6`` the western banks' 16 lane gates came 64 to 123 ps after the
target: the tree builder's buffers for their branches were legalized in the
row gap east of the channel, since the regions take only their members, and
each branch ran 50 um north and back. The buffers that the tree builder puts
between a region's cells now join the region, and the region's gates and
registers hang on a feed buffer at its centre; the lanes then came 33 to 53 ps
after the target. The two operand gate copies left late (401 and 418 ps) were
not traced.

Hold buffers
------------

In ``build/p5`` 42% of the slice's hold buffers went to SRAM write, address and
enable pins (the kit's SRAM model asks for about 50 ps of hold), and 28% to scan
inputs; in the scheduler of this pass 3,145 of 3,637 went to scan inputs. The
SRAMs are now clocked 30 ps ahead of the registers (33 to 35 ps in ``build/p6``
and ``build/p7``), and the scan inputs are repaired in a second pass without
the flow's 15 ps margin, since case analysis on ``scan_en`` does not stop the
kit's scan-input hold checks. The count did not fall as far as that share
promised: 4,438 and 4,834 buffers in ``build/p6`` and ``build/p7``, of which
100 or fewer in the second pass. The rest were not broken down again.
