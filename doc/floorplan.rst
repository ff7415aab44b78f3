Partition floorplan
===================

The partition ``jsu_sector`` is a rectangle of 112.32 um by 89.64 um
(10,068.4 um2) whose signal pins all lie on its south edge, the edge that faces
the spine of ``jsu_top``. The outline is fixed for release 1.1, so that the
top's two partition rows give a die of 2 to 1 by themselves (see "Outline"
below). The floorplan is made by ``flow/jsu_sector/floorplan.tcl``, which
finds every object by query and derives the core from the synthesized netlist
and the SRAM arrangement. You rebuild it with ``make floorplan``.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Place
     - Orientation
   * - Tower map, ``fakeregfile_128x64``
     - ``u_tower_map.g_bank[0]`` to ``[3]``
     - West column and the pair's west half, flush with the north edge
     - West column MY, pins east; pair's west half R0, pins west
   * - Frontier queue, ``fakeregfile_128x64``
     - ``u_fill_engine.u_queue.*``
     - Pair's east half, flush with the north edge
     - MY, pins east
   * - Cluster table, ``fakeram7_64x256``
     - ``u_cluster_table.*``
     - South-east corner, flush with the south and east edges
     - R0, pins west

A register file is 8.36 um wide and 33.6 um high with all its pins on one long
edge. The macros stand upright (R0 or MY, never R90), because M4 runs east and
west and enters a pin only along M4 from outside its edge. Turned by R90 the
table's pins would face south, and the router finds no access to any of them.

The six register files stand in three columns of two (67.2 um), all flush with
the north edge:

* one column on the west edge, pins facing east;
* a pair, back to back, whose west half faces the west column across a
  channel of 14.8 um and whose east half faces the core east of the pair.

The loader writes the four tower-map banks from the channel, which holds the
``tower_*`` pins' logic below it, and the fill engine, its visited bitmap and
the seed bitmaps take the core east of the pair, which the two frontier-queue
banks face. The cluster table stands in the south-east corner with its pin edge
facing west. Its read data leaves on the lowest 12 um of that edge, right
beside the ``cluster_data`` pins, which end at the table's halo. The link's
registers therefore sit between the table and the pins: the routed layout
drives each ``cluster_data`` pin from a cell 5.3 um away on average (21.2 um
at most), against about 36 um in release 1.0.

Every macro is flush with the core edges that it touches, the pair's halves
stand 0.072 um apart, and each keeps a halo of 2 um free of rows on the sides
that face the core. No row narrower than 14 um is left beside a macro, because
such a row gets no tap.

The router reaches an SRAM's M4 pins (one track, 24 nm, high) only from the M4
tracks (0.048 um pitch, 0.012 um offset). The lowest pin of both SRAMs is
centred 0.060 um above the macro's origin, so the script puts each origin on a
multiple of 0.048 um, moving it into the core by less than a track where the
core edge is off that grid. The floorplan fails if any SRAM pin lies off the
tracks.

Along x, a register file's pin edge must also sit at the right place on the
0.144 um common pitch of the M3 and M5 tracks. With the pair's west edge at
42.768 um, on a multiple of that pitch, the detailed route left 1,741
violations (corner spacing, end-of-line and shorts on M4) at the pair's pin
edges and none at the west column's. The script therefore puts every pin
edge facing east 0.080 um and every pin edge facing west 0.136 um past a
multiple of 0.144 um, the places of the west column and of the east column of
release 1.0, where every pin was reached. That is why the pair's halves stand
0.072 um apart. All SRAMs stand upright, so their M4 supply bars cross the M5
straps, and they are joined to the grid from M5.

Core size
---------

Starting utilization is the area of the standard cells, with every flop taken
as its scan twin and the taps included, over the area of the rows, which is the
core less the SRAMs and their halos. The target is 52%.

