jsu_top, first synthesis
========================

The first complete RTL of the top was synthesized at the slow corner with the
eight partitions as black boxes. Nothing was placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (partitions aside)
     - 50,960, of which 12,498 are flops
   * - Cell area
     - 7,565 um2
   * - SLVT share of cells
     - 14.1%
   * - Setup by the synthesis estimate
     - missed by 16 ps

The latest path of the estimate runs from ``u_sector_0/scan_out[3]`` to the
port ``scan_out[0]``. The partition was then a black box, whose outputs the
estimate takes to come late, so this path is no real one.

The cell count is over the specification's planned 40,000, which is within the
1.5 times that a synthesized netlist may hold. Buffers and ties are counted
here, so the figure of sign-off will be lower.

With timing views of the placed partition (``make views``, ideal clocks), the
early sign-off run on this netlist passed its constraints, exceptions and
budgets in both modes (``SIGNOFF PARTIAL``, 27,574 timed endpoints).
Without the views, 1,336 endpoints behind the partitions' outputs were
unconstrained.
