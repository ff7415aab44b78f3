Interface
=========

This page gives what is seen at the ports and registers of ``jsu_top`` and of
its partition ``jsu_sector``. Cycle numbers count rising edges of ``clk``. A
transfer is accepted at edge *n* when its valid (and ready, where there is one)
is high at that edge. Event cycle 0 is the edge at which the event's first word
(``tower_first`` high) is present at the west pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1039.6 ps (961.9 MHz).
   * - ``axi_clk``
     - in
     - ``clk`` divided by two outside the unit, rising edges aligned with rising edges of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, synchronized to ``clk`` inside.
   * - ``axi_rst_n``
     - in
     - AXI and configuration reset, active low, asserted asynchronously, synchronized to ``axi_clk`` and to ``clk`` inside.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``tower_data``
     - 512
     - in
     - west
     - Eight link words. Link *k* (sector *k*) is bits 64k+63 to 64k. Tower *j* of a word is bits 16j+15 to 16j.
   * - ``tower_valid``
     - 1
     - in
     - west
     - All eight words are valid. The links are word aligned.
   * - ``tower_first``
     - 1
     - in
     - west
     - Marks the first word of an event.
   * - ``jet_data``
     - 64
     - out
     - east
     - Jet record.
   * - ``jet_valid``
     - 1
     - out
     - east
     - A record is offered.
   * - ``jet_last``
     - 1
     - out
     - east
     - The offered record is the event's last.
   * - ``jet_ready``
     - 1
     - in
     - east
     - The receiver takes the record.
   * - ``s_axi_*``
     - AXI4-Lite
     - both
     - east
     - ``awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``, all on ``axi_clk``.
   * - ``trk_in_data``
     - 256
     - in
     - south
     - Track correlator word.
   * - ``trk_in_valid``
     - 1
     - in
     - south
     - Word valid.
   * - ``trk_out_data``
     - 256
     - out
     - north
     - ``trk_in_data`` three cycles later.
   * - ``trk_out_valid``
     - 1
     - out
     - north
     - ``trk_in_valid`` three cycles later, low while the core is in reset.
   * - ``scan_en``
     - 1
     - in
     - west
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - 12
     - in
     - west
     - Scan chain inputs. Chains 0 to 7 run through sectors 0 to 7, chains 8 to 10 through the top's ``clk`` registers, chain 11 through its ``axi_clk`` registers.
   * - ``scan_out``
     - 12
     - out
     - west
     - Scan chain outputs. Scan chains invert, because the scan flip-flops have only an inverted output.

Tower words
-----------

Each link carries one sector's eight owned phi columns, four towers a word,
two words for each eta ring: columns 0 to 3 of the sector, then columns 4 to 7.
Ring 0 comes first, so an event is 128 words. Link *k* carries global phi
8k to 8k+7. A tower is 16 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ET
   * - 13:10
     - EM fraction *f*. The tower's EM energy is ET times *f*, in units of ET/16.
   * - 15:14
     - Ignored at the pins. The unit writes the noise class here.

The noise class of a tower in eta ring *r* is the number of the three
thresholds of group *r*/8 that its ET reaches (ET greater than or equal to the
threshold), so it is 0 to 3.

Event admission
---------------

An event starts with a valid word that has ``tower_first`` high and is complete
after 128 consecutive valid words. The unit applies these rules:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tower_first`` less than 432 cycles after the first word of the last completed event
     - The event is refused. Its words are ignored, and ``EVENTS_OVERRUN`` counts it.
   * - ``tower_valid`` low before the 128th word
     - The event is aborted. Its partial data is never used and it produces no jets. ``EVENTS_MALFORMED`` counts it.
   * - ``tower_first`` before the 128th word
     - The open event is aborted and counted as above. The new word starts a new event under the first rule.
   * - Valid word with ``tower_first`` low and no event open
     - Ignored.

Only completed events get an event parity (it toggles with each completed
event) and produce jet records. Every completed event, with or without jets
found, produces exactly ``N_JETS`` records, unless the output drops it (see
Jet output).

Cluster record (partition link)
-------------------------------

