jsu_sector, release 1.1, first arrangement
==========================================

The first arrangement of the release 1.1 outline (112.32 um by 89.64 um) put
one bank column on the west edge, a back-to-back pair at x = 42.760 um and
the cluster table in the south-east corner. The frontier-queue banks stood in
the top slots of the west column and of the pair's west half, both facing the
fill engine between them, and the pair's east half faced the table's channel.
It was laid out from commit 17082c0 with the column order of that arrangement
(slots ``{0 0} {1 0} {0 1} {1 1} {2 0} {2 1}``, the pair placed west of the
table's channel) in a scratch copy of ``flow/jsu_sector/floorplan.tcl``. That
copy is not committed.

.. image:: jsu_sector_route_3.png
   :width: 400

.. image:: jsu_sector_route_3_congestion.png
   :width: 400

Result
------

The layout routed with no overflow and no violation, and the flow's worst
setup slack at SS was +42.0 ps. The frontier-to-visited loop, though, kept
only +62.9 ps at SS and +43.6 ps of hold at FF on the extracted layout
(``make loop``), against +81.2 ps and +29.2 ps in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
     - Final layout
   * - Setup WNS at SS (ps)
     - +53.9
     - +22.0
     - +42.0
   * - Hold WNS at FF (ps)
     - -8.0 (ideal clocks)
     - +10.8
     - +10.5
   * - Loop setup at SS (ps)
     - +163.4 (placement estimate)
     -
     - +62.9
   * - Overflow
     -
     - 0
     -
   * - Placed cells
     -
     - 22,780
     - 22,787 (taps aside)

Cause
-----

The engine had 29.3 um between the west column's halo and the pair's, over
the core's height, and the visited bitmap did not fit there. The placer put
378 of its 768 flops east of the pair (x from 14.9 um to 87.4 um, against
12.9 um to 58.0 um in release 1.0), so the loop's wires cross the pair on M5
and M6.

Two earlier runs of this arrangement were not kept, and their figures come
from their logs. With the pair at 42.768 um the detailed route left 1,741
violations at the pair's two pin edges (see L4 in ``doc/design_review.rst``).
With the pair at 42.616 um it routed clean, and the loop kept +46.6 ps at SS
and +44.1 ps at FF, with the bitmap from x = 14.3 um to 88.8 um.

Fix
---

The engine gets the core east of the pair to itself. The west column and the
pair's west half face a channel and hold the tower map, and the pair's east
half holds the frontier queue and faces the engine
(``runs/jsu_sector_route_4.rst``).
