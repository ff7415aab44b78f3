Jet path
========

``jsu_jet_path`` turns the cluster records that the collector passes on into
``N_JETS`` jet records an event. Each record is divided down to its energy
centroid, given to the nearest jet axis in range and added to that jet's sums.
When the collector closes the event, a finalize pipeline reads the sums of
one jet every two cycles, computes the energy, EM fraction, leading fraction
and planar flow, and writes them into a one-event output buffer, from which
the records leave on the jet link.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``jsu_jet_path``
     - Wrapper that the top instantiates.
   * - ``jsu_jet_assoc``
     - Input register, centroid division, association, record terms and the jet sums with their read port.
   * - ``jsu_jet_final``
     - Finalize sequencer, tensor terms, normalization, planar flow and the fraction divisions.
   * - ``jsu_jet_out``
     - Output buffer, keep-or-drop decision and the jet link register.
   * - ``jsu_divider``
     - Pipelined restoring divider, used for the centroids and all three fractions.

The arithmetic is that of the specification, bit for bit, for every record
that meets the record invariants: ``e`` > 0, ``em`` at most 15 ``e``, and
``sx``, ``sy`` within 63 ``e`` and 9 ``e`` of zero, which any cluster of a
64-ring, 12-column window gives. For other records the results are not
defined.

Record path
-----------

A record sampled at edge *t* is in its jet's sums after edge *t* + 7. One
record can enter every cycle, and nothing in the path ever waits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - R
     - *t*
     - Input register.
   * - D1
     - *t* + 1
     - Eta numerator and quotient bit 6, seed phi *p*, ``e + e_halo``.
   * - D2
     - *t* + 2
     - Eta bits 5 and 4, phi numerator and quotient bit 4.
   * - D3
     - *t* + 3
     - Eta bits 3 and 2, phi bits 3 and 2, *u* ``e`` and *v* ``e``.
   * - D4
     - *t* + 4
     - Last quotient bits, first moments.
   * - A1
     - *t* + 5
     - Distance to every axis, nearer axis of each pair, products of the second moments.
   * - A2
     - *t* + 6
     - Nearest axis, second moments.
   * - ACC
     - *t* + 7
     - Read the jet's sums, add the record in the jet's frame, write back.

The centroid offset floor((2 ``sx`` + ``e``) / 2 ``e``) equals
floor((``sx`` + floor(``e``/2)) / ``e``). The divider adds 64 ``e`` to the
numerator, so that it is positive, and takes 7 quotient bits; phi adds 16 ``e``
and takes 5. Each divider stage does at most two restoring steps, and the
first stage, which also forms the numerator, does one. The distance is formed as (``seed_eta`` - 64 - *ae*) + quotient,
which is the centroid minus the axis without a separate centroid adder.

The axes and the radius, with values under 64 raised to 64, are captured at
every ``rec_valid`` and at ``event_close``. The truncated and incomplete flags
are captured at ``event_close``.

Frame of the sums
-----------------

The sums are taken about eta 32 and phi 32 instead of the axis, so that the
products of a record do not depend on which jet it joins. With
*u* = ``seed_eta`` - 32 and *v* = *p* - 32, a record contributes

* x = ``sx`` + *u* ``e``, xx = Sxx + *u* (2 ``sx`` + *u* ``e``),
* y = ``sy`` + *v* ``e``, yy = Syy + *v* (2 ``sy`` + *v* ``e``),
* xy = Sxy + *v* x + *u* ``sy``.

Phi wraps, so the jet's frame places the seed at *v* + 64 *m*, where *m* is
+1 if *p* - *ap* < -32, -1 if *p* - *ap* > 31 and 0 otherwise. Stage ACC adds
64 *m* ``e`` to y, 128 *m* y + 4096 *m*\ :sup:`2` ``e`` to yy and 64 *m* x
to xy as it sums the record. Each jet's frame differs from the
specification's by a whole translation (*ae* - 32 in eta, *ap* - 32 in phi),
and A, B and C are exactly invariant under a translation, so the planar flow
is the same bit for bit.

Widths
------

The widths hold the largest sum of a legal event, 64 by 64 towers of ET 1023,
with sign where the value can be negative. The record terms are computed
modulo their width, which is exact because each final value fits.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Bound
   * - record x
     - 25, signed
     - 32 ``e``
   * - record y
     - 26, signed
     - 41 ``e``
   * - record xx
     - 31, signed
     - 1024 ``e``
   * - record yy
     - 32, signed
     - 1681 ``e``
   * - record xy
     - 31, signed
     - 1312 ``e``
   * - E
     - 22
     - 4,190,208
   * - EM
     - 26
     - 15 E
   * - L
     - 20
     - 785,664
   * - X, Y
     - 28 and 30, signed
     - 32 E and 69 E
   * - XX, YY, XY
     - 33, 36 and 35, signed
     - 1024 E, 4761 E and 2208 E
   * - A, B, C
     - 58, signed
     - below 2\ :sup:`57` in magnitude
   * - a, b and c
     - 16, 16 and 17 signed
     - the specification's step 2
   * - ab - c\ :sup:`2` and (a + b)\ :sup:`2`
     - 34 signed and 34
     -
   * - planar flow numerator 1020 (ab - c\ :sup:`2`)
     - 42
     - at most 255 (a + b)\ :sup:`2`

A record's towers lie at most 41 columns from phi 32 (32 to the seed and 9
beyond), and in a jet's frame at most 69 (60 to the seed).

Finalize
--------

