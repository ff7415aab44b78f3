rosarno-jsu specification
=========================

rosarno-jsu is the jet-substructure unit of a Level-1 calorimeter trigger ASIC.
It finds clusters of calorimeter towers in eight phi sectors, builds jets from
them, and sends each jet's energy, EM fraction, leading-cluster fraction and
planar flow to the global decision block. Eighteen chips share the bunch
crossings, so each sees a full event every 18 crossings, which is one event
every 432 cycles of the 961.9 MHz core clock.

The unit is one top level, ``jsu_top``, holding eight copies of one hardened
partition, ``jsu_sector``, on ASAP7. Ports, registers and record formats are in
:doc:`interface`. This page defines what the unit computes and when.

Data flow
---------

The top registers the eight west link streams, sets each tower's noise class,
adds two halo columns on each side of every sector and drives each partition's
96-bit stream along the spine. Each partition loads its 12-column window into a
tower map, marks seeds, flood-fills clusters from them and sends one 160-bit
record a cluster. Meanwhile the top sums ET over 8 by 8 regions and picks the
jet axes. A collector merges the eight record links, a centroid divider and an
association stage give each record to the nearest axis, and a finalize
pipeline computes each jet's figures and sends ``N_JETS`` records east.

Latency budget
--------------

Cycle 0 is the edge at which an event's first word is at the west pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Cycles
     - Done by
   * - Input register, noise class, halo alignment, spine pipeline
     - ``jsu_tower_dist``
     - 5
     - 5
   * - 128 words loaded, last blocks written, seed bitmap complete
     - ``jsu_loader``, ``jsu_seed_finder``
     - 131
     - 136
   * - Flood fill, truncated at 384 pops
     - ``jsu_fill_engine``
     - 384
     - 520
   * - Last records through table, link and spine, collection closes
     - ``jsu_cluster_table``, ``jsu_collector``
     - 16
     - 536
   * - Centroid division and association of the last record
     - ``jsu_jet_assoc``
     - 10
     - 546
   * - Finalize and send N_JETS records (12 at most)
     - ``jsu_jet_final``, ``jsu_jet_out``
     - 36
     - 582
   * - Margin
     -
     - 2
     - 584

The fill engine, the collector and the jet accumulators hold one event at a
time. Event N+1 loads from cycle 432 while N still fills, so the tower map, the
seed bitmaps, the configuration in use and the jet axes are kept for each event
parity. The fill of N+1 starts when its load is done and N's records have all
left the partition, which is cycle 568 (N+1's cycle 136) at the nominal rate.

Noise class
-----------

The class of a tower in eta ring *r* is the number of the thresholds of group
*r*/8 that its ET reaches: 0 to 3. Class 0 is noise.

Clusters
--------

Each sector works on its own window of 64 eta rings by 12 columns, and never
sees another sector's window. Let G be the window's towers whose class is at
least the grow class, and S those whose class is at least the seed class.

The sector repeats the following until no seed is left: the seed is the first
tower of S in (eta, column) order, index eta x 12 + column, that is not yet
visited. Its cluster is the seed and every tower of G that can be reached from
it by steps to one of the eight neighbours (eta and column each differ by at
most 1) that stay inside G and inside the window. All of them are marked
visited. A seed below the grow class starts its cluster and grows into G from
there. The towers of each cluster do not depend on the order in which the fill
visits them.

A tower of G counts only if it connects to a seed inside its owner's window. A
chain of grow towers that leaves the window through the halo, and whose seed
lies in another sector's window only, is counted by no sector (a seed at global
phi 4 and grow towers at phi 5 to 9 lose phi 8 and 9). The model finds clusters
window by window, in the same way.

Moments sum over owned towers only (columns 2 to 9), about the seed, as the
cluster record lists. Halo towers give connectivity and ``e_halo``. A cluster
that crosses a sector boundary therefore becomes one record in each sector, and
each tower's energy enters the jets at most once. A cluster with ``e`` = 0
writes no record.

Limits
------

The fill pops one tower a cycle. It stops after 384 pops, or when a push finds
the 256-entry frontier queue full, and the sector's status then has
``truncated`` set if towers or seeds were left. The
cluster being filled when it stops still writes its record. A sector writes at
most 32 records an event. After the 32nd, the fill stops, and ``limit`` is set
if a seed was left. Results of flagged events are not defined beyond these
invariants: each record's fields are sums over distinct towers of one connected
cluster of the window, no tower is counted twice, and the flags reach every
jet record of the event.

Jet axes
--------

The top sums ET over each of the 64 regions of 8 by 8 towers (region eta index
*re* = eta/8, phi index *rp* = phi/8, region index 8 *re* + *rp*) during the
load, counting towers of class 0 as 0. A region is an axis when both hold:

* its sum beats each of its eight neighbours' (phi wraps, eta does not): greater,
  or equal with the lower region index;
* its 3x3-region sum (regions beyond eta 0 or 63 count 0, phi wraps) is at
  least ``JET_THRESHOLD``.

Axes are ordered by 3x3-region sum, largest first, equal sums by lower region
index. The first ``N_JETS`` become jets 0 upwards, and the remaining jets of
the event have no axis. The axis's position is the region's centre tower,
eta 8 *re* + 4 and phi 8 *rp* + 4.

Association
-----------

A record of sector *k* has its seed at global eta ``seed_eta`` and global phi
*p* = (8k - 2 + ``seed_col``) mod 64. Its centroid is

