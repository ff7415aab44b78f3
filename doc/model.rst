Reference model
===============

``model/jsu_model.py`` computes, for one event, the noise classes, the
clusters and cluster records of every sector, the jet axes, the association
and the ``N_JETS`` jet records that the unit sends. It is written from
:doc:`specification` and :doc:`interface` alone, uses integer arithmetic and
needs nothing beyond the Python 3.11 standard library. For an event in which
the unit raises no truncated, limit or incomplete flag, its jet records are
bit exact, apart from ``lost``, which the model always leaves at 0.

Functions
---------

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``classify(et, thresholds)``
     - Noise class 0 to 3 of one tower against the three thresholds of its group.
   * - ``sector_window(grid, k, noise_thresholds)``
     - Sector *k*'s window, 64 rows of 12 towers, with the class in bits 15:14.
   * - ``cluster_towers(window, seed_class, grow_class)``
     - The clusters in seed order, each a list of (eta, column) with the seed first. Clusters with no owned tower are included.
   * - ``sector_records(window, seed_class, grow_class)``
     - The 160-bit records in seed order with no limit applied, and a status with ``count``, ``limit``, ``clusters`` and ``towers``.
   * - ``jet_axes(grid, noise_thresholds, jet_threshold, n_jets)``
     - The jets' axis regions as (eta index, phi index), in jet order.
   * - ``event_jets(grid, config, n_jets)``
     - The jet records, all records as (sector, record), ``total_e``, ``exact``, ``limit``, the sector statuses, the axes and the number of unassociated records.
   * - ``pack_record``, ``unpack_record``, ``pack_jet``, ``unpack_jet``
     - Conversion between field dictionaries and record words. Packing raises ``ValueError`` for a value that does not fit its field.

``grid`` is 64 rows (eta) of 64 towers (global phi), in the format of the
tower words. ``config`` is a dictionary with ``seed_class``, ``grow_class``,
``jet_threshold``, ``jet_radius`` and ``noise_thresholds`` (8 groups of 3
values), where ``DEFAULT_CONFIG`` holds the reset values.

``limit`` follows the specification: a sector sets it when it has written 32
records and a seed is left, even if that seed's cluster has no owned tower and
so would write no record. The jets are built from the first 32 records of
each sector in seed order, which is what the limit leaves.

``exact`` is a conservative prediction that the unit raises no flag. It holds
when no sector has more than 24 records or more than 200 towers in its
clusters, counting clusters that write no record, because the fill pops each
of their towers as well.

Running the tests
-----------------

Run the tests from the repository root. They take under a minute and print each
test's figures as they go.

.. code-block:: sh

   python3 -m unittest discover -s model

They cover the record widths with blocks of ET 1023 (whole window, owned
columns, 12 by 32, and a seed in the far corner), the cases of the
specification at sector boundaries and the phi wrap, the weak-seed centroid,
the towers beyond the halo, a jet on a region corner, the record limit and the
``exact`` bound.

Planar flow against floating point
----------------------------------

``test_random_planar_flow`` builds 500 small jets (2 to 12 towers) and 500
large ones (20 to 180 towers, across sector boundaries) with random ET from
8 to 1023. It compares ``planar_flow`` with 255 times the planar flow computed
in floating point from the unrounded towers. The measured difference, model
minus floating point, is -2.48 to +0.40 LSB for small jets and -1.93 to +0.40
LSB for large ones. The test allows 3 LSB. The three-tower case of ET 60 gives
191 in both.

Limits of the model
-------------------

The model does not have:

* the fill order, so it cannot tell which towers a truncated fill leaves out,
  and it never predicts the truncation at 384 pops,
* timing, so it has no collection deadline, no ``incomplete`` flag and no
  dropped records,
* the output, so it never drops an event or sets ``lost``,
* event admission, the registers and the record parity, which is 0 unless it
  is passed in.

For a flagged event the specification only guarantees the invariants that
the model's source lists above ``jet_fields``. The test cases built from the
model are described in ``tests/cases/README.rst``.
