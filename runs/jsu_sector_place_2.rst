jsu_sector, second placement
============================

The seed search was taken off the tower-map read address, and setup repair was
added after design repair in ``flow/place.tcl``. The partition was then
synthesized, floorplanned and placed again, and its views were written. Clock
tree, routing and sign-off were not run.

.. image:: jsu_sector_place_2.png
   :width: 400

Cause
-----

In ``jsu_sector_place_1`` the search for the next seed (first marked and not
visited tower of the 768-bit bitmap) fed the read address in the same cycle,
through the parity select of the two seed bitmaps, and the address then crossed
about 45 um to the east register-file column. That path failed by 19.4 ps.

Fix
---

The seed finder now registers its search. It looks only outside the 3x3
neighbourhood of the current tower and gives the first and second open seed
there. The fill engine tests the neighbours of each pop for seeds on the read
data, as it does for growth, and registers the open ones. In the next cycle
the engine takes the first of these candidates that has not joined the
cluster, or the second one when a seed was popped in the cycle before. Only
this choice, the address select and the wire remain before the SRAM. The
fill's cycle counts are unchanged, because the first search runs in the cycle
of the start. To make that possible the visited bitmap is cleared while the
engine is idle, the search follows the next event's parity from the cycle
after a fill's end, and the loader keeps the seed class of each parity. The
parity select stays in the search, which now has a whole cycle.

The first revision updated the neighbour candidates only while the engine was
active, so a fill could start from the last event's candidates. The
event-driven run of the unit test caught it (a watchdog on unknown states),
and the candidates are now registered every cycle.

Figures
-------

Run 1 is the recorded first placement. The other columns were run with the
present flow on the same floorplan rules. The column "old RTL with repair" is
the committed RTL placed with the new repair step, for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Old RTL with repair
     - New RTL, before repair
     - New RTL with repair
   * - Synthesized cells (registers)
     - 18,151 (3,826)
     - 18,218 (3,816)
     - 19,035 (3,874)
     - 19,035 (3,874)
   * - Cell area with scan twins at the floorplan (um2)
     - 2,821
     - 2,822
     - 2,940
     - 2,940
   * - Die (um)
     - 101.52 x 107.46
     - 101.52 x 107.46
     - 101.52 x 110.16
     - 101.52 x 110.16
   * - Placed cells without taps
     - 20,723
     - 20,978
     -
     - 22,293
   * - SLVT share of the placed cells without taps
     - 19.2%
     - 15.6%
     -
     - 14.8%
   * - Setup WNS / TNS (ps)
     - -19.4 / -58.8
     - +44.1 / 0
     - -27.1 / -130.8
     - +26.8 / 0
   * - Worst read address of a register file (ps)
     - -19.4
     - +48.7
     -
     - +56.8
   * - Frontier-to-visited loop slack (ps)
     - +49.7
     - +88.3
     -
     - +95.4
   * - Hold WNS, ideal clocks (ps)
     - -7.0
     - -6.7
     -
     - -8.0

The figures before repair are those of the repair's first line. The placed
design area is 6,457 um2 at 60%, and the starting utilization measured over the
rows 51.0%. The global placement ended at an overflow of 0.098. Design repair
resized 95 cells and added 57 buffers. Setup repair resized 17,390 cells
(13,775 of them to another threshold voltage, mostly away from SLVT), removed
480 buffers, added 598 and rebuilt 439 cones of logic.

Worst paths
-----------

The worst path is now the far seed search, from a seed bitmap to the column
of the second far seed, a register-to-register path inside the engine region::

  Startpoint: u_seed_finder.g_bitmap[1].bitmap[202]$_DFF_P_
  Endpoint: u_seed_finder.far_column[9]$_DFF_P_
     2    4.5   83.4  105.7  105.7 ^ u_seed_finder.g_bitmap[1].bitmap[202]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...  22 cells of the parity select, row search, row select and column search ...
     1    1.4   24.7   21.0  940.3 ^ _31732_/Y (AO331x1_ASAP7_75t_SL)
                24.8    0.2  940.4 ^ u_seed_finder.far_column[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              26.8   slack (MET)

The next are further bits of the same search and the moment pipeline (+35.8
ps). The worst read address (+56.8 ps) runs from ``u_fill_engine.visited``
through the grow test and the bypass, which is the critical loop's own path to
the SRAM. The seed candidates reach the read address with +83.5 ps (far seeds)
and +100.9 ps (neighbours). The loop itself
(``u_fill_engine.visited`` to ``u_fill_engine.visited``) closes with +95.4 ps.

Diagnosis
---------

The seed search no longer limits the read address, and the failing endpoints
of run 1 now have 56.8 ps or more. The search takes a whole cycle, most of it
for the second far seed, which must come from the row after the first when
that row has one seed only. Its slack depends on the placement. A floorplan
at 53.5% (392 rows), tried to keep the old die height, ended at -37.0 ps on
these same endpoints, so the partition was left at 52%. That run had an
earlier form of the search, which chose the second far seed before its
register, and reached +31.6 ps at 52%.

Setup repair alone also closes the committed RTL at placement (+44.1 ps), but
there the read address keeps the full search and the 45 um wire, with +48.7
ps. With the new RTL the paths to the SRAMs have more slack and the worst path
is local, at the cost of 118 um2 of cells and ten rows of height.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/unit/sector/run.sh both 1`` and ``both 2``, ``event 3``
     - 66 passed, 0 failed in each, worst end 515 and last record 520 cycles as before
   * - ``event 1`` against altered RTL (far second seed, joined neighbours, neighbour candidates, the second neighbour, column order)
     - Each failed, with 6 to 42 events wrong. The first was run on the final RTL, the others on the earlier form of the search.
   * - ``make equiv`` on the placed netlist
     - Equivalent (exit 0), with ``scan_en`` at 0 and ``scan_out`` removed
   * - ``make check``
     - All items passed, SLVT share 14.8% under 25%. With the limit set to 10% the item failed.
   * - ``signoff run signoff/jsu_sector.toml --only lock,design,bench``
     - Passed (the bench runs through the top)
   * - ``signoff run signoff/jsu_sector.toml --early build/jsu_sector/3_place.def``
     - Passed (lock, placement, exceptions, constrained, sdc)
   * - ``make views``
     - Liberty at SS, TT and FF, abstract 101.52 um by 110.16 um with ``SYMMETRY X``

Open
----

* The die is 2.70 um higher than before, so the top's floorplan, which takes
  the size from the abstract, must be made again, and its sizes in
  ``doc/floorplan.rst`` change.
* Clock tree, routing and hold repair are not built. Hold misses (-8.0 ps) are
  still on paths from input ports.
* The second far seed costs about 100 um2 of the synthesized area and most of
  the search's depth. A search that gives it more slack was not tried.
* Placement varies by some tens of picoseconds from one floorplan to the next,
  and only one placement of the final RTL was made.
