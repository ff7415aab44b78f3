jsu_top_signoff_10
==================

The tenth whole sign-off run of the top and the first on the repaired RTL:
``signoff run signoff/jsu_top.toml -j 8 --record`` at commit a21ce26, on the
layout of :doc:`jsu_top_route_3` (built at commit 9074a45; the later commits
change no input of the layout) and the partition of
:doc:`jsu_sector_signoff_9`, with the bump field of release 1.1 and the locked
limits at the requirements' planned 20,000 cells for the top. It took 50
minutes beside a CI run of four cores, and wrote the run's figures to
``runs/signoff.csv``. ``--release`` cannot record, so the clean build of this
layout is the one in :doc:`rtl_repair`.

The layout picture and the global-route congestion map are those of
:doc:`jsu_top_route_3`.

Verdict
-------

::

  OPEN  size         1 of 2 items passed, 44 s
          fail cells: 51158 cells (at most 30000), buffers and ties aside; 20000 planned [open: ...]
  SIGNOFF OPEN jsu_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, faults, record

The size check fails because the locked plan of the top is now the
requirements' 20,000 cells, and sign-off allows 1.5 times that. In release 1.1
the locked plan was 40,000 cells, so the same check passed on 51,404 cells.
The top's jet path alone holds about 27,000 cells, and no function is cut or
padded to meet the plan, so the miss stands in ``signoff/pending``. Every other
check passed. The ``rebuilt`` check held the committed views in
``handoff/jsu_top``, which carry the new constraints, and the five unchanged
pin orders equal to the ones just built (11 of 11 items).

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_top_signoff_9 (release 1.1)
     - jsu_top_signoff_10 (9074a45)
   * - size, synthesized cells (bar)
     - pass, 51,404 (sign-off's figure; bar 60,000)
     - open, 51,158 buffers and ties aside (bar 30,000); figure 51,489
   * - slack, setup at SS
     - +23.6 ps
     - +27.0 ps (``u_jet_path.u_final.op_cross[3]`` to ``cross_low[38]``)
   * - slack, hold at FF
     - +12.4 ps
     - +10.4 ps (``u_passthrough.middle_data[79]`` to ``south_data[2]``, scan
       input)
   * - slack, shift mode at SS
     - +6,352.3 ps
     - +6,325.4 ps (``scan_in[6]`` to ``u_sector_6/scan_in[0]``)
   * - ir, VDD and VSS (limit 1.2%)
     - 1.074%, 0.913%
     - 1.074% (``u_sector_3``), 0.913% (``u_sector_0``), 1,344 and 1,248
       feed points
   * - power, workload at TT
     - 421.6 mW
     - 422.3 mW, each partition at its own run's 49.95 mW
   * - goals
     - die area 117,834 um2, interval 432, latency 197
     - the same
   * - drc
     - 0 judged, 245 of 1,225 windows (seed 1)
     - 0 judged, 245 of 1,225 windows (seed 1)
   * - lvs
     - pass: 0 shorts, 0 of 76,487 nets open
     - pass: 0 shorts, 0 of 76,203 nets open
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30 (2 set aside by rule), 18 of 20 (1 proved equivalent)
   * - rtl
     - 866 of 41,987 compare points on random cycles
     - 893 of 41,990 compare points on random cycles
   * - cell area, wire length
     - 10,434.1 um2, 754,374 um
     - 10,435.9 um2, 748,584 um

Excerpt of the run's log (notes left out but for those named):

::

  PASS  crossings    4 of 4 items passed, 133 s
  PASS  equiv        6 of 6 items passed, 161 s
  PASS  bench        15 of 15 items passed, 268 s
  PASS  slack        48 of 48 items passed, 534 s
  PASS  power        4 of 4 items passed, 651 s
  PASS  lvs          7 of 7 items passed, 707 s
  PASS  ir           2 of 2 items passed, 1258 s
  PASS  clocks       16 of 16 items passed, 1585 s
  PASS  routing      6 of 6 items passed, 1725 s
  PASS  mutants      2 of 2 items passed, 2462 s
  PASS  drc          3 of 3 items passed, 2952 s
          note: the deck ran on 245 of the die's 1225 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s

The crossings between ``clk`` and ``axi_clk`` are timed in the ``slack`` check
with the 50 ps of pin skew that the constraints add to their uncertainty, and
none of them is among the worst paths. The mutant survivors are the same five
as in release 1.1: the bridge's read data with bit 5 of a constant inverted,
bit 6 of the ``RECORDS_UNASSOCIATED`` counter's saturation value stuck at 0,
``u_status_regs.local_valid`` inverted (all), and
``u_sector_5.u_cluster_table.ended`` and ``u_sector_0``'s ``spare_valid`` in
the table's bypass inverted (control). The locked testbench misses them; why
was not traced.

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
     - 448.3, 4.6
     - 323.0, 4.3
     - 252.0, 5.7
   * - ``axi_clk``
     - 80
     - 454.6, 4.1
     - 326.3, 3.8
     - 251.8, 3.6

The limit on the offset is 51.98 ps for ``clk`` and 103.96 ps for ``axi_clk``.

Further draws
-------------

Each draw ran in a run of its own with its own ``--out``, on the same layout,
``signoff run signoff/jsu_top.toml -j 3 --only drc --seed N`` and ``--only
mutants --seed 2``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - drc, seed 2
     - pass, 0 judged in 245 windows (74 minutes at ``-j 3``)
   * - drc, seed 3
     - pass, 0 judged in 245 windows (76 minutes at ``-j 3``, beside seed 4)
   * - drc, seed 4
     - pass, 0 judged in 245 windows (74 minutes at ``-j 3``, beside seed 3)
   * - drc, four draws
     - 449 of the 1,225 windows judged at least once, none with a violation
   * - mutants, seed 2
     - 30 of 30 (2 proved equivalent, 1 set aside by rule) and 19 of 20 (2 set
       aside by rule)

The windows were told apart by the clip that each window's GDS holds: the
median of the left, bottom, right and top edges of its layers' bounding
boxes, leaving out the die's outline layer and the layers whose shapes span
the die, rounded to 1 um, read with KLayout. Each draw gave 245 distinct
windows, and two draws of seed 1 (this run and :doc:`rtl_repair`) gave the
same 245. The draws of release 1.1 ran on another layout of the top and do not
stand for this one, so the 776 windows that no draw reached on this layout
were not checked. The one control survivor of seed 2 is the collector's
round-robin pointer with bit 0 inverted, which ``tb/README.rst`` lists, as in
releases 1.0 and 1.1.
