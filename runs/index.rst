Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - all
     - synthesis
     -
     -
     -
     -
     -
     - see record
     - ``synth-01-active-warps.rst``
   * - busroute-01
     - rf_slice (empty)
     - global route
     -
     -
     -
     - 18,344
     -
     -
     - ``busroute-01-empty-slice.rst``
   * - place-01a
     - rf_slice
     - placement
     - +43.4
     - 0
     - -9.7 (ideal clocks)
     -
     -
     - 6,020
     - ``place-01-partitions.rst``
   * - place-01b
     - rf_sched (first RTL)
     - placement
     - -161.7
     - -72,087
     -
     -
     -
     - 2,994
     - ``place-01-partitions.rst``
   * - place-01c
     - rf_sched (final RTL)
     - placement
     - +1.4
     - 0
     -
     -
     -
     - 3,029
     - ``place-01-partitions.rst``
   * - xcheck-01
     - sopris_rf
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``xcheck-01-reset.rst``
   * - place-02a
     - rf_sched (final RTL, resynthesized)
     - placement
     - -4.8
     - -18.1
     -
     -
     -
     - 3,029
     - ``place-01-partitions.rst``
   * - place-02b
     - sopris_rf (first)
     - placement
     - -299.5
     - -7,557
     -
     -
     -
     - 1,795
     - ``place-01-partitions.rst``
   * - place-02c
     - sopris_rf
     - placement
     - +99.9
     - 0
     -
     -
     -
     - 1,916
     - ``place-01-partitions.rst``
   * - cts-01
     - rf_slice, rf_sched
     - clock tree (trial)
     - sched -283.7 (gate enables)
     -
     - slice -119.2 (SRAM inputs)
     -
     -
     -
     - ``cts-01-clock-gates.rst``
   * - route-01a
     - rf_sched
     - GDS
     - -66.6
     - -15,796
     - +7.9
     - 0
     - 0
     - see record
     - ``route-01-first-pass.rst``
   * - route-01b
     - rf_slice
     - GDS (two route iterations)
     - -93.5
     - -3,928
     - -53.6
     - 12,943
     - 21,443
     -
     - ``route-01-first-pass.rst``
   * - route-01c
     - sopris_rf
     - GDS (two route iterations)
     - -679.6
     - -38,894
     - -420.9
     - 45,859
     - 5,720
     -
     - ``route-01-first-pass.rst``
   * - ir-01, ir-02
     - sopris_rf
     - IR on the placed top
     -
     -
     -
     -
     -
     -
     - ``ir-01-top-grid.rst``, ``ir-02-top-grid.rst``
   * - signoff-01
     - rf_slice, rf_sched, sopris_rf
     - sign-off of the first pass, both modes
     - slice -108.6, scheduler -66.6, top -705.2
     - slice -7,736, scheduler -16,460, top -38,360
     - slice -53.6, scheduler +7.8, top -420.9
     -
     - slice 1,250 (deck); top not run
     - slice 7,284, top 2,575
     - ``signoff-01-first-pass.rst``
   * - route-02a
     - rf_slice (read selects held in the east channel)
     - global route
     - +9.8 (tree)
     - 0
     - -18.1 (tree)
     - 18,434
     -
     -
     - ``route-02-second-pass.rst``
   * - route-02b
     - rf_slice (south row flipped, east channel 17.9 um, M6 every 10.8 um)
     - GDS (three route iterations), ECO
     - -9.8
     - -22
     - -48.4
     - 99
     - 9,898 (router)
     - 7,290
     - ``route-02-second-pass.rst``
   * - route-02c
     - rf_sched (port buffers, ECO)
     - GDS, ECO, sign-off
     - -41.5
     - -2,890
     - +4.1
     - 0
     - 0
     - 3,895
     - ``route-02-second-pass.rst``
   * - route-03a
     - sopris_rf (first trunk, old partition views)
     - GDS (five route iterations), ECO, sign-off without bench, coverage, mutants, drc, lvs
     - -56.8 (sign-off)
     - -76.9 (sign-off)
     - -209.8 (sign-off, FF)
     - 41,008
     - 335 (router)
     - 2,458
     - ``route-03-third-pass.rst``
   * - route-03b
     - rf_slice (new tree, density 0.5, adjustment 0.2)
     - global route
     - -155.5
     - -426
     - -103.5
     - 21,451
     -
     -
     - ``route-03-third-pass.rst``
   * - route-04a
     - rf_slice (columns; one region, then one a bank; ``build/p4``, ``build/p5``)
     - global route
     - -185.0 (p4, before repair)
     -
     -
     - 62,156 and 55,965
     -
     -
     - ``route-04-slice-columns.rst``
   * - route-04b
     - rf_slice (18 um channel, buffers kept in their region, SRAM lead; ``build/p6``)
     - GDS, ECO, sign-off
     - -12.9 (sign-off), -86.5 at scan outputs
     - -62.6, outputs -157.9
     - -28.7 (sign-off, FF)
     - 13
     - 0 (router)
     - see record
     - ``route-04-slice-columns.rst``
   * - route-04c
     - rf_slice (region feeds, chains from the ports; ``build/p7``)
     - global route
     - -238.7 (before repair)
     -
     - -123.6 (before repair)
     - 4,439
     -
     -
     - ``route-04-slice-columns.rst``
   * - route-04d
     - rf_sched (capture register, new command edge; ``build/s4``)
     - GDS, ECO, sign-off
     - -24.2 (sign-off)
     -
     - +4.2 (sign-off)
     - 0
     - 0 (router, drc)
     - 3,931
     - ``route-04-slice-columns.rst``
   * - route-04e
     - sopris_rf (trial on early views; ``build/t7``)
     - tree stage
     -
     -
     -
     -
     -
     -
     - ``route-04-slice-columns.rst``
   * - route-05a
     - rf_slice (no region feeds, SRAMs aimed one by one; ``build/p10``)
     - detailed route, stopped
     - -35.8 (global route)
     -
     - -151.3 (global route)
     - 672
     - about 35,700 in the second iteration
     -
     - ``route-05-clock-structure.rst``
   * - route-05b
     - rf_sched (gates fed early, hold ECO; ``build/s6``)
     - GDS, ECO, sign-off
     - -3.6 (sign-off)
     -
     - met (sign-off)
     - 0
     - 0 (router, drc)
     - 3,747
     - ``route-05-clock-structure.rst``
   * - route-05c
     - sopris_rf (on ``build/p6`` and ``build/s4``; ``build/t9``)
     - GDS, sign-off
     - -274.1 (sign-off)
     -
     - -310.9 (sign-off)
     - 43,715
     - 314 (router, 12 iterations)
     -
     - ``route-05-clock-structure.rst``
   * - route-06a
     - rf_sched (last setup swaps, constraints after parasitics; ``build/s8``)
     - GDS, ECO, sign-off: SIGNOFF PASS
     - +0.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0 (router, drc)
     - 3,747
     - ``route-06-global-route-blocks.rst``
   * - route-06b
     - rf_slice (hold ECO retry on ``build/p6``; ``build/p6e``)
     - ECO, stopped
     - -2,494.8 (extracted after the ECO)
     -
     - +4.3 (extracted after the ECO)
     -
     - 2,680 (router, unchanged over 64 iterations)
     -
     - ``route-06-global-route-blocks.rst``
   * - route-06c
     - sopris_rf (on ``build/p6`` and ``build/s8``, blocks as cells in the global route; ``build/t11``)
     - GDS, sign-off (``--only logic,timing,layout,project``), no ECO
     - +1.8 (sign-off)
     - 0
     - -64.2 (sign-off)
     - 3,668
     - 441 (router, 10 iterations)
     - 2,524 (top)
     - ``route-06-global-route-blocks.rst``
   * - route-06d
     - rf_slice (``build/p10`` placement and tree, SRAMs as cells in the global route; ``build/p11``)
     - detailed route, stopped
     - -123.1 (global route)
     -
     - -128.6 (global route)
     - 17
     - 1,624 after 10 iterations
     -
     - ``route-06-global-route-blocks.rst``
   * - route-07a
     - sopris_rf (``build/t12``: gates at their nearest register, repeaters outside the control region)
     - global route
     - +7.3 (global route)
     -
     - -118.0 (global route)
     - 3,740
     -
     -
     - ``route-07-gate-bands.rst``
   * - route-07b
     - sopris_rf (``build/t13``: and gate copies parted by band)
     - detailed route, stopped after 10 iterations
     - +10.6 (global route)
     -
     - -47.3 (global route)
     - 3,735
     - 1,341 (router, 10 iterations)
     -
     - ``route-07-gate-bands.rst``
   * - route-07c
     - sopris_rf (``build/t13b``: ``build/t13``'s global route, 12 route iterations, no ECO)
     - sign-off (logic, timing, layout, project)
     - -3.8 (sign-off)
     -
     - -41.9 (sign-off)
     - 3,735
     - 862 (router, 12 iterations)
     - 2,474 (top)
     - ``route-07-gate-bands.rst``
   * - route-07e
     - sopris_rf (``build/t13s``: ``build/t13b`` after the ECO's 218 flavor swaps; its hold buffers' route, ``build/t13e``, stopped at 1,391)
     - sign-off (timing)
     - +15.2 (sign-off)
     -
     - -33.4 (sign-off)
     - 3,735
     - 862 (``build/t13b``'s wires)
     -
     - ``route-07-gate-bands.rst``
   * - route-07d
     - sopris_rf (``build/t14``, ``build/t15``: ``build/t13`` less one change each)
     - global route
     -
     -
     -
     - 4,215; 3,744
     -
     -
     - ``route-07-gate-bands.rst``
   * - route-08a
     - sopris_rf (``build/t16``, ``build/t17``, ``build/t18``: the pin row of ``build/t11``, the split on legal places, the pins on M5 and M7)
     - global route
     - +2.6; +6.7; +5.7
     -
     - -59.9; -37.2; -42.4
     - 3,423; 3,537; 3,224
     -
     -
     - ``route-08-legal-split.rst``
   * - route-08b
     - sopris_rf (``build/t19``: ``build/t18`` with hold repaired at global route, routed to 22 iterations, no ECO; slice ``build/p6``, scheduler ``build/s8``)
     - sign-off (logic, timing, layout, project)
     - +36.3 (sign-off)
     - 0
     - -10.0 (sign-off)
     - 3,224
     - 93 (router, 22 iterations)
     - 2,496 (top)
     - ``route-08-legal-split.rst``
   * - route-08c
     - rf_slice (``build/p12n``: ``build/p12`` routed, the ECO's swaps, no hold buffers)
     - sign-off
     - +3.5 (sign-off)
     - 0
     - -34.3 (sign-off)
     - 20
     - 1 (router), drc passes
     - 6,803
     - ``route-08-legal-split.rst``
   * - route-08d
     - rf_slice (``build/p13``: lane gates on feeds of their own, trial)
     - clock tree
     -
     -
     -
     -
     -
     -
     - ``route-08-legal-split.rst``
   * - route-09a
     - sopris_rf (``build/t20``, ``build/t21``: slice ``build/p12n``, M7 bands of 0.6 and 1.2 um at the partition edges, hold margin 15 ps at global route)
     - global route
     - -10.0; +2.6
     -
     - +7.4; +7.3
     - 3,285; 3,264
     -
     -
     - ``route-09-partition-edges.rst``
   * - route-09b
     - sopris_rf (``build/t21`` routed, 60 iterations, no ECO; slice ``build/p12n``, scheduler ``build/s8``)
     - sign-off (logic, timing, layout, project, bench)
     - +29.1 (sign-off)
     - 0
     - -7.1 (sign-off)
     - 3,264
     - 24 (router)
     - 2,553 (top)
     - ``route-09-partition-edges.rst``
   * - route-09c
     - rf_slice (``build/p12h``: the hold ECO on ``build/p12``'s swapped database, stopped)
     - ECO
     -
     -
     -
     -
     - 12,847 (ECO route, third iteration)
     -
     - ``route-09-partition-edges.rst``
   * - route-09d
     - rf_slice (``build/p14``: fanout limit 32, routed, the ECO's swaps, no hold buffers)
     - sign-off
     - +16.1 (sign-off)
     - 0
     - -5.4 (sign-off)
     - 19
     - 2 (router), drc passes
     - 6,869
     - ``route-09-partition-edges.rst``
   * - route-09e
     - sopris_rf (``build/t21e``: ``build/t21`` with the ECO's 80 flavor swaps, no hold buffers)
     - sign-off (logic, timing, layout, project, bench); flat timing
     - +29.1 (sign-off); +1.1 (flat)
     - 0
     - +0.1 (sign-off); -34.3 (flat, inside the slices)
     - 3,264
     - 24 (router)
     - 2,553 (top)
     - ``route-09-partition-edges.rst``
   * - route-10a
     - sopris_rf (``build/ana22``: first global route of ``build/t21``'s tree stage, M5 and M7 derates)
     - global route
     -
     -
     -
     - 3,264 to 3,233
     -
     -
     - ``route-10-strip-derate.rst``
   * - route-10b
     - rf_slice (``build/p14e``: the ECO with the slew round and the hold ECO at 2 ps on ``build/p14``, dropped)
     - ECO
     - -187.3 (ECO)
     - -289 (ECO)
     - +1.7 (ECO)
     -
     - 3,821 (ECO route, 64th iteration)
     -
     - ``route-10-strip-derate.rst``
   * - route-10c
     - rf_slice (``build/p14s``: ``build/p14``'s route, the ECO's 667 flavor swaps, no hold buffers)
     - sign-off
     - +16.1 (sign-off)
     - 0
     - -5.4 (sign-off)
     - 19
     - 2 (router), drc passes
     - 6,869
     - ``route-10-strip-derate.rst``
   * - route-10d
     - sopris_rf (``build/t22``: on ``build/p14``, M5 and M7 derated by 0.1, the ECO's 44 swaps)
     - sign-off (logic, timing, layout, project, bench)
     - +14.7 (sign-off)
     - 0
     - -0.7 (sign-off)
     - 3,230
     - 25 (router)
     - 2,535 (top)
     - ``route-10-strip-derate.rst``
   * - route-10e
     - sopris_rf (``build/t22r``: ``build/t22`` with the ECO reroute of 11 nets, on ``build/p14s``)
     - sign-off (logic, timing, layout, project, bench; lvs and drc alone)
     - +14.7 (sign-off)
     - 0
     - -0.7 (sign-off)
     - 3,230
     - 0 (router); drc (a fifth of the windows) and lvs pass
     - 2,535 (top)
     - ``route-10-strip-derate.rst``
   * - route-11a
     - rf_sched (``build/s9``: ``build/s6``'s route, the ECO of this pass: swaps with the 5 ps margin, 80 hold buffers through the ECO reroute)
     - sign-off (full)
     - +7.0 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0 (router); drc and lvs pass
     - 3,729
     - ``route-11-eco-reroute.rst``
   * - route-11b
     - sopris_rf (``build/t24``, ``build/t25``: ``build/t22``'s route, 8 hold buffers through the ECO reroute, stopped)
     - ECO
     - +5.1 (ECO, with the 80 ps margin)
     - 0
     - -11.7 before the buffers (ECO, with the 11 ps margin)
     -
     - 46 (``t24``, 33rd iteration); 134 (``t25``, 14th)
     -
     - ``route-11-eco-reroute.rst``
   * - route-11c
     - sopris_rf (``build/t26``: ``build/t22``'s route, the ECO's 59 swaps with the partition-input margin, the reroute of 11 nets, on ``build/p14s``)
     - sign-off (logic, timing, layout, project, bench; lvs and drc alone); flat timing
     - +14.7 (sign-off); +1.1 (flat)
     - 0
     - -1.9 (sign-off); -10.4 (flat)
     - 3,230
     - 0 (router); drc (a fifth of the windows) and lvs pass
     - 2,535 (top)
     - ``route-11-eco-reroute.rst``
   * - route-11d
     - rf_slice (``build/p15d``: ``build/p14``'s route, the ECO's 742 swaps, 77 hold and slew cells through the ECO reroute, dropped)
     - ECO
     - -204.6 (ECO, after the last swaps)
     - -1,116 (ECO)
     - -7.0 (ECO)
     -
     - 2 (router)
     -
     - ``route-11-eco-reroute.rst``
   * - route-12a
     - rf_sched (``build/s10``: ``build/s6``'s route, the ECO with the stations' 57 ps hold requirement, 82 hold cells; ``build/s10b``: its last swaps again with the hold round)
     - sign-off
     - +4.4 (``s10b``)
     - 0
     - -0.1 (``s10``); +0.2 (``s10b``)
     -
     - 0 (router); drc and lvs pass
     - 3,729.6
     - ``route-12-hold-margins.rst``
   * - route-12b
     - rf_slice (``build/p16``: ``build/p14``'s route, 611 setup and 117 hold swaps, 6 clock cells, the reroute with M2 bands at the SRAM edges)
     - ECO
     - +15.9 (ECO)
     - 0
     - +0.1 (ECO)
     -
     - 3 (router)
     -
     - ``route-12-hold-margins.rst``
   * - route-12c
     - rf_slice (``build/p16b``: the same swaps, the reroute with M3 bands)
     - sign-off
     - +15.6
     - 0
     - +0.1
     - 19 (``build/p14``)
     - 0 (router); drc and lvs pass
     - 6,869.2
     - ``route-12-hold-margins.rst``
   * - route-12d
     - sopris_rf (``build/t27``: ``build/t22``'s route, 14 setup, 40 hold and 2 slew swaps, the reroute of 11 nets, on ``build/p16b`` and ``build/s10b``)
     - sign-off (logic, timing, layout, project, bench; lvs and drc alone); flat timing
     - +14.7 (sign-off); +5.5 (flat)
     - 0
     - +0.2 (sign-off); +0.1 (flat)
     - 3,230
     - 0 (router); drc (a fifth of the windows) and lvs pass
     - 2,535.5 (top)
     - ``route-12-hold-margins.rst``
   * - route-13a
     - rf_sched (``build/s11``: the mended RTL, ``cmd_*`` read with the stations' 57 ps hold requirement)
     - sign-off
     - +1.4
     - 0
     - +0.1
     - 0
     - 0 (router); drc and lvs pass
     - 3,621.7
     - ``route-13-rtl-mends.rst``
   * - route-13b
     - sopris_rf (``build/t28``: early partition views, port buffers where global placement left them)
     - detailed route, stopped after 5 iterations
     -
     -
     -
     - 11,625
     - 9,998 (router, 5th iteration)
     -
     - ``route-13-rtl-mends.rst``
   * - route-13c
     - rf_slice (``build/p17``: the mended RTL, from an empty build folder)
     - detailed route, not ended
     -
     -
     -
     - 69
     - 2,279 (router, 14th iteration)
     -
     - ``route-13-rtl-mends.rst``
   * - route-13d
     - sopris_rf (``build/t29``: early partition views, output port buffers at their ports)
     - detailed route
     -
     -
     -
     - 3,467
     - 178 (router, 25th iteration)
     -
     - ``route-13-rtl-mends.rst``
   * - route-14a
     - rf_slice (``build/p19``: the SRAMs' clock lead at both corners, from an empty build folder)
     - sign-off
     - -13.6
     - -21.6
     - -99.4
     - 10
     - 0 (router); drc and lvs pass
     - 6,743.5
     - ``route-14-sram-lead.rst``
   * - route-14b
     - rf_slice (``build/p19h``: ``build/p19``'s route with the hold ECO, dropped)
     - final
     - -2,683.2 (final stage)
     -
     - -8.7 (final stage)
     -
     - 0 (ECO reroute)
     -
     - ``route-14-sram-lead.rst``
   * - route-14c
     - sopris_rf (``build/t30``: on the final views of ``build/p19`` and ``build/s11``)
     - detailed route, not ended
     - +7.1 (global route)
     -
     - +12.6 (global route)
     - 3,296
     -
     -
     - ``route-14-sram-lead.rst``
   * - route-15a
     - rf_sched (``build/r1``: from an empty build folder at ``74227cc``)
     - sign-off
     - +1.4
     - 0
     - +0.1
     - 0
     - 0 (router); drc and lvs pass
     - 3,621.7
     - ``route-15-clock-repeaters.rst``
   * - route-15b
     - rf_slice (``build/r1``: the tree stage's clock repeaters, from an empty build folder at ``74227cc``)
     - sign-off
     - +8.7
     - 0
     - -9.9
     - 0
     - 0 (router, after the ECO's reroute); drc and lvs pass
     - 6,779.4
     - ``route-15-clock-repeaters.rst``
   * - route-15c
     - sopris_rf (``build/r1``: on ``build/r1``'s slice and scheduler, ``ROUTE_END_ITER`` 36)
     - sign-off; flat timing, clock report, cell mix, scan shift, views
     - +19.3 (sign-off); -0.2 (flat)
     - 0 (sign-off); -0.2 (flat)
     - -13.2 (sign-off); -4.8 (flat)
     - 3,261
     - 13 (router); drc (M6.AUX.3) and lvs (2 shorts) fail
     - 2,531.8 (top)
     - ``route-15-clock-repeaters.rst``
   * - route-15d
     - rf_slice (``build/r1h``: ``build/r1``'s route, the hold ECO's delay cells of ``ba4d65f``)
     - sign-off
     - +8.1
     - 0
     - +0.2
     - 0
     - 0 (router, after the second reroute); drc and lvs pass
     - 6,782.8
     - ``route-15-clock-repeaters.rst``

The pictures ``rf_slice_place.png``, ``sopris_rf_place.png``, ``rf_slice_route.png`` (first pass), ``rf_slice_route_02.png`` (second pass), ``sopris_rf_route.png`` (first pass), ``sopris_rf_route_03.png`` (third pass), ``rf_slice_route_04.png`` (fourth pass), ``sopris_rf_route_05.png`` (fifth pass), ``sopris_rf_route_06.png`` (sixth pass), ``sopris_rf_route_07.png`` (seventh pass, ``build/t13b``), ``sopris_rf_route_08.png`` (eighth pass, ``build/t19``), ``rf_slice_route_08.png`` (eighth pass, ``build/p12n``), ``sopris_rf_route_09.png`` (ninth pass, ``build/t21``), ``rf_slice_route_09.png`` (ninth pass, ``build/p14``, whose route ``build/p14s`` keeps), ``sopris_rf_route_10.png`` (tenth pass, ``build/t22r``) ``rf_slice_route_14.png`` (fourteenth pass, ``build/p19``), ``sopris_rf_route_15.png`` and ``rf_slice_route_15.png`` (fifteenth pass, ``build/r1``) are generated:
``scripts/write_def.tcl`` writes the placed database as DEF (the routed one comes from the final stage), and
``scripts/layout_picture.py`` draws it in KLayout with the kit's LEFs and the
partitions' abstracts.
