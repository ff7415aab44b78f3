jsu_top, third placement
========================

The placement's setup repair now works in functional mode, and the
finalize's products are split over two register stages. The top was
synthesized again, floorplanned on the views of the routed partition
(:doc:`jsu_sector_route_2`), placed and routed globally. Clock tree,
detailed routing and sign-off were not run. The SRAMs inside the partition
have typical Liberty views only, so every figure that involves the partition
is an estimate.

.. image:: jsu_top_place_3.png
   :width: 600

The congestion map of the global route follows the colours of
:doc:`jsu_top_place_1`.

.. image:: jsu_top_place_3_congestion.png
   :width: 600

Cause
-----

The last run placed at -69.5 ps with 111 failing ends. Its repair ran with
``scan_en`` free, as the flow's constraints leave it for the shift paths, and
began on ``scan_en`` into ``u_sector_1`` at -193.5 ps. It stopped on
``u_sector_7/scan_en`` at -99.3 ps without reaching the jet path::

       4b |     371 |    9908 |     1074 |      0 |     9 |    +0.1% |  -99.265 |    -6091.4 |    199 | u_sector_7/scan_en

That path only matters in shift mode, at 10 ns, where ``scan_en`` is held
high, and in functional mode ``scan_en`` is held low. The worst functional
end was a whole product of 30 by 30 bits in one cycle::

  u_jet_path.u_final.product_first[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  975.6 1045.1  -69.5 (VIOLATED)

Of its 1,040 ps, 914 ps were logic and 53 ps wire. The other failing ends were
the finalize's products (``product_cross``, ``product_moment``), the square
of a + b (``flow_den``, -57.6 ps), the fraction numerator (``fr_num``,
-58.1 ps), the planar flow numerator and the dividers.

Fix
---

* ``flow/jsu_top/place.tcl`` holds ``scan_en`` at 0 during ``repair_timing
  -setup`` and releases it afterwards, so the reports and the later hold
  repair still see the shift paths. Design repair still runs with ``scan_en``
  free, so that it buffers its net.
* ``flow/jsu_top/shift.tcl`` times the placement with the shift constraints
  (10 ns) and fails the stage on a setup miss. Given the functional
  constraints as a bad input, it failed on the last run's placement
  (``shift: setup misses by 69.5 ps``).
* ``jsu_jet_final`` registers each tensor product as partial products of
  about half its width, and the term stage adds them up with the difference
  or the sum. ab, c\ :sup:`2`, a\ :sup:`2` and b\ :sup:`2` are registered as
  two partial products each, and the next stage forms the planar flow
  numerator and (a + b)\ :sup:`2` = a\ :sup:`2` + b\ :sup:`2` + 2ab. The lead
  energy is capped after its scaling by 255. None of this adds a cycle.

The association stage (``a1_hit``, ``a1_xx_term``) was left as it was. Every
cycle added there delays the finalize, and the next event's first record may
come 2 ``N_JETS`` + 8 cycles after the close, which leaves no cycle to
spare. After the repair these ends meet with 21.8 ps and more.

Results
-------

The first column is the last run, on the views of the placed partition of
that time (101.52 um by 110.16 um), which have since been overwritten. The
other columns use the routed partition (96.12 um by 106.92 um). Views A were
written at 07:19 from a routed partition, and views B at 07:25 from the
routing recorded in :doc:`jsu_sector_route_2`. The column "HEAD on views A"
is the committed RTL and flow, run on views A to separate the views' effect
from the changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last run
     - HEAD on views A
     - Changes on views A
     - Changes on views B (recorded)
   * - Cells after synthesis (partitions aside)
     - 49,833
     - 49,833
     - 51,412
     - 51,412
   * - Flops after synthesis
     - 13,388
     - 13,388
     - 13,581
     - 13,581
   * - Die (um)
     - 443.88 by 282.96
     - 422.28 by 276.48
     - 422.28 by 276.48
     - 422.28 by 276.48
   * - Setup WNS / TNS, functional, placed (ps)
     - -69.5 / -2,849
     - -54.2 / -911
     - +28.8 / 0
     - +21.6 / 0
   * - Setup WNS, shift mode at 10 ns, placed (ps)
     - not run
     -
     - +6,346.0
     - +6,349.2
   * - Hold WNS, ideal clocks (ps)
     - -6.1
     - -6.6
     - -5.8
     - -5.9
   * - Setup WNS / TNS, functional, global route (ps)
     - -80.1 / -3,599
     - -50.7 / -911
     - +24.5 / 0
     - +12.3 / 0
   * - Global route overflow (tracks)
     - 0
     - 0
     - 9
     - 54

In the recorded run the placement has 61,503 cells without the 6,976 taps,
6.9% of them SLVT and 15.9% LVT. Setup repair resized 14,915 cells, 8,430 of
them to another threshold voltage, and rebuilt 178 cones of logic. It ended
at +26.5 ps on ``u_jet_path.u_final.flow_num[37]``. With ``scan_en`` free the
placement still reports ``u_sector_7/scan_en`` at -96.2 ps against the
functional clock. That path shifts at 10 ns, where it meets.

Worst paths
-----------

All ends in functional mode meet. The worst after global routing::

  u_jet_path.u_final.moment_low[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  967.7  955.4   12.3 (MET)
  u_jet_path.u_final.flow_num[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  977.1  958.9   18.2 (MET)
  u_jet_path.u_assoc.a1_hit[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  969.8  949.5   20.3 (MET)
  u_jet_path.u_assoc.a1_vx[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  962.4  942.0   20.4 (MET)

Before repair the split products still started at -73.8 ps (run on views
A, ``moment_low[32]``), because synthesis sizes the shorter paths down to
its own estimate. Repair with the functional constraints closed them.

Tests
-----

``tests/unit/jet_path/run.sh both 1`` and ``both 2`` each passed 12 runs, bit
exact against the model. The worst latency was 43 cycles for 12 jets and 31
for 6, as before. The top's unit test (``tests/unit/top/files.f``) passed.

Open
----

* The global route overflows by 54 tracks, all in one column of tiles at x
  324.3 to 325.5 um, along the east edge of the pass-through channel. Most of
  the spine's part lies between y 108 and 168 um, with a few tiles in the
  partitions' halo. The nets there are the pass-through's first stage with
  buffers that repair placed just east of its region, and long nets of the
  finalize, whose cells lie on both sides of the channel. HEAD on the same
  views routed with no overflow. The cause is not settled.
* The equivalence check of the placed netlist and the testbench
  (``test=workload``) were not run. The repair rebuilt 178 cones of logic.
* Clock tree, hold repair, detailed routing and sign-off are not run at the
  top. Hold before the tree is an estimate only.
