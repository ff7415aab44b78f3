Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
was worked later on the plan as it then stood. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Testbench runs are named by their plusargs (``test=NAME``, see
``tb/README.rst``), model tests by their unittest name, and layout runs by
their record in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Towers at global phi 7 and 8, both of seed class, were reported by sectors 0 and 1 alike, so the jet got twice the energy and a leading fraction of 0.5. The same held at the phi 63/0 wrap.
     - high
     - Moments sum owned towers only. Halo towers give connectivity and start fills. A cluster with no owned energy writes no record.
     - ``test=boundary``, model test ``test_every_sector_boundary``
   * - R2
     - Collection closed at cycle 532 with one record a cycle, so records at the end of a truncated fill were lost with their flags. One 340-tower cluster and 31 single towers per sector lost most of 264 late records.
     - high
     - End-of-event status travels on sideband pins sampled in parallel. Collection closes at 536. Late records are flushed, counted and flagged. Absorbing the worst burst would need about 17,000 cells of parallel association lanes, so the drop stays a specified, flagged and counted limit.
     - ``test=limits`` (truncation and burst cases), ``FIGURE dropped_records`` in ``test=workload``
   * - R3
     - A 100 ET jet over eta 30 to 33 and phi 6 to 9 gave 25 in each of four regions: no axis at threshold 30, four 25 ET jets at threshold 20.
     - high
     - An axis is a local maximum of its eight neighbours with its 3x3-region sum at or above the threshold. ``JET_RADIUS`` defaults to 64.
     - ``test=physics``, model test ``test_region_corner_jet``
   * - R4
     - A grow class written during event N took effect at N+1's first word while N still filled. Multi-register thresholds could tear across a first word.
     - high
     - Every per-event state is kept per event parity. A commit register makes staged settings take effect together at the next admitted first word.
     - ``test=config``
   * - R5
     - A one-tower cluster in ring 0 reached association before its event's axes were valid and went to the previous event's axes.
     - medium
     - The collector holds each link's records until the event's axes are valid.
     - ``test=physics`` (first cluster in ring 0), collector assertion
   * - R6
     - With seed class 2, an isolated class-3 tower with class-1 shoulders made no cluster when a seed had to equal the seed class.
     - medium
     - A seed is a tower whose class is at least the seed class.
     - ``test=physics``, model test ``test_class3_core_with_class1_shoulders``
   * - R7
     - A two-event cluster table needed 66 rows with end-of-event rows, more than the 64-row macro.
     - medium
     - End-of-event status is held in flops and sent on sideband pins, so the table holds 2 x 32 records.
     - ``test=backpressure`` (two full events under ``jet_ready`` low)
   * - R8
     - Seven exact sums of a solid block need about 161 bits, over the 160-bit link.
     - medium
     - First-order sums are exact and the second moments share an exponent (see C2).
     - model test ``test_largest_cluster_fits_record``, ``test=physics`` (saturating block)
   * - R9
     - The cell budget counted logic only. Taps, hold buffers and repair would raise the total to about 270,000.
     - medium
     - Logic budgets of 23,500 a partition and 17,000 at the top, with physical cells in the size table. ``N_JETS`` is set after the first synthesis.
     - ``runs/jsu_top_synth_1.rst``, ``runs/jsu_sector_place_1.rst``
   * - R10
     - The two clocks entered at opposite edges, leaving about 430 ps of a 1039.6 ps crossing.
     - medium
     - Both clock pins enter side by side at the centre channel. The AXI tree gets delay cells at its root until it reaches the core latency at the register bridge.
     - ``runs/jsu_top_route_1.rst`` (AXI registers within 8 ps of the bridge at SS and FF after routing) and ``runs/jsu_top_signoff_1.rst`` (crossings met at SS and FF)
   * - R11
     - The spine was 48 um high for about 1,600 horizontal wires, and a 240-bit threshold bus crossed the die.
     - medium
     - Spine at least 60 um. Configuration registers sit beside their users on a narrow register bus.
     - top congestion maps in ``runs/jsu_top_place_1.rst``, ``runs/jsu_top_place_3.rst`` and ``runs/jsu_top_route_1.rst``
   * - R12
     - Six register files with 33.6 um pin edges cannot all face the fill engine along one edge of about 110 um.
     - medium
     - Two columns of three along the west and east edges, pins facing inward.
     - ``runs/jsu_sector_place_2.rst`` and ``runs/jsu_sector_route_2.rst`` (frontier-to-visited loop and layout picture)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Twenty one-tower clusters in each sector end their fills by about cycle 160 while the collector has taken about 35 of 160 records. Closing when all ends are seen discards the rest with over 360 cycles left.
     - high
     - ``cluster_end`` is sent when the fill ends. Collection closes early only when the axes are valid and every sector's records counted in its status have arrived, otherwise at 536.
     - ``test=isolated`` (``RECORDS_DROPPED`` stays 0, all 160 records used)
   * - C2
     - Rounding second moments to a fixed point dropped about eight bits. Three towers of ET 60 gave a planar flow of 0 instead of 0.75.
     - high
     - The three second moments share an exponent chosen per record, so a cluster whose moments fit in 12 bits is exact. Planar flow is checked against floating point from unrounded towers.
     - model tests ``test_small_cluster_planar_flow`` and ``test_random_planar_flow``, ``test=physics``
   * - C3
     - Four towers at global phi 6 to 9 form one cluster split over sectors 0 and 1. The largest record holds half the energy, so the leading fraction came out 0.5.
     - high
     - Each record also carries ``e_halo``, and the leading fraction uses the largest ``e + e_halo``. A cluster beyond the halo counts only its part inside the window.
     - ``test=boundary``, model test ``test_lead_fraction_across_sectors_0_and_1``
   * - C4
     - The record position used for association was undefined. From a weak seed at eta 19 the core at eta 28 was out of radius and lost.
     - medium
     - Records are associated by their energy centroid, rounded to whole towers, against the region's centre tower. The division is pipelined in the association stage.
     - ``test=physics``, model test ``test_weak_seed_associates_by_centroid``
   * - C5
     - With ``jet_ready`` low for 600 cycles, no rule said which event survived, and jets could be corrupted or lost without a sign.
     - medium
     - The output holds one finished event. A later event that finishes while it is still held is dropped whole, counted, and flagged in the next event sent.
     - ``test=backpressure``
   * - C6
     - A seed at global phi 4 with grow towers at phi 5 to 9 left phi 8 and 9 counted by no sector, against the claim that every tower is counted exactly once.
     - medium
     - The claim is replaced by the rule that a tower counts only when it connects to a seed inside its owner's window. The model finds clusters window by window.
     - ``test=boundary``, model test ``test_towers_beyond_halo_are_lost``

