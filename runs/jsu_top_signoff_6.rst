jsu_top_signoff_6
=================

The sixth whole sign-off run of the top, with ``signoff run
signoff/jsu_top.toml -j 10 --record``, on the layout that ``make final-top``
builds at commit c07ba0b with the partition of :doc:`jsu_sector_signoff_5`,
the testbench of commit 7cc5bdb and the bump field of commit b460930, which
commit a6f0be7 took back (see the IR drop below). In the flow the top routed with 0
router violations and no global-route overflow, setup +15.6 ps at SS and hold
+11.8 ps at FF on the partition's views, 66,878 cells (5.2% SLVT). The run
took 78 minutes. A first start of this run was stopped by the
machine's memory limit ten minutes in, while two flat timing sessions ran
beside it, and was started again alone.

.. image:: jsu_top_signoff_6.png
   :width: 480

Cause and fix
-------------

Hold buffers on scan paths. The chains were stitched by location, and 2,022
of the top's 13,571 scan links joined flops behind different clock gates,
mostly the collector's capture gates and the jet path's. Those links carried
1,948 of the 2,620 hold buffers on links between flops. Each chain now takes
the flops of one gate after another (up to 14 groups a chain), and 25 links
still change gate::

  scan: chain 0 takes 14 clock groups
  place: setup wns 27.1 ps, tns 0.0 ps, hold wns -6.5 ps
  finish: 66878 cells, 3499 SLVT (5.2%)

