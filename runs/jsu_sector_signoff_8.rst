jsu_sector, release 1.1, whole sign-off run
===========================================

``signoff run signoff/jsu_sector.toml -j 4 --record`` on the layout of
``runs/jsu_sector_route_4.rst`` (commit bf4f948, flow and views byte for byte
those of that commit) took about 24 minutes and ended with::

  SIGNOFF PASS jsu_sector: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the run's figures into ``runs/signoff.csv``. The run was not made
with ``--release``, which cannot be combined with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``jsu_sector_signoff_7``)
     - Release 1.1
   * - Die area (goal at most 10,070 um2)
     - 10,069.5 um2
     - 10,068 um2
   * - Setup slack at SS, func
     - +29.8 ps
     - +37.3 ps
   * - Hold slack at FF
     - +14.2 ps
     - +13.7 ps
   * - IR drop, VDD and VSS (limit 0.8%)
     - 0.586% and 0.585%
     - 0.554% and 0.552%
   * - Power on the workload, TT
     - 49.84 mW
     - 49.95 mW
   * - Cell area
     - 3,256 um2
     - 3,282 um2
   * - Wire length
     - 179,569 um
     - 163,460 um
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 99.6% and 99.4%
     - 99.6% and 99.4%
   * - DRC, windows judged
     - 61 of 110 in three draws
     - 36 of 108 in this draw, clean

The worst setup path runs from ``search_parity`` to the seed finder, and the
worst hold path is a scan link in the moment accumulator, at +13.7 ps.

The same layout with the pair 0.144 um further west (commit 212a2a3) had
failed ``ir`` in a first whole run: 0.896% on VDD at the frontier-queue bank
in the pair's east half, with every other check passing. The cause and fix are
in ``runs/jsu_sector_route_4.rst``. That run's figures were replaced in
``runs/signoff.csv`` by this one's.

Further draws on this layout, each in a run of its own with its own
``--out``: DRC with seed 2 (clean, 36 windows, 548 s) and seed 3 (clean, 36
windows), and mutants with seed 2 (30 of 30 and 18 of 20). The three DRC draws
judged 61 of the 108 windows at least once, none with a violation, told apart
as in :doc:`jsu_top_signoff_9`; the other 47 were not checked. The release run
of this layout and the top-level checks that take its views are in
:doc:`jsu_top_signoff_9` and :doc:`release_1_1`.
