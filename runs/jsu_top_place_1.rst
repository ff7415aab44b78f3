jsu_top, first placement
========================

The top was floorplanned as ``doc/floorplan.rst`` describes, given its four
scan chains, placed through detailed placement and routed globally. Clock
tree, detailed routing and sign-off were not run. The partitions are timed by
views of the placed, unrouted partition with ideal clocks, so every figure
that involves them is an estimate.

.. image:: jsu_top_place_1.png
   :width: 600

The picture shows the cell density of the placement. The congestion map of the
global route shows the share of the tracks that the routed wires take, the
fuller direction of each 2.3 um tile, against all tracks of M2 to M7 (blue up
to 50%, green to 70%, yellow to 85%, orange to 100%, red above).

.. image:: jsu_top_place_1_congestion.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Floorplan
     - Placement
   * - Cells (no taps, partitions aside)
     - 50,960
     - 50,960
     - 60,521
   * - Flops
     - 12,555
     - 12,549 SDFH and 6 with asynchronous reset
     - 12,549 SDFH in chains of 4,156, 4,156, 4,157 (``clk``) and 80 (``axi_clk``)
   * - Standard-cell area (um2)
     - 7,565
     - 8,479 with scan twins
     - 9,354, and 207 of taps
   * - Die
     -
     - 443.88 um by 277.56 um
     -
   * - Utilization of the spine (cells and taps)
     -
     -
     - 35.8%
   * - SLVT share of cells
     -
     -
     - 7.1%
   * - Setup WNS / TNS, functional (ps)
     - -63.2 / -4,275 (estimate)
     -
     - -80.8 / -9,414
   * - Setup WNS / TNS, scan enable free (ps)
     -
     -
     - -88.2 / -9,723
   * - Hold WNS (ps)
     -
     -
     - -5.4
   * - Setup WNS / TNS on global routes, functional (ps)
     -
     -
     - -87.5 / -12,749
   * - Global route overflow
     -
     -
     - 0 tracks, 13.7% of the tracks used

Global placement ended at a density overflow of 0.0952. Design repair resized
294 cells and added 645 buffers. 655 cells were placed in the channels, whose
placement blockages are soft. The stage checks passed: no gap in the
constraints but the two resets, partitions fixed in the core in R0 and MX, and
every supply pin connected. The early sign-off run on the placed DEF passed
taps, constraints, exceptions and budgets in both modes (``SIGNOFF PARTIAL``,
52,722 timed endpoints). The router's tightest area is at (209.8, 111.7)
um, beside the collector, at 120% of what detailed routing can fill, with 0.5%
of the die above 100%.

Worst paths
-----------

