jsu_top, layout of the repaired RTL
===================================

This is the top laid out by ``make final-top`` at commit 9074a45, whose RTL
repairs four defects of release 1.1 that legal input showed at the top's
ports, and whose functional constraints time every ``clk`` and ``axi_clk``
crossing with 50 ps of pin skew either way. The floorplan, power grid, bumps,
pin orders and settings are those of release 1.1 (``runs/jsu_top_route_2.rst``),
and the partition under it is byte for byte that of release 1.1, because its
RTL did not change.

Cause and fix
-------------

Each defect was seen at the ports and each repair has a check in the top's
unit test (``tests/unit/top``) that fails on the RTL of release 1.1 (233
errors in all) and passes on 9074a45:

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
   * - A write that becomes valid at the edge that accepts a read is
       handshaken, then neither performed nor answered.
     - ``write_ready`` in ``jsu_axi_slave`` was set from ``state == IDLE`` at
       the edge whose read accept left IDLE.
     - No write ready at the edge of a read accept.
   * - A core reset between a first word and its admission takes the waiting
       commit, and the next event runs on reset values.
     - The take read the input register, which the core reset does not clear
       at once, and cleared the commit flag, which only the AXI reset clears.
     - The take is gated by the core reset.
   * - An AXI reset at the admission of a first word with a commit waiting puts
       CLASS and NOISE_THRESHOLD of the staged set in use with JET_THRESHOLD and
       JET_RADIUS at reset values.
     - The jet seed registers take their half of the snapshot one edge later,
       but their staged registers were cleared at the same edge as the tower
       distribution's.
     - Their configuration reset comes one edge late, as their bus and take do.
   * - A core reset low at fewer than two ``clk`` edges during a fill leaves a
       link ended with a stale count, so later events lose records.
     - The partitions were reset at the fourth and fifth edges after ``rst_n``
       fell, and the collector left reset at the third.
     - The two stages of ``sector_rst_n`` clear at once with ``core_rst_n``,
       so the partitions are reset from the second edge, inside the
       collector's reset.

The two reset stages are now asynchronous-reset flops, which have no scan
twin, so 44,559 flops are on chains (44,567 in release 1.1), and the jet seed
registers gained one scan flop. The release of every reset is unchanged:
transfers at R+2 and A+2, the partitions out of reset at R+4.

.. image:: jsu_top_route_3.png
   :width: 600

.. image:: jsu_top_route_3_congestion.png
   :width: 600

Figures
-------

Slacks are the flow's, at SS for setup and FF for hold, with propagated
clocks after the tree. The whole sign-off run of this layout is
:doc:`jsu_top_signoff_10`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``jsu_top_route_2``)
     - 9074a45
   * - Synthesized cells (synthesis' own count)
     - 51,404 (sign-off's count)
     - 51,497
   * - Setup WNS at placement (ps)
     - +35.6
     - +16.4
   * - Setup WNS after global route and repair (ps)
     - +18.0
     - +18.7
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations, pins without access
     - 0, 0
     - 0, 0
   * - Setup WNS, final layout (ps)
     - +7.0
     - +16.3
   * - Hold WNS at FF, final layout (ps)
     - +12.1
     - +11.3
   * - ``clk`` latency at SS over every register, extracted (ps)
     - 419.5 to 452.1 (32.5 of skew)
     - 436.1 to 454.3 (18.2 of skew)
   * - ``axi_clk`` latency at SS, extracted (ps)
     - see ``runs/jsu_top_signoff_9.rst``
     - 444.9 to 451.0
   * - Setup buffers and remapping, hold buffers
     - 12,615 and 4,620
     - 12,193 and 4,410
   * - Placed cells, taps aside (``make cell-kinds``)
     - 70,729
     - 70,437

The flow's last lines::

  route: every pin has an access point
  route: 0 violations, 0 antenna violations
  finish: on extracted wires, clk SS latency 436.1 to 454.3 ps, skew 18.2 ps, mean 445.2 ps
  finish: on extracted wires, axi_clk SS latency 444.9 to 451.0 ps, skew 6.0 ps, mean 448.9 ps
  finish: setup wns 16.3 ps, tns 0.0 ps at SS
  finish: hold wns 11.3 ps, tns 0.0 ps at FF
  finish: 70429 cells, 3652 SLVT (5.2%)

The ``clk`` skew over every register is back near release 1.0's 21.3 ps.
The netlist differs from release 1.1's in a few tens of cells, so the
placement and tree differ throughout, and the cause of release 1.1's 32.5 ps
was not traced.

Clock crossings
---------------

Flat timing of this layout (``make flat-timing``) times the crossings a second
time at the clocks' own uncertainty, without the 50 ps of pin skew, and gives
the skew of ``axi_clk`` against ``clk`` at the pins that they tolerate::

  clk      axi_clk  setup    +202.6 ps at u_axi_slave.rdata[31]$_SDFFE_PP0P_/SI
  clk      axi_clk  hold     +208.0 ps at u_axi_slave.rdata[15]$_SDFFE_PP0P_/D
  axi_clk  clk      setup    +121.1 ps at u_reg_bridge.bus_wdata[13]$_DFF_P_/D
  axi_clk  clk      hold     +188.9 ps at u_reg_bridge.bus_wdata[14]$_DFF_P_/D
  axi_clk may lag clk by 121.1 ps and lead it by 188.9 ps at the pins      (SS)
  axi_clk may lag clk by 93.5 ps and lead it by 83.3 ps at the pins        (FF)

Both are above the 50 ps that the constraints and the hand-off views carry.

Not checked here
----------------

The flow's slacks are not sign-off's; :doc:`jsu_top_signoff_10` times the
same layout and gives its DRC draws, which judged 449 of its 1,225 windows.