Sector coordinates are eta 0 to 63 and column 0 to 11. Column *c* of sector *k*
is global phi (8k - 2 + c) mod 64. Columns 2 to 9 are owned, 0, 1, 10 and 11 are
halo. ``cluster_data`` carries one record of 160 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Definition (sums over the cluster's towers)
   * - 18:0
     - ``e``
     - Sum of ET over owned towers. Never 0 in a record.
   * - 41:19
     - ``em``
     - Sum of ET times *f* over owned towers.
   * - 47:42
     - ``seed_eta``
     - Seed tower's eta.
   * - 51:48
     - ``seed_col``
     - Seed tower's column, 0 to 11.
   * - 76:52
     - ``sx``
     - Sum of ET times (eta - seed_eta) over owned towers, two's complement.
   * - 99:77
     - ``sy``
     - Sum of ET times (column - seed_col) over owned towers, two's complement.
   * - 117:100
     - ``e_halo``
     - Sum of ET over halo towers.
   * - 122:118
     - ``exponent``
     - Shared exponent *s* of the second moments.
   * - 134:123
     - ``sxx_mant``
     - Sxx >> *s*, where Sxx is the sum of ET times (eta - seed_eta) squared over owned towers.
   * - 146:135
     - ``syy_mant``
     - Syy >> *s*, where Syy is the sum of ET times (column - seed_col) squared.
   * - 158:147
     - ``sxy_mant``
     - Sxy >> *s* (arithmetic shift, two's complement), where Sxy is the sum of ET times (eta - seed_eta) times (column - seed_col).
   * - 159
     - ``parity``
     - Event parity.

The exponent *s* is the smallest value, 0 to 31, for which Sxx >> *s* and
Syy >> *s* are below 4096 and Sxy >> *s* lies in -2048 to 2047. Clusters whose
second moments fit in 12 bits are therefore exact. The receiver takes Sxx as
``sxx_mant`` << *s*, and alike for the other two.

Partition ports
---------------

``jsu_sector`` has no parameter and no sector index. All of its ports are
synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Reset, active low, synchronous to ``clk``.
   * - ``tower_data``
     - 96
     - in
     - Six towers of one eta ring: columns 0 to 5 in the ring's first word, 6 to 11 in its second. Tower *j* is bits 16j+15 to 16j, with its noise class already set.
   * - ``tower_valid``
     - 1
     - in
     - Word valid.
   * - ``tower_first``
     - 1
     - in
     - First word of an event.
   * - ``cfg_seed_class``
     - 2
     - in
     - Seed class, sampled with the event's first word.
   * - ``cfg_grow_class``
     - 2
     - in
     - Grow class, sampled with the event's first word.
   * - ``cluster_data``
     - 160
     - out
     - Cluster record.
   * - ``cluster_valid``
     - 1
     - out
     - A record is offered. Held with its data until taken.
   * - ``cluster_ready``
     - 1
     - in
     - The collector takes the record.
   * - ``cluster_end``
     - 1
     - out
     - One-cycle pulse when the event's fill ends.
   * - ``cluster_status``
     - 8
     - out
     - Valid with ``cluster_end``: bits 5:0 the number of records of the event, bit 6 truncated (the fill stopped at 384 pops, or when a push found the 256-entry frontier queue full, with work left), bit 7 limit (32 records written and a seed left).
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable.
   * - ``scan_in``
     - 4
     - in
     - Scan chain inputs.
   * - ``scan_out``
     - 4
     - out
     - Scan chain outputs, tied low in the RTL.

The partition applies the same abort rule as the top: ``tower_valid`` low, or
``tower_first`` high, before its 128th word aborts the open event. The top
forwards only words of events that it admitted, so both keep the same parity.

The records of an event may leave in any order. ``cluster_end`` may come before,
between or after the event's records. The partition starts the fill of an
event only when its previous event's records have all left.

Jet record
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Definition
   * - 21:0
     - ``energy``
     - Sum of ``e`` over the jet's records.
   * - 29:22
     - ``em_fraction``
     - floor(255 x EM / (16 x E)), 0 when E is 0.
   * - 37:30
     - ``lead_fraction``
     - floor(255 x min(L, E) / E), 0 when E is 0. L is the largest ``e + e_halo`` among the jet's records.
   * - 45:38
     - ``planar_flow``
     - See the specification, 0 to 255 for 0 to 1.
   * - 48:46
     - ``axis_phi``
     - Axis region's phi index, 0 to 7.
   * - 51:49
     - ``axis_eta``
     - Axis region's eta index, 0 to 7.
   * - 55:52
     - ``index``
     - Jet index, 0 to N_JETS - 1, in the order sent.
   * - 56
     - ``axis_valid``
     - The jet has an axis. When low, bits 51:0 are 0.
   * - 57
     - ``truncated``
     - Some sector's fill was truncated or hit the record limit in this event.
   * - 58
     - ``incomplete``
     - Records of this event were discarded when collection closed.
   * - 59
     - ``lost``
     - One or more finished events were dropped at the output since the last event sent.
   * - 60
     - ``unassociated``
     - Some record of this event was within no jet's radius.
   * - 63:61
     - reserved
     - Always 0.

Flags 57 to 60 are the same in every record of an event.

Jet output
----------

Each event's records leave in index order, ``jet_last`` on the last. The
output holds one finished event. When an event finishes while the previous one
is still being sent, the new event is dropped whole, ``JET_EVENTS_LOST`` counts
it, and the next event sent has ``lost`` set. ``jet_data`` and ``jet_last`` are
held while ``jet_valid`` is high and ``jet_ready`` low. Collection never waits
for the output, so backpressure on ``jet_ready`` never stalls the partitions.

While ``jet_ready`` stays high, the last record of an event leaves at most 584
cycles after the event's first word is at the west pins.

Pass-through
------------

``trk_in_data`` and ``trk_in_valid`` at edge *n* appear on ``trk_out_data`` and
``trk_out_valid`` after edge *n* + 2, so the receiver at the north edge takes
them at edge *n* + 3. The data has no reset. ``trk_out_valid`` is low while the
core is in reset.

Collection
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several links offer records in one cycle
     - One record a cycle is taken, links served round robin. The order is free: jets do not depend on it.
   * - A record arrives before its event's jet axes are valid
     - It waits in the partition until they are valid.
   * - All eight sectors have sent ``cluster_end``, every record counted in ``cluster_status`` has arrived, and the axes are valid
     - Collection closes at once.
   * - Event cycle 536 is reached first
     - Collection closes. Records still in the partitions are taken and discarded, one a link a cycle, counted in ``RECORDS_DROPPED``, and the event's jets have ``incomplete`` set.
   * - A record arrives at the same edge as the deadline
     - Records accepted at edges up to and including event cycle 536 are used.

Registers
---------

The AXI4-Lite slave serves one transaction at a time. It accepts a write when
``awvalid`` and ``wvalid`` are both high, and raises ``awready`` and ``wready``
together. When a write and a read are presented in the same cycle, the write
is performed first, so the read returns the value written. A write that
becomes valid at the edge that accepts a read waits with ``awready`` and
``wready`` low until the read has been answered. Addresses are byte
addresses of 32-bit registers. An address that is not a multiple of 4 is
unmapped. An unmapped address, or a write to a read-only register, gives SLVERR
and changes nothing. ``wstrb`` is ignored: every write writes the whole
register. Bits outside the fields read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A535501
     - Constant.
   * - 0x004
     - ``CLASS``
     - RW, staged
     - 0x6
     - 1:0 seed class (default 2), 3:2 grow class (default 1).
   * - 0x008
     - ``JET_THRESHOLD``
     - RW, staged
     - 100
     - 19:0 jet seed threshold (3x3-region sum).
   * - 0x00C
     - ``JET_RADIUS``
     - RW, staged
     - 64
     - 11:0 squared radius. Values under 64 act as 64.
   * - 0x010
     - ``COMMIT``
     - RW
     - 0
     - Writing 1 to bit 0 requests a commit. Writing 0 has no effect. Reads return 1 in bit 0 while the commit waits.
   * - 0x040 + 4g
     - ``NOISE_THRESHOLD_g`` (g = 0 to 7)
     - RW, staged
     - 0x02002002
     - 9:0 first, 19:10 second, 29:20 third threshold of eta rings 8g to 8g+7 (defaults 2, 8, 32).
   * - 0x080
     - ``EVENTS_DONE``
     - RO
     - 0
     - Completed events.
   * - 0x084
     - ``EVENTS_MALFORMED``
     - RO
     - 0
     - Aborted events.
   * - 0x088
     - ``EVENTS_OVERRUN``
     - RO
     - 0
     - Refused events.
   * - 0x08C
     - ``RECORDS_DROPPED``
     - RO
     - 0
     - Records discarded at collection close.
   * - 0x090
     - ``RECORDS_UNASSOCIATED``
     - RO
     - 0
     - Records within no jet's radius.
   * - 0x094
     - ``EVENTS_TRUNCATED``
     - RO
     - 0
     - Events with a truncated or limited sector.
   * - 0x098
     - ``JET_EVENTS_LOST``
     - RO
     - 0
     - Finished events dropped at the output.

Counters are 32 bits, saturate at their maximum, and are cleared by the core
reset. Staged and commit registers are cleared by the AXI reset only, so they
survive a core reset.

Staged registers take effect together. At the first word of each admitted
event, if a commit waits, the settings in use become the staged values and the
commit clears. A staged or commit write accepted at ``clk`` edge *h* is taken
by an event whose first word is at the pins at edge *h* + 3 or later, and not by
one at edge *h* + 2 or earlier. Each event's clusters, axes and
jets use only the settings that were in use at its first word, however long it
takes to finish. The settings in use are cleared to the reset values by the
core reset.

Resets
------

While a domain is in reset, none of its ports accepts a transfer. A reset of
any width takes full effect, because each synchronizer holds its output low at
two edges or more after the pin is released. Let *R* be the
first edge of ``clk`` at which ``rst_n`` is high, and *A* the first edge of
``axi_clk`` at which ``axi_rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - First acceptance after it ends
   * - ``rst_n`` alone
     - Every ``clk`` register but the configuration: events in progress, jets waiting, counters, the settings in use, the pass-through's valid.
     - ``tower_*`` and ``trk_in_*`` at edge R+2. ``jet_valid`` falls at the first ``clk`` edge of the reset, ``trk_out_valid`` at once, and both stay low until data arrives. The partitions leave reset at edge R+4.
   * - ``axi_rst_n`` alone
     - The AXI slave and the staged and commit registers. A transaction in progress is lost.
     - AW, W and AR at ``axi_clk`` edge A+2. Events keep the settings they started with.

Event processing goes on through an AXI reset. AXI accesses go on through a
core reset, and reads of counters then return 0.
