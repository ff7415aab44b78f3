Sector partition
================

``jsu_sector`` takes one sector's window of an event, 64 eta rings by 12
columns, and turns it into cluster records. It stores the window in a tower
map of four register files and marks the seeds while the words arrive. It then
flood-fills one cluster after another, one tower a cycle, sums the moments of
each cluster and sends one 160-bit record a cluster on its link. Eight copies
sit under ``jsu_top``. Its ports, the record format and the abort rule are in
:doc:`interface`, and the clustering rule is in :doc:`specification`.

Blocks
------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``jsu_sector``
     - Input registers, event order and start of each fill.
   * - ``jsu_loader``
     - Event admission, ring buffer and block writes, seed marks, grow class by parity.
   * - ``jsu_tower_map``
     - Four ``fakeregfile_128x64`` banks of 2x2 blocks.
   * - ``jsu_seed_finder``
     - A seed bitmap for each event parity and the registered search for seeds away from the current tower.
   * - ``jsu_fill_engine``
     - Pops, visited bitmap, head entry, choice of the next seed, pop and record limits, end status.
   * - ``jsu_frontier_queue``
     - Queue of entries in two ``fakeregfile_128x64`` macros.
   * - ``jsu_moment_acc``
     - Five-stage pipeline from popped towers to records.
   * - ``jsu_cluster_table``
     - ``fakeram7_64x256`` record store, spare register and the link register.
   * - ``jsu_regfile_128x64``, ``jsu_ram_64x256``, ``jsu_clock_gate``
     - Wrappers of the macros and of the clock gate cell.

Loading
-------

The input ports go into registers first, ``rst_n`` included, so the partition
acts on a word one cycle after it is at the pins. There are two exceptions.
``scan_en`` must reach the clock gates and the macro wrappers directly, and
``cluster_ready`` loads the link register (see below). The loader applies the
abort rule. A word is accepted when it is
valid and either starts an event or continues an open one. The event's seed
class and grow class are sampled with its first word into the slot of the
event's parity, because the fill of the event may start after the next event
has begun to load. The fill uses both, the seed class to test the neighbours
of each pop for seeds.

A 2x2 block holds rows 2b and 2b+1 of eta block b and two columns. The loader
keeps the even ring of a block row and writes the blocks while the odd ring
arrives, in three steps of four columns. The odd ring's first word writes
columns 0 to 3, its second word columns 4 to 7, and the cycle after it
columns 8 to 11. Each step writes two blocks into the two banks of the row's
parity, so a bank never sees two writes in one cycle.

.. list-table:: Tower map
   :header-rows: 1

   * - Item
     - Value
   * - Bank
     - {eta block parity, column block parity}, that is {eta[1], column[1]}
   * - Address
     - {event parity, eta[5:2], column[3:2]}, 96 of 128 words used
   * - Tower in a word
     - Bits 16s+15 to 16s, with s = {eta[0], column[0]}

The 3x3 neighbourhood of tower (eta, column) spans two eta blocks and two
column blocks of different parities, so it lies in one word of each bank.
The bank with eta parity 1 reads eta block address (eta-1)/4 and the other
(eta+1)/4, rounded down, and columns alike. Neighbours outside the window
land on spare or unrelated words, and their data is masked rather than read.

The seed finder shifts the six marks of every accepted word (class at least
the seed class) into the bitmap of the event's parity. After 128 words the
mark of tower eta x 12 + column sits at that bit, so the bitmap needs no clear.
An aborted event leaves a partial bitmap that the next event of that parity
shifts out.

Filling
-------

A fill starts when an event is loaded, the fill engine is idle and every
record of the previous event has left the link. Events fill in the order they
completed. The visited bitmap is cleared while the engine is idle, and the
seed finder searches the bitmap of the next event from the cycle after a
fill's end. The search in the cycle of the start therefore finds the first
seed, and the engine reads its neighbourhood in the next cycle, as before.

A pop reads the neighbourhood of the current tower from the four banks. In the
cycle the data arrives the engine tests the eight neighbours: inside the
window, class at least the grow class, and not visited. It sets the visited
bits of those that pass and of the current tower. The visited bits are 768
flip-flops, so the next pop sees these sets.

The neighbours found by a pop form one queue entry.

.. list-table:: Queue entry
   :header-rows: 1

   * - Bits
     - Field
   * - 17:12
     - Eta of the tower that found them
   * - 11:8
     - Its column
   * - 7:0
     - Mask of the new neighbours

