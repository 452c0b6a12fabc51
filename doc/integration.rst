Integration
===========

``modena_rm`` is delivered as one hard block, a strip of 5290 x 1322 um
(6,993,380 um2) with its core 5 um inside the die. Its long edges abut the
transmit path on the north and the host bridge on the south. The receive
streams from the two MACs enter on the west edge, and the host read
interface leaves on the east edge. The block routes its signals on Metal1 to
Metal5 and its supply on TopMetal1. TopMetal2 is left to the chip, which
can route over the block only on that layer.

The figures of the layout in this chapter come from run G, the release run
of release 1.0 on commit e01b2bf. Each table that holds such figures
names the run, and those tables are renewed after a later run.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Neighbour
     - Interfaces
   * - west
     - MACs A and B
     - network receive: ``rxa_*`` above ``net_clk`` and ``net_rst_n``,
       ``rxb_*`` below
   * - east
     - host
     - host read: ``rd_req_*``, ``rd_rsp_*``
   * - north
     - transmit path
     - time base: ``time_us[31:0]``
   * - south
     - host bridge
     - register port (``reg_*``, ``host_clk``, ``host_rst_n``), scan
       (``scan_*``), core clock and reset (``core_clk``, ``core_rst_n``)

The LEF abstract closes Metal1 to Metal5 over the whole outline. The SRAMs
stand flush with the core along the north and south edges, 5 um inside the
die, and the block carries Metal5 straps over them. No TopMetal2 shape is
drawn in the block, which ``make check-topmetal2`` checks on the GDS.

Pins
----

North and south pins are on Metal4, east and west pins on Metal3. The
planned stretch of each group along its edge is given in the Specification,
section Pins, and every pin of the release layout lies inside its stretch.

The LEF lists its pins in the order written in
``constraints/pin_order.txt``, the only record of that order. The
pins are grouped by interface, each group under its edge, and each clock
and reset stands ahead of the interfaces it serves. Bus bits run from
the most significant, and ``VDD`` and ``VSS`` come last. The abstract step
of ``make handoff`` reads that file, and ``make check-pin-order`` holds the
LEF to it: every port of the routed netlist is a pin, in the written order,
on its planned edge and layer, with the supply pins on TopMetal1.

The table below is generated from the LEF by ``make pin-table``. Positions
are in die coordinates and give the span of the pin shapes along the edge.

.. include:: pin_table.inc

Supply
------

The supply pins are the vertical TopMetal1 straps of the table above, 3 um
wide at a pitch of 75 um for each net, with the ``VSS`` straps 37.5 um west
of the ``VDD`` straps. Every long strap covers y = 4.78 to 1316.88 um. The
three short straps lie in the gaps between the SRAMs at the north edge. The
chip joins the straps from its own TopMetal2 grid with vias where its lines
cross them. A horizontal TopMetal2 line of the chip must therefore cross the
block between y = 4.78 and 1316.88 um to reach every long strap of its net.

The TopMetal2 lines of the chip over the block must keep the kit's spacing
rule for wide lines (TM2.bR): lines wider than 5 um keep 5 um from each
other where they run side by side for more than 50 um.

The static IR drop budget is 3% of the supply on each rail. The block's
grid was sized to use about half of that (1.5%) and to leave the rest to the
chip's TopMetal2 grid, whose drop adds to the block's (see the run record
Power grid strap pitch). The sign-off limit of 3% is applied to the block's
own drop, computed with every TopMetal1 pin as an ideal source.

