Integration
===========

``jsu_top`` is handed to chip integration as a hard block of 544.32 um by
272.16 um. It routes signals up to M7 and carries its supply on M8 and M9
straps, which the chip's bumps feed from above. Each of its four edges faces
one neighbour. ``make handoff`` collects the views below from the routed
databases into ``build/handoff``, together with a ``SHA256SUMS`` file that
names the commit they were built from. The figures on this page come from the
layouts of ``runs/jsu_top_signoff_6.rst`` and ``runs/jsu_sector_signoff_5.rst``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jsu_top/jsu_top.gds``
     - Layout of the top with the eight partitions merged in
   * - ``jsu_top/jsu_top.lef``
     - Abstract: outline, signal pins and the M9 supply pins, with every
       layer that the block uses blocked
   * - ``jsu_top/jsu_top_SS.lib``, ``_TT``, ``_FF``
     - Timing views, one session a corner, from the routed SPEF and the
       functional constraints without driving cells, with ``scan_en`` left
       free so that the shift paths are in them
   * - ``jsu_top/jsu_top.v``, ``jsu_top/jsu_top.spef``
     - Routed netlist, with the partitions as instances of ``jsu_sector``,
       and its parasitics
   * - ``jsu_top/jsu_top.func.sdc``, ``jsu_top/jsu_top.shift.sdc``
     - Constraints of each mode as sign-off times them, written with the
       budgets as numbers
   * - ``jsu_sector/*``
     - The same views of the partition, which the top's netlist and GDS need
   * - ``pins/west.csv``, ``east.csv``, ``south.csv``, ``north.csv``
     - Pin order of each edge: name, direction, layer and centre

The SRAM views of the kit are typical only, so every timing figure that
involves an SRAM is an estimate. The kit has no layout for
``fakeregfile_128x64`` and ``fakeram7_64x256``, so both stand in the GDS as
empty cells of their names, which the chip's own SRAM layout must replace.

Pins
----

West and east pins are listed from south to north, south and north pins from
west to east. Pins on an edge alternate between two layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layers
     - Span (um)
   * - West
     - Link receivers
     - ``tower_data[511:0]``, ``tower_valid``, ``tower_first``, ``rst_n``,
       ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]`` (540 pins)
     - M4, M6
     - y 111.23 to 160.85
   * - East
     - Global decision block and the AXI4-Lite master
     - ``jet_*``, ``s_axi_*``, ``axi_rst_n`` (174 pins)
     - M4, M6
     - y 124.96 to 147.09
   * - South
     - Track correlator, and the clock source
     - ``trk_in_*`` (257 pins), ``clk`` and ``axi_clk``
     - M5, M7
     - x 314.32 to 323.96 (track bus), x 210.83 and 211.47 (clocks)
   * - North
     - Global decision block
     - ``trk_out_*`` (257 pins)
     - M5, M7
     - x 314.32 to 323.96

``tower_data`` carries link k on bits 64k+63 to 64k. The track bus keeps the
same bit order on the south and north edges, so the correlator and the
decision block can stack over it without crossing.

Clocks and resets
-----------------

``clk`` runs at 1039.6 ps. ``axi_clk`` must be ``clk`` divided by two, with
its rising edges aligned to those of ``clk`` at the pins, because every
crossing between them is timed as a synchronous path of one core period.
Inside the block the trees add the following insertion delays, which the
timing views include:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk``, register mean
     - 408.8 (400.5 to 424.3)
     - 231.3 (222.1 to 246.1)
   * - ``axi_clk``, register mean
     - 402.5
     - 217.9

``rst_n`` and ``axi_rst_n`` are active low and may be asserted at any time.
Each is released through its own synchronizers, so you need not align the
release to a clock. What each reset does, and the first cycle in which each
port accepts a transfer afterwards, is in :doc:`interface`.

Timing budgets
--------------

Port delays are counted from the mean clock arrival at the block's own
registers. The block meets them at SS and FF with 5% on-chip variation and
30 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ps)
   * - ``tower_*`` inputs
     - ``clk``
     - 420
   * - ``jet_*`` inputs and outputs
     - ``clk``
     - 500
   * - ``trk_in_*`` inputs, ``trk_out_*`` outputs
     - ``clk``
     - 470
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - 1,000

The track bus passes through exactly three registers from ``trk_in_*`` to
``trk_out_*``. In the shift mode both clocks run at 10 ns with ``scan_en``
high, and the twelve chains run from ``scan_in[k]`` to ``scan_out[k]``.

Power
-----

The supply enters through VDD and VSS micro-bumps, 16 um square on a 40 um
pitch for each net, the two nets interleaved on a 20 um grid like a
chessboard over the whole core. The drop analysis assumes 176 VDD and 175
VSS bumps placed so (``flow/jsu_top/bumps.toml``), each over the M9 straps of
its net. With them the block drops 1.127% of the supply at most (VSS), of the
1.2% that the top is given, and each partition 0.586% of its 0.8%. A chip
that feeds the block at other places must repeat the drop analysis. The
block draws 421.1 mW at TT on the sustained workload, of which the SRAM
figures are estimates.

Timing views and flat timing
----------------------------

The top is signed off on the partition's timing views, written from the
routed partition one corner a session, and ``make flat-timing`` times both
netlists together with each level's SPEF from the flow. The two agree to
within the extraction. On the layouts of ``runs/jsu_top_signoff_5.rst``, flat
timing read +33.2 ps of setup at SS and +10.2 ps of hold at FF, against +41.4
ps and +9.5 ps at the top's sign-off. The worst setup path was the same top
path in both (``u_jet_path.u_assoc.d4_phi_base[3][0]`` to ``a1_hit[3]``), 8.2
ps slower flat because every stage of it read a few tenths of a picosecond
slower on the flow's SPEF than on the sign-off's own extraction. The same
flat script on the sign-off's SPEF of both levels gave +41.4 ps on that path
and +40.4 ps in a partition (``u_moment_acc.c_first`` to ``sum_sxy[25]``),
exactly the top's and the partition's own sign-off figures, and +9.5 ps of
hold at FF, the top's own. The views and budgets are therefore not
optimistic, and no path passes its budgets and fails flat. On the present
layouts flat timing reads +17.8 ps of setup at SS (``u_jet_path.u_final.op_energy[3]``
to ``moment_high[30]``) and +11.3 ps of hold at FF on the flow's SPEF, and
+27.2 ps of setup on the same path on the sign-off's SPEF, against +27.2 ps
at the top's sign-off.

Rebuilding
----------

``make handoff`` runs after ``make final views final-top`` and rebuilds only
what changed. ``make signoff`` runs it as its last step.
