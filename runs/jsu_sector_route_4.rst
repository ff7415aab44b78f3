jsu_sector, release 1.1 layout
==============================

This is the partition of release 1.1, laid out by ``make final views`` at
commit bf4f948: one bank column on the west edge and a back-to-back pair at
x = 28.216 um and 36.648 um, both facing a channel of 14.8 um with the tower
map, the frontier queue in the pair's east half facing the fill engine, and
the cluster table in the south-east corner, pins west. ``doc/floorplan.rst``
derives it.

.. image:: jsu_sector_route_4.png
   :width: 400

.. image:: jsu_sector_route_4_congestion.png
   :width: 400

Figures
-------

Slacks are the flow's, at SS for setup and FF for hold, with propagated clocks
after the tree. The loop is ``make loop`` on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Outline
     - 96.12 um by 104.76 um
     - 112.32 um by 89.64 um
   * - Starting utilization (``make check``)
     - 52.3%
     - 51.8%
   * - Loop setup at SS, placement estimate (ps)
     - +123.5
     - +115.5
   * - Loop setup at SS, routed (ps)
     - +81.2
     - +92.6
   * - Loop hold at FF, routed (ps)
     - +29.2
     - +33.9
   * - Setup WNS, final layout (ps)
     - +25.7
     - +30.9
   * - Hold WNS at FF, final layout (ps)
     - +14.9
     - +13.7
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Distance from a ``cluster_data`` pin to its driver, mean and worst
     - about 36 um
     - 5.3 um and 21.2 um

Placed cells by kind (``make cell-kinds``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Synthesized logic
     - 14,937
     - 14,899
   * - Scan flops
     - 3,874
     - 3,874
   * - Clock tree
     - 181
     - 209
   * - Design repair buffers
     - 1
     - 4
   * - Setup buffers and remapping
     - 2,386
     - 2,378
   * - Hold buffers
     - 1,231
     - 1,511
   * - Taps
     - 1,323
     - 1,433
   * - Placed cells, taps aside
     - 22,625
     - 22,890

The pair first stood at 28.072 um and 36.504 um. That layout passed the
loop (+86.2 ps at SS, +49.3 ps at FF) and every sign-off check but one in a
whole run with ``--record``: ``ir`` failed with 0.896% on VDD at the
frontier-queue bank in the pair's east half, where the limit is 0.8% and the
other banks dropped 0.53% to 0.55%. The VDD strap on M5 at x = 44.772 um ran
from 44.712 um to 44.832 um, past the end of that bank's M4 supply bars at
44.816 um, and pdngen made only 34 of its 122 cuts to the bank. The pair now
moves east in steps of 0.144 um (which keeps the pin edges where the router
reaches every pin) until both halves lie under two whole pairs of straps, and
every strap over a bank gets its 122 cuts. The sign-off run of this layout is
``runs/jsu_sector_signoff_8.rst``.

The engine's centre lies 24 um from both queue banks, 32 um from the pair's
tower-map banks and 59 um from the west column's. The loop gained 11.4 ps of
setup over release 1.0, because the visited bitmap now lies in one block east
of the pair (x from 47 um to 94 um).
