release_1_1
===========

Release 1.1 is commit 36126dd, tagged ``v1.1``. This run rebuilt it from a
fresh clone with an empty build folder::

  git clone <repository> release && cd release && git checkout 36126dd
  make signoff SIGNOFF_JOBS=8

``make signoff`` synthesized and laid out both levels, wrote the hand-off
views, ran ``signoff run --release`` on the partition and then the top, and
then the project's scripts. It took 71 minutes (its largest process 16.4 GB), beside the
top's DRC draws with seeds 2 and 3 and its mutant draw with seed 2 in the
working build, and ended with::

  signoff: every level and script passed

Verdicts
--------

::

  SIGNOFF PASS jsu_sector: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS jsu_top: 30 passed; not applicable: lock, frozen, antenna, faults

No release bar was open, and ``signoff/pending`` is empty. The clone stood in
a folder without the locked files beside it, so the ``lock`` check had nothing
to compare and was not applicable; ``signoff lock`` in the working checkout
of the same commit's files gave ``LOCK PASS`` (0 of 50 locked files missing or
changed), and the whole runs :doc:`jsu_sector_signoff_8` and
:doc:`jsu_top_signoff_9` passed ``lock``. The ``rebuilt`` check held the
committed views in ``handoff/`` and the five pin orders equal to the ones just
built, and the ``record`` check held every recorded figure of both levels
within 2% of ``runs/signoff.csv``, which :doc:`jsu_sector_signoff_8` and
:doc:`jsu_top_signoff_9` wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - jsu_sector
     - jsu_top
   * - setup at SS
     - +37.3 ps
     - +23.6 ps
   * - hold at FF
     - +13.7 ps
     - +12.4 ps
   * - IR drop, VDD and VSS
     - 0.554%, 0.552% (limit 0.8%)
     - 1.074%, 0.913% (limit 1.2%)
   * - power at TT
     - 49.95 mW
     - 421.6 mW
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC
     - 0 judged, 36 of 108 windows
     - 0 judged, 245 of 1,225 windows

Repeatability
-------------

The clone's final DEF, netlist, SPEF and GDS of both levels and the
partition's abstract and three Liberty views were byte for byte those of the
working build in which :doc:`jsu_sector_signoff_8` and
:doc:`jsu_top_signoff_9` ran (built at commit bf4f948), and
``build/handoff/SHA256SUMS`` listed the same 23 sums in both builds, GDS
included::

  # commit 36126ddb57fdee504506d40619ecdc2c3100a6bc
  d0329f2245596bbcdecbaeda94692a930e907211fa963e6ad1c98d48102433b1  ./jsu_sector/jsu_sector.gds
  364ed7f2ad997bc1567335e7e9e5c8e4a9632ca9e3e25978b806247251304796  ./jsu_top/jsu_top.gds
  227dd69fdc8f2ce97faa04b58fcd6d72a13df0dd0f2ba45329ddbb417afb9673  ./pins/link_receivers.csv
  (23 files in all)

The flat timing summary and the budget table were the same as those of the
working build. The figures of those two runs therefore stand for the release.
The commits after 36126dd add run records and documents only.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check``
     - 0 failed, 0 open; starting utilization 51.8%; loop +92.6 ps at SS and +33.9 ps at FF on the routed partition
   * - ``make scan-sim``
     - 4 of 4 partition chains (968 and 969 flops) and 12 of 12 top chains (44,567 flops) shifted without a mismatch
   * - ``make reset-sim``
     - 2 and 8 passed; every control output of both levels known from R+16 on
   * - ``make flat-timing``
     - setup +7.0 ps (SS, func), +6,325.2 ps (SS, shift); hold +12.6 ps (FF), +31.2 ps (SS); 0 failing and 0 unconstrained endpoints
   * - ``make budget-table``
     - 7 groups at 8 instances, 0 figures below 0: setup margins at least +66.9 ps (``cluster_ready``, ``u_sector_1``), hold margins at least +14.4 ps (``scan_in``, ``u_sector_0``) (table in ``doc/integration.rst``)
   * - ``make targets``
     - 0 failed, 0 open: die aspect 2.01:1, channels 11.86 and 11.90 um, SLVT 7.7% and 5.5%, IR split 0.554% and 1.074% (1.628% in all), pass-through 257 of 257 bits through exactly 3 registers

Flat timing, a session for each corner and mode, on the flow's SPEF::

  corner mode   setup_wns  setup_tns  hold_wns   hold_tns  failing  failing unconstrained
                       ps         ps        ps         ps    setup     hold     endpoints
  SS     func        +7.0        0.0     +31.2        0.0        0        0             0
  SS     shift    +6325.2        0.0     +31.2        0.0        0        0             0
  FF     func      +240.6        0.0     +12.6        0.0        0        0             0
  FF     shift    +6617.2        0.0     +12.6        0.0        0        0             0

Flat timing on the sign-off's own SPEF of both levels, and what it shows on
the top's ``jet_ready`` input, is in :doc:`jsu_top_signoff_9`.

Not run in this build
---------------------

``make cell-kinds`` is not a step of ``make signoff``; its figures on these
layouts are in :doc:`jsu_top_route_2`. The DRC draws with seeds 2 and 3 and
the mutant draws with seed 2 ran in the working build on the same layouts
(:doc:`jsu_sector_signoff_8`, :doc:`jsu_top_signoff_9`). The CI command was
not part of this run.