Changes found in layout
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The cluster table turned R90 to face the partition's pin edge had no pin access, because its LEF covers the whole macro with an M4 obstruction, so detailed routing could not start.
     - high
     - The table stands upright at the north edge's centre with its pins facing east, towards its link logic.
     - ``runs/jsu_sector_route_1.rst``, ``runs/jsu_sector_route_2.rst``
   * - L2
     - A placement region around the fill engine shut other cells out and piled the engine's own unnamed logic along its edges, so global routing overflowed.
     - medium
     - The region is removed. The engine's centre then lay up to 55.0 um from the east queue bank in release 1.0. In release 1.1 it lies 24 um from both queue banks and 59 um from the two tower-map banks on the west edge. The reach is a guide that ``make check`` prints, and the loop's slack is the requirement.
     - ``runs/jsu_sector_route_2.rst``, ``scripts/check_floorplan.py``
   * - L3
     - Each partition is about 105 um high, because its register-file columns stand 100.8 um, so two rows and the 60 um spine make a die of 1.53:1 rather than about 2:1 at 52% utilization.
     - medium
     - Release 1.0 widened the core east of the partition rows to twice the die's height. Release 1.1 lays the partition out at 112.32 um by 89.64 um, so that its two rows give 2:1 themselves (see "Release 1.1 outline").
     - ``runs/jsu_top_place_3.rst``, ``runs/jsu_top_signoff_5.rst``, ``runs/jsu_top_route_2.rst``
   * - L4
     - On the release 1.1 partition the pair's west half had its pin edge at 42.768 um, a multiple of the 0.144 um common pitch of the M3 and M5 tracks, and the east half's edge 0.016 um past one. The detailed route left 1,741 violations at those two pin edges and none at the west column's.
     - high
     - Every bank's pin edge stands where the router reached every pin: 0.080 um past a multiple of 0.144 um for pins facing east, 0.136 um for pins facing west. The pair's halves stand 0.072 um apart.
     - ``runs/jsu_sector_route_3.rst``, ``runs/jsu_sector_route_4.rst``
   * - L5
     - The frontier-queue bank in the pair's east half had one of its two VDD straps on M5 running off the end of its M4 supply bars, so only 34 of 122 cuts were made there. Its drop was 0.896% of the 0.8% limit, against 0.55% at the other banks.
     - medium
     - The pair moves east in steps of 0.144 um until each half lies under two whole pairs of straps (``straps_over`` in ``flow/jsu_sector/floorplan.tcl``).
     - ``runs/jsu_sector_route_4.rst``, ``runs/jsu_sector_signoff_8.rst``
   * - L6
     - The chessboard of bumps of release 1.0, laid over the release 1.1 die, put the nearest pads at four different offsets from the four columns' centre lines, where the drop analysis feeds each partition's current in. The top's VDD drop was 1.245% of the 1.2% limit at ``u_sector_3``, and the partitions' worst drops spread over 0.26 points.
     - high
     - Each partition column gets a field of five pad columns 20 um apart, centred on its centre line, with twelve rows 20 um apart (``scripts/bumps.py``, ``doc/floorplan.rst``, "Power grid"). The field is derived from the placed partitions, so it follows any column pitch.
     - Sign-off ``ir`` of the top: 1.07% on VDD and 0.91% on VSS (``runs/jsu_top_signoff_9.rst``)

