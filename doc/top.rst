Top level
=========

``jsu_top`` receives the eight west tower links, classifies every tower,
sends each partition its twelve-column window, finds the jet axes of the event,
collects the partitions' cluster records for the jet path and runs the
register slave. It also passes the track bus from south to north. All of its
logic runs on ``clk`` except the AXI slave, which runs on ``axi_clk``. This
page describes the top's own units. The jet path is described in
:doc:`jet_path` and the partition in :doc:`partition`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_tower_dist``
     - ``jsu_tower_dist``
     - Input register, event admission, noise class, halo alignment and the
       spine pipeline to the partitions. Holds the noise thresholds, the class
       settings, the commit flag and the event counters (``jsu_dist_regs``).
   * - ``u_jet_seed``
     - ``jsu_jet_seed``
     - Region sums, local maxima, sorting and the axes of each event parity.
       Holds the jet threshold and the radius (``jsu_seed_regs``).
   * - ``u_collector``
     - ``jsu_collector``
     - Takes the eight record links round robin, holds records until the
       event's axes are valid, closes collection and discards late records.
   * - ``u_status_regs``
     - ``jsu_status_regs``
     - Counters of dropped, unassociated and lost items and of truncated events.
   * - ``u_jet_path``
     - ``jsu_jet_path``
     - Association, jet sums and the jet output.
   * - ``u_sector_0`` to ``u_sector_7``
     - ``jsu_sector``
     - Partitions. Sector *k* owns global phi 8k to 8k+7.
   * - ``u_passthrough``
     - ``jsu_passthrough``
     - Three register stages of the track bus.
   * - ``u_axi_slave``
     - ``jsu_axi_slave``
     - AXI4-Lite slave on ``axi_clk``.
   * - ``u_reg_bridge``
     - ``jsu_reg_bridge``
     - Core side of the register bus.
   * - ``u_core_reset``, ``u_axi_reset``, ``u_config_reset``
     - ``jsu_reset_sync``
     - Reset synchronizers for ``rst_n`` on ``clk``, ``axi_rst_n`` on
       ``axi_clk`` and ``axi_rst_n`` on ``clk``.

``N_JETS`` (6 to 12, default 6) sets the number of axes that the jet seeds
keep and that the collector passes to the jet path.

Cycle budget
------------

Edges count from edge 0, at which an event's first word is at the west pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - The first word is admitted, and the settings snapshot is taken.
   * - 5
     - The partitions take word 0.
   * - 128
     - The event is complete and its parity toggles.
   * - 130
     - ``EVENTS_DONE`` counts the event.
   * - 129
     - The collector opens the event.
   * - 132
     - The partitions take word 127.
   * - 150
     - The axes are in the slot of the event's parity.
   * - 154
     - The jet path takes the first record, at the earliest.
   * - 536
     - Last take at a partition link whose record is used.
   * - 538
     - The jet path takes ``event_close``, at the latest.

Tower distribution
------------------

A tower word is taken into the input register at the edge at which it is at
the pins. The admission logic reads that register, so the decision for an
event's first word is made one edge later, together with the noise class. The
table gives the edge at which each register holds word 0 of an event whose
first word is at the pins at edge 0.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
     - Contents
   * - ``link_*``
     - 0
     - The eight link words, ``tower_valid`` and ``tower_first``.
   * - ``word_*``
     - 1
     - The admitted word with the noise class in bits 15:14 of each tower,
       its index in the event, and the class settings of the event.
   * - ``aligned_*``
     - 2
     - Eight 96-bit partition words.
   * - ``spine_*``
     - 3
     - Spine stage.
   * - ``sector_*``
     - 4
     - One register for each partition, to be placed beside its pins.

Each partition word carries six towers of one eta ring. The first word of a
ring (columns 0 to 5) needs the left neighbour's second link word, which
arrives one edge after the ring's first link word. The partition word is
therefore built one word late: the sector's own towers come from ``word_*``,
the left neighbour's columns 6 and 7 straight from the classification of
``link_*``, and the right neighbour's columns 0 and 1 from a halo register that
holds them from the ring's first word. Sector 0 takes global phi 62 and 63 as
its columns 0 and 1, and sector 7 takes phi 0 and 1 as its columns 10 and 11.

The classification of a word uses the thresholds of its eta group, which a
register selects one edge ahead. A first word uses the staged thresholds of
group 0 when a commit waits, because the settings in use change at the edge
that admits it. Each link has its own copy of this register and of the
first-word flag that chooses between them, so that every copy drives the 12
comparators of its own four towers only.

Event admission
---------------

The admission rules are those of the interface. A counter of the edges since
the first word of the last completed event stops at 432. A first word is
admitted when the counter has stopped, so the first event after a core reset
is always admitted. When an event completes, the counter restarts at 128,
which is its distance from that event's first word. The partitions get only
the words of admitted events. An event aborted by a gap reaches them with the
same gap, and one aborted by a new first word reaches them with that word when
the new event is admitted, or with a gap when it is refused.

