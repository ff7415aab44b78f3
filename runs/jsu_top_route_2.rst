jsu_top, release 1.1 layout
===========================

This is the top of release 1.1, laid out by ``make final-top`` at commit
bf4f948 on the partition of ``runs/jsu_sector_route_4.rst``. The four
columns stand on pitches of 124.176 um and 124.224 um in turn (channels
11.856 um and 11.904 um), the spine keeps 60.48 um, and the die is
487.08 um by 241.92 um (117,834 um2, 2.01 to 1), against 544.32 um by
272.16 um (148,142 um2) in release 1.0. The floorplan printed:

::

  floorplan: 1463 wires east of the collector (1092 partition links, 235 jet path, 136 register bus)
  floorplan: 257 pass-through bits need 11.68 um of channel, column pitch 124.200 um, channels 11.856 11.904 11.856 um
  floorplan: cells 8798 um2, spine 56.27 um for wires, 36.29 um for cells, 60.48 um (224 rows)
  floorplan: die 487.08 x 241.92 um, core 484.92 x 239.76 um

.. image:: jsu_top_route_2.png
   :width: 600

.. image:: jsu_top_route_2_congestion.png
   :width: 600

Figures
-------

Slacks are the flow's, at SS for setup and FF for hold, with propagated
clocks after the tree. The whole sign-off run of this layout has not been
made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS at placement (ps)
     - +8.5
     - +35.6
   * - Setup WNS after global route and repair (ps)
     - +18.5
     - +18.0
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations, pins without access
     - 0, 0
     - 0, 0
   * - Setup WNS, final layout (ps)
     - +8.1
     - +7.0
   * - Hold WNS at FF, final layout (ps)
     - +11.7
     - +12.1
   * - clk latency at SS, mean over the registers (ps)
     - see ``runs/jsu_top_signoff_7.rst``
     - 436.6
   * - Flat timing, SS func setup and FF func hold (ps)
     - +8.6 and +11.6 (open timer)
     - +7.0 and +12.6 (layout tool)

Placed cells by kind (``make cell-kinds``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Design repair buffers, all
     - 3,562
     - 2,539
   * - on nets from the partitions' ``cluster_*`` pins
     - 1,369
     - 80
   * - on nets into the collector
     - 297
     - 604
   * - on nets into the jet path
     - 452
     - 601
   * - on nets into the tower distribution
     - 279
     - 545
   * - Setup buffers and remapping
     - 10,446
     - 12,615
   * - Hold buffers
     - 3,455
     - 4,620
   * - Taps
     - 10,565
     - 6,535
   * - Placed cells, taps aside
     - 68,496
     - 70,729

The short drive of ``cluster_data`` inside the partition (5.3 um on average,
against about 36 um) took the repair buffers on the links from 1,369 to 80.
About 300 more sit on the collector's inputs and about 400 more in the jet
path and the tower distribution, which now share a longer spine whose east end
meets the east edge. Setup buffers rose by 2,169 and hold buffers by 1,165,
which this record does not trace further. The die lost 4,030 taps with its
empty east end.

The channels and the alternating pitches were judged at the detailed route:
every pin of the eight partitions has an access point and the route has no
violation, with the partition's pins kept 0.17 um or more from the spine's
M5 straps at both offsets (D4 in ``doc/design_review.rst``).