.. list-table:: Static IR drop, run G (sign-off ``ir``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Budget, block and chip grid together
     - 3%
     - 3%
   * - Planned share of the block
     - about 1.5%
     - about 1.5%
   * - Measured drop of the block
     - 0.063%
     - 0.047%
   * - Left to the chip grid after the measured drop
     - 2.937%
     - 2.953%

Clocks
------

The three clocks are asynchronous to each other, and the chip needs no
phase relation between them. Sign-off times both modes at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with 5% on-chip
variation on cells and nets. Setup must be met at the slow corner and hold
at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 14 24

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty, ``func``, ``shift``
     - Hold uncertainty
     - Drives
   * - ``core_clk``
     - 8.928 ns (112 MHz)
     - 40 ns
     - 0.268 ns, 1.200 ns
     - 0.050 ns
     - host read, time base, every core unit
   * - ``net_clk``
     - 8.000 ns (125 MHz)
     - 40 ns
     - 0.240 ns, 1.200 ns
     - 0.050 ns
     - receive registers and the FIFO write side
   * - ``host_clk``
     - 20.000 ns (50 MHz)
     - 40 ns
     - 0.600 ns, 1.200 ns
     - 0.050 ns
     - host side of the register port

Every port budget counts from the mean clock arrival at the registers of
its clock inside the block, with the SRAMs and clock gates left out. The
hand-off SDC writes each budget against the clock pin of the register that
lies nearest that mean, named in the table below. The chip must clock its
own registers on each interface with the same arrival, so that its tree
reaches them as late as the block's tree reaches its registers. A register
of the chip that is clocked earlier or later than the block's mean moves the
difference out of the budget. The Liberty models give the insertion delay
of each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, on each corner's parasitics and with the early and late derates.

.. list-table:: Clock arrival at the registers, run G layout (own clock check, no on-chip variation)
   :header-rows: 1
   :widths: 12 10 17 17 44

   * - Clock
     - Registers
     - Slow: min, mean, max (ns)
     - Fast: min, mean, max (ns)
     - Reference register of the hand-off SDC
   * - ``core_clk``
     - 21,284
     - 2.487, 2.661, 2.884
     - 1.062, 1.123, 1.250
     - ``u_reassembly.group[6].u_group.entry[15].u_context.stored_key[42]$_DFF_P_``
   * - ``net_clk``
     - 406
     - 0.900, 0.917, 0.923
     - 0.402, 0.409, 0.416
     - ``u_rx_a.u_net_side.descriptor_write[2]$_DFFE_PP0P_``
   * - ``host_clk``
     - 39
     - 0.949, 0.969, 0.974
     - 0.433, 0.452, 0.457
     - ``u_reg_port.reg_rdata[15]$_DFFE_PP0P_``

Port timing
-----------

Every input is driven by sg13g2_buf_2 and every output carries 20 fF,
because the neighbours abut the block. Minimum input and output delays are
0 ns. The budgets below hold in both modes, against the periods of each
mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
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
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 3.6
     - 3.6
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``net_clk``
     - 3.6
     - 3.6
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``host_clk``
     - 3.6
     - 3.6

``time_us`` is sampled without a synchronizer, so the chip must launch it
from registers on ``core_clk``. The reset ports are asynchronous inputs.
Each is bounded by one period of its own clock in ``func`` and by 40 ns in
``shift``, counted without clock latency, and has no hold check.

Resets
------

Every reset is active low, asserts asynchronously in its own domain and is
released through a two-stage synchronizer two cycles after the port rises.
The other side of each front end takes ``net_rst_n`` or ``core_rst_n``
through a two-stage synchronizer on its own clock, so there the reset
asserts and releases at the second or third rising edge of that clock after
the port changes. Each reset can be asserted alone at any time and released
by the chip without synchronization. A reset must stay low for at least
400 ns with all three clocks running. A shorter pulse can clear one side of
a front end and miss the other. The Interface, section Resets, gives what
each reset clears and what the other domains see, and the Specification,
section Resets, how the 400 ns are derived.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low
     - Effect when asserted alone
   * - ``net_rst_n``
     - 400 ns
     - Clears the network side of both front ends at once and their core
       sides two or three core cycles later, which empties both frame FIFOs.
       A frame that the core is reading then is cut off and its message
       discarded. ``rx*_tready`` falls at once and stays low until both the
       network and the core domain are out of reset.
   * - ``core_rst_n``
     - 400 ns
     - Clears every core unit, the counters, ``extent_log2``,
       ``age_limit``, open reassembly contexts and messages being written at
       once, and the network sides of both front ends two or three network
       cycles later, which empties both frame FIFOs. ``rx*_tready`` falls at
       that ``net_clk`` edge and stays low until both domains are out of
       reset. The SRAM tables keep their contents. A reply in progress is cut
       off without ``rd_rsp_tlast``.
   * - ``host_rst_n``
     - 400 ns
     - Clears the host side of the register port, and ``reg_ack`` is low.
       An access whose request had reached the core may or may not take
       effect.

The SRAM tables must be written after power-up before any frame may enter,
as described under `Configuration after power-up`_.

Scan and test mode
------------------

The block has full scan with mux-D flops in ten chains, each on one clock,
with no lockup latch. The SRAMs are not scanned, and their read data is
observed through the capture registers at their pins.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Chip's task
   * - functional
     - 0
     - 0
     - tie both low
   * - scan shift
     - 1
     - 1
     - drive every clock at 40 ns (25 MHz), and control the resets
       directly, holding them steady while the chains shift

While ``scan_en`` is 1 every scan multiplexer selects its chain and every
clock gate is open. While ``scan_mode`` is 1 every reset synchronizer
passes its reset port through to the registers.

.. list-table:: Scan chains, run G layout
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Ports
     - Flops in each chain
   * - 0, 2, 4, 6
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,660
   * - 1, 3, 5, 7
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,661
   * - 8
     - ``net_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 406
   * - 9
     - ``host_clk``
     - ``scan_in[9]``, ``scan_out[9]``
     - 39
   * - 0 to 9
     -
     -
     - 21,729 in all

``make own-checks`` shifts a pattern through every chain of the routed
netlist in simulation.

Power
-----

.. list-table:: Power (sign-off ``power``)
   :header-rows: 1
   :widths: 50 25 25

   * - Condition
     - Release 1.0, run G
     - Release 1.2, run I
   * - sustained workload of the bench, typical corner
     - 76.98 mW
     - 41.05 mW

The figure comes from the workload run without cell delays, so glitch
power is left out.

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
       TopMetal1 supply pins, with the pins in the written order of
       ``constraints/pin_order.txt``
   * - Liberty
     - ``modena_rm_slow.lib``, ``modena_rm_typ.lib``, ``modena_rm_fast.lib``
     - timing model at each corner, each written in a session of its own
       from the functional constraints without the input driver, so that
       the drivers of the chip apply, and on that corner's SPEF. The
       clock-to-output arcs and clock tree paths carry the block's 5%
       derates (1.05 late, 0.95 early), as do the setup and hold figures.
       Path exceptions with ``-through`` or ``-to`` are left out of the
       models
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
       each port budget written out as a number against the clock pin of
       the reference register

The views are written by the make target from a clean checkout and the
installed tools. None of them is kept in the repository.

Because the views already hold the block's on-chip variation, a parent
that derates its cells must hold the block's instance at 1.0, for example
``set_timing_derate -early 1.0 -cell_delay [get_cells u_modena_rm]`` and the
same with ``-late``. The register port's data inputs (``reg_we``,
``reg_addr``, ``reg_wdata``) have their arcs on ``core_clk``, which
captures them once the request has crossed. The views leave out the
bounds between the clocks, so the parent bounds these inputs from
``host_clk`` by one host period, as the block's own constraints do, and
takes no hold check between the clocks. The reset ports carry setup arcs
only, and each is bounded by one period of its clock (section Resets).