In functional mode 287 endpoints fail, all in the jet path but for three bits
of ``u_tower_dist.aligned_data``::

  Startpoint: u_jet_path.u_final.op_factor[1]$_DFF_P_
  Endpoint: u_jet_path.u_final.term_cross[44]$_DFF_P_
       1    1.3   26.1   45.8   45.8 v u_jet_path.u_final.op_factor[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     ...  28 cells of a multiply and add, none with more than 22 fF ...
       1    0.6   21.2   33.0 1048.2 ^ _093198_/Y (XNOR2x1_ASAP7_75t_R)
                              -42.2  967.4   library setup time
                              -80.8   slack (VIOLATED)

.. list-table:: Failing endpoints by register
   :header-rows: 1

   * - Registers
     - Endpoints
     - Worst (ps)
   * - ``u_final.term_cross``, ``term_diagonal``, ``sm_num``, ``sm_den``, ``nm_a``, ``nm_c``
     - 97
     - -80.8
   * - ``u_final.u_fraction_divider`` and ``op_fraction_num``
     - 53
     - -78.3
   * - ``u_final.u_flow_divider``
     - 47
     - -64.6
   * - ``u_assoc.a1_*`` (distance, wrap, hit, member, offsets and sums)
     - 55
     - -64.4
   * - ``u_assoc.a2_xy``, ``a2_yy``
     - 8
     - -62.4
   * - ``u_assoc.u_eta_divider`` and ``u_phi_divider``
     - 24
     - -60.9
   * - ``u_tower_dist.aligned_data``
     - 3
     - -18.5

These paths are logic, not wire. No load on the worst path exceeds 22 fF,
and synthesis already estimated -63.2 ps on the jet path (``a2_xy``) before
placement. A trial of setup repair (``repair_timing``) on the placed database, which the
flow does not run yet, closed all of them (WNS +47.1 ps, TNS 0). It resized
25,215 cells, 16,916 of them to another threshold voltage, and removed 1,531
buffers, which left 15.8% SLVT and 16.5% LVT cells. The following RTL changes
would close the same paths without that repair, and leave it for the clock
tree and the routes:

* ``jsu_divider`` does three restoring steps a stage in ``u_flow_divider``
  (34-bit denominator), ``u_fraction_divider`` and ``u_eta_divider``. Two steps
  a stage, at one more cycle of latency each, would close them.
* ``term_cross`` multiplies and accumulates in one cycle
  (``op_factor * op_cross`` plus the held term), and ``term_diagonal`` and
  ``sm_num`` each take two products and a difference
  (``op_energy * op_moment - op_first * op_first``). Registering the products
  before the sum would close them.
* ``a2_xy`` and ``a2_yy`` add two products to a sum in one cycle, and
  ``a1_distance`` squares both offsets and compares in the same cycle.
* ``jsu_status_counter`` increments 32 bits and saturates in the cycle in which
  its step arrives from another unit, 200 ps of wire away. It failed by 14 to
  55 ps in the earlier placements (``u_events_malformed``,
  ``u_records_dropped``) and met in this one. Registering the step inside the
  counter would keep it from coming back.

Changes
-------

The first three placements each failed in a different way, and the floorplan
and the chains were changed between them. Only the last of the four was kept.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS / TNS, functional (ps)
     - Global route overflow (tracks)
   * - Density 0.6, chains snaking by rows
     - -267.0 / -33,953
     - not routed
   * - Density 0.7, reset synchronizers beside the collector
     - -78.1 / -2,149
     - 19,469
   * - As above, regions at 25% density
     - -265.1 / -35,063
     - 25,300
   * - Density 0.7, regions at 50%, chains snaking by columns (recorded)
     - -80.8 / -9,414
     - 0

At density 0.6 the noise-class logic of ``u_tower_dist`` spread over 72 um by
54 um. ``link_first``, which selects the thresholds of all 96 comparators,
reached the 30 threshold multiplexers through 270 ps of buffered wire, and
their outputs reached the comparators through another 250 ps (-267 ps into
``word_data``). At 0.7 these paths met in two of the three runs, and in the
recorded one the same fan-out of thresholds missed by 18.5 ps (from
``u_regs.commit_pending`` into ``aligned_data``). They stay sensitive to
placement, because ``link_first`` and the 30 threshold bits each fan out to
all 32 towers of the word. Eight copies of the selected thresholds
in the RTL, one beside each link, would remove that fan-out. The reset
synchronizers of ``clk`` were moved to the middle of the die, because the
synchronous reset reached ``u_collector`` and ``trk_out_valid`` through 900 ps
of buffer tree from the west edge.

The router overflowed in narrow bands of the spine on both sides of the
collector and beside the pass-through. The scan chains were stitched row by
row in strips 147 um wide, so every row of flops crossed the strip once, some
220 horizontal wires at every point of the 60 um spine. Stitched by columns of
5.4 um the chains run mostly on vertical layers, and the overflow fell to 0.
Widening the regions to 25% density made the bands worse, because the
collector's links then travel further in the spine.

Open
----

* The placed WNS of -80.8 ps misses the target of -52 ps. Setup repair closes
  it in a trial, and the RTL changes above would close it without.
* Clock tree, hold repair, detailed routing, the drop analysis with the bump
  model and sign-off are not run. Hold before the tree is an estimate only.
* The partition views come from its placed, unrouted database with ideal
  clocks. Their clock pin carries the 1,106 fF of all the partition's clock
  sinks, and their arcs leave out its clock tree.
* The congestion map counts all tracks, the rails and straps included, so it
  reads low by about the 12% that they take.
* The top has 60,521 cells against the 40,000 that the specification plans.
* The spacing of the V6 and V8 cuts follows the kit's rules as stated, but no
  DRC has checked the grid.
