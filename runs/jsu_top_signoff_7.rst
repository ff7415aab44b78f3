jsu_top_signoff_7
=================

The seventh whole sign-off run of the top, ``signoff run signoff/jsu_top.toml
-j 10 --record``, on the layout that ``make final-top`` rebuilt at commit
13e1ba7 on the views of :doc:`jsu_sector_signoff_6`, with the committed
chessboard of bumps. It took 104 minutes beside a flat timing session, and
wrote the run's figures to ``runs/signoff.csv``. ``--release`` cannot record,
so the release run of this layout is the one in :doc:`release_1_0`.

.. image:: jsu_top_signoff_7.png
   :width: 480

Cause and fix
-------------

The partitions' budget set changed (:doc:`jsu_sector_signoff_6`), so both
levels were synthesized and laid out again. The top's floorplan, pins, bumps
and scripts are those of :doc:`jsu_top_signoff_6`. In the flow the top routed
with 0 violations and no overflow at global route. The global-route
congestion map (M2 to M7):

.. image:: jsu_top_signoff_7_congestion.png
   :width: 480

The worst setup path moved into the centroid divider of the association
(``u_phi_divider``), 10.0 ps under the earlier worst path. The top has 1,610
more cells, of which 1,522 are design repair buffers (2,040 to 3,562). Their
cause was not traced.

This is also the first whole run of the top with the committed bumps, so the
IR figures below replace the ``--only ir`` figures of :doc:`jsu_top_signoff_6`.

Verdict
-------

::

  SIGNOFF PASS jsu_top: 30 passed; not applicable: frozen, antenna, faults, record

The ``rebuilt`` check held the six committed views in ``handoff/jsu_top`` and
the five pin orders in ``handoff/pins`` equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_top_signoff_6
     - jsu_top_signoff_7
   * - slack, setup at SS
     - +27.2 ps
     - +17.2 ps (``u_jet_path.u_assoc.u_phi_divider.g_stage[1].g_pass.den_q[0]``
       to ``quotient[0]``)
   * - slack, hold at FF
     - +11.3 ps
     - +11.0 ps (``u_passthrough.out_data[121]`` to ``middle_data[28]``, scan
       input)
   * - slack, shift mode at SS
     - not read
     - +6,407.4 ps
   * - ir, VDD and VSS
     - 0.674%, 1.141% with the column bumps; 0.879%, 1.127% with the
       chessboard (``--only ir``)
     - 0.880% (``u_sector_5``), 1.128% (``u_sector_4``) with the chessboard,
       limit 1.2%
   * - power, workload at TT
     - 421.1 mW
     - 421.8 mW, each partition at its own run's 49.84 mW
   * - goals
     - die area 148,142 um2, interval 432, latency 197
     - die area 148,142 um2 (at most 148,143), interval 432, latency 197
   * - drc
     - 0 judged, 308 of 1,540 windows; seed 2 clean
     - 0 judged, 308 of 1,540 windows (seed 1). Seeds 2 and 3 were not run on
       this layout
   * - lvs
     - pass
     - pass: 0 shorts, 0 of 74,253 nets open
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, the same survivors
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - clock skew, port registers at SS
     - not read
     - 21.2 ps, 5.2 ps
   * - cells, cell area
     - 66,878, 10,164 um2
     - 68,488, 10,345 um2
   * - SLVT share
     - 5.2%
     - 5.1%

Cells by kind (``make cell-kinds``, taps and the partitions aside):

.. list-table::
   :header-rows: 1

   * - Kind
     - jsu_top_signoff_6
     - jsu_top_signoff_7
   * - synthesized logic
     - 36,802
     - 36,711
   * - scan flops
     - 13,575
     - 13,575
   * - clock gates, clock tree
     - 23, 585
     - 23, 653
   * - port and design repair buffers
     - 63, 2,040
     - 63, 3,562
   * - setup buffers and remapping
     - 9,920
     - 10,446
   * - hold buffers
     - 3,870
     - 3,455

Own scripts on this layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make targets``
     - 0 failed: SLVT 7.6% and 5.1%, IR split 0.586% and 1.128% (1.714% in
       all), pass-through 257 of 257 bits through exactly 3 registers
   * - ``make reset-sim``
     - 8 passed at the top; every control output known in each of 500 cycles
       from R+16
   * - ``make scan-sim``
     - see :doc:`release_1_0`
   * - ``make flat-timing``, ``make budget-table``
     - see :doc:`release_1_0`

Not run
-------

The extra DRC draws (seeds 2 and 3) were made on the layouts before this one
only.