Each admitted first word takes a snapshot of the settings: if a commit waits,
the settings in use become the staged values and the commit flag clears. The
event parity counts completed events. The first event after a core reset has
parity 0.

Jet seeds
---------

The jet seeds read the classified words of ``word_*``. The four towers of each
link word are summed, with towers of class 0 counting 0, and added to eight
row accumulators, one a region column. After every eighth ring the row of
eight region sums moves into a window of three rows. When row *r* is in, row
*r* - 1 is evaluated, one region a cycle, by rotating the three rows so that
the region under test sits at position 0 with its neighbours at positions 1
and 7. After the last ring, row 6 and then row 7, with an empty row above it,
are evaluated.

The evaluation is a three-stage pipeline: the eight neighbour comparisons and
three column sums, then the 3x3 sum, then the insertion of a candidate into a
list of ``N_JETS`` entries sorted by 3x3 sum. Regions arrive in index order, so
a candidate goes behind every entry with an equal sum, which gives the lower
index priority on a tie. After the last region the list is copied into the
slot of the event's parity, and the slot's ready flag rises. The flag of a parity
clears at the next admitted first word of that parity.

Collection
----------

The collector keeps, for each link, a register beside the partition's pins
for ``cluster_ready``, the record taken, the valid seen and the end and
status. A record is taken at the edge at which ``cluster_valid`` and
``cluster_ready`` are high, and it is on ``rec_data`` with ``rec_valid`` during
the next cycle, so the jet path takes it one edge later. The centre learns of
each take one edge after it happens, so ``cluster_ready`` is granted to a link
only when its record is sure to be waiting, or again to the link just served
when no other link waits. One link streams at one record a cycle this way.

The collector opens an event when the admission logic reports it complete,
and counts edges in event cycles from there. It grants records once the axes
of the event's parity are valid. Per link it counts the records taken and,
once the partition's ``cluster_end`` has come, the records still expected.

.. list-table::
   :header-rows: 1

   * - Close
     - When
     - ``event_close`` at the jet path
   * - Early
     - The axes are valid, and every link has its end and all its counted
       records.
     - The edge after the next, one edge after the last record.
   * - Deadline
     - Event cycle 536. The last grant covers the take at that edge.
     - Two edges later, with ``event_incomplete`` high if any link was not
       complete.

After a deadline close, each incomplete link is drained at one record a cycle
from edge 539. The drain of a link stops when its end has come and its count
is taken. A grant or drain may stay one edge longer where the end has just
come, which finds no record, because the partition's next event has no record
before its load is done at its own cycle 136. ``RECORDS_DROPPED`` counts every
drained record. ``event_truncated`` is high when any link's end
of this event carried the truncated or limit flag. The axes and ``radius_sq``
given to the jet path come from registers that change only when the collector
opens the next event, more than 32 cycles after ``event_close``.

Counters
--------

Every counter registers its step before the 32-bit increment, because the
step comes from another unit. A count therefore appears two edges after the
register that drives its step, and a read that comes within those two edges
returns the old count.

Register bus
------------

The AXI slave decodes the address itself. It answers ``ID`` and every access
that gives SLVERR without the core. Any other access becomes one request on
the register bus.

A request is a toggle with the address bits 7:2, the write flag and the write
data, all from ``axi_clk`` flops that change only at the edge that accepts a
transfer. ``axi_clk`` is ``clk`` divided by two with aligned rising edges, so
every path from an ``axi_clk`` flop to a ``clk`` flop, and back, is timed as one
core period. The bridge compares the toggle with its own copy at every ``clk``
edge. Because the request changes only at ``axi_clk`` edges and holds for two
``clk`` edges, the bridge sees each new toggle at exactly one edge and acts once.
It answers with its own toggle and the read data, both loaded at the same
``clk`` edge and held until the next request, so they are stable when the next
``axi_clk`` edge samples them.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - Step
   * - b0
     - The bridge sees the new toggle and drives ``bus_valid`` for one cycle
       with the address, write flag and data.
   * - b1
     - The tower distribution and status blocks register the bus.
   * - b2
     - They write or load their read data. The jet seed block registers the
       bus from the tower distribution block.
   * - b3
     - The jet seed block writes or loads its read data.
   * - b4
     - The bridge takes the OR of the three read data registers and flips its
       answer toggle.

A block loads its read data register at every access, with zero unless it
holds the register read. The bus is 40 bits from the bridge and 32 bits back
from each block.

