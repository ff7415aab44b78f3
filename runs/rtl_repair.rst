rtl_repair, clean build of the repaired RTL
===========================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit 25d2c59 with
an empty build folder reached as ``build`` inside the clone, and with a copy
of the locked limits beside the clone, so that the ``lock`` check was judged.
It rebuilt both levels from the RTL of commit 9074a45 to GDS and the hand-off
views, ran the sign-off command on each level with ``--release``, then the
project's own scripts, and took 62 minutes. It ended with::

  SIGNOFF PASS jsu_sector: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF FAIL jsu_top (not signed off): 30 passed; failed: size; not applicable: frozen, antenna, faults
  signoff: failed: jsu_top

The partition is signed off. The top fails with ``--release`` on its size
check alone, which ``signoff/pending`` lists and which, without
``--release``, gives SIGNOFF OPEN (:doc:`jsu_top_signoff_10`):

::

  FAIL  size         1 of 2 items passed, 35 s
          fail cells: 51158 cells (at most 30000), buffers and ties aside; 20000 planned [open: ...]

Every other check of both levels passed, ``lock``, ``rebuilt`` and ``record``
among them (the figures within 2% of ``runs/signoff.csv``):

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      11 of 11 items passed, 3 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The project's scripts all passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check``
     - 0 failed; starting utilization 51.8%; loop +92.6 ps at SS, +33.9 ps at FF
   * - ``make scan-sim``
     - 4 of 4 partition chains and 12 of 12 top chains, 44,559 flops shifted
   * - ``make reset-sim``
     - every control output of both levels known from R+16 on
   * - ``make flat-timing``
     - 0 of 4 sessions failed: setup +16.3 ps (SS func), hold +11.3 ps (FF);
       shift +6,302.3 ps and +11.3 ps; ``axi_clk`` may lag ``clk`` by 121.1 ps
       and lead it by 188.9 ps at SS, and by 93.5 ps and 83.3 ps at FF
   * - ``make budget-table``
     - 7 groups, 0 figures below 0; setup margin at least +57.7 ps, hold margin
       at least +19.1 ps
   * - ``make targets``
     - 0 failed: aspect 2.01, channels 11.86 and 11.90 um, SLVT 7.7% and 5.2%,
       IR split 1.628%, 257 of 257 pass-through bits through 3 registers

Repeatability
-------------

The clone's final DEF, netlist, SPEF and GDS of both levels and the
partition's abstract and three Liberty views were byte for byte those of the
working build in which :doc:`jsu_sector_signoff_9` and
:doc:`jsu_top_signoff_10` ran, and ``build/handoff/SHA256SUMS`` listed the same
23 sums, GDS included. The partition's GDS keeps the sum of release 1.1::

  # commit 25d2c5911c2d0e6d616c17ac8bce829fb30c84a4
  d0329f2245596bbcdecbaeda94692a930e907211fa963e6ad1c98d48102433b1  ./jsu_sector/jsu_sector.gds
  f523a2cf220e577ba5973db4ebcb30afcf5e8c8d4a59c71055ca508721aad28a  ./jsu_top/jsu_top.gds
  227dd69fdc8f2ce97faa04b58fcd6d72a13df0dd0f2ba45329ddbb417afb9673  ./pins/link_receivers.csv
  (23 files in all)

The flat timing summary and the budget table were the same as those of the
working build. After this run, ``scripts/flat_timing.tcl`` writes the paths
behind the crossing figures to ``*_func.crossing_paths.txt`` (the report that
it first meant to put into ``*_func.crossings.txt`` came out empty); a rerun of
``make flat-timing`` in the working build gave the same summary and crossing
figures. On a scratch copy of the constraints with a false path from ``clk``
to ``axi_clk``, the crossing step stopped the session as it should::

  flat: FF_func: no setup path from clk to axi_clk

The commits after 25d2c59 add run records, documents and that report only.

Not checked
-----------

The DRC deck judged 245 of the top's 1,225 windows and 36 of the partition's
108, the first draw of each, as in :doc:`jsu_top_signoff_10` and
:doc:`jsu_sector_signoff_9`.
