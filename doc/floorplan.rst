Partition floorplan
===================

The partition ``jsu_sector`` is a rectangle whose signal pins all lie on its
south edge, the edge that faces the spine of ``jsu_top``. Its seven SRAMs stand
along the other three edges, and the fill engine sits in the middle, where it
reaches every register file. The floorplan is made by
``flow/jsu_sector/floorplan.tcl``, which finds every object by query and
derives the core size from the synthesized netlist. You rebuild it with
``make floorplan``.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Place
     - Orientation
   * - Frontier queue, ``fakeregfile_128x64``
     - ``u_fill_engine.u_queue.*``
     - Top slot of the west and east columns
     - West MY, east R0
   * - Tower map, ``fakeregfile_128x64``
     - ``u_tower_map.*``
     - Middle and bottom slots of both columns
     - West MY, east R0
   * - Cluster table, ``fakeram7_64x256``
     - ``u_cluster_table.*``
     - Middle of the north edge
     - MY, pins facing east

A register file is 8.36 um wide and 33.6 um high with all its pins on one long
edge, so each column of three is 100.8 um high, and the orientations turn every
pin edge towards the middle of the core. The cluster table (33.25 um wide and
46.8 um high) stands upright, and MY turns its pin edge to the east, towards
the moment accumulator, the link logic and the ``cluster_*`` pins on the east
half of the south edge. Every SRAM is flush with the core edges that it
touches, so no row narrower than 14 um is left beside it, and each keeps a halo
of 2 um free of rows on its inner sides. The register files are abutted within
a column.

The table must not be turned by R90 so that its pins face the south edge. Its
LEF covers the whole macro with an M4 obstruction, and its pins are short M4
stubs on one edge, so a pin can only be entered along M4 from outside that
edge. Turned by R90 the pins lie on the south edge while M4 runs east and west,
and the router finds no access to any of them. Upright, M4 enters every pin
straight from the east.

All SRAM pins are M4 rectangles one track (24 nm) high, and the router reaches
none that lies between two M4 tracks (0.048 um pitch, 0.012 um offset). The
lowest pin of both SRAMs is centred 0.060 um above the macro's origin, so an
SRAM placed upright or mirrored by MY has its pins on the tracks when its
origin lies on a multiple of 0.048 um. Both heights are multiples of 0.048 um,
so the row count is chosen to put the north edge of the core on that grid
(see below). The floorplan fails if any SRAM pin lies off the tracks, and the
detailed route runs the router's pin access on every instance before it
starts.

All SRAMs stand upright, so their M4 supply bars cross the M5 straps, and they
are joined to the grid from M5.

Core size
---------

The core is sized for a starting utilization of 52%, counted as the area of the
standard cells, with every flop taken as its scan twin and the taps included,
over the area of the rows, which is the core less the SRAMs, their halos and
the strips that get no rows. The script proceeds as follows:

1. It sums the cell area of the netlist, taking each DFFHQN flop as the SDFH
   flop that replaces it after the floorplan.
2. It takes the die width from the top. The top's columns stand 108 um apart
   (20 of its 5.4 um strap pitches), and the channel between two columns takes
   11.88 um, so the die is 96.12 um wide and the core, inside four rows of
   margin, 93.96 um. The floorplan fails if that core is wider than the 106.9
   um that keeps the middle of the core within 50 um of every register file.
3. It sizes the core for 52% in an even number of 0.27 um rows. A strip
   between the table and a column that is narrower than 14 um gets no rows and
   counts with the halos.
4. It takes the row count nearest that size that puts the SRAM pins on the M4
   tracks. With a margin of four rows below the core this means a row count
   of 4 modulo 8, at most four rows from the count for 52%. The floorplan fails
   if the core is lower than a bank column (100.8 um). A column may end less
   than its 2 um halo above the core's south edge, where the halo only blocks
   the lowest rows beside it.

For the netlist of the run recorded in ``runs/jsu_sector_signoff_4.rst`` the
figures were these:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan twins
     - 2,938 um2 (3,874 flops)
   * - SRAMs and halos, as estimated
     - 3,948 um2
   * - Rows for 52%
     - 383.4
   * - Core
     - 93.96 um by 102.60 um, 380 rows
   * - Die, with four rows of margin on every side
     - 96.12 um by 104.76 um, 388 rows
   * - Strips beside the table
     - 18.0 um, with rows
   * - Starting utilization, measured over the rows
     - 52.3% (2,977 um2 of cells and taps over 5,689 um2 of rows)

The row count of 388, four rows above the count for 52%, gave 50.6% in the
runs up to ``runs/jsu_sector_signoff_3.rst``, because the script then took the
first aligned count upwards rather than the nearest one.

The margin of four rows between core and die keeps the M5 straps clear of the
pins. The die height is an even number of rows, so the partition can be placed
both upright (R0) and mirrored (MX) on the same row grid of the top.

Fill engine
-----------

The cells of ``u_fill_engine`` and ``u_seed_finder``, which hold the visited
bitmap and the seed bitmaps, are placed without a region. The placer closes a
region to every cell outside its group, and flat synthesis names only the
registers after their module. A region of the engine's registers therefore
shuts out the logic that feeds them and the clock tree's leaves, and that
logic piles up along the region's edges. Earlier floorplans with a region
overflowed the global route in bands along those edges, while the same
floorplan without it routes with no overflow. The engine and its own logic
(about 11,000 cells and 79% of the cell area) are too large for a region that
leaves the rest of the partition room.