The admission snapshot reaches the jet seed block one edge after the tower
distribution block, the same delay as the bus, and so does the configuration
reset, so that a write or an AXI reset lands before or after a snapshot in both
blocks alike. A staged or commit write accepted at ``clk`` edge *h* lands in
the tower distribution block at edge *h* + 3. It is taken by an event whose
first word is at the pins at edge *h* + 3 or later (admitted at *h* + 4), and
not by one at edge *h* + 2 or earlier.

.. list-table::
   :header-rows: 1

   * - Block
     - Registers
   * - ``jsu_dist_regs``
     - ``CLASS``, ``COMMIT``, ``NOISE_THRESHOLD_0`` to ``_7``,
       ``EVENTS_DONE``, ``EVENTS_MALFORMED``, ``EVENTS_OVERRUN``
   * - ``jsu_seed_regs``
     - ``JET_THRESHOLD``, ``JET_RADIUS``
   * - ``jsu_status_regs``
     - ``RECORDS_DROPPED``, ``RECORDS_UNASSOCIATED``, ``EVENTS_TRUNCATED``,
       ``JET_EVENTS_LOST``

The radius of each event is kept by parity, raised to 64 where it is lower,
because association runs past the next event's first word.

``NOISE_THRESHOLD_g`` reads 0x02002002 after reset, the field defaults 2, 8
and 32, as the register table in :doc:`interface` gives.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset net
     - Source
     - Clears
   * - ``core_rst_n``
     - ``rst_n`` through ``u_core_reset``
     - Every ``clk`` register of the tower distribution, jet seeds, collector
       and pass-through, the counters and the settings in use.
   * - ``sector_rst_n``
     - ``core_rst_n`` through two more stages, the second beside each
       partition, cleared at once by ``core_rst_n``
     - The partitions, which register it once more.
   * - ``axi_domain_rst_n``
     - ``axi_rst_n`` through ``u_axi_reset``
     - The AXI slave.
   * - ``config_rst_n``
     - ``axi_rst_n`` through ``u_config_reset``, one stage more in the jet
       seed registers
     - The bridge, the bus registers, the staged registers and the commit flag.

Each synchronizer asserts at once and releases on its second edge, and so do
the two stages of ``sector_rst_n``. All other flops have synchronous resets.
With *R* the first ``clk`` edge with ``rst_n`` high, ``core_rst_n`` is high
from after edge *R* + 1, so the input and pass-through registers take their
first word at *R* + 2, and the partitions see ``rst_n`` high at *R* + 4.
``trk_out_valid`` is also gated by ``core_rst_n``, so it falls as soon as the
reset is asserted.

A core reset, however short, holds ``core_rst_n`` low at two edges or more.
The partitions' logic is reset from the second edge after ``rst_n`` falls,
while the collector is still in reset, so the collector never takes a record,
end pulse or status of an event that the reset cut off. A first word held in
the input register when the core reset asserts takes no waiting commit.

The AXI ready flops have no reset term and follow the valid signals in reset,
while ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are gated by
the synchronized reset. A transfer held across the release is therefore
accepted at ``axi_clk`` edge *A* + 2, and none is accepted or answered in reset.
The register bus keeps working through a core reset, and counters then read 0.
The settings in use keep their values through an AXI reset.

Clock gates and scan
--------------------

Register groups that load on an enable use ``jsu_clock_gate``, whose test
enable is ``scan_en``: each staged noise threshold, the noise settings in use,
the halo register, the jet seeds' row accumulators, three-row window, sorted
list and axis slots, and each link's record capture register in the collector.

Top scan chain *k* (0 to 7) runs through the four chains of partition *k* in
series. Chains 8 to 11 are stitched through the top's own flops after
placement, so ``scan_out[11:8]`` is tied low in the RTL and ``scan_in[11:8]`` is
unused.

Unit test
---------

``tests/unit/top`` holds a testbench of the top with a partition model that
emits records as ring 0 of each event tells it, and a jet path model that
checks the collector's side of the jet path contract. Run it with the
simulator hook::

    mkdir -p build/top_rtl
    tools/simulate.sh tb_top_unit 1 build/top_rtl/unit.log -f tests/unit/top/files.f

It checks the first acceptance after each reset, the pass-through latency, the
register map and its responses, a write and a read in one cycle, every word
that reaches the partitions, the admission counters, a commit, staged writes
that land one edge before and at the edge of a first word's take, the axes of
every event against the specification's rule, the records used against those
taken by event cycle 536, the close cycle and flags, and the counters.

It also checks that a write that becomes valid while a read is accepted waits
until the read is answered, and is then performed and answered, that a core
reset between a first word and its admission leaves a waiting commit in place,
and that an AXI reset at an admission with a commit waiting gives each event
one whole snapshot of the settings. Its partition model registers its reset
pin once more, as the partition does, and a core reset held low at fewer than
two edges during a fill, at 40 phases around the partitions' end pulses and
records, leaves the next two events collected whole. Its last line is ``1
passed, 0 failed``.
