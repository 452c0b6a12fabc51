Integration
===========

``modena_rm`` is delivered as one hard block, a strip of 5290 x 1322 um
whose long edges abut the transmit path on the north and the host bridge on
the south. The receive streams from the two MACs enter on the west edge and
the host read interface leaves on the east edge. The block routes its
signals on Metal1 to Metal5 and its supply on TopMetal1. TopMetal2 is left
to the chip.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and the chip needs no
phase relation between them. Their periods are given under Clocks and modes
in :doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Requirement at the boundary
   * - ``net_clk``
     - the clock of both MAC receive interfaces, which launch ``rx*_t*``
       and capture ``rx*_tready`` on it
   * - ``core_clk``
     - the clock of the host read interface and of ``time_us``, which the
       chip must launch from registers on ``core_clk``, because the block
       samples it without a synchronizer
   * - ``host_clk``
     - the clock of the register port
   * - ``net_rst_n``, ``core_rst_n``, ``host_rst_n``
     - asynchronous, active low, each may be asserted alone at any time and
       released without synchronization by the chip

A reset must stay low for at least the minimum length given under Resets in
:doc:`interface`, and all three clocks must run while any reset is held. In
functional operation ``scan_en`` and ``scan_mode`` are tied low. In scan shift
the tester sets both high, drives every clock at the shift period and controls
the resets directly, since the reset synchronizers pass them through.

Port timing
-----------

Every budget counts from the mean clock arrival at the port registers of the
block. The chip must therefore clock its registers on these interfaces with
the insertion delay of the block, which the Liberty model gives. Minimum
input and output delays are 0 ns. Every input is driven by sg13g2_buf_2 and
every output carries 20 fF, because the neighbours abut the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``rxa_*``, ``rxb_*``
     - ``net_clk``
     - 3.6
     - 3.6
   * - ``rd_req_*``, ``rd_rsp_*``
     - ``core_clk``
     - 3.6
     - 4.0
   * - ``time_us[31:0]``
     - ``core_clk``
     - 3.6
     -
   * - ``reg_*``
     - ``host_clk``
     - 10
     - 10

The scan ports are timed on the clock of their chain (listed under Scan in
:doc:`specification`) in both modes, with 3.6 ns of input and output delay.
The reset ports are asynchronous inputs.

Pins and abutment
-----------------

The pin positions are listed under Pins in :doc:`specification`, and the
LEF gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Neighbour
     - Ports
   * - west
     - MACs A and B
     - ``rxa_*`` above ``net_clk`` and ``net_rst_n``, ``rxb_*`` below
   * - east
     - host
     - ``rd_req_*``, ``rd_rsp_*``
   * - north
     - transmit path
     - ``time_us[31:0]``
   * - south
     - host bridge
     - ``reg_*``, ``host_clk``, ``host_rst_n``, ``scan_*``, ``core_clk``,
       ``core_rst_n``

North and south pins are on Metal4, east and west pins on Metal3. The SRAMs
stand flush with the core along the north and south edges, 5 um inside the
die, and the block carries Metal5 straps over them. The chip can route over
the block only on TopMetal2.

Power
-----

The supply pins of the block are vertical TopMetal1 straps for ``VDD`` and
``VSS`` over its whole area. The chip joins them from its own TopMetal2 grid
with vias where the straps cross. The TopMetal2 lines of the chip over the
block must keep the spacing rule of the kit for wide lines (TM2.bR). The
block holds its static IR drop within 3% of each rail with the TopMetal1
straps taken as ideal sources. The drop in the chip grid adds to this, and
the chip must hold its own part of the total budget.

Hand-off views
--------------

``make handoff`` builds every view from the last routed database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Content
   * - GDS
     - ``modena_rm.gds``
     - full layout, SRAM cells merged
   * - LEF
     - ``modena_rm.lef``
     - abstract with the outline, Metal1 to Metal5 obstructions and the
       TopMetal1 supply pins, with the signal pins in the order of the port
       list of ``modena_rm``, bus bits from the most significant, and the
       supply pins last
   * - Liberty
     - ``modena_rm_slow.lib``, ``modena_rm_typ.lib``, ``modena_rm_fast.lib``
     - timing model at each corner, each written in a session of its own
       from the functional constraints without the input driver, so that
       the drivers of the chip apply, and on that corner's SPEF. Path
       exceptions with ``-through`` or ``-to`` are left out of the models
   * - netlist
     - ``modena_rm.v``
     - routed netlist with the scan chains stitched
   * - SPEF
     - ``modena_rm_slow.spef``, ``modena_rm_typ.spef``,
       ``modena_rm_fast.spef``
     - parasitics of one extraction with the kit's nominal rules and cut
       resistances, with the capacitance taken 1.12 times at the slow
       corner and 0.88 times at the fast corner, as sign-off scales it
   * - SDC
     - ``modena_rm_func.sdc``, ``modena_rm_shift.sdc``
     - the constraints of each mode as the routed block reads them, with
       each port budget written out as a number against the clock pin of a
       register at the mean arrival

The views are written by the make target from a clean checkout and the
installed tools. None of them is kept in the repository.

Configuration after power-up
----------------------------

The link-context table and the port table are SRAM, which no reset clears.
After power-up the host must run this sequence before any frame may enter:

1. Hold all three resets low with the clocks running, then release
   ``host_rst_n`` and ``core_rst_n``. Keep ``net_rst_n`` low, so that
   ``rx*_tready`` stays low while the tables hold power-up contents.
2. Disable each link-context entry that will not be used, by writing 0 to
   its bits 63:32.
3. For each receive virtual link, write bits 31:0 of its entry to 0, then
   bits 63:32 with ``enable``, ``tag`` and ``skew_max``.
4. Disable each unused port by writing 0 to its configuration half.
5. For each port, write the state half (3 for a sampling port, 0 for a
   queuing port), then the configuration half with ``enable`` set.
6. Write ``extent_log2`` and ``age_limit`` where their reset values do not
   suit.
7. Release ``net_rst_n``.

A core reset in service keeps the tables but returns ``extent_log2`` and
``age_limit`` to their reset values and clears the counters. The host must
then write both registers again. A core reset asserted while the block
writes a table entry can leave that entry undefined, and the host should
therefore rewrite the tables after any core reset in service. The
configuration of an enabled port is changed only after the port is
disabled.

Virtual links and ports
-----------------------

The link-context table is indexed by VL bits 9:0, so the receive virtual
links must differ in their low 10 bits. VL ``0x0064`` and VL ``0x0464``, for
example, cannot both be received. A frame on a VL that aliases a configured
one misses the tag and is dropped and counted in ``vl_miss``, and the
configured VL is not affected.

In the same way the port table is indexed by UDP destination port bits 8:0,
so the destination ports in use must differ in their low 9 bits. A port
takes messages from every VL whose bits 7:0 equal its ``vl_low``.