``make check-views`` times a parent that holds each corner's view against
the routed block on the same corner's SPEF, port by port, under the same
constraints, with the block's instance at a derate of 1.0. On the release
layout every port's setup and hold slack in the parent lies within
0.007 ns of the block's at each corner (run record of the hand-off views).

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

Changes between releases
------------------------

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 differs from release 1.0 in the age-out rule alone (see the
specification, Age-out resolution). It is an ECO on release 1.0's routed
layout, so the outline, the 366 pins of the LEF abstract (equal to release
1.0's in every shape, layer and antenna figure), the pin order, the supply
pins, the clock tree and the place of every cell that the change left are
those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.0
     - Release 1.1
   * - age-out
     - freed once ``d > age_limit[15:6]``, up to 63 us before
       ``age_limit``
     - freed once ``d >= 1`` and ``64 d - 63 >= age_limit``, never before
       ``age_limit``
   * - host setting for a datagram lifetime of at least ``T`` us
     - ``age_limit = T + 63``
     - ``age_limit = T``
   * - ``age_limit`` of 65410 to 65471
     - age-out after 65409 to 65472 us
     - no age-out
   * - hand-off views
     - run G layout
     - rebuilt from the ECO layout; on the run H layout against run G's,
       the block's port slacks differ by at most 0.017 ns at the slow
       corner (``time_us[17]``) and 0.007 ns at the fast corner, and
       ``make check-views`` passes within 0.007 ns

A host that kept release 1.0's advice and writes ``T + 63`` still gets at
least ``T``, and its datagrams are freed up to 63 us later than under
release 1.0. The identification register reads ``4D52_0001`` in both
releases, so software cannot tell them apart by it.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the function of release 1.1 and takes less power (see the
specification, Power). The block is built again by the full flow on release
1.1's floorplan, macros, power grid and constraints, so for the chip it is
a new layout with the same abstract. Every one of the 366 pins of the LEF
abstract has the shape and layer of release 1.1's, the outline and the
supply pins are unchanged, and the pin order is the written one. The
figures below compare run H (release 1.1) with run I and run J (release
1.2), which built the same layout.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1, run H
     - Release 1.2, run J
   * - power, sustained workload, typical corner
     - 76.99 mW
     - 41.05 mW (run I, on the same layout as run J)
   * - static IR drop, fed at every TopMetal1 pin
     - 0.063% (0.75 mV)
     - 0.057% (0.68 mV)
   * - flops behind a clock gate
     - 14,596 of 21,729 (67%), 295 gates
     - 21,111 of 21,745 (97%), 422 gates
   * - scan chains
     - 2,660 and 2,661 flops on ``core_clk``, 406 on ``net_clk``, 39 on
       ``host_clk``
     - 2,662 and 2,663 flops on ``core_clk``, 406 on ``net_clk``, 39 on
       ``host_clk``
   * - LEF pins
     - 366
     - 366, each of the same shape and layer as in release 1.1
   * - Liberty views
     - run H layout
     - rebuilt from the run J layout; ``make check-views`` passes within
       0.008 ns of the block at every corner
   * - port slacks at the slow corner, on the port budgets of
       ``make check-views``
     - run H layout
     - from 2.50 ns less (``time_us[26]``, setup) to 2.12 ns more
       (``reg_addr[0]``, setup) than run H's; hold from 1.75 ns less
       (``reg_addr[0]``) to 1.24 ns more (``scan_out[5]``)

The Liberty views and the SPEF must be taken again, because the paths
behind each pin changed with the new layout. The ``time_us`` inputs now
also feed the compare that opens the time base copies' clock gates, which
are clocked ahead of their flops, so they keep less setup slack inside the
block than before, while still meeting their 3.6 ns budget at sign-off. The
identification register still reads ``4D52_0001``, as the function is
unchanged, so software cannot tell release 1.2 from 1.1 by it.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is an ECO on release 1.2's routed layout (design review cases
F1 and F2). Its function differs in one register value: the identification
register reads ``4D52_0103`` (see the interface, Identification). The
outline, the supply pins, the clock tree, the pin order and the shape and
layer of each of the 366 LEF pins are those of release 1.2, and so is the
place of every cell that release 1.2 has. The ECO adds three gates for the
new value and, beside the ``scan_en`` pin, a ``sg13g2_buf_8`` that now
drives the pin's former loads and an antenna diode; eight nets are routed
again. The figures compare run J (release 1.2) with the release 1.3 layout
of run K, which the release run L built again from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.2, run J
     - Release 1.3, run K
   * - identification register (``0C42``)
     - ``4D52_0001``
     - ``4D52_0103``
   * - ``scan_en`` pin capacitance, hand-off Liberty (slow, typical,
       fast)
     - 338.3, 303.9 and 269.8 fF
     - 12.6, 12.9 and 13.4 fF (release 1.1: 27 fF)
   * - any other input's pin capacitance
     - as in the table below
     - none higher than in release 1.2 at any corner
   * - ``scan_en`` in the LEF abstract
     - antenna figures of a net of about 2 mm, gate area 0.842 um2 on
       Metal5
     - antenna figures of the short net to the buffer, gate area 0.725 um2
       on Metal4; shape, layer and place unchanged
   * - cells
     - 92,340 routed
     - 92,345 routed (3 gates, the buffer and its diode)
   * - setup and hold, sign-off
     - +0.191 ns and +0.077 ns
     - +0.191 ns and +0.077 ns
   * - power, sustained workload, typical corner
     - 41.05 mW
     - 41.05 mW
   * - port slacks at the slow corner, on the port budgets of
       ``make check-views``
     - run J layout
     - within 0.014 ns of run J's (``reg_addr[4]``); 0.001 ns or less on
       every port but ``reg_addr``
   * - Liberty views
     - run J layout
     - rebuilt from the run K layout; ``make check-views`` passes within
       0.008 ns of the block at every corner

