jsu_top_signoff_8
=================

The eighth whole sign-off run of the top, ``signoff run signoff/jsu_top.toml
-j 5 --release``, on the layout that ``make final-top`` rebuilt at commit
b62a976 in an empty build folder, after :doc:`jsu_sector_signoff_7`. The GDS,
netlist, SPEF and views were byte for byte those of release 1.0, so the
layout is that of :doc:`jsu_top_signoff_7`. The run took 102 minutes beside
two further DRC draws and the mutant draws. It was made to judge the release
layout with the DRC draws, the mutant draw and the flat timing on the
sign-off's own parasitics that :doc:`release_1_0` had left open, and to read
the clock figures that ``doc/integration.rst`` gives.

.. image:: jsu_top_signoff_7.png
   :width: 480

Verdict
-------

::

  SIGNOFF PASS jsu_top: 31 passed; not applicable: frozen, antenna, faults

Every figure equals that of :doc:`jsu_top_signoff_7`. The ``levels`` check
read the partition's PASS of :doc:`jsu_sector_signoff_7`, ``rebuilt`` held the
six views in ``handoff/jsu_top`` and the five pin orders in ``handoff/pins``
equal to the ones just built, and ``record`` held 18 figures within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup at SS
     - +17.2 ps (``u_jet_path.u_assoc.u_phi_divider.g_stage[1].g_pass.den_q[0]``
       to ``quotient[0]``)
   * - slack, hold at FF
     - +11.0 ps (``u_passthrough.out_data[121]`` to ``middle_data[28]``, scan
       input)
   * - slack, shift mode at SS
     - +6,421.9 ps (``scan_in[6]`` to ``u_sector_6/scan_in[0]``)
   * - ir, VDD and VSS
     - 0.880% (``u_sector_5``), 1.128% (``u_sector_4``), limit 1.2%
   * - power, workload at TT
     - 421.8 mW, each partition at its own run's 49.84 mW
   * - goals
     - die area 148,142 um2 (at most 148,143), interval 432, latency 197
   * - drc
     - 0 judged in 308 of 1,540 windows (draw 1)
   * - lvs
     - pass: 0 shorts, 0 of 74,253 nets open
   * - mutants, all and control
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.7%, 98.8%
   * - rtl
     - 867 of 41,987 compare points rest on 20,000 random cycles

Clocks
------

The ``clocks`` check gives the mean clock arrival at the port registers and
the largest offset from it, which ``doc/integration.rst`` quotes as the
insertion delay that a chip sees:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS mean, largest offset (ps)
     - TT
     - FF
   * - ``clk``
     - 1,053
     - 401.4, 5.2
     - 292.6, 5.6
     - 230.1, 6.6
   * - ``axi_clk``
     - 80
     - 394.1, 3.8
     - 284.5, 4.2
     - 221.0, 6.0

The limit on the offset is 51.98 ps for ``clk`` and 103.96 ps for
``axi_clk``. The flow's final report on the same extracted wires gives the
spread of every ``clk`` register: 394.9 to 416.2 ps at SS (21.3 ps of skew)
and 220.8 to 241.6 ps at FF (20.8 ps).

Further draws
-------------

Each draw ran in a run of its own with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - drc, seed 2
     - pass, 0 judged in 308 windows (80 minutes at ``-j 5``)
   * - drc, seed 3
     - pass, 0 judged in 308 windows
   * - drc, three draws
     - 523 of the 1,540 windows judged at least once, none with a violation
   * - mutants, seed 2
     - 30 of 30 and 19 of 20

The windows were told apart as in :doc:`jsu_sector_signoff_7`. The 1,017
windows that no draw reached were not checked. The one control survivor of
seed 2 is the collector's round-robin pointer with bit 0 inverted, which
``tb/README.rst`` lists with the reason that no port can see it.

Flat timing on the sign-off's parasitics
----------------------------------------

``scripts/flat_timing.tcl`` ran with the sign-off's own SPEF of both levels
(``signoff run --only parasitics`` of each level, each with its own
``--out``) in place of the flow's. Its first start stopped on 70 input ports
without parasitics. They are the unread inputs that ``[[allow]]`` lists
(``s_axi_wstrb``, ``s_axi_wdata[31:30]`` and bits 15:14 of each tower word),
whose nets the sign-off's extraction leaves out because they have no load.
The script now passes an input port without loads, as it already passed a
pin without loads, and it still stopped when the SPEF lacked the loaded net
of ``tower_data[0]``::

  flat: SS_func: no parasitics for tower_data[0]
  flat: SS_func: 1 drivers with loads and no parasitics, 0 partly annotated, 1644 without loads left out

With the sign-off's SPEF the flat figures are the top's own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's sign-off
     - Flat, sign-off's SPEF
     - Flat, flow's SPEF
   * - setup at SS, func
     - +17.2 ps
     - +17.2 ps
     - +8.6 ps
   * - hold at FF
     - +11.0 ps
     - +11.0 ps
     - +11.6 ps
   * - setup at SS, shift
     - +6,421.9 ps
     - +6,390.8 ps
     - +6,378.2 ps

