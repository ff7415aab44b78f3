jsu_top_signoff_9
=================

The ninth whole sign-off run of the top and the first on the release 1.1
layout: ``signoff run signoff/jsu_top.toml -j 8 --record`` at commit 0ce0f4e,
on the layout of :doc:`jsu_top_route_2` (built at commit bf4f948; the later
commits change no input of the layout) and the partition of
:doc:`jsu_sector_signoff_8`, with the bump field of commit 0ce0f4e. It took
49 minutes beside two DRC draws of three cores each, and wrote the run's
figures to ``runs/signoff.csv``. ``--release`` cannot record, so the release
run of this layout is the one in :doc:`release_1_1`.

The layout picture and the global-route congestion map are those of
:doc:`jsu_top_route_2` (``jsu_top_route_2.png``,
``jsu_top_route_2_congestion.png``). The bump field, drawn by ``make
bump-map`` (``scripts/bump_map.py``), VDD red and VSS blue over the die and
the eight partitions:

.. image:: jsu_top_signoff_9_bumps.png
   :width: 600

Cause and fix
-------------

The top's drop analysis on the release 1.1 die failed with release 1.0's
chessboard of bumps: 1.245% on VDD against 1.2%, at ``u_sector_3``
(:doc:`jsu_top_route_2`, "Drop analysis"). The analysis feeds each partition's
current in at the middle of each of its M6 supply pins, so on its centre line,
and the chessboard's 20 um grid stood at four different offsets from the four
columns' centre lines. The sign-off's own drop scripts of that run, run again
on the same database with the feed points of seven other fields, gave the
table in ``doc/floorplan.rst`` ("Power grid"). A field of five pad columns
20 um apart centred on each column's centre line dropped least on both nets,
and ``scripts/bumps.py`` now lays it out (commit 0ce0f4e). Only the bumps
changed; the layout is the one that failed.

Verdict
-------

::

  SIGNOFF PASS jsu_top: 30 passed; not applicable: frozen, antenna, faults, record

The ``rebuilt`` check held the committed views in ``handoff/jsu_top`` and the
five pin orders in ``handoff/pins`` equal to the ones just built (11 of 11
items).

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_top_signoff_8 (release 1.0)
     - jsu_top_signoff_9 (release 1.1)
   * - slack, setup at SS
     - +17.2 ps
     - +23.6 ps (``u_jet_path.u_assoc.d4_phi_base[5][0]`` to
       ``u_jet_path.u_assoc.a1_hit[5]``)
   * - slack, hold at FF
     - +11.0 ps
     - +12.4 ps (``u_passthrough.out_data[188]`` to ``out_data[169]``, scan
       input)
   * - slack, shift mode at SS
     - +6,421.9 ps
     - +6,352.3 ps (``scan_in[7]`` to ``u_sector_7/scan_in[0]``)
   * - ir, VDD and VSS (limit 1.2%)
     - 0.880%, 1.128% (chessboard)
     - 1.074% (``u_sector_3``), 0.913% (``u_sector_0``), 1,344 and 1,248
       feed points
   * - power, workload at TT
     - 421.8 mW
     - 421.6 mW, each partition at its own run's 49.95 mW
   * - goals
     - die area 148,142 um2, interval 432, latency 197
     - die area 117,834 um2 (at most 148,143 locked and 120,000 in
       ``signoff/jsu_top.toml``), interval 432, latency 197
   * - drc
     - 0 judged, 308 of 1,540 windows
     - 0 judged, 245 of 1,225 windows (seed 1)
   * - lvs
     - pass: 0 shorts, 0 of 74,253 nets open
     - pass: 0 shorts, 0 of 76,487 nets open
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30 (2 set aside by rule), 18 of 20 (1 proved equivalent)
   * - rtl
     - 867 of 41,987 compare points on random cycles
     - 866 of 41,987 compare points on random cycles
   * - cell area, wire length
     - 10,345.5 um2, 720,621 um
     - 10,434.1 um2, 754,374 um

Excerpt of the run's log (notes left out but for those named):

::

  PASS  slack        42 of 42 items passed, 743 s
  PASS  power        4 of 4 items passed, 746 s
  PASS  lvs          7 of 7 items passed, 819 s
  PASS  ir           2 of 2 items passed, 1282 s
          note: static, with ideal supplies: VDD at the 1344 points of power.sources; VSS at the 1248 points of power.sources
  PASS  routing      6 of 6 items passed, 1729 s
  PASS  clocks       16 of 16 items passed, 1740 s
  PASS  mutants      2 of 2 items passed, 2063 s
  PASS  drc          3 of 3 items passed, 2917 s
          note: the deck ran on 245 of the die's 1225 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s

