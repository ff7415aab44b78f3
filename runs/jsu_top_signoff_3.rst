jsu_top_signoff_3
=================

The third whole sign-off run of the top, with ``signoff run
signoff/jsu_top.toml -j 8 --record``, at commit 4d95099 on the layout of
b217e7b: the top's grid with one pair of 1.088 um M7 straps astride each
partition's centre line and M8 and M9 straps every 2.7 um, routed again by
``make final-top`` (setup +22.4 ps at SS, hold +10.9 ps at FF in the flow,
0 router violations, 68,738 cells). The partition's run
:doc:`jsu_sector_signoff_3` stood as its report. The run took 62 minutes.

.. image:: jsu_top_signoff_3.png
   :width: 480

Verdict
-------

::

  SIGNOFF FAIL jsu_top (not signed off): 28 passed; failed: drc; not
  applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - pass: VDD 0.681% (4.77 mV at ``u_sector_3``), VSS 0.633% (4.43 mV at
       ``u_sector_5``), limit 1.2%
   * - slack
     - pass: setup +32.2 ps at SS, hold +10.3 ps at FF
   * - power
     - pass: 421.9 mW on the workload at TT, each partition at its own run's
       49.92 mW
   * - mutants, all and control
     - pass: 27 of 30 (90%, bar 85%), 17 of 20 (85%, bar 70%)
   * - levels
     - pass: the partition's report says PASS
   * - coverage
     - pass: lines 99.7%, branches 98.8%
   * - lvs, gatesim, clocks, sdc, exceptions, constrained, structure and the
       rest
     - pass
   * - drc (241 of 1,204 windows)
     - fail: ``rule/M7.W.2``, 50 markers

DRC
---

::

  fail rule/M7.W.2: 50 of 'Max. horizontal width of M7 : 640nm' at
    (201.04, 138.24) in jsu_top, (199.69, 138.08) in jsu_top, ...
    stock blocks have none
  note: the deck ran on 241 of the die's 1204 windows; --seed draws others
  note: 266876 markers lie in 16 rules that stock blocks break too, and are
    not judged

Each marker is a whole 1.088 um M7 strap: the deck allows M7 no wider than
0.64 um, which the technology LEF does not tell the grid generator. No other
rule failed. Commit cc04874 replaces each strap by two of 0.608 um, 0.2 um
apart (:doc:`jsu_top_signoff_4`).

Two earlier starts on the same layout did not finish. The first, with
``-j 12``, was ended by the machine's out-of-memory killer while the flat
timing sessions ran beside it. The second still had the row ``jsu_top:ir`` on
the pending list; its ir check passed and so failed on the stale row. It was
stopped there, the rows ``jsu_top:ir`` and ``ir_split`` taken off (commit
4d95099), and this run started.
