jsu_sector_signoff_7
====================

The seventh whole sign-off run of the partition, ``signoff run
signoff/jsu_sector.toml -j 4 --release``, on the layout that ``make final
views`` rebuilt at commit b62a976 in an empty build folder. The GDS and the
views were byte for byte those of release 1.0 (``build/handoff/SHA256SUMS``
gave the same sums as in :doc:`release_1_0`), so the layout is that of
:doc:`jsu_sector_signoff_6`. The run took 23 minutes beside two DRC draws of
the top. It was made to draw further DRC windows and mutants on the release
layout, which :doc:`release_1_0` had left open.

.. image:: jsu_sector_signoff_6.png
   :width: 360

Verdict
-------

::

  SIGNOFF PASS jsu_sector: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of :doc:`jsu_sector_signoff_6`, and the ``record``
check held 17 figures within 2% of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup at SS
     - +29.8 ps (``u_moment_acc.c_sx[0]`` to ``sum_sx[23]``)
   * - slack, hold at FF
     - +14.2 ps (``u_moment_acc.c_sxx[1]`` to ``c_sxx[2]``, scan input)
   * - clocks, port registers
     - 6.0, 6.8 and 6.9 ps from the mean at SS, TT and FF (mean 193.8,
       138.3 and 107.7 ps), 0 of 446 over 51.98 ps
   * - ir, VDD and VSS
     - 0.586%, 0.585% at the east queue bank
   * - power, workload at TT
     - 49.84 mW
   * - goals
     - die area 10,070 um2 (at most 10,070)
   * - rebuilt
     - the six files in ``handoff/jsu_sector`` equal the ones just built
   * - drc
     - 0 judged in 36 of 110 windows (draw 1)
   * - mutants, all and control
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.6%, 99.4%
   * - rtl
     - 47 of 12,933 compare points rest on 20,000 random cycles

Further draws
-------------

Each draw ran in a run of its own (``signoff run signoff/jsu_sector.toml
--only drc --seed N`` and ``--only mutants --seed 2``, each with its own
``--out``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - drc, seed 2
     - pass, 0 judged in 36 windows
   * - drc, seed 3
     - pass, 0 judged in 36 windows
   * - drc, three draws
     - 61 of the 110 windows judged at least once, none with a violation
   * - mutants, seed 2
     - 30 of 30 and 18 of 20

The windows were told apart by the box that the shapes of each window's GDS
clip share, read with KLayout, so a window drawn twice counts once. The 49
windows that no draw reached were not checked. The two control survivors of
seed 2 are the loader's ``open`` held high in ``accept`` and the loaded
parity inverted in the fill's start term, which ``tb/README.rst`` lists with
the reason that no port can see them.

Not run
-------

The project's own scripts on this layout are in :doc:`jsu_top_signoff_8`.