* eta: ``seed_eta`` + floor((2 ``sx`` + ``e``) / (2 ``e``)),
* phi: (*p* + floor((2 ``sy`` + ``e``) / (2 ``e``))) mod 64,

with floor division, so a half rounds up. For a jet with axis (*ae*, *ap*), the
distance is d = (centroid eta - *ae*) squared + w(centroid phi - *ap*) squared,
where w(x) = ((x + 32) mod 64) - 32. The record goes to the jet with the
smallest d among those with d at most max(``JET_RADIUS``, 64), the lower index
on a tie. A record that no jet takes is unassociated. The result does not
depend on arrival order.

Jet sums
--------

Each jet sums over its records: E = sum of ``e``, EM = sum of ``em``, L = the
largest ``e`` + ``e_halo``, and the position moments about its axis. For a
record, u = ``seed_eta`` - *ae* and v = w(*p* - *ap*), and Sxx, Syy and Sxy are
the mantissas shifted left by the exponent. Then

* X = sum of (``sx`` + u ``e``), Y = sum of (``sy`` + v ``e``),
* XX = sum of (Sxx + 2u ``sx`` + u\ :sup:`2` ``e``),
* YY = sum of (Syy + 2v ``sy`` + v\ :sup:`2` ``e``),
* XY = sum of (Sxy + u ``sy`` + v ``sx`` + uv ``e``).

Planar flow
-----------

Planar flow is 4 det(I) / trace(I)\ :sup:`2` of the jet's centred, energy-weighted
position tensor I. With A = E XX - X\ :sup:`2`, B = E YY - Y\ :sup:`2` and
C = E XY - X Y, which are E\ :sup:`2` times the tensor's terms, the unit computes
exactly:

1. A' = max(A, 0) and B' = max(B, 0).
2. k is the smallest shift for which A' >> k and B' >> k are below 2\ :sup:`16`
   and C >> k (arithmetic) lies in -2\ :sup:`16` to 2\ :sup:`16` - 1. Then
   a = A' >> k, b = B' >> k, c = C >> k.
3. num = 4 (ab - c\ :sup:`2`) and den = (a + b)\ :sup:`2`.
4. ``planar_flow`` = 0 if den or num is at most 0, else min(255, floor(255 num / den)).

A, B and C do not depend on the reference point, so the choice of the axis as
origin changes no result. Second moments that were rounded in the record can
make A or B slightly negative, which step 1 absorbs. The model's tests compare
the result with planar flow computed in floating point from unrounded towers.

Configuration and event parity
------------------------------

Settings take effect at an event's first word and stay with the event (see
:doc:`interface`). Each sector samples ``cfg_seed_class`` and
``cfg_grow_class`` with the event's first word into the event's parity slot.

Clocks and modes
----------------

``axi_clk`` is ``clk`` divided by two outside the unit. The two are timed as
related clocks, and every crossing between them is a synchronous path of one
core period, so no synchronizer is needed on the register bus. The crossings
are timed with 50 ps of skew between the two clock pins, either way, on top of
the clocks' own uncertainty (:doc:`integration`, "Clocks"). The modes are
``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at
10 ns).

RTL freeze and outline
----------------------

The RTL stands at commit 9074a45. An RTL change needs a reason from a
report, a review or a failing test, and the run record that asks for it names
that reason. Tests, constraints and layout scripts may still change.

The top's outline is 487.08 um by 241.92 um (2.01 to 1): two rows of four
partitions of 112.32 um by 89.64 um either side of a 60.48 um spine
(:doc:`floorplan`). It holds the partition's locked goal of 10,070 um2 and the
top's of 148,143 um2, the area of the first signed-off outline (544.32 um by
272.16 um), and the project's own goal of 120,000 um2.

Size
----

The requirements plan about 27,000 cells for the partition and about 20,000
for the top, about 236,000 placed cells in all, and the sign-off's size check
allows 1.5 times each level's plan in its synthesized netlist. The partition
meets its plan: synthesis gives 18,921 cells and the layout places 22,890. The
top misses its plan: synthesis gives 51,497 cells, over the 30,000 that the
check allows, and the layout places 70,437. The top's size check therefore
fails. It stands in ``signoff/pending``, and while it stands the top's
sign-off verdict is SIGNOFF OPEN, not PASS. The jet path alone holds about
27,000 cells, after the exact second moments, the centroid division and the
planar-flow arithmetic that the review cases added, and no function is cut or
padded to meet the plan. With ``N_JETS`` at 6, the lowest value of its range,
the layouts place 253,557 cells, taps, SRAMs and the partition instances
aside (``make cell-kinds`` on the layouts of commit 9074a45).

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - Synthesized logic
     - 14,899
     - 37,023
   * - Scan flops
     - 3,874
     - 13,567
   * - Clock gates
     - 6
     - 23
   * - Clock tree
     - 209
     - 614
   * - Port buffers
     - 2
     - 63
   * - Design repair buffers
     - 4
     - 2,536
   * - Setup buffers and remapping
     - 2,378
     - 12,193
   * - Hold buffers
     - 1,511
     - 4,410
   * - Placed cells
     - 22,890
     - 70,437
   * - Planned
     - 27,000
     - 20,000

``N_JETS`` moves about 700 cells a jet, so a value above 6 only adds to the
total.