The survivors of the mutant draw are the bridge's read data with bit 5 of a
constant inverted, bit 6 of the ``RECORDS_UNASSOCIATED`` counter's saturation
value stuck at 0, ``u_status_regs.local_valid`` inverted (all), and
``u_sector_5.u_cluster_table.ended`` and ``u_sector_0``'s
``spare_valid`` in the table's bypass inverted (control). The run did not
trace why the bench misses them.

Clock insertion
---------------

The mean clock arrival at the port registers, from the ``clocks`` check:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps), furthest from mean
     - TT (ps), furthest from mean
     - FF (ps), furthest from mean
   * - ``clk``
     - 1,053
     - 440.9, 10.4
     - 327.3, 7.1
     - 261.3, 8.3
   * - ``axi_clk``
     - 80
     - 430.2, 1.8
     - 306.8, 2.4
     - 234.9, 2.8

The limit on the offset is 51.98 ps for ``clk`` and 103.96 ps for
``axi_clk``. The flow's final report on the same layout gives the spread of every
``clk`` register: 419.5 to 452.1 ps at SS (32.5 ps of skew) and 245.0 to
266.7 ps at FF (21.7 ps). In release 1.0 it was 21.3 ps at SS; the cause of
the wider spread was not traced.

Further draws
-------------

Each draw ran in a run of its own with its own ``--out``, on the same layout:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - drc, seed 2
     - pass, 0 judged in 245 windows (85 minutes at ``-j 3``)
   * - drc, seed 3
     - pass, 0 judged in 245 windows (86 minutes at ``-j 3``)
   * - drc, three draws
     - 399 of the 1,225 windows judged at least once, none with a violation
   * - mutants, seed 2
     - 30 of 30 (2 proved equivalent, 1 set aside by rule) and 19 of 20 (2 set
       aside by rule)

The windows were told apart by the box that the shapes of each window's GDS
clip share (the die's outline layer aside), read with KLayout, so that a
window drawn twice counts once; each draw gave 245 distinct boxes. The 826
windows that no draw reached were not checked. The one control survivor of
seed 2 is the collector's round-robin pointer with bit 0 inverted, which
``tb/README.rst`` lists with the reason that no port can see it, as in
release 1.0.

Flat timing on the sign-off's parasitics
----------------------------------------

``scripts/flat_timing.tcl`` ran in the layout tool, as ``make flat-timing``
runs it, on the routed netlists of both levels with the SPEF that this run and
:doc:`jsu_sector_signoff_8` extracted (``parasitics/SS.spef`` of each; the
sign-off writes one set of RC rules for all corners), into a folder of its
own (58 s, 3 threads):

::

  corner mode   setup_wns  setup_tns  hold_wns   hold_tns  failing  failing unconstrained
                       ps         ps        ps         ps    setup     hold     endpoints
  SS     func       +16.8        0.0     +31.3        0.0        0        0             0
  SS     shift    +6323.4        0.0     +31.3        0.0        0        0             0
  FF     func      +242.8        0.0     +12.4        0.0        0        0             0
  FF     shift    +6612.8        0.0     +12.4        0.0        0        0             0

Hold at FF, +12.4 ps, equals the top's own figure. ``scripts/budget_table.py``
on this folder gives 0 figures below 0. The sign-off's worst setup path,
``d4_phi_base[5][0]`` to ``a1_hit[5]``, reads +22.9 ps flat against +23.6 ps.
The flat worst setup path is another one: ``jet_ready`` to
``u_jet_path.u_out.events_lost_pulse``, +16.8 ps, which the top's sign-off
times at +41.3 ps (``timing/func/SS/sta.tsv``). The flat session launches
the port's input delay from a clock arrival of 497.7 ps, where the top's
registers have a mean arrival of 440.9 ps at SS. The port budgets count from
the mean clock arrival at the registers (``at_mean_arrival``), and the flat
session probably takes that mean over the registers of both levels, whose
partition trees arrive later. That reading was not traced further. The flat
figure is the more pessimistic one, and it meets.

Not run
-------

``make check``, ``make loop``, ``make scan-sim``, ``make reset-sim`` and
``make cell-kinds`` were not run again on this layout after
:doc:`jsu_top_route_2`, whose layout it is. ``make targets``, which reads
this run's report, passed: 0 failed, 0 open (aspect 2.01 to 1, channels 11.86
and 11.90 um, SLVT 7.7% and 5.5%, drop split 0.554% and 1.074%, 1.628% in
all, pass-through 257 of 257 bits through 3 registers). The clean build of
:doc:`release_1_1` ran every one of them.