The finalize reads one jet in two cycles. Phase 0 presents E, XX, X and XY to
the product units, phase 1 presents E, YY, Y and -X with Y. Each product is
registered as partial products of about half its width: E times the upper
and lower 18 bits of the second moment, the cross factor times the upper and
lower 18 bits of XY or Y, and the square of X or Y as h\ :sup:`2`, h l and
l\ :sup:`2` of its upper 15 and lower 15 bits. The next cycle adds the
partial products up together with the difference, or with the sum of the two
phases. This gives

* phase 0: A = E XX - X\ :sup:`2` and E XY,
* phase 1: B = E YY - Y\ :sup:`2` and C = E XY - X Y.

The normalization ORs A', B' and the one's complement magnitude of C, so that a
single leading-one position gives the shift k of the specification's step 2.
4 (ab - c\ :sup:`2`) never exceeds (a + b)\ :sup:`2`, because their difference is
(a - b)\ :sup:`2` + 4c\ :sup:`2`, so the quotient floor(1020 (ab - c\ :sup:`2`) /
(a + b)\ :sup:`2`) fits 8 bits and needs no clamp. A numerator of 0 or less,
which includes a + b = 0, gives 0. The products ab, c\ :sup:`2`,
a\ :sup:`2` and b\ :sup:`2` are registered as two partial products each,
split at bit 8 of one factor. The next cycle forms the numerator from ab and
c\ :sup:`2`, and the square of the sum as a\ :sup:`2` + b\ :sup:`2` + 2ab,
so that no adder stands ahead of a product. A positive ab - c\ :sup:`2` is
below 2\ :sup:`32`, so the numerator is formed modulo 2\ :sup:`42` and is
exact wherever it is used.

The EM fraction uses floor(floor(255 EM / 16) / E), which equals
floor(255 EM / 16 E), so both fractions divide by E on one divider: the EM
fraction in phase 0, the leading fraction in phase 1. The numerators are
scaled by 255 in the cycle after the read. The lead energy is capped at E
after the scaling, as the smaller of 255 L and 255 E, so that the compare
runs beside the scaling. E = 0 gives 0 for both.

A jet without an axis has no records, so its sums read as zero and all its
fields come out 0. Its axis fields are forced to 0.

Timing
------

Let *C* be the edge that samples ``event_close``. All edges below are for
``jet_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - *C* + 6
     - The event's sums are complete.
   * - *C* + 7
     - The event is kept or dropped. ``events_lost_pulse`` is high after this edge if it is dropped.
   * - *C* + 8 + 2 *j*, *C* + 9 + 2 *j*
     - The finalize takes jet *j*'s sums, and releases them at the second edge.
   * - *C* + 21 + 2 *j*
     - Jet *j*'s record is first offered on the jet link.
   * - *C* + 19 + 2 ``N_JETS``
     - The last record is offered: 43 cycles for 12 jets, within the 44 allowed.

The finalize reads the sums and the captured axes up to edge *C* + 7 + 2
``N_JETS``. A record or a close of the next event sampled by then would
disturb them, so the path needs the next event's first ``rec_valid`` and its
``event_close`` at least 2 ``N_JETS`` + 8 cycles after *C* (32 for 12 jets).
The top gives at least 32 for the first record, and the assertions below flag
a close that comes too early. ``unassociated_pulse`` is high for one cycle
after edge *t* + 6 for each unassociated record sampled at *t*.

Output rule
-----------

The output buffer holds one event's records. An event is finished when its
sums are complete, and the decision is taken at edge *C* + 7:

* If no record of the previous kept event is left to send, or its last record
  is taken at this edge, the event is kept. Its records are written into the
  buffer as they are computed and leave in index order, each as soon as its
  planar flow is written.
* Otherwise the event is dropped whole and ``events_lost_pulse`` is high for
  one cycle. The next event that is kept has ``lost`` set in all its records.

Flags 57 to 60 are the same in every record of an event. ``jet_data`` and
``jet_last`` come straight from registers and hold while ``jet_valid`` is high
and ``jet_ready`` low. ``jet_valid`` falls at the first ``clk`` edge of a core
reset.

Assertions
----------

Two assertions check the timing that the path relies on: no record is summed
while the finalize reads the sums, and neither a record nor a close arrives
while the finalize reads the captured axes.

Unit test
---------

The unit test drives ``jsu_jet_path`` with records built by the model's
``cluster_fields`` and compares every jet record with the model's
``associate`` and ``jet_fields``. Run it from the repository root:

.. code-block:: sh

   tests/unit/jet_path/run.sh both 1

The second argument is the seed. For 6 and 12 jets it runs three cases in the
simulator and in Verilator:

* ``directed``: the three-tower cluster of ET 60 (planar flow 191), a cluster
  split over sectors 0 and 1 (leading fraction 255), whole windows of ET 1023
  in one jet with the axis at phi region 3 and at the wrap, wide blocks at
  the phi wrap, then random events;
* ``random_ready``: random events with ``jet_ready`` high 70% of cycles;
* ``stall``: ``jet_ready`` held low over the finish of two events, which are
  dropped, and over random spans.

The random events have 0 to 12 axes, radii from 0 to 4095, flags, bursts of
back-to-back records and blobs of 1 to 60 towers. The check replays the
output rule from the logged transfers, compares the drops, the ``lost`` flags,
the ``events_lost_pulse`` edges and the count of ``unassociated_pulse``, and
checks the latency of every event whose close was followed by 44 cycles of
``jet_ready`` high.
