jsu_sector, second route
========================

The partition was floorplanned again, placed and taken through the clock
tree, repair at SS and FF, global and detailed routing, fill, the final DEF
and GDS, and its views were written from the routed layout. Detailed routing
ended with no violation, and sign-off passed its placement, routing,
electrical, slack and clock checks on the final layout. One floorplan check
fails: the centre of the fill engine lies up to 56.7 um from the east banks,
where 50 um is allowed.

.. image:: jsu_sector_route_2.png
   :width: 400

Cause
-----

``jsu_sector_route_1`` stopped at the SRAM pins. The cluster table was turned
by R90, which left its M4 pins on the south edge under an M4 obstruction that
covers the whole macro, and the register files stood 0.024 um off the M4
track grid, so their 24 nm pins lay between two tracks.

The trial floorplan of that run, with the table upright, overflowed the
global route on 1,123 gcell edges. Its congestion report puts nearly all of
them in two bands 2 to 3 um high, at y = 22.2 to 25.1 um and 51.9 to 53.6 um,
which are the lower and upper edges of the engine region. The placer closes a
region to every cell outside its group (its message GPL-9040), although the
region is inclusive. Flat synthesis names only the registers after their
module, so the region held the engine's 2,543 registers and shut out the
logic that feeds them, which then piled up along its edges. The ring of
congestion round the region in ``jsu_sector_route_1`` has the same cause.

Fix
---

* The table stands upright at the middle of the north edge, mirrored by MY,
  so that its pins face east towards its link logic and the ``cluster_*``
  pins.
* The row count is moved to the nearest one that puts the north edge of the
  core, and with it every SRAM, on the 0.048 um grid of the M4 tracks (388
  rows rather than 382). The floorplan fails if an SRAM pin lies off a track.
  It failed with 1,768 pins when the track offset was set 0.024 um off in a
  scratch copy. The route stage runs the router's pin access on every
  instance before routing.
* The engine region is removed. Traced back from its registers, the logic
  that feeds only the engine is 11,161 cells and 2,314 um2, 79% of the cell
  area, so no region leaves the other cells room.
* All SRAMs are joined to the grid from M5, since none is turned.
* Detailed routing now repairs hold on extracted wires and routes the
  repair (``tools/route_repair.tcl``). Fill uses the fillers of all three
  thresholds, because the filler placer found none for SLVT gaps.
* Inputs that reach logic other than registers get a buffer before
  placement (``cluster_ready`` and ``scan_en``), because sign-off failed
  ``port_buffers`` on ``cluster_ready`` without one.

Runs without a region (with the same scripts) and with a full-height region
between the columns were compared at placement. The full-height region left
the other cells 315 um2 of rows for 2,014 um2 and did not place. The table
mirrored the other way (R0) moved the engine's centre to (62.7, 41.5), as far
from the west banks as it now lies from the east ones. A partial blockage of
the rows west of the table was read as a full blockage by the legalizer. A
narrower, taller core put the engine in the rows below the columns, 81.6 um
from the top banks.

Figures
-------

Slacks are from the flow at SS for setup and at SS and FF for hold, with
propagated clocks after the tree. The last column is sign-off's own
extraction and timing. Every figure that involves an SRAM pin is an
estimate, because the SRAMs have a typical Liberty view only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree and repair
     - Global route
     - Detailed route and fill
     - Sign-off
   * - Setup WNS / TNS at SS (ps)
     - +21.8 / 0
     - +33.7 / 0
     - +25.3 / 0
     - +41.0 / 0
     - +49.9 / 0
   * - Hold WNS at SS / FF (ps)
     - -8.6 (ideal clock)
     - +24.6 / +10.0
     - +21.6 / +11.0
     - +37.4 / +15.2
     - +36.2 / +14.7
   * - Flop skew at SS / FF (ps)
     -
     - 14.7 / 14.7
     - 19.6 / 16.1
     - 18.3 / 14.8
     - 16.8
   * - Clock latency at SS (ps)
     -
     - 211 to 226
     - 215 to 235
     - 203 to 221
     - 209 (mean)
   * - Overflow
     -
     -
     - 0
     -
     -
   * - Router violations
     -
     -
     -
     - 0
     - 0
   * - Cells without taps and fill
     - 21,189
     - 22,551
     - 23,322
     - 23,825
     - 23,825
   * - SLVT share
     - 9.5%
     - 9.6%
     - 9.3%
     - 9.1%
     -

The frontier-to-visited loop closes with +158.9 ps at placement (+95.4 ps in
``jsu_sector_place_2``). The global route needed no setup repair, and its
tightest spot takes 112% of the tracks, with 0.6% of the die over 100%
(28% before), in the few spots of the map below.

