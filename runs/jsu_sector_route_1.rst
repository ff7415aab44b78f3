jsu_sector, first clock tree and routing
========================================

The stages after placement were run on the placement of
``jsu_sector_place_2``: clock tree, timing repair at SS and FF, global route
with its repair, and detailed routing on M2 to M6. The clock tree and the
global route met setup and hold. Detailed routing stopped before it began,
because no SRAM pin can be reached on the tracks of the present floorplan.
Fill, the final DEF, the GDS and the slack sign-off were therefore not
reached.

.. image:: jsu_sector_route_1.png
   :width: 400

The picture shows the cells and SRAMs after the repair on the global routes.
The stages ran from a copy of the placement in ``build/route_1``, because the
placement in ``build/jsu_sector`` was being remade at the time::

  make BUILD=build/route_1 -o build/route_1/jsu_sector/3_place.odb groute route

Figures
-------

Slacks are at SS for setup and at both corners for hold, with propagated
clocks and the port budgets taken from the tree's mean arrival. Every figure
that involves an SRAM pin is an estimate, because the SRAMs have a typical
Liberty view only. The latency and skew are those of the flops, each taken
midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree and repair
     - Global route, before repair
     - Global route, after repair
   * - Setup WNS / TNS at SS (ps)
     - +26.8 / 0
     - +40.5 / 0
     - -121.2 / -12,116
     - +7.3 / 0
   * - Hold WNS at SS / FF (ps)
     - -8.0 (ideal clock)
     - +24.8 / +10.0
     - +22.0 / -21.7
     - +26.4 / +10.1
   * - Clock latency at SS (ps)
     -
     - 201 to 230
     -
     - 218 to 261
   * - Clock latency at FF (ps)
     -
     - 105 to 132
     -
     - 111 to 158
   * - Flop skew at SS / FF (ps)
     -
     - 28.9 / 26.6
     -
     - 43.4 / 47.0
   * - SRAM clock pins within 30 ps of the flops' mean
     -
     - 13 of 13
     -
     - 13 of 13
   * - Overflow
     -
     -
     - 0
     - 0
   * - Cells without taps and fill
     - 22,293
     - 23,322
     -
     - 25,101
   * - SLVT share
     - 14.8%
     - 13.9%
     -
     - 7.6%
   * - Run time, 4 threads (min)
     -
     - 0.6
     -
     - 0.8

The tree has 187 buffers, 154 of them at the leaves, and is five levels deep.
Its builder was bounded to 30 ps of skew. Repair after the tree added 883 hold
buffers, most of them on the input ports, whose minimum delay is 0, and on
the SRAM inputs, which need 50 ps of hold. Hold is repaired to a margin of
10 ps, so that the 4 to 6 ps by which flat timing at the top reads hold
inside the partition worse than the partition alone stay covered. Setup
repair on the global routes added 1,673 buffers, removed 705 and rebuilt 863
cones of logic. Two runs of both stages from the same placement gave the same
figures.

Global route
------------

Setup fell from +40.5 ps on the placement's estimate to -121.2 ps on the
global routes, before their repair. The router reports that 28% of the die
asks for more tracks than detailed routing can fill, up to 143% of them. The
congestion map shows why:

.. image:: jsu_sector_route_1_congestion.png
   :width: 200

The crowded band lies just below the engine region, between the bank
columns. The region holds the engine's registers, and the logic that feeds
them is placed outside it, below, where the wires of the south pins also run.
Wires there detour, and the worst path before repair (``u_fill_engine.visited``
to ``u_fill_engine.fill_status``) ran through them. After repair the worst
path is a write enable of the west queue bank, from
``u_fill_engine.current_row_hot``, at +7.3 ps. Its last buffer drives
17.8 fF across to the top of the west column.

The first repair on the global routes was allowed SLVT cells and ended at
-16.8 ps with 27.7% of the cells in SLVT, which failed the 25% check. Setup
repair there now takes no SLVT cells, which keeps the share at 7.6%.

Detailed route
--------------

The router found no access to 1,593 SRAM pins and routed nothing (excerpt in
``tools/logs/jsu_sector_route_1.txt``). There are two causes, both in the
floorplan:

* The register files' pins lie on M4, 24 nm high, and the M4 tracks
  (0.048 um pitch, 0.012 um offset) run along their lower edges rather than
  through them. With the M4 tracks moved to an offset of 0.024 um in a trial
  session, the 1,168 register-file pins were all reached.
* The cluster table is turned by R90, which puts its M4 pins on its south
  edge. Its LEF covers the whole macro with an M4 obstruction, so a pin can
  only be entered along M4 from outside the macro's edge, and M4 runs across
  that edge, not into it. Extra M4 and M5 tracks through the pins did not help
  in trial sessions. The table must stand upright (R0, MY, MX or R180) so
  that its pin edge faces east or west.

A trial floorplan with the table upright at the north edge and the M4 tracks
moved was placed with the present flow. It met setup by +43.5 ps at
placement and +33.7 ps after the tree, but its global route overflowed on 908
gcell edges, because the taller table pushed the engine region down into the
crowded band. A floorplan that turns the table must also make room below it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SRAM clock pins within the skew bound of the flops' mean (``flow/cts.tcl``)
     - Passed, 13 pins. With the pins hung on the nearest leaf of the tree it failed, at up to +114 ps.
   * - SLVT share under 25%
     - Passed, 7.6%. It failed at 27.7% in the first global route.
   * - Overflow of the global route
     - Passed, 0. It failed on the trial floorplan (908 edges).
   * - Antennas on the global routes
     - 0 violations. The kit's LEF has no antenna rules, so this check finds nothing by construction.
   * - Router violations after detailed routing
     - Not reached. The count was tried on the global router's congestion report, which has the same format, and found 650.
   * - GDS merge (``scripts/merge_gds.py``)
     - Tried on the global-routed DEF: with the SRAMs allowed to stay empty it wrote 237 cells with their vias, and without that it failed on both SRAMs.
   * - ``signoff run signoff/jsu_sector.toml --only slack,electrical``
     - Failed: ``files.def`` does not exist, so neither item ran.

Open
----

* The floorplan must put the SRAM pins on tracks and stand the cluster table
  upright, with room for the engine's logic below it. Until then detailed
  routing, fill, the final DEF and GDS and the slack sign-off cannot run.
* The placement leaves the engine's logic crowded below its region. Setup
  loses about 160 ps from the placement estimate to the global routes.
* The flops' skew grows from 29 ps after the tree to 43 to 47 ps on the
  global routes. The tree was not repaired on them.
* The slowest clock edge at a flop is 71.7 ps at SS after the tree and
  69.2 ps on the global routes. Sign-off allows 60 ps at the typical corner,
  which was not loaded.
* The partition's views were not written from the tree.