The arrangement exposes 306.7 um of macro edge to the core: 75.6 um for the
west column (east side and foot), 151.1 um for the pair (both long sides and
the foot) and 80.1 um for the table (west and north sides). Release 1.0 held
52% with 345 um. With a 2 um halo on those edges, the SRAMs and halos keep
3,870.9 um2 out of the rows. The script proceeds as follows:

1. It sums the cell area of the netlist, taking each DFFHQN flop as the SDFH
   flop that replaces it after the floorplan.
2. It takes the core width from the die, less the side margins of 1.08 um
   (four rows), so 110.16 um.
3. It sizes the core for 52% with the keep-out above, in an even number of
   0.27 um rows, with equal margins north and south. The floorplan fails if
   that needs more rows than the die holds. Any shortfall would come out of
   the margins, never out of a larger outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan twins
     - 2,936.9 um2 (3,874 flops)
   * - SRAMs and halos
     - 3,870.9 um2, 306.7 um of exposed edge
   * - Rows for 52%
     - 324.3
   * - Core
     - 110.16 um by 87.48 um, 324 rows
   * - Margins
     - 1.08 um on every side
   * - Die
     - 112.32 um by 89.64 um, 332 rows
   * - Starting utilization, measured over the rows (``make check``)
     - 51.8% (2,979 um2 of cells and taps over 5,748 um2 of rows)

The row count is 324. The arrangement needs no more core than the four-row
margins leave, so no margin is narrowed. An arrangement that exposes more edge
(up to 508 um for three columns that all face the engine) would have needed
one or two rows of margin on each side. The margin of four rows keeps the M5
straps clear of the pins, and the die height of 332 rows is even, so the
partition can be placed both upright (R0) and mirrored (MX) on the row grid of
the top.

Fill engine
-----------

The cells of ``u_fill_engine`` and ``u_seed_finder``, which hold the visited
bitmap and the seed bitmaps, are placed without a region. The placer closes a
region to every cell outside its group, and flat synthesis names only the
registers after their module, so a region shuts out the logic that feeds the
registers and the clock tree's leaves. That logic then piles up along the
region's edges. Earlier floorplans with a region overflowed the global route
in bands along those edges.

