Integration
===========

``jsu_top`` is handed to chip integration as a hard block of 487.08 um by
241.92 um. It routes signals up to M7 and carries its supply on M8 and M9
straps, which the chip's bumps feed from above. Each of its edges faces one
neighbour. This page tells you how to place, power, clock, test and time it.
The outline, the pins, the abstracts, the pin orders and every figure below
are those of the layouts of commit 9074a45 (``runs/jsu_sector_signoff_9.rst``,
``runs/jsu_top_signoff_10.rst``, ``runs/rtl_repair.rst``), whose partition is
byte for byte that of release 1.1. What changed for the chip since releases
1.1 and 1.0 is listed at the end of this page. The top is not signed off: it
misses its planned size, and every other sign-off check passes
(``README.rst``).

Views
-----

The text views are committed in ``handoff/``. ``make handoff`` builds them
again, with the GDS, netlists and SPEF, into ``build/handoff`` and writes a
``SHA256SUMS`` file that names the commit. Two builds of one commit give the
same sums, because the GDS streams carry no time stamps. Every whole sign-off
run holds the committed views equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jsu_top/jsu_top.gds`` (build)
     - Layout of the top with the eight partitions merged in
   * - ``jsu_top/jsu_top.lef``
     - Abstract: outline, signal pins and the M9 supply pins, with every
       layer that the block uses blocked
   * - ``jsu_top/jsu_top_SS.lib``, ``_TT``, ``_FF``
     - Timing views, one session a corner, from the routed SPEF and the
       functional constraints without driving cells, with ``scan_en`` left
       free so that the shift paths are in them
   * - ``jsu_top/jsu_top.v``, ``jsu_top/jsu_top.spef`` (build)
     - Routed netlist, with the partitions as instances of ``jsu_sector``,
       and its parasitics
   * - ``jsu_top/jsu_top.func.sdc``, ``jsu_top/jsu_top.shift.sdc``
     - Constraints of each mode as sign-off times them, with the budgets as
       numbers
   * - ``jsu_sector/*``
     - The same views of the partition, which the top's netlist, GDS and
       timing need
   * - ``pins/*.csv``
     - Pin order for each neighbour (below)

The kit has no layout for ``fakeregfile_128x64`` and ``fakeram7_64x256``, so
the 56 SRAMs (48 and 8) stand in the GDS as empty cells of those names. You
must replace them with the chip's own SRAM layouts of the same outline and
pins, and time the block again with their Liberty, because the kit's SRAM
views are typical only and every timing figure that involves an SRAM is an
estimate.

Pins
----

``scripts/pin_order.py`` writes one file a neighbour from the routed DEF and
netlist. Each row gives the edge, the order along it, the pin's name,
direction and layer, its centre, and its offset from the south end of a west
or east edge or from the west end of a south or north edge. The script stops
on a pin that lies off its neighbour's edge or that the netlist does not
declare. Pins on an edge alternate between two layers.

.. list-table::
   :header-rows: 1

   * - File
     - Neighbour
     - Ports
     - Edge and layers
     - Span (um)
   * - ``link_receivers.csv``
     - Link receivers
     - ``tower_data[511:0]``, ``tower_valid``, ``tower_first`` (514 pins)
     - West, M4 and M6
     - y 96.11 to 143.31
   * - ``global_decision.csv``
     - Global decision block
     - ``jet_*`` (67 pins) and ``trk_out_*`` (257 pins)
     - East, M4 and M6; north, M5 and M7
     - y 109.84 to 118.28; x 362.89 to 372.54
   * - ``track_correlator.csv``
     - Track correlator
     - ``trk_in_*`` (257 pins)
     - South, M5 and M7
     - x 362.89 to 372.54
   * - ``axi_master.csv``
     - AXI4-Lite master
     - ``s_axi_*`` (106 pins)
     - East, M4 and M6
     - y 118.42 to 132.05
   * - ``chip_control.csv``
     - Clock, reset and test control
     - ``clk`` and ``axi_clk``; ``rst_n``, ``scan_en``, ``scan_in[11:0]``,
       ``scan_out[11:0]``; ``axi_rst_n``
     - South, M7; west, M4 and M6; east, M6
     - x 243.22 and 243.86; y 143.39 to 145.68; y 132.11

``tower_data`` carries link k on bits 64k+63 to 64k. The track bus keeps the
same bit order on the south and north edges, so the correlator and the
decision block can stack over it without crossing.

Clocks
------

``clk`` runs at 1039.6 ps (961.9 MHz). ``axi_clk`` must be ``clk`` divided by
two outside the block, with its rising edges aligned to those of ``clk`` at
the pins, because every crossing between them is timed as a synchronous path
of one core period (``related_clocks`` in the top's sign-off). Generate it
from the same source as ``clk``, for example with a flop that toggles on
``clk``, and balance the two pins to each other within 50 ps either way. The
block's constraints time every crossing with that skew on top of the clocks'
own uncertainty, and the hand-off constraints carry it as inter-clock
uncertainty (80 ps setup, 58 ps hold, both ways), so that your timing of the
chip holds it. Both pins stand side by side on the south edge.

At the clocks' own uncertainty the crossings leave the following skew of
``axi_clk`` against ``clk`` at the pins, from their worst setup and hold slack
in flat timing of the routed layout (``make flat-timing``,
``build/flat/*_func.crossings.txt``). A lag of ``axi_clk`` comes off the hold
of ``clk`` to ``axi_clk`` and the setup of ``axi_clk`` to ``clk``, a lead off
the other two.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lag tolerated (ps)
     - Lead tolerated (ps)
   * - SS
     - 121.1
     - 188.9
   * - FF
     - 93.5
     - 83.3

Inside the block the trees add the following insertion delays, the mean
clock arrival at the port registers in the top's sign-off
(``runs/jsu_top_signoff_10.rst``), which the timing views include:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 448.3
     - 323.0
     - 252.0
   * - ``axi_clk``
     - 454.6
     - 326.3
     - 251.8

The port registers lie within 5.7 ps of that mean at every corner. Over
every ``clk`` register the flow's final report gives 18.2 ps of skew at SS
(436.1 to 454.3 ps) and 19.4 ps at FF (``runs/jsu_top_route_3.rst``).

In the shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` high.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low, may be asserted at any time, and
are each released through two-flop synchronizers in every clock domain that
they reach, so you need not align the release to a clock. Each resets its own
domain alone. While a domain is in reset, none of its ports accepts a
transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - First transfer after it ends
   * - ``rst_n`` alone
     - Every ``clk`` register but the configuration: events in progress, jets
       waiting, counters, the settings in use and the pass-through's valid.
       The configuration survives it.
     - ``tower_*`` and ``trk_in_*`` at the third ``clk`` edge at which
       ``rst_n`` is high (R+2, with R the first). The partitions leave reset
       at R+4.
   * - ``axi_rst_n`` alone
     - The AXI slave and the staged and commit registers. A transaction in
       progress is lost. Events keep the settings they started with.
     - AW, W and AR at the third ``axi_clk`` edge at which ``axi_rst_n`` is
       high (A+2, with A the first).

:doc:`interface` gives the exact cycles and the outputs' behaviour.

Test
----

The block is full scan. Every flop is a scan flop but the flops with an
asynchronous reset (the reset synchronizers and the two stages of the
partitions' reset), which have no scan twin in the kit. The chains invert at every stage, because the kit's scan flop has only an
inverted output. Clock gates take ``scan_en`` on their test enable, and SRAM
write and chip enables are blocked while ``scan_en`` is high. Hold ``rst_n``
and ``axi_rst_n`` high while the chains shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Length (flops)
   * - 0 to 7
     - The four chains of partition k in series
     - ``clk``
     - 3,874 (968, 969, 968 and 969)
   * - 8 to 10
     - The top's ``clk`` flops, in three strips by x
     - ``clk``
     - 4,495, 4,496 and 4,496
   * - 11
     - The top's ``axi_clk`` flops
     - ``axi_clk``
     - 80

The six reset synchronizer flops and the nine flops of the partitions' reset
stages join no chain. At 100 MHz the
longest chain loads in 45 us. ``make scan-sim`` shifts patterns through every
chain of both final netlists,
and ``make reset-sim`` checks that no control output is unknown after reset.
No ATPG pattern set is delivered.

Timing budgets at the block's ports
-----------------------------------

Port delays are counted from the mean clock arrival at the block's own
registers. The block meets them at SS and FF with 5% on-chip variation and
30 ps of setup and 8 ps of hold uncertainty. The minimum delay outside is 0
on every port.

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
``trk_out_*``.

The partitions' budget set
--------------------------

One set of budgets serves the partition at all eight placements. It gives
the outside a share of the period on each group of ports, counted from the
mean clock arrival at the partition's registers, and 0 ps at least on hold
(``constraints/jsu_sector.budget.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the partition
     - Functional mode (ps)
     - Shift mode (ps)
   * - ``tower_*``, ``cfg_*``, ``rst_n``
     - 30%
     - 311.9
     - 3,000
   * - ``cluster_ready``
     - 45%
     - 467.8
     - 4,500
   * - ``cluster_data``, ``cluster_valid``, ``cluster_end``, ``cluster_status``
     - 55%
     - 571.8
     - 5,500
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 55%
     - 571.8
     - 5,500

The cluster link and the scan ports have more, because the collector sits at
the spine's centre, so the outer partitions' links cross up to a quarter of
the die, and the scan inputs cross the top from its west edge. With 30% on
every port, flat timing of the layouts before release 1.0 showed the top
using up to 169.5 ps more than that on the cluster outputs of ``u_sector_6``,
although every path met (``runs/jsu_sector_signoff_6.rst``).

``make flat-timing`` times both levels flat and, for each port group at each
instance, gives the worst slack and the margin that the flat layout leaves of
the budget: setup with the launch at the late and the capture at the early
mean clock arrival, hold the other way round. ``make budget-table`` gives the
smallest figure of the eight instances, with the instance where it lies
(``u_sector_k`` as k). The functional groups are judged in the functional
mode, and the scan ports in the shift mode, in which alone they carry data.
The table comes from the layouts of commit 9074a45 in the clean build of
``runs/rtl_repair.rst``, on the flow's SPEF.
Every margin is positive, so the set holds at all eight placements, and no
path passes its budgets and fails flat.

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
     - +647.6 (6)
     - +149.7 (5)
     - +38.6 (1)
     - +24.9 (1)
   * - ``cfg`` (func)
     - 311.9
     - +661.0 (5)
     - +153.5 (5)
     - +49.6 (6)
     - +37.0 (1)
   * - ``reset`` (func)
     - 311.9
     - +653.5 (3)
     - +178.6 (3)
     - +54.2 (6)
     - +33.2 (6)
   * - ``cluster_ready`` (func)
     - 467.8
     - +152.8 (0)
     - +58.8 (0)
     - +109.1 (5)
     - +74.2 (5)
   * - ``cluster`` (func)
     - 571.8
     - +207.0 (6)
     - +57.7 (7)
     - +41.3 (5)
     - +45.3 (6)
   * - ``scan_in`` (shift)
     - 5500.0
     - +6302.3 (6)
     - +2102.6 (6)
     - +41.0 (1)
     - +19.1 (1)
   * - ``scan_out`` (shift)
     - 5500.0
     - +6365.9 (7)
     - +2197.4 (7)
     - +113.7 (0)
     - +66.3 (0)

Power
-----

The supply enters through VDD and VSS micro-bumps, 16 um square on a 40 um
pitch for each net. Over each partition column stand five pad columns 20 um
apart, centred on its centre line, in twelve rows 20 um apart, VDD and VSS
alternating like a chessboard; between two columns' fields the pads stand
44.2 um apart, over the channels. The drop analysis assumes 120 VDD and 120
VSS bumps placed so (``flow/jsu_top/bumps.toml``, drawn in
``runs/jsu_top_signoff_9_bumps.png``), each over the M9 straps of its net, as
ideal sources. The 2% static drop per rail is shared as 0.8% inside a
partition, from its supply pins, and 1.2% at the top, from the bumps.

.. list-table::
   :header-rows: 1

   * - Rail (``jsu_sector_signoff_9``, ``jsu_top_signoff_10``)
     - Partition (of 0.8%)
     - Top (of 1.2%)
     - Sum (of 2%)
   * - VDD
     - 0.554%
     - 1.074%
     - 1.628%
   * - VSS
     - 0.552%
     - 0.913%
     - 1.465%

The drop of the chip's bumps, package and grid above the M9 straps is not in
these figures. The block leaves 0.372 points of its 2% unused on VDD and 0.535
on VSS. The analysis feeds each partition's current in on its centre line, so
the bumps stand over those lines. A chip that feeds the block at other places,
or with fewer bumps, must repeat the drop analysis. The block draws 422.3 mW
at TT on the sustained workload, with the SRAMs at 1.5 mW for each 128x64 and
2.5 mW for each 64x256 (estimates).

Timing views and flat timing
----------------------------

The top is timed at its sign-off on the partition's timing views, written
from the routed partition one corner a session, and ``make flat-timing`` times
both netlists together with each level's SPEF from the flow. On the layouts of
commit 9074a45 flat timing reads +16.3 ps of setup at SS and +11.3 ps of hold
at FF on the flow's SPEF, against +27.0 ps and +10.4 ps at the top's sign-off
(``runs/jsu_top_signoff_10.rst``). The worst flat setup path is
``u_jet_path.u_final.term_diagonal[2]`` to ``nm_a[4]``, inside the top, and
the worst hold path is ``u_passthrough.middle_data[79]`` to ``south_data[2]``,
a scan input, the top's own worst hold path at its sign-off. The flat session
launches the top's input delays from a clock arrival of about 506 ps at SS,
against the top registers' mean of 448.3 ps, probably because it takes the
mean over the registers of both levels. That was not traced, and flat figures
on the top's own ports are therefore not exact; the top's sign-off times
those ports.

Known limits of the function
----------------------------

Both limits are specified in :doc:`interface`, counted and flagged, and the
testbench drives both.

- Collection closes at event cycle 536. Records that the partitions still
  hold then are discarded, one a link a cycle, counted in
  ``RECORDS_DROPPED``, and every jet of the event has ``incomplete`` set. A
  legal event reaches this only with a burst of records late in the fill
  (``test=limits``).
- The output holds one finished event. When an event finishes while the
  previous one is still being sent, because ``jet_ready`` stayed low, the new
  event is dropped whole, counted in ``JET_EVENTS_LOST``, and the next event
  sent has ``lost`` set (``test=backpressure``). The 584-cycle latency holds
  only while ``jet_ready`` is high.

What was not checked
--------------------

- DRC: the sign-off deck runs on a drawn part of each die's windows in each
  run, 245 of the top's 1,225 and 36 of the partition's 108. On the top of
  commit 9074a45 four draws (seeds 1 to 4) judged 449 windows at least once,
  with no violation (``runs/jsu_top_signoff_10.rst``), and the other 776 were
  not checked. Three
  draws on the partition's layout, which is that of release 1.1, judged 61 of
  its windows (``runs/jsu_sector_signoff_8.rst``), and the other 47 were not
  checked. The kit has no antenna rules in
  the deck.
- LVS traces the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck. No device was extracted.
- SRAMs: the kit's views are typical only and their layouts are empty, so
  every SRAM timing and power figure is an estimate (derated by 10% instead
  of 5%).
- No ATPG was run, so no fault coverage is claimed. The chains were shifted in
  simulation only.
- The IR drop is static, from ideal bump sources. No dynamic drop or
  electromigration was analysed.

Changes from release 1.1
------------------------

The RTL repairs of commit 9074a45 change no port, pin, outline, bump or
budget. The partition's abstract and timing views are those of release 1.1,
and every pin order in ``handoff/pins`` is unchanged. What the chip sees
changed:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - 9074a45
   * - A write that becomes valid at the ``axi_clk`` edge that accepts a read
     - Handshaken, then neither performed nor answered
     - ``awready`` and ``wready`` stay low until the read is answered; the
       write is then performed and answered
   * - A core reset between a first word and its admission, with a commit
       waiting
     - The commit is lost and the next event uses the reset values
     - The commit waits for the next admitted event
   * - An AXI reset at a first word's admission, with a commit waiting
     - A mix of the staged and reset values stays in use
     - The staged set, whole
   * - A core reset low at fewer than two ``clk`` edges during a fill
     - Later events can lose records and show ``incomplete``
     - Later events are exact; the partitions are reset from the second
       ``clk`` edge after ``rst_n`` falls
   * - Pin skew of ``axi_clk`` against ``clk``
     - To be balanced, with no figure
     - Within 50 ps either way, carried in the hand-off constraints as
       inter-clock uncertainty (see "Clocks")
   * - The top's timing views and constraints
     - Of the release 1.1 layout
     - Written again from the new layout of the top
   * - Top scan chains 8 to 10
     - 4,498, 4,498 and 4,499 flops
     - 4,495, 4,496 and 4,496 flops

Changes from release 1.0
------------------------

Release 1.1 lays the same RTL out on a wider and lower partition. Names,
clocks, modes, constraints, port budgets and the order of the pins along each
edge are those of release 1.0. What the chip sees changed:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Die of ``jsu_top``
     - 544.32 um by 272.16 um (148,142 um2)
     - 487.08 um by 241.92 um (117,834 um2)
   * - East edge (``jet_*``, ``s_axi_*``, ``axi_rst_n``)
     - x 544.32 um
     - x 487.08 um
   * - North edge (``trk_out_*``)
     - y 272.16 um
     - y 241.92 um
   * - ``tower_*`` band on the west edge
     - y 111.23 to 158.93 um
     - y 96.11 to 143.31 um
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` on the west edge
     - y 158.51 to 160.85 um
     - y 143.39 to 145.68 um
   * - ``jet_*`` on the east edge
     - y 124.96 to 133.40 um
     - y 109.84 to 118.28 um
   * - ``s_axi_*`` on the east edge
     - y 133.52 to 146.94 um
     - y 118.42 to 132.05 um
   * - ``axi_rst_n`` on the east edge
     - y 147.09 um
     - y 132.11 um
   * - ``clk`` and ``axi_clk`` on the south edge
     - x 210.83 and 211.47 um
     - x 243.22 and 243.86 um
   * - ``trk_in_*`` (south) and ``trk_out_*`` (north), the pass-through channel
     - x 314.32 to 323.96 um
     - x 362.89 to 372.54 um
   * - Partition abstract ``jsu_sector.lef``
     - 96.12 um by 104.76 um, pins from the middle of the south edge
     - 112.32 um by 89.64 um, pins from x 12.7 to 73.3 um on the south edge, in the same order
   * - Supply bumps (VDD and VSS, 16 um, 40 um pitch each)
     - 176 and 175, a chessboard over the whole core
     - 120 and 120, five pad columns centred on each partition column's
       centre line, twelve rows
   * - Static drop at the top, VDD and VSS (limit 1.2%)
     - 0.880% and 1.128%
     - 1.074% and 0.913%

Every pin order in ``handoff/pins`` is issued again, with the new positions.
The bumps are laid out again for the new column pitch (see "Power"). The
timing views of both levels were written again from the release 1.1 layouts.

Rebuilding
----------

``make handoff`` runs after ``make final views final-top`` and rebuilds only
what changed. ``make handoff-views`` copies the text views into ``handoff/``
for a commit. ``make signoff`` builds both levels and the hand-off views,
runs the sign-off command on both levels as for a release, and then the
project's own scripts.