The hold buffers fell from 5,835 to 3,870 and those on scan inputs from 2,510
to 914. Placed setup rose from -1.4 ps to +27.1 ps, and setup repair after the
tree used far fewer SLVT cells (5.2% against 15.8%). The remaining hold
buffers serve the inputs (2,031 on the 514 ``tower_*`` inputs, and 339 before
the pass-through's registers): the budget set gives
these inputs a minimum delay of 0 ps at the mean register clock arrival, and
their first registers are clocked later than the mean and need the hold time
and 8 ps of uncertainty on top. That is the interface's promise, so those
buffers stay.

Placed cells by kind (``make cell-kinds``), taps aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - jsu_top_signoff_5
     - jsu_top_signoff_6
   * - synthesized logic
     - 37,309
     - 36,802
   * - scan flops
     - 13,575
     - 13,575
   * - clock gates, clock tree
     - 23, 589
     - 23, 585
   * - port buffers
     - 63
     - 63
   * - design repair buffers
     - 1,028
     - 2,040
   * - setup buffers and remapping
     - 9,387
     - 9,920
   * - hold buffers (data, scan, other pins)
     - 5,835 (3,071, 2,510, 254)
     - 3,870 (2,915, 914, 41)
   * - partitions
     - 8
     - 8
   * - placed cells
     - 67,817
     - 66,886

Synthesis gives 51,412 cells (13,581 registers, 6 of them the reset
synchronizers' flops). The 15,466 cells that the layout adds to them are the
clock tree, the port, design repair, setup and hold buffers above, and the
remapped gates of setup repair. Design and setup repair buffers together rose
by 1,545 while the hold buffers fell by 1,965. Why design repair buffers
doubled (1,028 to 2,040) was not traced.

Static IR drop. The worst drop lies at a partition's supply node, where the
analysis draws the partition's current at the middle of its M6 supply pins,
on its centre line, and the chessboard of bumps on a 20 um grid stands at a
different phase over each 108 um partition column. A bump field that repeats
over every partition column was tried, five bump columns a partition column
0.75 um east of its centre line, and judged by ``signoff run --only ir`` on
this layout in a folder of its own and by this run:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
     - Bumps, VDD and VSS
   * - 20 um chessboard (commit c07ba0b), ``--only ir``
     - 0.879% (6.15 mV at ``u_sector_5``)
     - 1.127% (7.89 mV at ``u_sector_4``)
     - 176, 175
   * - columns over the partitions (commit b460930), this run
     - 0.674% (4.72 mV at ``u_sector_1``)
     - 1.141% (7.98 mV at ``u_sector_2``)
     - 159, 153

VDD fell, but VSS, the smaller margin, rose by 0.014 points, so commit
a6f0be7 restores the chessboard, and the figure of record for the committed
bumps is the ``--only ir`` run above (1.127%, 0.07 points under the 1.2%).
A first ``--only ir`` run of the columns had read 0.475%: it started while the
partition's report was being rewritten, and took the partitions at no power
(22.5 mW in all, against 421 mW). The VSS margin remains the design's
smallest, and no other attempt on it was made.

.. image:: jsu_top_signoff_6_congestion.png
   :width: 480

The global-route congestion map (M2 to M7) shows no overflow.

Verdict
-------

::

  SIGNOFF PASS jsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With :doc:`jsu_sector_signoff_5` both levels are signed off.

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_top_signoff_5
     - jsu_top_signoff_6
   * - slack, setup at SS
     - +41.4 ps
     - +27.2 ps (``u_jet_path.u_final.op_energy[3]`` to ``moment_high[30]``)
   * - slack, hold at FF
     - +9.5 ps
     - +11.3 ps (``u_tower_dist.sector_data[743]`` to ``sector_data[729]``)
   * - ir, VDD and VSS
     - 0.880%, 1.128%
     - 0.674%, 1.141% with the column bumps; 0.879%, 1.127% with the
       chessboard (``--only ir``), limit 1.2%
   * - power, workload at TT
     - 421.9 mW
     - 421.1 mW, each partition at its own run's 49.82 mW
   * - goals
     - no outline goal
     - die area 148,142 um2 (at most 148,143), interval 432, latency 197
   * - drc
     - 0 judged, 308 of 1,540 windows
     - 0 judged, 308 of 1,540 windows; seed 2 also 0 judged in 308 windows,
       435 different windows in the two draws; seed 3 not run
   * - lvs
     - pass
     - pass: 0 shorts, 0 of 72,647 nets open
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20; seed 2: 27 of 30 and 19 of 20 before the new
       events, 30 of 30 and 19 of 20 after
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - cells, cell area
     - 67,809, 10,427 um2
     - 66,878, 10,164 um2
   * - SLVT share
     - 15.8%
     - 5.2%

Own scripts on this layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-sim``
     - 4 partition chains (3,874 flops) and 12 top chains (44,567 flops)
       shifted
   * - ``make reset-sim``
     - every control output of both levels known from R+16 on
   * - ``make flat-timing``
     - setup +17.8 ps (SS, func), +6,304.4 ps (SS, shift), hold +11.3 ps
       (FF, both modes), +29.3 ps at SS; 0 failing and 0 unconstrained
       endpoints
   * - ``make targets``
     - pass: die aspect 2.00:1, channels 11.88 um, SLVT 5.3% and 5.2%, IR
       split 1.727% with the column bumps (1.713% with the chessboard),
       pass-through 257 of 257 bits through exactly 3 registers
   * - ``make check``
     - 0 failed, 0 open; loop +76.3 ps (SS) and +46.0 ps (FF)

Flat setup at SS (+17.8 ps) lies 9.4 ps under the sign-off's +27.2 ps, on the
same path. The flat script reads the flow's SPEF; on the sign-off's own SPEF
of both levels it gives +27.2 ps on that path, the sign-off's figure, so the
gap is the extraction and no view or budget is optimistic. On the layouts of
:doc:`jsu_top_signoff_5` the same comparison gave +33.2 ps flat against +41.4
ps, and +41.4 ps and +40.4 ps (the partition's own figure) on the sign-off's
SPEF, and +9.5 ps of hold at FF, the top's own (``doc/integration.rst``). The
bench, coverage and mutants of this run used the testbench of commit
7cc5bdb; CI on commit 41aa34f, with the events for the second mutant draw,
passed them on both levels (jsu_top 27 of 30 and 18 of 20). The rtl check
notes 865 of 41,987 compare points on random cycles. The run's figures are in
``runs/signoff.csv``.