A reach of 50 um from the engine's centre to every register file guides the
placement, and ``make check`` reports it as a figure. The requirement itself is
the one-cycle test-and-set, so the check holds the frontier-to-visited loop's
slack on the routed and extracted partition instead. Without a region the
bitmaps take the free rows west of the table, because the table's logic fills
those to its east. In the layout of release 1.0 the centre lies 56.9 um from
the east queue bank, while the loop keeps +81.2 ps of setup slack at SS and
+29.2 ps of hold slack at FF (``make check``, ``runs/jsu_sector_signoff_6.rst``).

Pins
----

All 284 signal pins lie on the south edge on M5, 0.192 um apart (four M5
tracks), in one order from west to east: ``scan_in``, ``scan_en``, ``rst_n``,
``tower_first``, ``tower_valid``, ``tower_data`` (bit 95 first),
``cfg_seed_class``, ``cfg_grow_class``, ``clk``, ``cluster_ready``,
``cluster_valid``, ``cluster_end``, ``cluster_status``, ``cluster_data`` (bit
159 first) and ``scan_out``. Positions under the M5 straps are skipped. The same
order serves all eight placements, because a mirror about the x axis keeps the
order along the edge.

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
orientations (the table R0 or MY, so that its pins face west or east), edges
and halos, the pin edge,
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
pitch is rounded up to a multiple of the 5.4 um strap pitch, so that the top's
M5 straps in the spine line up with the partition's own, which its pins keep
clear of. All three channels have the width that results.

The spine is sized for the wires that cross it just east of the collector,
where they are most. These are the links of the four east partitions (1,092
nets in the synthesized netlist), the jet path's inputs (235 bits) and the
register bus between the AXI slave and the register files (136 bits), 1,463
in all. At 26 tracks per um they need 56.3 um. The top's cells, with every
flop taken as its scan twin, need 41.9 um at 50% utilization. The spine is
given at least 60 um, to leave room for the wiring of its own logic, and
rounded up to an even number of rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition, routed abstract
     - 96.12 um by 104.76 um
   * - Column pitch and channel
     - 108.00 um, 11.88 um
   * - Spine
     - 60.48 um, 224 rows
   * - First column's offset from the core edge
     - 0.024 um, onto the M5 tracks
   * - Partition rows
     - 420.174 um (7,781 sites) wide
   * - Core
     - 542.16 um by 270.00 um
   * - Die, with four rows of margin on every side
     - 544.32 um by 272.16 um, 2.0 to 1
   * - Top cells with scan twins, at the floorplan
     - 8,798 um2

The partition's pins stand on the M5 tracks of its own die, and M5 tracks
start at the same offset (0.012 um, 0.048 um pitch) in both dies. A pin is on
a track of the top only where its partition's x is a whole number of M5
pitches, so the first column stands 0.024 um east of the core edge (1.104 um
is 23 pitches) and the core is one site wider. The column pitch of 108 um is
2,250 pitches. With the columns at 1.08 um, detailed routing found no access
point for 2,264 pins (``runs/jsu_top_route_1.rst``). The floorplan fails if
the column pitch is no multiple of the pin layer's pitch.

Outline
-------

The outline is 544.32 um by 272.16 um, an aspect of 2 to 1. Two rows of
partitions and the spine fix the height. Four columns with channels of at
most 12 um fill only 420.17 um of the width, because the partition is taller
than it is wide, so the core is widened to twice the die's height east of the
partition rows (``die_aspect`` in ``flow/jsu_top/settings.tcl``), beside the
``jet_*`` and ``s_axi_*`` pins. The placer keeps the jet path and the AXI
slave in the spine, nearest the collector, so this east end of about 122 um
by 270 um holds only the wires to those pins, taps and the power grid. It is
the price of the chip's outline, and no cell is added to fill it.

An outline of 422.334 um by 276.48 um (1.53 to 1), which the partition rows
alone give, was used from RTL freeze up to ``runs/jsu_top_signoff_4.rst``.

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
repair: the inverters behind the SDFH stages and the buffers on the 108 um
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
       between the nets, five groups a column (21.6 um pitch), one group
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
the partitions. VSS then keeps only 0.07 points of the 1.2%.

The supply enters through VDD and VSS micro-bumps of 16 um, on a 40 um pitch
for each net, the two nets interleaved on a 20 um grid like a chessboard. For
the drop analysis each bump is modelled as four feed points on every M9 strap
of its net that lies under it. ``make bumps`` writes them with
``scripts/bumps.py`` into ``flow/jsu_top/bumps.toml``, which the sign-off
configuration includes. The script fails if a bump has no strap under it. For
the floorplan above it lays 176 VDD and 175 VSS bumps, with 1,872 and 1,860
feed points.

A field that repeats over every partition column (five bump columns a 108 um
column, 0.75 um east of each partition's centre line) was tried for the VSS
drop. It lowered VDD from 0.879% to 0.674% but raised VSS from 1.127% to
1.141%, so the chessboard stays (``runs/jsu_top_signoff_6.rst``).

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