Mask bits 0 to 7 stand for the steps (-1,-1), (-1,0), (-1,+1), (0,-1),
(0,+1), (+1,-1), (+1,0) and (+1,+1) in (eta, column). The entry being popped
is held in a head register. Each cycle the lowest
mask bit of the head is popped. When its last bit goes, the head takes the
queue's front entry. The queue holds 256 entries, split by the top pointer bit
over its two macros. It reads its front every cycle, and an entry written at
the edge of that read is taken from a copy of the last push, because the macro
returns the old word then.

When the head is empty the queue is empty too, and the next pop bypasses both.
It is the lowest neighbour found in this cycle, and the rest of the mask
becomes the head. When the head is empty and no neighbour is found, the
cluster is complete, and the next pop is the next seed: the first marked tower
that is not visited, the current tower counting as visited. No cycle is lost
between clusters.

The next seed is chosen from candidates that were registered in the cycle
before, so that no search over the 768 towers lies between a register and the
read address. The candidates are the following.

.. list-table:: Seed candidates
   :header-rows: 1

   * - Candidate
     - Source
   * - Open seeds among the eight neighbours of the tower popped in the cycle before
     - Seed test of that cycle's read data (class at least the event's seed class) and its visited bits
   * - First and second open seed outside the 3x3 neighbourhood of that tower
     - Seed finder, from the seed bitmap, the visited bitmap and the current tower

Only two things change the open seeds from one cycle to the next: the
neighbours that joined the cluster, which lie in the neighbourhood, and the
new current tower, which is not yet visited only when it is a seed. The next
seed is therefore the first candidate in (eta, column) order that is neither.
That is the second candidate when a seed was popped in the cycle before.

A push into a full queue stops the fill with the truncated flag, as the pop
limit does. One pop pushes at most one entry, and a queued entry waits only
behind the entries of towers popped before it, so the queue stays far below
its size. No event of the unit test set truncated where the pop count did not
call for it.

Limits and status
-----------------

The fill pops at most 384 towers, one a cycle, each tower of each cluster once,
seeds included. It therefore takes one cycle to find the first seed and at
most 384 cycles of pops. A cluster counts toward the record limit when its
owned towers have energy, which is exactly when it writes a record. When the
32nd such cluster completes, the fill stops. The cluster being filled when
the fill stops still writes its record, from the towers popped so far.

.. list-table:: cluster_status
   :header-rows: 1

   * - Bits
     - Value at ``cluster_end``
   * - 5:0
     - Records of the event, the cut cluster's included
   * - 6
     - The fill stopped at 384 pops or at a full queue, while the cluster had towers left, or a seed was left with fewer than 32 records
   * - 7
     - 32 records and a seed left (a seed of a cluster with no energy counts)

When both limits meet at the end of the 32nd record's cluster, only bit 7 is
set. ``cluster_end`` is the one-cycle pulse after the last pop.

Moments and records
-------------------

Each pop passes its tower to the moment pipeline, tagged as the first or last
of its cluster.

.. list-table:: Moment pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Register the popped tower and its place.
   * - B
     - Offsets from the seed, their squares and product.
   * - C
     - Products with ET over owned towers, ET of halo towers.
   * - D
     - Sums of the cluster, restarted by its first tower.
   * - E
     - Shared exponent, mantissas and the record, dropped when e is 0.

The sums are e (19 bits), em (23), sx (25), sy (23), e_halo (18), Sxx (30),
Syy (25) and Sxy (28, signed). These widths hold the sums over all 512 owned
towers at ET 1023, so no sum wraps. The exponent is the bit length of the OR
of Sxx, Syy and 2m, less 12, and at least 0. Here m is Sxy when Sxy is
positive and its bitwise complement when it is negative.

A record reaches the link register 6 edges after the read of its cluster's
last pop, if the link is free.

Cluster table and link
----------------------

``cluster_data`` and ``cluster_valid`` leave from the link register. A
record is held until taken, and the next one is loaded at the edge that takes
it. ``cluster_ready`` therefore drives the load of the link register and of a
spare register directly. It reaches no macro pin.

The table, its macro output and the spare form the queue of a link that waits.
Writes and reads share the macro's port, and decisions use registered state
only.

.. list-table:: Link priority
   :header-rows: 1

   * - Case
     - Action
   * - A record arrives, and the link register, the spare, the macro output and the table are empty
     - The record bypasses the table into the link register.
   * - A record arrives otherwise
     - It is written to the table, at row {event parity, count of writes}.
   * - No record arrives, the table holds one, and at most two of link register, spare and macro output are full
     - One row is read.
   * - The link register is free
     - It loads the spare, else the macro output, else a bypass record.

