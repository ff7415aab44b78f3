jsu_top_signoff_5
=================

The fifth whole sign-off run of the top, with ``signoff run
signoff/jsu_top.toml -j 8 --record``, on the layout that ``make final-top``
builds at commit 09c871e, with the partition of :doc:`jsu_sector_signoff_4`
(PASS, floorplan of f1e43cc) as its block and its report. In the flow the top
routed with 0 router violations and no global-route overflow, setup +7.1 ps
at SS and hold +10.2 ps at FF on the partition's views, 67,809 cells (15.8%
SLVT). The run took 87 minutes.

.. image:: jsu_top_signoff_5.png
   :width: 480

Cause and fix
-------------

Up to :doc:`jsu_top_signoff_4` the die was 422.334 um by 276.48 um, 1.53 to
1, against the specification's 2 to 1, because the partition is taller than
it is wide. The floorplan now widens the core east of the partition rows to
twice the die's height, and the partition is 2.16 um lower (52.3% starting
utilization in :doc:`jsu_sector_signoff_4`)::

  floorplan: partition rows 420.17 um wide, core 542.16 um wide for a 2.0:1 die
  floorplan: die 544.32 x 272.16 um, core 542.16 x 270.00 um
  bumps: die 544.32 x 272.16 um, 176 VDD and 175 VSS pads, 1872 and 1860 feed points

The placer keeps the jet path and the AXI slave in the spine's east end
(registers of ``u_jet_path.u_final`` at a median x of 382 um, against 297 um
before), so the east end beyond the partitions holds only the wires to the
east pins, taps and the grid. Placed setup fell from +52.2 ps to -1.4 ps on
the arithmetic stages of ``u_jet_path.u_final``, which the placer spread
further east, towards the pins, and
setup repair after the tree made up for it with more SLVT cells (15.8% of the
cells, against 5.8%).

.. image:: jsu_top_signoff_5_congestion.png
   :width: 480

The global-route congestion map (M2 to M7) shows no overflow; the busiest
tiles lie in the spine at the collector and the clock channel.

Verdict
-------

::

  SIGNOFF PASS jsu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

With :doc:`jsu_sector_signoff_4` both levels are signed off.

.. list-table::
   :header-rows: 1

   * - Check
     - jsu_top_signoff_4
     - jsu_top_signoff_5
   * - die
     - 422.334 um by 276.48 um (1.53:1)
     - 544.32 um by 272.16 um (2.00:1)
   * - slack, setup at SS
     - +18.3 ps
     - +41.4 ps (``u_jet_path.u_assoc.d4_phi_base[3][0]`` to ``a1_hit[3]``)
   * - slack, hold at FF
     - +9.9 ps
     - +9.5 ps (``u_collector.captured[872]`` to ``captured[1032]``, scan
       path)
   * - ir, VDD and VSS
     - 1.026%, 0.782%
     - 0.880% (6.16 mV at ``u_sector_5``), 1.128% (7.89 mV at
       ``u_sector_4``), limit 1.2%
   * - power, workload at TT
     - 422.2 mW
     - 421.9 mW, each partition at its own run's 49.85 mW
   * - drc
     - 0 judged, 241 of 1,204 windows
     - 0 judged, 308 of 1,540 windows; 344,699 markers in 17 rules that stock
       blocks break too
   * - lvs
     - pass
     - pass: 0 shorts, 0 of 73,584 nets open, the partitions taken as their
       pins
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30 (90%, bar 85%), 17 of 20 (85%, bar 70%)
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - cells, cell area
     - 69,141, 10,416 um2
     - 67,809, 10,427 um2

Excerpts::

  PASS  slack        42 of 42 items passed, 2894 s
  PASS  drc          3 of 3 items passed, 3028 s
        note: the deck ran on 308 of the die's 1540 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 4968 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS jsu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The worst drop moved from VDD to VSS and from the south row to the north row
(``u_sector_4``). VSS at 1.128% leaves 0.07 points of the top's 1.2%, which
is the design's smallest margin. The bump field is centred on the wider die,
so the pads of each rail stand at other places over the partitions than
before. With the partition's 0.586% the two levels drop 1.714% of the 2% in
all. The rtl check notes that 870 of 41,987 compare points rest on 20,000
random cycles rather than a proof. The run's figures are in
``runs/signoff.csv``.

Own scripts on this layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-sim``
     - 4 partition chains (3,874 flops) and 12 top chains (44,567 flops)
       shifted
   * - ``make reset-sim``
     - every control output of both levels known from 8 cycles into reset
   * - ``make targets``
     - pass: die aspect 2.00:1, channels 11.88 um, SLVT 8.5% and 15.8%, IR
       split 1.714%, pass-through 257 of 257 bits through exactly 3 registers
   * - ``make check``
     - 0 failed, 1 open (the fill engine's reach)
   * - ``make flat-timing``
     - both levels flat with each instance's SPEF from the flow: setup +33.2 ps
       (SS, func), +6,362.1 ps (SS, shift), hold +10.2 ps (FF, both modes),
       +28.0 ps at SS; 0 failing and 0 unconstrained endpoints

Flat setup at SS (+33.2 ps) is 8.2 ps under the sign-off's +41.4 ps on the
partition's views, and flat hold at FF (+10.2 ps) is 0.7 ps over the
sign-off's. No path passes its budgets and fails flat, so no budget changes.
The flow's own setup figure on the top (+7.1 ps) lies under both, because it
reads the partition through its views with the flow's own extraction.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 5bbc405, with an empty build
folder, rebuilt both levels from the RTL and ran both sign-off runs and the
project's scripts in 133 minutes::

  SIGNOFF PASS jsu_sector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS jsu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and script passed

The partition's final DEF and views were byte for byte those of the runs
above, and the flat timing summary was the same. The lock check reported
itself not applicable in the clone, and the run above passed it. ``make handoff``
on that build (commit c22fb63) gave the same files as on the build of this
record, but for the time stamps inside the two GDS files.