The largest input pin capacitances of the hand-off Liberty at each corner,
before and after the ECO, as ``make eco-check-pin-caps`` wrote them at
commit 14d3d66 on the run K layout:

.. include:: pin_caps.inc

A chip that budgeted its scan-enable driver from release 1.2's view now
drives 13 fF. The Liberty views and the SPEF must be taken again, for the
new ``scan_en`` load and the port slacks above.

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 mends the port-table, register-port and reset faults of
release 1.3 (design review G1 to G5), and its layout is new: the full flow
builds it from the RTL, on the same outline and with every signal pin at
its released place and layer. The figures compare run L (release 1.3) with
run M, whose layout the release run N built again.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.3, run L
     - Release 1.4, run M
   * - identification register (``0C42``)
     - ``4D52_0103``
     - ``4D52_0104``
   * - register access, request to acknowledge
     - as in release 1.2
     - one core cycle longer
   * - ``rx*_tready`` after ``core_rst_n`` falls
     - falls at once, at any point of the ``net_clk`` period
     - falls at the second or third rising ``net_clk`` edge
   * - core side of a front end after ``net_rst_n`` falls
     - cleared at once
     - cleared at the second or third rising ``core_clk`` edge
   * - ``scan_en`` pin capacitance, hand-off Liberty (slow, typical,
       fast)
     - 12.6, 12.9 and 13.4 fF
     - 10.5, 11.0 and 11.5 fF
   * - any other input's pin capacitance
     - as in the table below
     - 101 of 244 inputs higher at some corner, by at most 2.29 fF
   * - cells
     - 92,345 routed
     - 92,906 routed
   * - setup and hold, sign-off
     - +0.191 ns and +0.077 ns
     - +0.287 ns and +0.091 ns
   * - power, sustained workload, typical corner
     - 41.05 mW
     - 41.27 mW
   * - Liberty views, SPEF, LEF abstract
     - run K layout
     - rebuilt from the run M layout; ``make check-views`` passes at every
       corner