.. image:: jsu_sector_route_2_congestion.png
   :width: 200

The repair after routing added 529 hold buffers and took FF
hold from +5.2 ps to +14.5 ps. All 13 SRAM clock pins stay within 30 ps of
the flops' mean at every stage. The slowest clock edge at a register is
38 ps at SS, and sign-off reads 26.2 ps at TT.

.. list-table::
   :header-rows: 1

   * - Layout
     - Value
   * - Die
     - 96.12 um by 106.92 um (396 rows), 10,277 um2
   * - Core
     - 93.96 um by 104.76 um (388 rows)
   * - Starting utilization over the rows
     - 50.6%
   * - Utilization of the core, cells, taps and SRAMs (sign-off)
     - 67.3%
   * - Cell area (sign-off)
     - 3,344 um2
   * - Signal wire
     - 182,247 um, 262,009 vias, nothing above M6

From the synthesized netlist to the GDS the flow takes about 2.5 minutes:
1 minute for floorplan, placement, tree and global route with 4 threads, 30
seconds for detailed routing and its repair with 8, and 1 minute for fill,
extraction and the GDS merge.

Worst paths
-----------

Sign-off's worst setup path lies in the moment pipeline, a chain of full
adders from ``u_moment_acc.b_et[1]`` to ``u_moment_acc.c_sxy[20]``
(+49.9 ps). The flow reads the same stage (``a_first`` to ``b_dxy[10]``) at
+35.3 ps::

  Startpoint: u_moment_acc.a_first$_DFF_P_
  Endpoint: u_moment_acc.b_dxy[10]$_DFF_P_
                        229.8  229.8   clock network delay (propagated)
     1    0.7   21.7   63.6  293.3 ^ u_moment_acc.a_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14   14.6   57.4   36.0  329.3 ^ rebuffer783/Y (BUFx3_ASAP7_75t_SL)
     ...  14 full adders and gates ...
                23.1    0.1 1148.6 ^ u_moment_acc.b_dxy[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The far seed search follows at +38.4 ps. Before repair on the global routes
the worst path was a tower-map read address from
``u_fill_engine.current_row_hot[62]`` at -15.5 ps, and it was repaired there.
Sign-off's worst hold is +14.7 ps at FF, on a scan shift between two seed
bitmap flops.

Sign-off
--------

``signoff run signoff/jsu_sector.toml --only slack,electrical,clocks,placement,routing --out build/signoff/jsu_sector.layout``::

  PASS  placement    4 of 4 items passed, 13 s
  PASS  routing      6 of 6 items passed, 102 s
  PASS  electrical   19 of 19 items passed, 133 s
  PASS  slack        36 of 36 items passed, 133 s
        note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 387 s
  SIGNOFF PARTIAL jsu_sector (not signed off): 5 passed

The first run of these checks, on the layout without the port buffers,
failed ``electrical`` (``port_buffers: 1 ports meet logic with no buffer or
pad between: cluster_ready``) and passed ``slack``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SRAM pins on M4 tracks (``flow/jsu_sector/floorplan.tcl``)
     - Passed. Failed with 1,768 pins off track at a track offset 0.024 um off.
   * - Router's pin access
     - Every pin has an access point.
   * - ``make check``
     - 3 failed, all the engine's reach: centre (36.7, 45.4) lies 56.7 um from ``u_fill_engine.u_queue.g_bank[1]``, 50.0 um from ``u_tower_map.g_bank[1]`` and 50.5 um from ``u_tower_map.g_bank[3]``. The other items passed, the table's orientation among them, which failed on the R90 placement of ``jsu_sector_route_1``.
   * - Router violations and antennas
     - 0 and 0. The kit's LEF has no antenna rules.
   * - ``make final``
     - Final DEF and GDS written. The SRAMs stay empty in the GDS, because the kit has no GDS of them.
   * - ``make views-routed``
     - Liberty at SS, TT and FF from the routed layout and its SPEF, each in its own session, from constraints without drivers, and an abstract of 96.12 um by 106.92 um with ``SYMMETRY X``.

Open
----

* The fill engine's centre lies 6.7 um beyond the reach of the east queue
  bank. Its registers take the rows west of the table, which the table's
  logic leaves free. The critical loop closes with 158.9 ps to spare, so the
  distance costs no slack now, but a way to pull the engine east without a
  region was not found.
* The whole sign-off run (``signoff run signoff/jsu_sector.toml``) was not
  made, so drc, lvs, ir, power and the function checks are not judged on
  this layout.
* ``make equiv`` was not run on the new placed netlist, which only adds two
  port buffers to the netlist of ``jsu_sector_place_2``.
* The top's floorplan must be made again from the new abstract, which is
  5.40 um narrower and 3.24 um lower than before.
