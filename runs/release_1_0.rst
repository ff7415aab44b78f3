release_1_0
===========

Release 1.0 is commit 71214e2, tagged ``v1.0``. This run rebuilt it from a
fresh clone with an empty build folder::

  git clone <repository> release && cd release && git checkout 71214e2
  make signoff SIGNOFF_JOBS=10

``make signoff`` synthesized and laid out both levels, wrote the hand-off
views, ran ``signoff run --release`` on the partition and then the top, and
then the project's scripts. It took 138 minutes and ended with::

  signoff: every level and script passed

Verdicts
--------

::

  SIGNOFF PASS jsu_sector: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS jsu_top: 31 passed; not applicable: frozen, antenna, faults

No release bar was open, and ``signoff/pending`` is empty. The ``rebuilt``
check held the committed views in ``handoff/`` (6 files of the partition, 6
of the top and 5 pin orders) equal to the ones just built, and the
``record`` check held the main figures of both levels within 2% of
``runs/signoff.csv``, which :doc:`jsu_sector_signoff_6` and
:doc:`jsu_top_signoff_7` wrote.

Repeatability
-------------

The flat timing summary and the four budget files were the same as those of
the working build. The clone's final DEF, netlist, SPEF and GDS of both levels and the
partition's views were byte for byte those of the build in which
:doc:`jsu_sector_signoff_6` and :doc:`jsu_top_signoff_7` ran, and
``build/handoff/SHA256SUMS`` was the same in both builds of commit 71214e2,
GDS included::

  # commit 71214e2a33b69a558d1af4cd7f502546ea51a7af
  4574c9960a5b53ce678ad457e7086970b37901766e14264e5354b7eb7c5843e4  ./jsu_sector/jsu_sector.gds
  507864540580bb6a6627da1c5d8d0ee5066289aec494e3baf5ab6eb67238f17a  ./jsu_top/jsu_top.gds
  06a74142573535d265d44d178bb701996856c27438a0b1c66834a9df3ca5aac9  ./pins/link_receivers.csv
  (23 files in all)

The GDS streams carry zero time stamps since commit cf3d453. Before, two
builds differed only in the time stamps inside the two GDS files. The figures
of those two runs therefore stand for the release.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check``
     - 0 failed, 0 open; loop +81.2 ps at SS and +29.2 ps at FF on the routed partition
   * - ``make scan-sim``
     - 4 of 4 partition chains (968 and 969 flops) and 12 of 12 top chains (44,567 flops) shifted without a mismatch
   * - ``make reset-sim``
     - 2 and 8 passed; every control output of both levels known from R+16 on
   * - ``make flat-timing``
     - setup +8.6 ps (SS, func), +6,378.2 ps (SS, shift); hold +11.6 ps (FF), +31.6 ps (SS); 0 failing and 0 unconstrained endpoints
   * - ``make budget-table``
     - 7 groups at 8 instances, 0 figures below 0: setup margins at least +51.4 ps, hold margins at least +21.7 ps (table in ``doc/integration.rst``)
   * - ``make targets``
     - 0 failed: die aspect 2.00:1, channels 11.88 um, SLVT 7.6% and 5.1%, IR split 0.586% and 1.128% (1.714% in all), pass-through 257 of 257 bits through exactly 3 registers

Flat timing, a session for each corner and mode::

  corner mode   setup_wns  setup_tns  hold_wns   hold_tns  failing  failing unconstrained
                       ps         ps        ps         ps    setup     hold     endpoints
  SS     func        +8.6        0.0     +31.6        0.0        0        0             0
  SS     shift    +6378.2        0.0     +31.6        0.0        0        0             0
  FF     func      +270.9        0.0     +11.6        0.0        0        0             0
  FF     shift    +6657.2        0.0     +11.6        0.0        0        0             0

Checks seen to fail
-------------------

The new scripts of this release were each run once on a bad input. The pin
order generator stopped on the hand-written case in ``tests/cases/pin_order``
and wrote nothing::

  pin_order: pin trk_in_spare is missing from the netlist
  pin_order: pin jet_valid at (90.000, 25.000) is 10.000 um off the east edge
  pin_order: 2 faults, no pin order written

``make budget-table`` stopped on a budget file of the format before release
1.0, and on a missing session::

  budget_table: unread budgets line in build/flat/SS_func.budget.txt: # SS_func: budget 311.9 ps of a 1039.6 ps period outside every partition port
  budget_table: /tmp/bt2/SS_shift.budget.txt is missing

It also failed on a set of session files in which the functional session
stood in for the shift session, where the scan inputs of ``u_sector_6`` have
a margin of -109.6 ps against 571.8 ps::

  budget_table: 7 groups, 1 figures below 0

Not run
-------

- The DRC deck judged its default draw of windows on both levels (36 of 110
  and 308 of 1,540). The draws of seeds 2 and 3 were made on the layouts
  before release 1.0 only.
- Flat timing read the flow's SPEF. It was not repeated on the sign-off's own
  SPEF on these layouts.

Both were made later on the same layouts, in :doc:`jsu_sector_signoff_7` and
:doc:`jsu_top_signoff_8`.