The first arrangement of this outline put the pair between the fill engine and
the table's channel, with the queue banks facing the engine from the west
column and the pair's west half. That left the engine 29 um between two bank
columns, narrower than the visited bitmap needs, and the placer spread the
bitmap over both sides of the pair (768 flops, x from 15 to 87 um, 378 of them
east of the pair). The loop's wires then crossed the pair. The routed loop
kept +62.9 ps at SS (``runs/jsu_sector_route_3.rst``), and +46.6 ps in a first
run with the pair 0.144 um further west, whose layout was not kept (that
run's figures come from its logs). In the
present arrangement the engine has the 64 um east of the pair to itself (the
bitmap spans x from 47 to 94 um), and the loop keeps +92.6 ps at SS and
+33.9 ps of hold at FF, against +81.2 ps and +29.2 ps in release 1.0
(``runs/jsu_sector_route_4.rst``).

A reach of 50 um from the engine's centre to every register file guides the
placement, and ``make check`` prints it as a figure. The requirement itself is
the one-cycle test-and-set, so the check holds the loop's slack on the routed
and extracted partition instead. The engine's centre lies 24 um from both
queue banks, 32 um from the pair's tower-map banks and 59 um from the west
column's, whose read data crosses the pair on M5 and M6.

Pins
----

All 284 signal pins lie on the south edge on M5, 0.192 um apart (four M5
tracks), in one order from west to east: ``scan_in``, ``scan_en``, ``rst_n``,
``tower_first``, ``tower_valid``, ``tower_data`` (bit 95 first),
``cfg_seed_class``, ``cfg_grow_class``, ``clk``, ``cluster_ready``,
``cluster_valid``, ``cluster_end``, ``cluster_status``, ``cluster_data`` (bit
159 first) and ``scan_out``. The order ends 1 um west of the table's halo, at
x = 73.308 um, and starts at 12.7 um. Positions from 0.1 um to 0.85 um past
each M5 strap pitch, counted from the core edge, are skipped. That keeps every
pin at least 0.17 um clear of the partition's own M5 straps and of the
spine's, which the alternating column pitch of the top shifts by 0.024 um in
columns 1 and 3. The same order serves all eight placements, because a mirror
about the x axis keeps the order along the edge.

Power and routing
-----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails on every row, 0.018 um wide
   * - M5
     - Straps 0.12 um wide, 5.4 um pitch
   * - M6
     - Straps 0.288 um wide, 5.4 um pitch, and the supply pins
   * - M2 to M6
     - Signal routing; clocks from M4 up

No metal lies above M6. Taps (``TAPCELL_ASAP7_75t_R``) stand at most 25 um
apart in every row, and also close every row.

Scan
----

After the floorplan every DFFHQN flop is replaced by its SDFH twin of the same
drive and threshold, under its own name, with ``scan_en`` on SE. After a first
placement by wire length the flops are split into four strips by x, of equal
flop counts. Within a strip the flops are grouped by the clock gate that
drives them, and each group is stitched row by row in a snake, the groups in
order of their mean y, from ``scan_in[k]`` to ``scan_out[k]``. The tree
balances gated branches against free ones only coarsely, so a link between
flops of two gates needs hold buffers, and grouping leaves one such link a
group. Ordered by location alone, 1,576 of the 3,590 links crossed between
gates and carried 1,382 of the 1,422 hold buffers on scan inputs. Grouped, 50 remained
(``runs/jsu_sector_signoff_5.rst``), and the layout of release 1.0 has 131
(``runs/jsu_sector_signoff_6.rst``). The SDFH flop has only an inverting output,
so each chain inverts at every stage. Design repair then builds the buffer tree
of ``scan_en``. A synchronizer's first stage is never left at the end of a chain.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the floorplan and the
placed DEF. It holds the starting utilization to 52% within 2 points, the SRAM
arrangement (three bank columns, every macro upright with its pins facing east
or west, its back on a core edge or on another macro's back, at least 14 um of
rows and two halos in front of its pin edge, banks flush with the north edge
or stacked, the table flush with the south edge), halos, the pin edge,
layer and bit order, the even row count, the four chains and their balance,
the buffer tree of the scan enable, the routing and supply layers, and the
share of SLVT cells, which must stay under ``slvt_limit`` (25%) of the placed
cells without taps. It also reads the loop reports of ``make loop``
(``flow/loop.tcl``): setup at SS and hold at FF on the paths into the visited
bitmap, from the routed partition with its SPEF, or from the placement with
ideal clocks where ``VIEW_FROM=placed``, as in CI. A negative slack, or a
report that is missing or cannot be read, fails the check. The engine's reach
to each register file is printed as a figure.

Top level
=========

``jsu_top`` holds the eight partitions in two rows of four, north and south
of a horizontal spine that holds all of the top's own logic. Every partition
turns its pin edge towards the spine. The floorplan is made by
``flow/jsu_top/floorplan.tcl``, which takes the partition's size from its
abstract, counts the spine's wires in the netlist and finds every object by
query. You rebuild it with ``make floorplan-jsu_top``, after the partition's
views (``make views``).

.. list-table::
   :header-rows: 1

   * - Row
     - Partitions, west to east
     - Orientation
   * - North
     - ``u_sector_0``, ``u_sector_2``, ``u_sector_4``, ``u_sector_6``
     - R0, pins on the south edge
   * - South
     - ``u_sector_1``, ``u_sector_3``, ``u_sector_5``, ``u_sector_7``
     - MX, so that the same pin edge faces north

Columns are counted 0 to 3 from the west. The partitions touch the core on the
north, south, west and east sides, and keep a halo of 1.08 um (four rows) free
of the top's rows and lower grid.

Sizes
-----

The usable routing tracks are taken as 80% of the tracks, less the straps. M4
(0.048 um pitch) and M6 (0.064 um) give 20.8 and 15.6 tracks per um, and the
M6 straps with their spacing take 12% of M6, which leaves 27.6 horizontal
tracks per um. The spine is sized with 26, to leave room for the vias of the
straps. M5 (0.048 um) and M7 (0.064 um) give 20.8 and 15.6 vertical tracks per
um, and the M5 straps take 7% of M5, which leaves 28. A channel is sized with
27.

The channel between columns 2 and 3 carries the 257 bits of the pass-through
across the south row and out through the north row. At 27 tracks per um they
need 9.52 um, and the halos on both sides bring that to 11.68 um. The column
pitch is rounded up to a multiple of the 5.4 um strap pitch, 124.2 um (23
pitches), so that the top's M5 straps in the spine line up with the
partition's own, which its pins keep clear of.

A partition's pins are on the top's M5 tracks only where its x is a whole
number of M5 pitches (0.048 um), and 124.2 um is 2,587.5 of them. Each column
therefore stands on the last M5 track at or before its place on the strap
pitch: 0, 124.176, 248.400 and 372.576 um from the first column. The pitches
alternate between 124.176 um and 124.224 um, and the channels between
11.856 um and 11.904 um. Columns 1 and 3 see the spine's M5 straps 0.024 um
further east than columns 0 and 2 do, and the partition's pin order keeps
every pin at least 0.17 um clear of both places (see "Pins" above). The
routed top has no violation and every pin an access point at all eight
placements (``runs/jsu_top_route_2.rst``).

The spine is sized for the wires that cross it just east of the collector,
where they are most. These are the links of the four east partitions (1,092
nets in the synthesized netlist), the jet path's inputs (235 bits) and the
register bus between the AXI slave and the register files (136 bits), 1,463
in all. At 26 tracks per um they need 56.3 um. The top's cells, with every
flop taken as its scan twin, need 36.3 um at 50% utilization over the wider
rows. The spine is given at least 60 um, to leave room for the wiring of its
own logic, and rounded up to an even number of rows: 60.48 um, as in release
1.0, whose routed spine carried these crossings with no overflow in the global
route. The estimate of 1,600 crossings in the plan is replaced by the count
from the netlist above.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition, routed abstract
     - 112.32 um by 89.64 um
   * - Column pitch and channels
     - 124.176 um and 124.224 um in turn, channels 11.856 um and 11.904 um
   * - Spine
     - 60.48 um, 224 rows
   * - First column's offset from the core edge
     - 0.024 um, onto the M5 tracks
   * - Partition rows
     - 484.92 um (8,980 sites) wide
   * - Core
     - 484.92 um by 239.76 um
   * - Die, with four rows of margin on every side
     - 487.08 um by 241.92 um (117,834 um2), 2.01 to 1
   * - Top cells with scan twins, at the floorplan
     - 8,798 um2

The partition's pins stand on the M5 tracks of its own die, and M5 tracks
start at the same offset (0.012 um, 0.048 um pitch) in both dies, so the first
column stands 0.024 um east of the core edge (1.104 um is 23 pitches). With
the columns at 1.08 um, detailed routing found no access point for 2,264 pins
(``runs/jsu_top_route_1.rst``). The floorplan fails if a channel is wider than
12 um or narrower than the pass-through needs.

Outline
-------

The outline of release 1.1 is 487.08 um by 241.92 um (117,834 um2), an
aspect of 2.01 to 1. Two rows of partitions and the spine fix the height,
2 x 89.64 + 60.48 + 2 x 1.08 um. The four columns fix the width,
372.576 + 112.32 + 0.024 + 2 x 1.08 um, which exceeds twice the height, so
the core takes the partition rows' width (``die_aspect`` in
``flow/jsu_top/settings.tcl`` only widens a core that is narrower). The spine
runs the full width, and its east end, where the placer keeps the jet path
and the AXI slave, meets the east edge with the ``jet_*`` and ``s_axi_*``
pins. The project's configuration bounds the die at 120,000 um2
(``signoff/jsu_top.toml``), below the locked bound of 148,143 um2.

