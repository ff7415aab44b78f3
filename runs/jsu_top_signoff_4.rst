jsu_top_signoff_4
=================

The fourth whole sign-off run of the top, with ``signoff run
signoff/jsu_top.toml -j 8 --record``, at commit cc04874 on the layout that
commit builds with ``make final-top``: the grid of :doc:`jsu_top_signoff_3`
with each 1.088 um M7 strap replaced by two of 0.608 um, 0.2 um apart. In the
flow the top routed with 0 router violations, setup +6.5 ps at SS, hold
+10.6 ps at FF, 69,141 cells (5.8% SLVT). The partition's run
:doc:`jsu_sector_signoff_3` (PASS, RTL 7921995, layout of 9ee9495) stood as
its report. The run took 40 minutes.

.. image:: jsu_top_signoff_4.png
   :width: 480

Verdict
-------

::

  SIGNOFF PASS jsu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The top is signed off, and with :doc:`jsu_sector_signoff_3` both levels are.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +18.3 ps at SS, hold +9.9 ps at FF (+30.6 ps at SS), both modes
   * - ir
     - VDD 1.026% (7.18 mV at ``u_sector_4``), VSS 0.782% (5.47 mV at
       ``u_sector_5``), limit 1.2%
   * - power
     - 422.2 mW on the workload at TT, each partition at its own run's
       49.92 mW
   * - drc (241 of 1,204 windows)
     - 0 judged violations; 291,532 markers in 17 rules that stock blocks break
       too, not judged
   * - lvs
     - every pin traced, the partitions taken as their pins; 0 shorts, 0 opens
   * - mutants, all and control
     - 27 of 30 (90%, bar 85%), 17 of 20 (85%, bar 70%)
   * - coverage
     - lines 99.7%, branches 98.8%
   * - levels
     - the partition's report says PASS
   * - gatesim, clocks, sdc, exceptions, constrained, crossings, equiv, rtl,
       structure and the rest
     - pass

Excerpts::

  PASS  ir           2 of 2 items passed, 1051 s
  PASS  drc          3 of 3 items passed, 2420 s
        note: the deck ran on 241 of the die's 1204 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS jsu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The narrower straps cost drop against :doc:`jsu_top_signoff_3` (VDD 0.681%
there), and the worst VDD point moved to the north row; 1.026% leaves 0.17
points of the top's 1.2%. With the partition's 0.567% the two levels drop
1.593% of the 2% in all (``make targets``). The rtl check notes that 870 of
41,987 compare points rest on 20,000 random cycles rather than a proof. The
run's figures are in ``runs/signoff.csv``.

Own scripts on this layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-sim-jsu_top``
     - 12 of 12 chains, 44,567 flops shifted
   * - ``make reset-sim-jsu_top``
     - every control output known from 8 cycles into reset
   * - ``make targets``
     - channels, SLVT share, IR split and pass-through pass; die aspect
       1.53:1 open (pending)
   * - ``make flat-timing``
     - both levels flat with each instance's SPEF from the flow: setup +6.7 ps
       (SS, func), +6,349.1 ps (SS, shift), hold +10.6 ps (FF, both modes),
       +25.6 ps at SS; 0 failing and 0 unconstrained endpoints

Flat setup at SS (+6.7 ps) is 11.6 ps under the sign-off's +18.3 ps on the
partition's views. It agrees with the flow's own figure on the same SPEF
(+6.5 ps), so the gap lies between the flow's extraction and the sign-off's,
not in a budget: no path passes its budgets and fails flat.
