jsu_sector, whole sign-off run on the repaired RTL
==================================================

The partition's RTL did not change at commit 9074a45, which repairs four
defects of the top's RTL, but the partition's bench, equivalence and mutant
checks run it inside the top's RTL, so it was signed off again.
``make final views`` at commit 9074a45 rebuilt its layout, and the GDS that
``make handoff`` collected has the sum of release 1.1's
(``d0329f22...02433b1``, ``runs/release_1_1.rst``), as have its abstract and
three Liberty views, which ``git diff`` shows unchanged.
``signoff run signoff/jsu_sector.toml -j 8 --record`` on it, with the locked
limits at the requirements' planned 27,000 cells, took about 11 minutes and
ended with::

  PASS  size         2 of 2 items passed, 24 s
  PASS  mutants      2 of 2 items passed, 609 s
  SIGNOFF PASS jsu_sector: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the run's figures into ``runs/signoff.csv``. The run was not made
with ``--release``, which cannot be combined with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``jsu_sector_signoff_8``)
     - 9074a45
   * - Synthesized cells (bar 1.5 times the 27,000 planned)
     - 18,921 (bar 81,000 then)
     - 18,921 (bar 40,500)
   * - Die area (goal at most 10,070 um2)
     - 10,068 um2
     - 10,068 um2
   * - Setup slack at SS, func
     - +37.3 ps
     - +37.3 ps
   * - Hold slack at FF
     - +13.7 ps
     - +13.7 ps
   * - IR drop, VDD and VSS (limit 0.8%)
     - 0.554% and 0.552%
     - 0.554% and 0.552%
   * - Power on the workload, TT
     - 49.95 mW
     - 49.95 mW
   * - Mutants, all and control (seed 1)
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20

The survivors are those of release 1.1 and are listed in ``tb/README.rst``.
The DRC deck judged the same 36 of 108 windows as the first draw of release
1.1, with no violation. No further draw ran, because the layout is unchanged,
so the three draws of :doc:`jsu_sector_signoff_8` (61 of 108 windows) still
stand for it and the other 47 windows stay unchecked.
