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
clocks after the tree. The whole sign-off runs of this layout, with the
bump field laid out again, are :doc:`jsu_top_signoff_9` and :doc:`release_1_1`.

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

Drop analysis
-------------

(The failure below was fixed by a new bump field on the same layout:
:doc:`jsu_top_signoff_9`.)

``signoff run signoff/jsu_top.toml -j 6 --only power,ir,goals,placement``
on this layout, with the partition's power from ``runs/jsu_sector_signoff_8.rst``,
gave 421.6 mW on the workload and failed the drop on VDD::

  FAIL  ir           1 of 2 items passed, 972 s
          fail drop/VDD: 1.2454 % (at most 1.2), 8.72 mV at u_sector_3 (181.44, 45.543)
  goals pass 1.1783e+05 (at most 1.2e+05)

VSS dropped 1.145% at ``u_sector_4``. The worst point of every partition lies
on its centre line, where the analysis feeds its current into the M6 supply
pins, and the drop there differs by column, from 0.99% to 1.25% on VDD and
0.69% to 1.15% on VSS:

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD
     - VSS
   * - ``u_sector_0``, ``u_sector_1`` (column 0)
     - 1.022%, 1.059%
     - 0.912%, 0.768%
   * - ``u_sector_2``, ``u_sector_3`` (column 1)
     - 1.165%, 1.245%
     - 1.129%, 0.954%
   * - ``u_sector_4``, ``u_sector_5`` (column 2)
     - 0.989%, 1.136%
     - 1.145%, 0.972%
   * - ``u_sector_6``, ``u_sector_7`` (column 3)
     - 0.996%, 1.155%
     - 0.945%, 0.694%

The grid and the bump chessboard are those of release 1.0, laid over the new
column pitch of 124.2 um, so each centre line sees its nearest VDD and VSS
bumps at another offset. The item stands in ``signoff/pending``. The fix,
bumps or M7 groups placed from each column's centre line, was not tried in
this run.