Release 1.1 outline
-------------------

The outline of release 1.1 (a partition of 112.32 um by 89.64 um, three bank
columns of two, and a top of about 487 um by 242 um) was reviewed before its
first layout, against the requirements and the kit's SRAM and technology
views.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Release 1.0 held 52% starting utilization with 345 um of exposed macro edge. In a core of 110.16 um by 87.48 um, three columns of two and the table expose 374 um to 508 um where every column faces the engine, which gives 52.6% to 55.2% at a 2 um halo.
     - medium
     - The core is derived from the arrangement's own exposed edge and halo, and any shortfall would come out of the 1.08 um margins, never out of a larger outline. The chosen arrangement exposes 306.7 um, needs 324.3 rows for 52% and gets the full 324, so the margins stay at four rows.
     - ``make check``: 51.8% over the rows; ``doc/floorplan.rst`` ("Core size"); loop +92.6 ps at SS in ``runs/jsu_sector_route_4.rst``
   * - D2
     - The new outline moves every pin of the top: the west band, the pass-through channel and the east pins with the east edge.
     - medium
     - The pin orders of all three neighbours and of clock and reset control are written again from the routed layout, and the integration notes list each moved position and the new partition abstract.
     - ``handoff/pins/*.csv``, written by ``make handoff`` from the 1.1 layout; ``doc/integration.rst`` ("Changes from release 1.0"). The ``rebuilt`` check of the top's whole sign-off run held the five pin orders and the views equal to the built ones (``runs/jsu_top_signoff_9.rst``, ``runs/release_1_1.rst``).
   * - D3
     - The spine's derivation (about 1,600 crossing wires at 26 tracks per um) needs 61.5 um, but the plan keeps 60.48 um.
     - low
     - The floorplan counts 1,463 crossings in the netlist, which need 56.3 um, and the spine stays 60.48 um, as release 1.0 routed the same crossings.
     - No overflow in the top's global route, congestion map in ``runs/jsu_top_route_2.rst``
   * - D4
     - A 5.4 um strap pitch is 112.5 M5 pitches, so no column pitch in the 11.68 um to 12 um channel range lies on both grids, and columns 1 and 3 see the spine's M5 straps 0.024 um from where columns 0 and 2 do.
     - low
     - The columns stand on pitches of 124.176 um and 124.224 um in turn. The partition's pin order keeps every pin at least 0.17 um clear of the straps at both offsets.
     - Router: 0 violations and every pin with an access point at all eight placements (``runs/jsu_top_route_2.rst``). Sign-off ``routing`` and ``drc`` of the 1.1 top pass; three DRC draws judged 399 of 1,225 windows, all clean (``runs/jsu_top_signoff_9.rst``).
   * - D5
     - A partition of 112.338 um by 89.64 um (10,069.98 um2) would meet the bound of 10,070 um2 yet exceed release 1.0's 10,069.53 um2.
     - low
     - No failure, since the locked goal is at most 10,070 um2. The partition is fixed at 112.32 um by 89.64 um (10,068.4 um2).
     - Sign-off ``goals`` of the partition (``runs/jsu_sector_signoff_8.rst``) and of the top's die area (``runs/jsu_top_route_2.rst``)