Release 1.0 had a partition of 96.12 um by 104.76 um, taller than wide,
because its register files stood in two columns of three (100.8 um). Its four
columns filled only 420.17 um, and the core was widened to 2 to 1 east of
them: a die of 544.32 um by 272.16 um (148,142 um2), whose east end of about
122 um by 270 um held only wires, taps and the grid. Release 1.1 recovers
20.5% of that die.

Regions
-------

Flat synthesis keeps the module name only in the names of registers, so the
regions hold registers, and their logic follows them in placement. Each region
is inclusive: other cells may be placed in it too.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Place
   * - ``passthrough``
     - The three stages of ``u_passthrough``, the inverters behind them and the buffers on their wires
     - Across the spine's height, as wide as the channel between columns 2 and 3, above it
   * - ``collector``
     - ``u_collector``
     - The middle of the spine, at the channel between columns 1 and 2, sized for 50% density
   * - ``resets``
     - ``u_core_reset`` and ``u_config_reset``
     - 5 um square just west of the collector
   * - ``stream_k``
     - Partition *k*'s stream register (``sector_data``, ``sector_valid``, ``sector_first``, the class settings) and ``sector_rst_n[k]``
     - A 5.4 um band of the spine beside the partition, as wide as its tower pins

The pass-through's group also takes every cell whose signal nets reach only
the group and the ``trk_`` ports, at the floorplan and again after design
repair: the inverters behind the SDFH stages and the buffers on the 90 um
wires from the pins. Left outside, about 1,400 of them were placed just east
of the region and overflowed the global route by 54 tracks along its edge
(``runs/jsu_top_route_1.rst``).

