Runs
====

Each row is one run that decided something. Slacks are at the slow corner
(SS) in functional mode, with scan flops, clock gates, 5% OCV (10% on the
SRAMs), 30 ps of setup and 8 ps of hold uncertainty. Clocks are ideal up to
placement and propagated after the clock tree. Hold before the tree is an
estimate only. The
SRAM timing is an estimate, because their Liberty is a typical view.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `jsu_sector_place_1 <jsu_sector_place_1.rst>`_
     - jsu_sector
     - detailed placement
     - -19.4
     - -58.8
     - -7.0
     - 0.0996
     - not routed
     - 3,054
     - 20,723
   * - `jsu_sector_place_2 <jsu_sector_place_2.rst>`_
     - jsu_sector
     - detailed placement
     - +26.8
     - 0
     - -8.0
     - 0.0981
     - not routed
     - 3,216
     - 22,293
   * - `jsu_sector_route_1 <jsu_sector_route_1.rst>`_
     - jsu_sector
     - global route (detailed route stopped at the SRAM pins)
     - +7.3
     - 0
     - +10.1 (FF, propagated clock)
     - 0 (global route)
     - not routed
     - 3,517
     - 25,101
   * - `jsu_sector_route_2 <jsu_sector_route_2.rst>`_
     - jsu_sector
     - final layout and GDS
     - +49.9 (sign-off)
     - 0
     - +14.7 (FF, sign-off)
     - 0 (global route)
     - 0
     - 3,344
     - 23,825
   * - `jsu_top_synth_1 <jsu_top_synth_1.rst>`_
     - jsu_top
     - synthesis
     - -16 (estimate)
     -
     -
     -
     - not placed
     - 7,565
     - 50,960
   * - `jsu_top_place_1 <jsu_top_place_1.rst>`_
     - jsu_top
     - global route
     - -80.8
     - -9,414
     - -5.4
     - 0 (global route)
     - no detailed route
     - 9,354
     - 60,521
   * - `jsu_top_place_2 <jsu_top_place_2.rst>`_
     - jsu_top
     - global route
     - -46.6
     - -805
     - -6.5
     - 0 (global route)
     - no detailed route
     - 10,570
     - 66,467
   * - `jsu_top_place_3 <jsu_top_place_3.rst>`_
     - jsu_top
     - global route
     - +21.6
     - 0
     - -5.9
     - 54 (global route)
     - no detailed route
     - not recorded
     - 61,503
   * - `jsu_sector_signoff_1 <jsu_sector_signoff_1.rst>`_
     - jsu_sector
     - whole sign-off run
     - +49.9
     - 0
     - +14.7
     - 0
     - 0 judged
     - 3,344
     - 18,925
   * - `jsu_top_route_1 <jsu_top_route_1.rst>`_
     - jsu_top
     - final layout and GDS
     - +15.2 (flow, extracted)
     - 0
     - +10.5 (FF, flow)
     - 0 (global route)
     - 0 router violations
     - not recorded
     - 68,779
   * - `jsu_sector_signoff_2 <jsu_sector_signoff_2.rst>`_
     - jsu_sector
     - whole sign-off run
     - +40.6
     - 0
     - +10.1
     - 0
     - 0 judged
     - 3,324
     - 23,644
   * - `jsu_top_signoff_1 <jsu_top_signoff_1.rst>`_
     - jsu_top
     - whole sign-off run (fail)
     - +25.7
     - 0
     - +8.1
     - 0
     - not judged (blocks out of place)
     - 10,358
     - 68,779
   * - `jsu_sector_signoff_3 <jsu_sector_signoff_3.rst>`_
     - jsu_sector
     - whole sign-off run (pass)
     - +40.6
     - 0
     - +10.1
     - 0
     - 0 judged
     - 3,324
     - 23,644
   * - `jsu_top_signoff_2 <jsu_top_signoff_2.rst>`_
     - jsu_top
     - whole sign-off run, unfinished (IR drop fails)
     - +25.7
     - 0
     - +8.1
     - 0
     - not reported
     - 10,358
     - 68,779
   * - `jsu_top_signoff_3 <jsu_top_signoff_3.rst>`_
     - jsu_top
     - whole sign-off run (fail: M7 strap width in DRC)
     - +32.2
     - 0
     - +10.3
     - 0
     - 50 judged (M7.W.2)
     - 10,424
     - 68,738
   * - `jsu_top_signoff_4 <jsu_top_signoff_4.rst>`_
     - jsu_top
     - whole sign-off run (pass)
     - +18.3
     - 0
     - +9.9
     - 0
     - 0 judged
     - 10,416
     - 69,141
   * - `jsu_sector_signoff_4 <jsu_sector_signoff_4.rst>`_
     - jsu_sector
     - whole sign-off run (pass)
     - +40.4
     - 0
     - +11.0
     - 0
     - 0 judged
     - 3,374
     - 24,217
   * - `jsu_sector_signoff_5 <jsu_sector_signoff_5.rst>`_
     - jsu_sector
     - whole sign-off run (pass)
     - +40.3
     - 0
     - +10.8
     - 0
     - 0 judged
     - 3,265
     - 22,797
   * - `jsu_top_signoff_5 <jsu_top_signoff_5.rst>`_
     - jsu_top
     - whole sign-off run (pass), 2:1 die
     - +41.4
     - 0
     - +9.5
     - 0
     - 0 judged
     - 10,427
     - 67,809
   * - `jsu_top_signoff_6 <jsu_top_signoff_6.rst>`_
     - jsu_top
     - whole sign-off run (pass), chains by clock gate
     - +27.2
     - 0
     - +11.3
     - 0
     - 0 judged
     - 10,164
     - 66,878
   * - `jsu_sector_signoff_6 <jsu_sector_signoff_6.rst>`_
     - jsu_sector
     - whole sign-off run as a release (pass), budget set of release 1.0
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 judged
     - 3,256
     - 22,618
   * - `jsu_top_signoff_7 <jsu_top_signoff_7.rst>`_
     - jsu_top
     - whole sign-off run (pass), committed bumps
     - +17.2
     - 0
     - +11.0
     - 0
     - 0 judged
     - 10,345
     - 68,488
   * - `release_1_0 <release_1_0.rst>`_
     - both
     - make signoff on a fresh clone, both levels as a release
     - +17.2 (top), +29.8 (partition)
     - 0
     - +11.0, +14.2
     - 0
     - 0 judged
     - 10,345, 3,256
     - 68,488, 22,618
   * - `jsu_sector_signoff_7 <jsu_sector_signoff_7.rst>`_
     - jsu_sector
     - whole sign-off run (pass) on the release layout, DRC seeds 2 and 3, mutants seed 2
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 judged, 61 of 110 windows in three draws
     - 3,256
     - 22,618
   * - `jsu_top_signoff_8 <jsu_top_signoff_8.rst>`_
     - jsu_top
     - whole sign-off run (pass) on the release layout, DRC seeds 2 and 3, mutants seed 2, flat on the sign-off's SPEF
     - +17.2
     - 0
     - +11.0
     - 0
     - 0 judged, 523 of 1,540 windows in three draws
     - 10,345
     - 68,488
   * - `jsu_sector_route_3 <jsu_sector_route_3.rst>`_
     - jsu_sector
     - release 1.1, first arrangement, final layout (loop +62.9 ps, the bitmap split by the pair)
     - +42.0
     - 0
     - +10.5
     - 0
     - 0 (router)
     - not recorded
     - 22,787
   * - `jsu_sector_route_4 <jsu_sector_route_4.rst>`_
     - jsu_sector
     - release 1.1 layout (loop +92.6 ps at SS, +33.9 ps at FF)
     - +30.9
     - 0
     - +13.7
     - 0
     - 0 (router)
     - not recorded
     - 22,890
   * - `jsu_top_route_2 <jsu_top_route_2.rst>`_
     - jsu_top
     - release 1.1 layout, 487.08 by 241.92 um, final layout; its sign-off runs are ``jsu_top_signoff_9`` and ``release_1_1``
     - +7.0
     - 0
     - +12.1
     - 0
     - 0 (router)
     - not recorded
     - 70,729
   * - `jsu_sector_signoff_8 <jsu_sector_signoff_8.rst>`_
     - jsu_sector
     - release 1.1, whole sign-off run with ``--record`` (pass)
     - +37.3
     - 0
     - +13.7
     - 0
     - 0 judged, 36 of 108 windows
     - 3,282
     - 22,890
   * - `jsu_top_signoff_9 <jsu_top_signoff_9.rst>`_
     - jsu_top
     - release 1.1, whole sign-off run with ``--record`` (pass), bumps centred on the partition columns (IR 1.074% and 0.913%); DRC seeds 2 and 3, mutants seed 2
     - +23.6
     - 0
     - +12.4
     - 0
     - 0 judged, 399 of 1,225 windows in three draws
     - 10,434
     - 70,729
   * - `release_1_1 <release_1_1.rst>`_
     - both
     - make signoff on a fresh clone of 36126dd, both levels as a release
     - +23.6 (top), +37.3 (partition)
     - 0
     - +12.4, +13.7
     - 0
     - 0 judged
     - 10,434, 3,282
     - 70,729, 22,890
   * - `jsu_top_route_3 <jsu_top_route_3.rst>`_
     - jsu_top
     - GDS, the repaired RTL of 9074a45 on the release 1.1 floorplan, crossings timed with 50 ps of pin skew
     - +16.3
     - 0
     - +11.3 (FF)
     - 0
     - 0 router violations
     - 10,436
     - 70,437
   * - `jsu_sector_signoff_9 <jsu_sector_signoff_9.rst>`_
     - jsu_sector
     - whole sign-off run with ``--record`` inside the repaired top RTL, layout byte for byte release 1.1's (pass)
     - +37.3
     - 0
     - +13.7
     - 0
     - 0 judged, 36 of 108 windows
     - 3,282
     - 22,890
   * - `jsu_top_signoff_10 <jsu_top_signoff_10.rst>`_
     - jsu_top
     - whole sign-off run with ``--record`` (open: size, 51,158 synthesized cells against 30,000); DRC seeds 2 to 4, mutants seed 2
     - +27.0
     - 0
     - +10.4
     - 0
     - 0 judged, 449 of 1,225 windows in four draws
     - 10,436
     - 70,437
   * - `rtl_repair <rtl_repair.rst>`_
     - both
     - make signoff on a fresh clone of 25d2c59, both levels with ``--release``: partition pass, top fails on size alone; every script passes
     - +27.0 (top), +37.3 (partition)
     - 0
     - +10.4, +13.7
     - 0
     - 0 judged
     - 10,436, 3,282
     - 70,437, 22,890
