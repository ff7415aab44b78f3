jsu_sector_signoff_6
====================

The sixth whole sign-off run of the partition and its first as a release,
``signoff run signoff/jsu_sector.toml -j 4 --release``, on the layout that
``make final views`` rebuilt at commit 13e1ba7 with the new budget set (RTL of
commit 7921995). It took 17 minutes. A second run with ``--record`` on the
same layout wrote the figures to ``runs/signoff.csv``.

.. image:: jsu_sector_signoff_6.png
   :width: 360

Cause and fix
-------------

The budget set gave the outside 30% of the period (311.9 ps) on every
partition port. ``make flat-timing`` now reports, for every port group at
each of the eight instances, the worst slack and the margin that the flat
layout leaves of that budget. On the layouts of :doc:`jsu_sector_signoff_5`
and :doc:`jsu_top_signoff_6` every path met flat, but the top used more than
its share on three groups::

  u_sector_6  cluster    170  ...  setup 115.4  setup_margin -169.5
  u_sector_7  cluster_ready 1 ...  setup 117.0  setup_margin  -51.5
  u_sector_7  scan_in      5  ...  setup 6304.4 setup_margin -456.9   (shift mode)

The collector sits at the spine's centre, so the links of the outer
partitions (0, 1, 6 and 7) cross up to a quarter of the die to reach it, and
the scan inputs cross the top from its west edge. Inside the partition these
ports meet a register or a short path. The set now gives the cluster outputs
and the scan ports 55% of the period outside and ``cluster_ready`` 45%
(``constraints/jsu_sector.budget.sdc``), and the configuration holds them as
tighter ``[[timing.port]]`` entries. The other groups keep 30%.

Synthesis reads the budgets, so both levels were rebuilt. Setup at SS fell by
10.5 ps to +29.8 ps on a moment sum, and hold at FF rose to +14.2 ps.

Verdict
-------

::

  SIGNOFF PASS jsu_sector: 30 passed; not applicable: frozen, antenna, levels, faults

The ``rebuilt`` check held the six committed views in ``handoff/jsu_sector``
equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_sector_signoff_5
     - jsu_sector_signoff_6
   * - slack, setup at SS
     - +40.3 ps
     - +29.8 ps (``u_moment_acc.c_sx[0]`` to ``sum_sx[23]``)
   * - slack, hold at FF
     - +10.8 ps
     - +14.2 ps (``u_moment_acc.c_sxx[1]`` to ``c_sxx[2]``, scan input)
   * - slack, outputs at SS
     - not read
     - +146.7 ps (``fill_end`` to ``cluster_end``, 571.8 ps outside)
   * - loop, routed, setup at SS and hold at FF (``make check``)
     - +76.3 ps, +46.0 ps
     - +81.2 ps, +29.2 ps
   * - ir, VDD and VSS
     - 0.586%, 0.585%
     - 0.586%, 0.585% (at the east queue bank), limit 0.8%
   * - power, workload at TT
     - 49.82 mW
     - 49.84 mW
   * - goals, die area
     - 10,070 um2
     - 10,070 um2 (at most 10,070)
   * - drc
     - 0 judged, 36 of 110 windows; seeds 2 and 3 clean
     - 0 judged, 36 of 110 windows (seed 1). Seeds 2 and 3 were not run on
       this layout
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, the same survivors
   * - coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - rtl, compare points on random cycles
     - 46 of 12,933
     - 47 of 12,933
   * - placed cells, taps aside (``make cell-kinds``)
     - 22,797
     - 22,618
   * - hold buffers, on scan inputs
     - 1,003, 50
     - 1,231, 131
   * - SLVT share (final layout)
     - 5.3%
     - 7.6%

Not run
-------

The DRC deck ran on its default draw of windows only. The draws of seeds 2
and 3 (:doc:`jsu_sector_signoff_5`) judged the earlier layout.