The worst setup path is the same divider path in all three. The partition's
views therefore give the top exactly what flat timing gives on the same
parasitics, and the gap of 8.6 ps comes from the flow's extraction. In the
functional mode the flat script also reports the scan inputs of
``u_sector_6`` and ``u_sector_7`` beyond their budget (margins -96.5 and
-24.1 ps, slack +118.5 and +174.6 ps). Those paths reach scan inputs, which
only the shift mode uses, and ``make budget-table`` judges the scan ports in
the shift mode, where they keep their budget.

Design repair buffers
---------------------

:doc:`jsu_top_signoff_7` counted 1,522 more design repair buffers than
:doc:`jsu_top_signoff_6` (2,040 to 3,562) and left the cause open. ``make
cell-kinds`` now traces each of them to the driver of its net. Both levels of
:doc:`jsu_sector_signoff_5` and :doc:`jsu_top_signoff_6` were rebuilt from
commit edb4c74 in a build folder of their own for the comparison, and gave
the cell counts of those runs (22,797 and 66,878):

.. list-table::
   :header-rows: 1

   * - Driver of the net
     - jsu_top_signoff_6
     - jsu_top_signoff_8
   * - partition pins ``cluster_data``
     - 115
     - 1,229
   * - partition pins ``cluster_status``, ``cluster_valid``, ``cluster_end``
     - 62
     - 140
   * - other nets (top cells, top input ports, partition scan outputs)
     - 1,863
     - 2,193
   * - all
     - 2,040
     - 3,562

The cluster links account for 1,192 of the 1,522. The partition of
:doc:`jsu_sector_signoff_5` drove each ``cluster_data`` pin from an inverter
that setup repair had placed 5.4 um from it on average, with nothing else on
the pin's net. With the budget set of release 1.0 the partition has 45% of
the period for these outputs in place of 70%, and its repair now drives the
pins straight from the record's inverters, 36.2 um away on average, which
also drive a logic input. The partition's view shows the weaker output: 65 ps
of transition at the smallest load against 27 ps before. The top's repair
then buffers the long links to the collector more. A buffer at each of the
partition's 160 data outputs would remove most of them, but the partition
stands eight times in the top, so that would cost more cells than it saves.
The layout is left as it is, and the count stands explained.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check``
     - 0 failed, 0 open; starting utilization 52.3%, loop +81.2 ps at SS
       and +29.2 ps at FF on the routed partition, engine centre 56.9 um
       from the east queue bank (guide 50 um)
   * - ``make scan-sim``
     - 4 of 4 partition chains (968 and 969 flops) and 12 of 12 top chains
       shifted without a mismatch: 8 chains of 3,874 flops (the four chains
       of one partition in series), then 4,498, 4,498, 4,499 and 80 flops
   * - ``make reset-sim``
     - 2 and 8 passed; every control output of both levels known in each of
       500 cycles from R+16
   * - ``make flat-timing``
     - setup +8.6 ps (SS, func), +6,378.2 ps (SS, shift); hold +11.6 ps (FF),
       +31.6 ps (SS); 0 failing and 0 unconstrained endpoints, the summary of
       :doc:`release_1_0`
   * - ``make budget-table``
     - 7 groups at 8 instances, 0 figures below 0: setup margins at least
       +51.4 ps, hold margins at least +21.7 ps; the table below
   * - ``make targets``
     - 0 failed: die aspect 2.00:1, channels 11.88 um, SLVT 7.6% and 5.1%,
       IR split 0.586% and 1.128% (1.714% in all), pass-through 257 of 257
       bits through exactly 3 registers
   * - bench ``test=limits``
     - worst latency 569 cycles (``burst`` event 1, records dropped at the
       deadline and flagged)

``make budget-table`` gives the worst figure of each port group over the
eight instances (the instance in parentheses), the same table as in
``doc/integration.rst``:

.. list-table::
   :header-rows: 1

   * - Group (mode)
     - Budget outside (ps)
     - Setup slack at SS (instance)
     - Setup margin at SS
     - Hold slack at FF
     - Hold margin at FF
   * - ``tower`` (func)
     - 311.9
     - +645.2 (4)
     - +145.2 (3)
     - +41.3 (0)
     - +26.6 (0)
   * - ``cfg`` (func)
     - 311.9
     - +622.8 (4)
     - +153.0 (4)
     - +46.3 (0)
     - +35.3 (0)
   * - ``reset`` (func)
     - 311.9
     - +691.0 (5)
     - +183.6 (5)
     - +52.0 (7)
     - +41.5 (7)
   * - ``cluster_ready`` (func)
     - 467.8
     - +146.0 (6)
     - +51.4 (6)
     - +121.4 (4)
     - +78.8 (4)
   * - ``cluster`` (func)
     - 571.8
     - +242.7 (7)
     - +95.5 (6)
     - +35.1 (3)
     - +21.7 (3)
   * - ``scan_in`` (shift)
     - 5500.0
     - +6378.2 (6)
     - +2130.5 (6)
     - +28.8 (1)
     - +21.9 (1)
   * - ``scan_out`` (shift)
     - 5500.0
     - +6437.1 (6)
     - +2247.1 (6)
     - +148.2 (0)
     - +100.3 (0)

Not run
-------

The DRC windows that no draw reached (49 of the partition's 110 and 1,017 of
the top's 1,540) were not checked.
