jsu_sector, first placement
===========================

The first complete RTL of the partition was synthesized, floorplanned, given
scan chains and placed, through detailed placement. Clock tree, routing and
sign-off were not run.

.. image:: jsu_sector_place_1.png
   :width: 400

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Floorplan
     - Placement
   * - Cells (no taps)
     - 18,151
     - 18,144
     - 20,723
   * - Flops
     - 3,826
     - 3,826 SDFH
     - 3,826 SDFH in 4 chains of 956 and 957
   * - Standard-cell area (um2, taps included at layout)
     - 2,542
     - 2,847
     - 3,054
   * - Utilization over the rows
     -
     - 51.3%
     - 55.0%
   * - SLVT share of cells
     - 11.0%
     - 11.0%
     - 19.2%
   * - Setup WNS / TNS (ps)
     - +4 (estimate)
     -
     - -19.4 / -58.8
   * - Frontier-to-visited loop slack (ps)
     -
     -
     - +49.7
   * - Hold WNS (ps)
     -
     -
     - -7.0

The core is 99.36 um by 105.30 um and the die 101.52 um by 107.46 um (398
rows). The global placement ended at an overflow of 0.0996. Design repair
resized 34 cells and added 34 buffers for 8 slew faults. The placed netlist was
proved equivalent to the RTL with ``scan_en`` at 0 and ``scan_out`` removed
(mode replace, registers free, 910 tap cells ignored). The floorplan check
passed all items.

Placement first ran without a region for the fill engine. Its cells were then
placed low and west, with their centre 63.4 um from the east queue bank, so
the reach check failed on three banks while setup slack was +75 ps. An
inclusive region under the cluster table now holds ``u_fill_engine`` and
``u_seed_finder``. The centre moved to 40.9 um to 48.5 um from every bank, and
slack fell to -19.4 ps, because the engine's addresses now cross to the east
column.

Worst paths
-----------

The four failing endpoints are read addresses of the two east tower-map banks::

  Startpoint: u_seed_finder.bitmap[1][136]$_DFF_P_
  Endpoint: u_tower_map.g_bank[1].u_blocks.u_macro
     2    3.8   73.4  100.7  100.7 ^ u_seed_finder.bitmap[1][136]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...  29 cells of the seed search and the address select ...
     2   26.2   17.8    9.0  938.7 v rebuffer3506/Y (INVx8_ASAP7_75t_SL)
                91.8   40.2  979.0 v u_tower_map.g_bank[1].u_blocks.u_macro/raddr_in[1] (fakeregfile_128x64)
                            -50.0  959.6   library setup time
                             -19.4   slack (VIOLATED)

The search for the next seed (first marked and not visited tower of the
768-bit bitmap) feeds the tower-map read address in the same cycle, and the
address then crosses about 45 um to the east column (26 fF, 40 ps on the last
wire). The other path (``u_fill_engine.fill_parity`` to the same pins, -16.8
ps) shares the address select. The fix belongs in the RTL: register the next
seed's index, which is known while the current cluster fills, so that only the
select and the wire remain before the SRAM. The frontier-to-visited loop itself
(``u_fill_engine.visited`` to ``u_fill_engine.visited``) closes in one cycle
with +49.7 ps.

Hold misses (-7.0 ps) are on paths from input ports with a minimum delay of 0
into the first registers, and are left to hold repair after the clock tree.

Open
----

* Clock tree, routing, hold repair and the partition's views are not built.
* The SLVT share rose from 11% to 19% in timing-driven repair, which is under
  the 25% limit but is not bounded by the flow.
* The tap count in the size derivation is an upper estimate (2,340 against 910
  placed), so the measured utilization came out at 51.3% against 52%.
