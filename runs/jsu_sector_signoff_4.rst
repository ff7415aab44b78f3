jsu_sector_signoff_4
====================

The fourth whole sign-off run of the partition, with ``signoff run
signoff/jsu_sector.toml -j 4 --record``, on a layout rebuilt by ``make final
views`` from the RTL of commit 7921995 with the floorplan of commit f1e43cc.
It took 16.5 minutes and wrote the run's figures to ``runs/signoff.csv``.

.. image:: jsu_sector_signoff_4.png
   :width: 360

Cause and fix
-------------

Up to :doc:`jsu_sector_signoff_3` the partition started at 50.6% utilization
against the specification's 52%. The floorplan script took the first row
count upwards from the count for 52% (383.4 rows) that puts the SRAM pins on
the M4 tracks, which was 388, although 380 lies nearer. It also narrowed the
core until the core stood a full halo higher than the bank columns, which
fixed the width by chance. The script now takes the width that the top's
column pitch leaves (a 96.12 um die, 93.96 um core) and the aligned row count
nearest 52%. The core is 2.16 um lower, and the bank columns end 1.8 um above
its south edge.

::

  floorplan: core 93.960 x 102.600 um, 380 rows for 383.4, 18.0 um strips beside the table
  check_floorplan: pass starting utilization 52.3% (cells and taps 2977 um2 over rows 5689 um2), target 52% +-2

Verdict
-------

::

  SIGNOFF PASS jsu_sector: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_sector_signoff_3
     - jsu_sector_signoff_4
   * - starting utilization (``make check``)
     - 50.6%
     - 52.3%
   * - die
     - 96.12 um by 106.92 um
     - 96.12 um by 104.76 um
   * - slack, setup at SS
     - +40.6 ps
     - +40.4 ps (``u_moment_acc.c_first`` to ``sum_sxy[25]``)
   * - slack, hold at FF
     - +10.1 ps
     - +11.0 ps (``tower_data[29]`` to ``word[29]``)
   * - frontier-to-visited loop at placement
     - +120.9 ps
     - +124.6 ps
   * - ir, VDD and VSS
     - 0.567%, 0.565%
     - 0.586%, 0.585% (4.10 mV at the east queue bank), limit 0.8%
   * - power, workload at TT
     - 49.92 mW
     - 49.85 mW
   * - coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - drc (36 of 110 windows), lvs, gatesim
     - pass
     - pass: 0 judged; 19,247 markers in 12 rules that stock blocks break too
   * - placed cells, cell area
     - 23,644, 3,324 um2
     - 24,217, 3,374 um2
   * - SLVT share
     - 10.8%
     - 8.5%

The fill engine's centre now lies 55.0 um from the east queue bank (56.7 um
before) and 48.8 and 49.5 um from the east tower-map banks, against the
plan's 50 um, which stays open in ``signoff/pending``.

Not run here
------------

The deck ran on 36 of the 110 windows. The mutant survivors are those of
:doc:`jsu_sector_signoff_3` (5 in all, 102 and 112 in control), and
``tb/README.rst`` gives why no port shows survivor 5.
