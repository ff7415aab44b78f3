jsu_top, second placement
=========================

The long paths of the first placement (:doc:`jsu_top_place_1`) were cut in the
RTL, the top was synthesized again and placed with the floorplan, chains and
settings of that run, and a setup repair step was added to the placement
script. Clock tree, detailed routing and sign-off were not run. The partition
was timed by the views in ``build/jsu_sector/views/`` written from the
partition's first placement (:doc:`jsu_sector_place_1`), which make was told
to leave as they were (``-o``), because the partition's RTL is being changed.

.. image:: jsu_top_place_2.png
   :width: 600

RTL changes
-----------

Each change answers a group of failing endpoints of ``jsu_top_place_1``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cycles
   * - ``jsu_divider`` users
     - Two restoring steps a stage at most. The first stage of the centroid
       dividers, which also forms the numerator, does one. Phi starts a stage
       after eta, so that both quotients are ready together.
     - record path +2, finalize +1
   * - ``jsu_jet_final``
     - The products E XX, X\ :sup:`2` and the cross product are registered
       before the difference and the sum of the phases. The products ab and
       c\ :sup:`2` and the sum a + b are registered before the planar flow
       numerator and the square of the sum. The fraction numerators are scaled
       in the cycle after the read of the sums.
     - finalize +2
   * - ``jsu_jet_assoc``
     - *u* ``e``, *v* ``e``, the first moments and the seed's offsets from every
       axis move into the new division stages. Stage A1 registers the second
       moment products and the distance and hit of every axis, and stage A2
       takes the nearest of all axes and adds the products.
     - none beyond the division
   * - ``jsu_tower_dist``
     - One copy of the group thresholds and of the first-word flag for each
       link.
     - none
   * - ``jsu_status_counter``
     - The step is registered beside the counter.
     - counts one edge later

The last jet record now leaves 43 cycles after ``event_close`` for 12 jets
(38 before), and 39 for 10. With the collector's latest close at edge 538, the
last record of an event leaves by edge 581 for 12 jets and 577 for 10. The jet
path's keep decision moves from *C* + 5 to *C* + 7, and
``tests/unit/jet_path`` follows it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - RTL changes only
     - With setup repair (recorded)
   * - Cells after synthesis (partitions aside)
     - 50,960
     - 56,119
     - 56,119
   * - Flops after synthesis
     - 12,555
     - 14,868
     - 14,868
   * - Cells after placement (no taps)
     - 60,521
     -
     - 66,467
   * - Standard-cell area after placement (um2)
     - 9,354
     - 10,477
     - 10,570
   * - SLVT / LVT share of cells
     - 7.1% / not recorded
     -
     - 6.5% / 16.6%
   * - Setup WNS / TNS, functional (ps)
     - -80.8 / -9,414
     - -78.8 / -4,870
     - -46.6 / -805
   * - Failing endpoints, functional
     - 287
     - 251
     - 60
   * - Setup WNS / TNS, scan enable free (ps)
     - -88.2 / -9,723
     - -152.1 / -5,459
     - -46.6 / -927
   * - Hold WNS (ps)
     - -5.4
     - -6.5
     - -6.5
   * - Setup WNS / TNS on global routes, functional (ps)
     - -87.5 / -12,749
     -
     - -55.2 / -1,293
   * - Global route overflow
     - 0 tracks, 13.7% of the tracks used
     -
     - 0 tracks, 14.6% of the tracks used

The die, the spine and the regions came out as before (443.88 um by 277.56
um, spine 60.48 um). The stage checks passed, and the chains hold 4,927,
4,927, 4,928 and 80 flops.

Diagnosis
---------

The RTL changes alone hardly moved the placed WNS. Synthesis sizes the whole
jet path to its own estimate of the period, so the slack that the new
registers free is given back as area, and placement then takes 30 to 80 ps
from every arithmetic path of the jet path, because the adders and
comparators are built from chains of full adders and majority cells. In that
run the ACC stage of the jet sums, which had not changed, failed by 43 ps.
Synthesis with 10% of the period held back (a trial, not in the flow) met its
estimate with 97 ps to spare for 1.2% more area, but its placement with setup
repair ended at -50.0 ps, no better than the recorded run.

The scan enable free WNS of the RTL-only run is the path from ``scan_en`` to
the partitions' pins (``u_sector_7/scan_en``, -152.1 ps), which grew with the
longer chains. Setup repair closed it.

The setup repair (``repair_timing -setup`` after design repair) resized 14,601
cells, 8,178 of them to another threshold voltage, added 1,213 buffers,
removed 465 and rebuilt 76 cones of logic. It stopped when further steps cost
more area than they gained::

  final |  465 |  14601 |  1213 |  0 |  28 |  +0.1% |  -42.388 |  -728.2 |  59 | u_jet_path.u_assoc.a1_hit\[1\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

A margin of 40 ps on the repair ended worse (-67.4 ps), and a second repair
pass on the placed database reached -28.2 ps in functional mode. Neither is in
the flow.

Worst paths
-----------

All 60 failing endpoints are in the jet path. The tower distribution meets
with 95 ps (``aligned_data``), and no counter is among the 1,000 worst
endpoints.

.. list-table::
   :header-rows: 1

   * - Registers
     - Worst (ps)
   * - ``u_assoc.a1_hit``
     - -46.6
   * - ``u_final.flow_den``
     - -31.0
   * - ``u_final.product_cross``
     - -28.3
   * - ``u_assoc.a1_xx_term``
     - -25.6
   * - ``u_final.product_ab``, ``product_cc``
     - -21.8
   * - ``u_final.product_moment``, ``product_first``
     - -19.4
   * - ``u_assoc.u_eta_divider``, ``u_final.u_flow_divider`` quotients
     - -14.5

The worst path adds the phi offset of one axis to the quotient, squares both
offsets, sums them and compares the sum with the radius. Its last 150 ps are
a ripple of majority cells in the comparison::

  Startpoint: u_jet_path.u_assoc.d4_phi_base[1][0]$_DFF_P_
  Endpoint: u_jet_path.u_assoc.a1_hit[1]$_DFF_P_
     1    1.8   87.7   53.1  710.8 ^ _092764_/CON (FAx1_ASAP7_75t_R)
     2    1.3   68.9  100.6  811.4 v _092766_/SN (FAx1_ASAP7_75t_R)
     1    0.8   16.9   57.5  868.9 v _092777_/Y (MAJx2_ASAP7_75t_R)
     ...  four more majority cells and an OR3 ...
                          -40.2  969.4   library setup time
                          -46.6   slack (VIOLATED)

Tests
-----

``tests/unit/jet_path/run.sh both 1`` and ``both 2`` each passed their 12 runs,
bit exact against the model, with a worst latency of 43 cycles for 12 jets and
31 for 6. With the keep decision still taken at *C* + 5, the check of the
stall case with 12 jets reports one finding and fails. The top's unit test
(``tests/unit/top/files.f``) passed (``1 passed, 0 failed``).

Open
----

* The placed WNS of -46.6 ps is within the target of -52 ps, but not
  positive. Stage A1's distance and hit, and the finalize's products, need
  either more of the period or a synthesis that keeps margin.
* The testbench (``test=workload``) and the equivalence check of the placed
  netlist were not run. The cycle figures above are derived from the unit
  test's latency and the collector's latest close.
* The repair rebuilt logic cones, which the equivalence check will have to
  prove.
* Clock tree, hold repair, detailed routing and sign-off are not run. The
  partition views are those of the first placement of the partition.