The clk reset synchronizers sit in the middle of the die so that their
output reaches both ends of the spine within a cycle. Soft placement
blockages keep logic out of the channels beside the partitions. The channels
keep their rows, taps, rails and straps, and the legalizer may still place a
few cells there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Place
   * - West
     - ``tower_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (540 pins)
     - M4 and M6 in turn
     - Within the spine, at least 5.4 um from its edges
   * - East
     - ``jet_*``, ``s_axi_*``, ``axi_rst_n`` (174 pins)
     - M4 and M6 in turn
     - Middle of the spine
   * - South
     - ``clk``, ``axi_clk``
     - M7
     - Side by side, 0.64 um apart, in the middle of the channel between columns 1 and 2
   * - South
     - ``trk_in_*`` (257 pins)
     - M5 and M7 in turn
     - Across the channel between columns 2 and 3
   * - North
     - ``trk_out_*`` (257 pins)
     - M5 and M7 in turn
     - Across the same channel

An M6 pin skips the positions of the spine's M6 straps, and an M5 pin those of
the channel's M5 straps. Signals are routed on M2 to M7, clocks on M4 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - Rails on every row, 0.018 um wide
     - Spine and channels
   * - M5
     - 0.12 um wide, 5.4 um pitch, lined up with the partition's M5 straps
     - Spine and channels
   * - M6
     - 0.288 um wide, 5.4 um pitch
     - Spine and channels
   * - M7
     - Groups of two VSS and two VDD straps, each 0.608 um (the deck allows
       M7 no wider than 0.64 um), 0.2 um apart within a net and 0.256 um
       between the nets, five groups a column (24.84 um pitch), one group
       astride each partition's centre line
     - Over the partitions, across the spine and over the east end; in each
       channel only the pair that pdngen adds to join the channel's M6 straps
   * - M8
     - 1.6 um wide, VDD and VSS in turn every 2.7 um, 5.4 um pitch for each net
     - Whole core
   * - M9
     - 1.6 um wide, VDD and VSS in turn every 2.7 um, 5.4 um pitch for each net;
       the supply pins
     - Whole core