A write never waits, so the fill never stalls. One event's records are in the
table at a time, because a fill starts only when the previous event's records
have all left. The table drains one record a cycle while ``cluster_ready``
stays high.

Cycle counts
------------

Edges count from W0, the edge at which an event's first word is at the
partition's pins. The top delivers that word at event cycle 5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - W0 + 127
     - Last word at the pins.
   * - W0 + 128
     - Last word accepted, seed bitmap complete, last blocks written in the next cycle.
   * - W0 + 129
     - Fill starts if the previous event has drained.
   * - W0 + 130
     - Read of the first pop.
   * - W0 + 513
     - Read of pop 384.
   * - W0 + 514
     - ``cluster_end`` high, at the latest.
   * - Read of the last pop + 6
     - The cluster's record in the link register.

The seed search is registered, but the first one runs in the cycle of the
start and every later one in the cycle before its seed is needed, so it adds
no cycle to these counts. A fill that reaches the limit therefore raises
``cluster_end`` at event cycle 519, and the top takes it at 520, as the
latency budget has it.

Critical loop
-------------

A pop's read data can choose the next pop's address, through the bypass. The
loop runs from the tower map's read data through the grow test, the visited
test and the choice of neighbour to the read address of the next pop, and it
must close in one cycle.

.. list-table:: Loop budget at the SS corner
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1039.6
   * - Setup uncertainty
     - 30
   * - Read data after the clock, 218 ps typical, derated 10%
     - 240
   * - Address setup of the macro
     - 50
   * - Left for logic and wires
     - 720

The visited bits of the neighbourhood are read from flip-flops through a
one-hot row select while the macro reads. The eight neighbour addresses are
made from the current tower in the same time, so only the choice among them
waits for the data. The next seed, chosen from registered candidates, and the
queue front are also ready before the data. A synthesis at 884 ps, 85% of the
period, met that clock by the synthesizer's estimate of the layout, so the
loop keeps 15% of the period for placement.

The search for the two far seed candidates runs from the seed bitmaps, the
visited bitmap and the current tower to the seed finder's registers, within
one cycle. After placement it is the longest path of the partition (see
``runs/jsu_sector_place_2.rst``).

Reset, scan and clock gates
---------------------------

``rst_n`` is synchronous and is registered once, so every block leaves reset
one edge after the pin. The word at the first edge with ``rst_n`` high is
accepted. Control registers reset, and data registers have no reset. A reset
during a fill drops the event and its records.

Clock gates sit on the two seed bitmaps (open while their parity loads) and on
the moment pipeline's data stages, sums and record (open while a tower or a
record passes). Their test enable is ``scan_en``. The macro wrappers block
every write, read and chip enable while ``scan_en`` is high. ``scan_in`` is
not used and ``scan_out`` is low in the RTL, because the chains are stitched
after placement.

Testing
-------

You run the unit test from the project root with::

    tests/unit/sector/run.sh both 1

The first argument picks ``event`` (the event-driven simulator, through
``tools/simulate.sh``), ``verilator`` or ``both``, and the second is the
seed. The script writes vectors with ``tests/unit/sector/gen_vectors.py``,
which takes the expected records from ``model/jsu_model.py``, and runs
``tests/unit/sector/tb_jsu_sector.sv``. Builds and logs go to
``build/sector_unit/``. A run prints ``N passed, N failed`` over the events
and ends with ``BENCH PASS``.

The vectors hold directed windows and random ones. The directed windows are
single towers, corners, clusters across the halo and the window's edges, zero
energy, seed class below grow class, the largest moments, a cluster of 340
towers, 32 and 40 seeds, and truncation at 384 pops. The bench adds aborted
events, words outside any event, configuration that changes after the first
word, backpressure, and core resets during a fill. The generator counts pops
as described above and compares the records of an event as a set.

.. list-table:: What the bench compares
   :header-rows: 1

   * - Event
     - Checks
   * - Within both limits
     - Every record exactly, their number, both flags clear.
   * - At the record limit
     - The first 32 records in seed order exactly, limit set.
   * - Truncated
     - The records of the complete clusters exactly. At most one more record, with the cut cluster's seed and no more e, em and e_halo than the whole cluster.
   * - Any
     - ``cluster_status`` count equal to the records that came, records held until taken.