The largest input pin capacitances of the hand-off Liberty at each corner,
against release 1.3, as ``make pin-caps-table`` writes them:

.. include:: pin_caps_1_4.inc

The Liberty views, the SPEF and the LEF abstract must be taken again. The
chip's register driver must allow for the longer access, and its scan and
reset timing for the synchronized crossing of each reset into the other
side of a front end.

Known limits
------------

.. list-table:: Known limits of releases 1.0 (run G layout, commit e01b2bf), 1.1 (run H layout), 1.2 (run I layout), 1.3 (run K layout) and 1.4 (run M layout); each row names the run of its figure
   :header-rows: 1
   :widths: 34 40 26

   * - Limit
     - Figure
     - Source
   * - The flow reads setup worse than sign-off at the slow corner, where
       the layout tool's extractor gives long wires more capacitance. The
       ECO therefore repairs more than sign-off needs, on the safe side
     - +0.065 ns in the flow against +0.161 ns at sign-off; the worst
       hold within 9 ps at every corner and 4 ps at the fast corner
     - ``make corner-timing`` and sign-off ``slack``, run G
   * - A frame's port-table lookup that waits behind a host read, a
       publish, a register access or a reassembled datagram's lookup can
       hold the receive read for a few cycles (review case A1)
     - receive rate 7.994 bytes a cycle with host reads running, against
       7.9
     - bench run "workload", run G
   * - An ``age_limit`` below 64 us frees a datagram at the next 64 us tick,
       which can come before its first fragment is written in full. In
       release 1.1 only limits of 0 and 1 do so
     - release 1.0: age-out between 62 us before and 64 us after
       ``age_limit``; release 1.1: between ``age_limit`` and 126 us after
       it, plus one sweep pass
     - bench run "review", run G; runs "review" and "ageout" of the
       patched bench, run H
   * - The static IR figure feeds the block at every TopMetal1 pin and
       leaves out the chip's own drop
     - 0.063% ``VDD``, 0.047% ``VSS``
     - sign-off ``ir``, run G
   * - Under fragment-only traffic front end B drains less than A, because
       the reassembly match port serves A first when both wait. The
       interface leaves that order free
     - 0.560 frame-FIFO words a core cycle on B
     - bench run "fragments", run G
   * - Mutants that survive, each with its reason in the pending list of
       the sign-off
     - 27 of 30 caught, 18 of 20 in control logic
     - sign-off ``mutants``, run G
   * - In release 1.2, ``scan_en`` drives two roots of its buffer tree and
       a slew buffer that the repair after the clock tree put 1.1 mm from
       the pin, so the pin presents a large load. Release 1.3 buffers it at
       the pin by its ECO, and release 1.4's flow does so as well
     - 0.34 pF at the pin in the slow view, against 27 fF in release 1.1;
       12.6 fF in release 1.3 and 10.5 fF in release 1.4
     - hand-off views, run I layout; ``make eco-check-pin-caps``, run K
       layout; ``make check-pin-caps``, run M layout
   * - ``core_rst_n`` and ``core_clk`` reach their first cells over about
       365 um, since no row lies nearer their pins, which sit between two
       south macros
     - 41.6 and 41.3 fF at the pins in the slow view, against a median
       input of 4.0 fF
     - ``make check-pin-caps``, run M layout