M6 and M8 both run horizontally, so the partitions' M6 supply pins are joined
to the M8 and M9 straps through the M7 groups above them. The groups stay out of
the channels, which the pass-through and the clocks cross on M7, except for the
one pair of 0.608 um straps that pdngen adds in each channel to join the channel's own M6 straps. The
cuts between M6 and M7 stand 0.078 um apart and those between M8 and M9 0.114 um
apart, because pdngen's closer default breaks the kit's via spacing.

The drop analysis of the sign-off command takes a partition as one load, fed in
at the middle of each of its M6 supply pins, on the partition's centre line.
With the first grid (pairs of 0.544 um M7 straps off the centre line, M8 and M9
straps 10.8 um apart for each net) that put the worst drop at the partitions'
centres: 1.95% on VDD and 2.84% on VSS (``runs/jsu_top_signoff_2.rst``).
Exploratory OpenROAD drop analyses of that layout with the partitions' power
alone and the grid built again in variants (one layer at a time made ideal,
then wider and denser straps; the scripts are not kept) put most of the drop in
the M6 pins between the centre line and the nearest M7 strap, and in the M8
straps between the M7 straps and the fed M9 straps. The present grid therefore
sets one M7 group astride the centre line, puts more than twice the M7 metal
there and halves the M8 and M9 pitch. Single 1.088 um straps dropped 0.681%
and 0.633% but broke the deck's M7 width rule (``runs/jsu_top_signoff_3.rst``);
two 0.608 um straps a net drop 1.026% on VDD and 0.782% on VSS
(``runs/jsu_top_signoff_4.rst``). On the 2 to 1 die the same grid drops
0.880% on VDD and 1.128% on VSS (``runs/jsu_top_signoff_5.rst``), because the
bump field is centred on the wider die and its pads stand at other places over
the partitions. VSS then keeps only 0.07 points of the 1.2%. On the release 1.1 die the same
grid and chessboard drop 1.245% on VDD and 1.145% on VSS, over the 1.2% on
VDD, with the worst point on each partition's centre line and 0.99% to 1.25%
by column (``runs/jsu_top_route_2.rst``), because the chessboard's 20 um grid
does not repeat at the 124.2 um column pitch: the four centre lines see the
nearest pads at four different offsets.

The drop analysis's own scripts (``VDD.tcl`` and ``VSS.tcl`` that the
sign-off wrote for the routed top of commit bf4f948) were run again on the
same database with other feed points in their place. These exploratory runs
are not kept as scripts. Their figures are the worst drop at the partitions:

.. list-table::
   :header-rows: 1

   * - Bump field
     - VDD
     - VSS
   * - Chessboard over the die, 144 and 144 pads (release 1.0's; the
       sign-off's own figures)
     - 1.245%
     - 1.145%
   * - Five pad columns on each centre line and 20 and 40 um either side of
       it, 12 rows, VDD on the first row of the centre column, 120 and 120 pads
     - 1.074%
     - 0.913%
   * - The same with the nets swapped
     - 1.139%
     - 0.968%
   * - The same five columns 1.35 um east or west of the centre line
     - 1.077% and 1.076%
     - 0.913% and 0.913%
   * - The same five columns, 11 rows, moved 5 or 9 um north
     - 1.077% and 1.111%
     - 1.035% and 0.997%
   * - The same five columns, 11 rows, moved 5 or 9 um south
     - 1.258% and 1.201%
     - 0.936% and 0.980%
   * - Six pad columns 10, 30 and 50 um either side of each centre line
     - 1.242%
     - 1.157%

The partitions' current enters on their centre lines, so a pad column on each
line serves the partitions of every column alike: with it the eight
partitions' worst VDD drops lie within 0.07 points of each other and their VSS
drops within 0.17 (the north row against the south), against 0.26 and 0.45
points with the chessboard. The supply therefore enters through VDD and VSS micro-bumps of
16 um, on a 40 um pitch for each net, laid out over each partition column in
five pad columns 20 um apart, centred on its centre line, and twelve rows
20 um apart, centred on the core. VDD and VSS alternate like a chessboard,
with VDD on the first row of the centre column. Between two columns' fields the
pads stand 44.2 um apart, over the channels. For the drop analysis each bump
is modelled as four feed points on every M9 strap of its net that lies under
it. ``make bumps`` writes them with ``scripts/bumps.py`` into
``flow/jsu_top/bumps.toml``, which the sign-off configuration includes. The
script takes the centre lines from the placed partitions and the partition's
abstract, and fails if a bump has no strap under it or lies off the straps'
extent, or if two pad columns stand less than 20 um apart (seen to fail on a
floorplan DEF with one partition moved 30 um west). It lays 120 VDD and 120
VSS bumps, with 1,344 and 1,248 feed points. The top's whole sign-off run
with this field gives 1.074% on VDD (``u_sector_3``) and 0.913% on VSS
(``u_sector_0``), the exploratory figures exactly (``runs/jsu_top_signoff_9.rst``).

In release 1.0 a field that repeats over every partition column (five bump
columns a 108 um column, 0.75 um east of each partition's centre line) was
tried for the VSS drop. It lowered VDD from 0.879% to 0.674% but raised VSS
from 1.127% to 1.141%, so the chessboard stayed in release 1.0
(``runs/jsu_top_signoff_6.rst``).

Scan
----

After the floorplan every DFFHQN flop is replaced by its SDFH twin, as in the
partition. After a first placement by wire length each flop is assigned to the
clock port that reaches its clock pin, through the clock gates. The ``clk``
flops are split into three strips by x, of equal flop counts, for chains 8 to
10, and the ``axi_clk`` flops form chain 11. Each strip is grouped by clock
gate, as in the partition, and each group is stitched in a snake by columns
5.4 um wide, south to north and back, the groups in order of their mean x.
This took the hold buffers on scan inputs from 2,510 to 914
(``runs/jsu_top_signoff_6.rst``). In the low, wide spine rows
would make every row of flops cross its strip, some 220 horizontal wires at
every point, which overflowed the global route. The reset synchronizers keep
their asynchronous-reset flops, which have no scan twin, and join no chain.
Chains 0 to 7 run through the partitions, as the RTL connects them.

Placement
---------

``make place-jsu_top`` places the top by wire length, stitches the chains,
places again driven by timing, repairs slew and load (which also buffers the
scan enable) and legalizes. ``make route-jsu_top`` then routes globally and
draws the congestion map. Each stage checks that the constraints have no gap
but the two resets, which set_max_delay alone bounds, that the partitions lie
in the core on the grid, fixed and in an orientation that their LEF allows,
and that every supply pin is connected.

Clock trees
-----------

``make final-top`` builds the top's trees, routes, fills and extracts it, and
merges its GDS with the partition's (``flow/jsu_top/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl``). The tree builder reads each
partition's insertion delay from the ``max_clock_tree_path`` arcs of its view
and drives the partition's clock pin that much ahead of the top's registers.
Two adjustments follow, because the builder balances each clock on its own:

* Each partition's clock pin gets delay cells (BUFx2) until its registers,
  at the pin's arrival plus the partition's mean latency from its views, are
  no earlier than 7.5 ps before the top's registers at SS.
* The ``axi_clk`` tree, five levels against eleven for ``clk``, gets delay
  cells (BUFx3) at its root until its registers reach the ``clk`` latency of
  the register bridge (``u_reg_bridge``), where the crossings are.

The partition's latency falls from SS to FF to 0.53 of itself and the top's,
which is mostly wire, to 0.56, so the two cannot be balanced exactly at both
corners. Each stage fails if a partition's registers are clocked more than 5%
of the period from the top's. On the routed layout they lie 15 to 27 ps after
the top's at SS and 3 to 13 ps after at FF, and the AXI tree is within 8 ps of
the bridge (``runs/jsu_top_route_1.rst``).
