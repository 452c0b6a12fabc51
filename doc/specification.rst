Specification
=============

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, keeps the first valid copy of
each frame, reassembles fragmented datagrams and stores each message in a
sampling or queuing port that the host reads. The block is one flat level,
``modena_rm``, in IHP SG13G2, with ten SRAM macros from the release memory
list. Run G, the release run of release 1.0, closed it at 112 MHz at the
slow corner, run H closed release 1.1, an ECO of release 1.0's layout
that changes the age-out rule, run J closed release 1.2, which takes
out power with the function of release 1.1, and run N closed release 1.4,
a new layout of the mended RTL (see `Releases`_). The plan sized it at
about 105,000 synthesized cells with 96 reassembly contexts. ``RM_CONTEXTS``
is set to 128, the accepted value nearest that count (see `Size`_).

What is seen at the ports and registers is specified in the Interface, and
the boundaries and handshakes between units in Unit interfaces. Neither is
repeated here. The notes for the chip are in Integration, and the protocol
models and what they decided in Protocol models.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 17 15 16 38

   * - Unit
     - Module
     - Instance
     - Clock
     - Function
   * - front end
     - ``rm_rx_front``
     - ``u_rx_a``, ``u_rx_b``
     - ``net_clk``, ``core_clk``
     - receive register, frame FIFO, descriptor FIFO, header parser, IP
       checksum, payload staging
   * - redundancy manager
     - ``rm_redundancy``
     - ``u_redundancy``
     - ``core_clk``
     - link-context read-modify-write, integrity and redundancy decision,
       context sweep
   * - reassembly engine
     - ``rm_reassembly``
     - ``u_reassembly``
     - ``core_clk``
     - fragment contexts matched in one cycle, extent allocation, age-out,
       copy-out of complete datagrams
   * - port manager
     - ``rm_port_manager``
     - ``u_ports``
     - ``core_clk``
     - sampling and queuing ports, message-buffer writes, port table
   * - host read
     - ``rm_host_read``
     - ``u_host_read``
     - ``core_clk``
     - read request, table and message reads, bank select, reply stream
   * - register port
     - ``rm_reg_port``
     - ``u_reg_port``
     - ``host_clk``, ``core_clk``
     - request and acknowledge handshake, table access, counters

Every macro, clock gate and synchronizer is instantiated through its wrapper
(Unit interfaces). The synchronizers ``rm_sync``, ``rm_reset_sync`` and
``rm_dual_reset_sync`` have two stages, except the ``rm_sync`` of each
descriptor count, which has three (see `Resets`_).

Data flow
---------

Front end
~~~~~~~~~

The network side of each front end registers the incoming beat and writes
the frame into its frame FIFO (512 words of 32 bits). The FIFO works store
and forward. At the last beat of a good frame the write is committed, and a
descriptor with the byte length and the sequence number (the last byte of
the frame) is pushed into a descriptor FIFO of four entries in flip-flops. A
frame that ends with ``rx*_tuser`` set, or that passes 1514 bytes, is rewound
to its first word, and only a descriptor of its kind is pushed so that the
core side counts it. The rest of an oversize frame is taken with ``tready`` high
and discarded through ``tlast``.

The frame FIFO's write pointer never leaves ``net_clk``, because a rewind
moves it by a whole frame and a Gray code can carry only one step at a time.
Three other pointers cross instead, each in Gray code through ``rm_sync``.
The write pointer of the descriptor FIFO goes to ``core_clk`` one step per
frame, and the read pointers of the frame FIFO and of the descriptor FIFO
return to ``net_clk``, one step per word and one per frame, for the
free-space check. A level that shows the core side out of reset crosses to
``net_clk`` the same way. The core side reads only committed frames, by
their descriptors, and the network side writes only words that the returned
read pointer has freed. The two ports of the FIFO macro therefore do not meet
on one address.

The core side reads one 32-bit word per cycle from the FIFO, with the next
read issued ahead so that no cycle is lost between frames. It parses the MAC,
IP and UDP headers on the fly, checks the IP header checksum and offers a
header record to the redundancy manager. In parallel it packs the IP payload
into 64-bit words and holds them in a staging buffer until the decision on
the frame returns. The buffer holds 11 words (parameter ``STAGE_WORDS``),
which cover the decision and the port-table lookup of the first word (see
`Staging depth`_). The header records wait beside it in a FIFO of four. An
accepted payload then streams to the port manager, or to the reassembly
engine when the frame is a fragment. A dropped payload is discarded. The FIFO
read stalls only when the staging buffer is full or four records are held.

Redundancy manager
~~~~~~~~~~~~~~~~~~

Header records from the two front ends are taken in turn when both wait.
Each record owns one 4-cycle slot on the link-context table, which is
indexed by VL bits 9:0 and holds VL bits 15:10 as its tag.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slot cycle
     - Action
   * - 0
     - address to the link-context table, read
   * - 1
     - RAM access, read data registered at the RAM's pins
   * - 2
     - enable and tag check, per-network integrity check, expiry, twin and
       acceptance decision
   * - 3
     - write-back of the updated entry, decision to the front end

The write-back at the end of cycle 3 is in the RAM before the read of the
next slot at the end of cycle 4. Consecutive frames of one virtual link
therefore need no bypass.

The register port uses the RAM in cycles 1 and 2, which the frame leaves
free, and can meet the frame in flight on the same entry. Two merge rules
keep the outcome serial:

- A register write in cycle 1 to the entry in flight is also merged into the
  captured context. The decision sees it, and the write is ordered before
  the frame.
- A register write in cycle 2 to the entry in flight replaces the written
  32-bit half in the write-back. The write is ordered after the frame.

A register read in either cycle returns the RAM contents and is ordered
before the frame. An acknowledged write is not lost. The port table needs no
merge, because it serves one access at a time and a publish writes only
``slot`` or ``tail`` (Interface, section Requests that meet).

A slot that carries no frame advances the sweep by one entry. The entry is
read in cycle 0 and checked in cycle 2, and it is written back in cycle 3
only when ``acc_valid`` must be cleared. A register write that meets the
sweep on its entry follows the same merge rules as for a frame. The sweep
runs whether or not frames arrive.

Reassembly engine
~~~~~~~~~~~~~~~~~

The key of a fragment (VL, IP identification, IP source address) is loaded
into the key register and broadcast to all contexts, where it is compared in
one cycle. Contexts store and compare VL bits 9:0 only, 58 bits in all. Every
frame that reaches the engine has passed the link-context tag check on VL
bits 15:10, and receive VLs differ in their low 10 bits (review case R7), so
the upper six bits are set by the lower ten. This saves 6 x 128 flops and
their comparators.

The two fragment streams share the one match port. A fragment whose key
matches no open context opens the first free one and takes the lowest free
extent. The contexts are arranged in groups of 16, eight groups at 128
contexts, with any remainder in the last group. Each group has a clock gate,
enabled when a context of the group is written. Below it each context has two
gates of its own, one for its key, extent and opening time, enabled when the
context opens, and one for its byte counts. The key register is loaded into
two copies, one for each half of the groups, and every context compares
against the copy of its half. Two copies hold 116 flops where a copy for each
group held 512. The path from a copy to the hit register of the farthest
context of its half must fit in one cycle at the slow corner. In the
placement of the structure attempt it kept 3.46 ns of slack (run record
"Utilization at 62%"), and run G timed it with the rest of ``core_clk``.

The fragment buffer holds 512 blocks of 64 bytes. Block ``b`` is in bank
``b mod 4`` at bank address ``(b / 4) * 8`` plus the word in the block. A
64-bit write stream thus moves across all four banks. The write data passes
one register stage in the middle of the reassembly region on its way to the
banks. Writes take priority at each bank, and the copy-out of a complete
datagram waits. The copy-out reads one word per cycle in order into a
capture register at the bank pins and feeds the port manager through a
skid buffer of four words. For age-out a sweep reads one context in every
cycle in which no fragment needs the context read port, so an idle engine
visits all 128 in 128 cycles. Each context keeps its opening time as
``time_us[15:6]``, in ticks of 64 us, and the sweep frees a context once
64 times the ticks elapsed, less 63, reaches ``age_limit`` (see `Age-out
resolution`_). A new
``extent_log2`` takes effect only while no extent is in use.

Port manager
~~~~~~~~~~~~

The port manager takes three message streams: unfragmented payload from each
front end and reassembled datagrams. Each stream has at most one message in
progress. At the first word of a message the port-table entry is read, and the
enable, ``vl_low``, busy, size and free-space checks are made. The data words
are written from the second word of the slot or ring position, the header word
is written last, and the message is published by a masked write of ``slot`` or
``tail`` into the port table.

The two message banks are interleaved on word address bit 0. Host reads have
priority at each bank, and the three streams take turns at a bank when more
than one waits. Each stream holds one word for each bank until the bank takes
it, and its ready falls only while the word for the bank it writes next still
waits.

A sampling port has three slots. A new message goes into a slot that is
neither named by the entry nor held by a host read, and while a read of the
port has passed its table access but has not yet named its slot, no new
message to that port starts. Three slots are needed because a read can hold
one slot while a second message is published into another. A third message
must then avoid both, and with only two it would overwrite the held one.

Host read
~~~~~~~~~

A read runs through a fixed pipeline. Cycle 0 ends with the accepting edge,
and each row names the work of one cycle, whose result is registered at its
end.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - 0
     - request accepted (``rd_req_valid`` and ``rd_req_ready``) and
       registered
   * - 1
     - port-table address to the RAM, port held (``host_hold_valid``)
   * - 2
     - port-table RAM access, entry registered at the RAM pins
   * - 3
     - slot or head known and held, header-word address to its bank
   * - 4
     - bank access, word registered at the pins of each bank
   * - 5
     - bank select into the reply register
   * - 6
     - first reply word on ``rd_rsp_tdata`` with ``rd_rsp_tvalid``

The data words follow at one word per cycle while ``rd_rsp_tready`` is high.
A prefetch FIFO of three words absorbs ``tready`` stalls, so that no word is
lost or repeated. The hold on the port is released when the last word is
taken, and for a queuing port ``head`` is moved past the message then.

Register port
~~~~~~~~~~~~~

The four-phase ``reg_req`` and ``reg_ack`` handshake crosses into
``core_clk`` through ``rm_sync``. The host side shows the core a request
level, which is ``reg_req`` until the access is acknowledged and low after
that. A request that a core reset meets after its acknowledgement is
therefore not served again. The core side samples ``reg_we``, ``reg_addr``
and ``reg_wdata`` only after the synchronized request, because the host
holds them stable while ``reg_req`` is high. The core side performs the
access, stores the read data in a register that no reset clears, raises its
done flag one core cycle later and holds the read data until the next
request. The done flag returns to ``host_clk`` through ``rm_sync``, and
the host side raises ``reg_ack`` with the read data in a ``host_clk``
register. ``reg_ack`` stays high until ``reg_req`` and the done flag are
both low.
The core side completes an access within 16 core cycles of the
synchronized request and raises the done flag in the cycle after. The
longest is a link-context access that waits for the free RAM cycles of the
next slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 14 14 12

   * - Use
     - Macro
     - Instances
     - Clock
     - Clock to output, slow (ns)
     - Area (mm2)
   * - link-context table
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_redundancy/u_ctx_ram``
     - ``core_clk``
     - 7.16 to 7.58
     - 0.2639
   * - frame FIFO
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``u_rx_a/u_fifo_ram``, ``u_rx_b/u_fifo_ram``
     - write ``net_clk``, read ``core_clk``
     - 6.45 to 6.86
     - 0.1507 each
   * - fragment buffer
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_reassembly/u_frag_ram[0..3]``
     - ``core_clk``
     - 7.16 to 7.58
     - 0.2639 each
   * - message buffer
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_ports/u_msg_ram[0..1]``
     - ``core_clk``
     - 7.16 to 7.58
     - 0.2639 each
   * - port table and queue pointers
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_ports/u_port_ram``
     - ``core_clk``
     - 6.31 to 6.73
     - 0.1501

The clock-to-output ranges span the Liberty tables at the slow corner. The
macros measure 784.48 x 336.46 um (1024x64), 685.49 x 219.77 um (512x32) and
784.48 x 191.34 um (512x64). Every read data bus goes straight into a register
placed at the macro pins, with no logic in between. ``A_DLY`` and
``B_DLY`` are tied high, the byte masks of the FIFO write port are tied
high, and the BIST inputs are tied off. The fast-corner views of the macros
are characterized at -55 C and are used with the cells' -40 C corner.

The architecture first assumed RM_IHPSG13_1P_2048x64_c2_bm_bist for the
fragment and message buffers. The foundry has withdrawn that shape, but the
installed kit still contains its views, and a stray reference would pass
unnoticed. The setup step of the build writes the release memory list without
it into the build folder, synthesis and layout read only that list, and the
build fails on any instance of the shape in a netlist or DEF. Its clock to
output at the slow corner (8.88 to 9.29 ns) would not fit the core period in
any case. Each former 2048x64 is replaced by two 1024x64 banks, which adds the
bank select of the host read and spreads the fragment write over four banks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 24 22

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty, ``func``
     - Drives
   * - ``core_clk``
     - 8.928 ns (112 MHz)
     - 40 ns
     - 0.268 ns
     - all units but the two below
   * - ``net_clk``
     - 8.000 ns (125 MHz)
     - 40 ns
     - 0.240 ns
     - receive registers, FIFO write side
   * - ``host_clk``
     - 20.000 ns (50 MHz)
     - 40 ns
     - 0.600 ns
     - host side of the register port

Setup uncertainty is 3% of each period, which is 1.200 ns in ``shift``. Hold
uncertainty is 0.050 ns in both modes. The three clocks are asynchronous to
each other in both modes.

Sign-off times both modes at the slow (slow_1p08V_125C), typical
(typ_1p20V_25C) and fast (fast_1p32V_m40C) corners. Setup must be met at the
slow corner and hold at every corner. Cells and nets carry 5% on-chip
variation (0.95 early, 1.05 late).

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.
In ``shift`` both are 1, and the tester drives each clock port at 25 MHz.

Every path between clocks passes a synchronizer or carries data that a
handshake holds stable. Such a path is bounded by a maximum delay, counted
without clock latency, and is not checked for hold.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Crossing
     - Clocks
     - Bound
   * - Gray write pointer and entries of the descriptor FIFO
     - ``net_clk`` to ``core_clk``
     - 8.0 ns
   * - Gray read pointers of the frame FIFO and the descriptor FIFO, and
       the core side's out-of-reset level
     - ``core_clk`` to ``net_clk``
     - 8.0 ns
   * - ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
     - ``host_clk`` to ``core_clk``
     - 20.0 ns
   * - done flag with the read data
     - ``core_clk`` to ``host_clk``
     - 20.0 ns
   * - each reset port
     - its own clock, and for ``net_rst_n`` and ``core_rst_n`` the other
       clock of each front end
     - one period of its own clock in ``func``, 40 ns in ``shift``

A Gray pointer is bounded by one network period so that only one bit is in
flight at the receiver. The register port crossings are bounded by one host
period, because their data is held stable for the whole request and the
bound must also contain the input delay of the register port.

Resets
------

Each clock domain can be reset alone. Every reset asserts asynchronously in
its own domain and is released through ``rm_reset_sync`` two cycles after
the port rises. What each reset clears and what the other domains see is
given in the Interface, section Resets. Inside the block it works as
follows.

Each front end clears its network side with ``net_rst_n`` and its reader
with ``core_rst_n`` at once. Each side takes the other domain's reset
through ``rm_dual_reset_sync`` (``u_net_fifo_reset_sync`` on ``net_clk``,
``u_core_fifo_reset_sync`` on ``core_clk``). Its two stages are cleared by
the side's own reset and pass the other reset at clock edges, so the other
reset asserts at the second or third rising edge after its port falls and
is released likewise. ``rx*_tready`` therefore changes only at a rising
``net_clk`` edge or at a fall of ``net_rst_n``, and the reader's outputs
into the staging buffer and the counters only at a rising ``core_clk`` edge
or at a fall of ``core_rst_n``. Either reset empties both sides of both
FIFOs, clears both pointer synchronizers and keeps ``rx*_tready`` low until
both domains are out of reset.

A reset clears the counts that its side sends at once, while the other side
runs on for two or three cycles. The descriptor counts therefore cross
through three stages in both directions, one more than the reset, and the
network side registers the frame FIFO's read pointer after its two stages
before ``ready`` uses it. A cleared or partly cleared count or pointer
reaches the registers of the receiving side only after that side's own
reset has. The reader's other inputs from the network side, the descriptor
entries and the FIFO words, do not change at a network reset. The network
side's in-frame flag loads from the beats taken with the registered
``ready``, so it agrees with the beats that the sender saw taken.

``net_rst_n`` clears the network side of both front ends. A frame that the
core side was streaming when the reset reaches the reader is ended on the
payload stream with ``payload_abort`` and ``payload_last``, if its first
word had gone out, and its receiver discards it. The decision for a record
already taken still arrives and is absorbed.

``core_rst_n`` reaches the core units through ``u_core_reset_sync``, or
through an ``rm_reset_sync`` in the unit. The network side keeps an in-frame
flag that only ``net_rst_n`` clears, so the rest of a frame cut by a core
reset is discarded through ``tlast`` instead of being stored as a new
frame. In the register port the core reset clears everything on the core
side but the read data. Because the done flag rises a cycle after the read
data is stored, any part of a done flag that reaches the host's synchronizer
before the reset clears it, however short, belongs to a finished access
whose data stays in place. The host side then either acknowledges the
request with that data or keeps the request level high, and the core serves
the request again after the reset.

``host_rst_n`` clears the host side of the register port. The core side sees
``reg_req`` fall, finishes the access it has begun and lowers its done flag.

The minimum length of 400 ns follows from what must settle while a reset is
held. All three clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Must settle
     - Path
     - Time
   * - register handshake after ``host_rst_n``
     - request low through the core's synchronizer (3 core cycles), the
       access in progress (16), done high (1), done low (1)
     - 188 ns
   * - register handshake after ``core_rst_n``
     - done low through the host's synchronizer (3 host cycles)
     - 60 ns
   * - decision in flight after ``net_rst_n``
     - the reset through the reader's synchronizer (3 core cycles), then
       the slot that holds the frame ends (4)
     - 63 ns
   * - reset of the other side of a front end, with its FIFO pointers and
       their synchronizers
     - the port through two stages of the other clock (3 core cycles or 3
       network cycles)
     - 27 ns
   * - reset synchronizers of a reset's own domain
     - assert asynchronously, release after the reset
     - none

The longest need is 188 ns. 400 ns gives more than twice that and covers at
least 20 host cycles, 44 core cycles and 50 network cycles.

Floorplan
---------

The RTL is frozen, and the outline below is the frozen outline. At RTL freeze
the outline was to be set so that standard cells and macros fill 62% of the
core on the placed, scan-inserted design before the clock tree, capped at the
plan's 5290 x 1322 um. The frozen RTL placed 2.228 mm2 of standard cells
beside the 2.299 mm2 of macros, which would have needed a core of
(2.228 + 2.299) / 0.62 = 7.30 mm2 at 62%. That is above the cap, so the
outline stays at the cap (die area 6,993,380 um2, core rows 6,925,565 um2).
The released design meets the 62% target within that outline (see
`Area`_). The outline never grows from here. Every later RTL change needs a
reason from a report, a review finding or a failing test.

The die is a 4:1 strip of 5290 x 1322 um (6.993 mm2), whose long edges abut
the transmit path on the north and the host bridge on the south. The core
lies 5 um inside the die (5280 x 1312 um, 6.927 mm2). The macros stand in two
rows along the long edges, in the order of the data flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Column, x in the core (um)
     - North row, R0
     - South row, MX
   * - 0 to 700
     - frame FIFO A
     - frame FIFO B
   * - 740 to 1525
     - link-context table
     - register port logic, no macro
   * - 1585 to 2370
     - fragment bank 0
     - fragment bank 2
   * - 2410 to 3195
     - fragment bank 1
     - fragment bank 3
   * - 3235 to 4020
     - message bank 0
     - message bank 1
   * - 4060 to 4845
     - port table
     - standard cells
   * - 4845 to 5280
     - host read logic
     - host read logic

Every macro has its signal pins on the bottom edge, on Metal2. The north row
is placed R0, flush with the north core edge, with its pins facing south.
The south row is placed MX, flush with the south core edge, with its pins
facing north. All pin edges thus face the logic band between the rows.
Macros stand 40 um apart, and the channel between the link-context table and
fragment bank 0 is 60 um wide for the time base. Each macro has a 20 um
placement halo. Between two 1024x64 macros the band is
1312 - 2 x 336.46 - 2 x 20 = 599 um high.

The reassembly contexts take the band from x = 1585 to about 3600 um, about
1.2 mm2 against about 0.75 mm2 of context cells at 96 contexts. At 128
contexts they need more than that, and placement spreads them further
(review case A3). The key broadcast has a register stage in the middle of
each half of that region, and the 64-bit fragment write data one in its
middle. The port manager takes the band from 3600 to 4845 um, and the host
read logic the east end. The front ends sit beside their FIFOs and the
redundancy manager beside the link-context table.

Pins
~~~~

Pin positions are given in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 48 32 8

   * - Edge
     - Ports
     - Position (um)
     - Count
   * - west
     - ``rxa_*``
     - y = 680 to 1080
     - 40
   * - west
     - ``net_clk``, ``net_rst_n``
     - y = 650 to 670
     - 2
   * - west
     - ``rxb_*``
     - y = 240 to 640
     - 40
   * - east
     - ``rd_req_*``, ``rd_rsp_*``
     - y = 20 to 1300
     - 141
   * - north
     - ``time_us[31:0]``
     - x = 1536 to 1584
     - 32
   * - south
     - ``reg_*``
     - x = 750 to 1525
     - 83
   * - south
     - ``host_clk``, ``host_rst_n``, ``scan_*``
     - x = 1532 to 1584
     - 24
   * - south
     - ``core_clk``, ``core_rst_n``
     - x = 2382 to 2408
     - 2

North and south pins are on Metal4, and east and west pins on Metal3.
Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, and
Metal5 is the only signal layer over them. A north or south pin is therefore
placed only where no macro is, and a west pin only between the two frame
FIFOs.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. Metal5 horizontal straps cross the Metal4
supply pins of each SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro
grid, and take at most a fifth of the Metal5 tracks over a macro (160 of the
801 tracks over a 1024x64 macro), because Metal5 is the only signal layer
there. TopMetal1 vertical straps run over the whole block and are its supply
pins. TopMetal2 belongs to the chip and carries no shape of the block. The
static IR drop stays within 3% of the supply on each rail, with the TopMetal1
straps taken as the source. Run G measured it, and Integration, section
Supply, gives the figures.

Clock structure
---------------

``core_clk`` enters at mid-strip on the south edge, in the gap between
fragment banks 2 and 3, and feeds a trunk along the logic band. Leaf clusters
hold at most 8 sinks, because the Liberty of the kit limits the fanout to 8.
The SRAM clock pins hang on the register tree near their capture registers,
not on a separate macro tree. That keeps the clock of each macro close to its
capture register, which the 0.40 ns read margin below needs, and it saves hold
buffers at the macro inputs.

Clock gates are instantiated through ``rm_clock_gate`` (sg13g2_slgcp_1, with
``scan_en`` on the test enable). Release 1.1 has 295 of them: one for
each of the 8 reassembly context groups, two for each of the 128 contexts
below their group's gate, one for each of the 28 counters, and three for the
capture and decision registers of the port manager. Release 1.2 adds 127
(see `Power`_), for 422 in all, and 97% of its flops are behind a gate. The counters' gates are
also held open while the core reset is asserted, so that the counters clear
even where the reset has no falling edge. The port manager's registers load
only in the cycle after a read of the port table or a message bank and in the
data cycle of a lookup, so their clocks stop while the port manager is idle.
Because a macro's output changes only after a read, the gated capture
registers still hold its latest word. Each of the three macros has its own
gate, so that each gated branch of the tree stays beside its macro.

``net_clk`` enters on the west edge and feeds the two receive registers and
the FIFO write ports. ``host_clk`` enters on the south edge beside the
register port.

Scan
----

The design has full scan with mux-D flops in ten chains. A chain does not
mix clocks, and no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``net_clk``
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``host_clk``
     - ``scan_in[9]``, ``scan_out[9]``

Flops are swapped for their scan versions after the floorplan and stitched
after the first global placement. The flops of each clock are split by x
into chains of equal length, and each chain runs through the flops of one
clock branch (their nearest clock gate) before it moves to the next, which
keeps most shift paths inside one branch and saves hold buffers (run record
"Hold buffers"). The chain lengths of the release layout are given in
Integration, section Scan and test mode. No chain ends on the first
stage of a synchronizer, since that stage can be metastable and would drive
``scan_out`` directly. While ``scan_mode`` is 1 the reset synchronizers pass
the reset port through, and while ``scan_en`` is 1 the clock gates are open.
The SRAMs are not scanned, and their read data is observed through the
capture registers. ``scan_en`` has its own buffer tree; from release 1.3 a
buffer at the pin drives its roots, so that the pin's load stays small.

Sizes and margins
-----------------

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - core rows, in the 5280 x 1312 um core
     - 6.926 mm2
   * - 62% of the core
     - 4.294 mm2
   * - ten macros
     - 2.299 mm2
   * - standard cells at placement, at most
     - 1.995 mm2
   * - plan estimate: 16,000 scan flops x 63.5 um2 + 89,000 cells x 11 um2
     - 1.995 mm2
   * - released design, placed and scan-inserted (``make place`` of release
       1.0)
     - 1.979 mm2, 61.78% of the core

The estimate leaves no margin, and the flop count is watched from the first
synthesis. With all flops as sg13g2_sdfrbp_1 (68.9 um2) the same count
would fill 63.2%. If the placed cells exceed the budget at the
``RM_CONTEXTS`` nearest 105,000 cells, utilization goes above 62% rather than
the outline above 7 mm2, and the figure is listed as a miss. The released
design is within the budget.

Size
~~~~

The first synthesis of the whole RTL gave fewer cells than planned, mainly
because the context registers are clock-gated in small groups instead of
holding their value through a multiplexer. On the frozen RTL each context
added about 300 cells, 123 flops and 8,100 um2, so 105,000 cells would have
needed about 215 contexts. ``RM_CONTEXTS`` is therefore set to 128, the
largest that the 7-bit context index allows.

.. list-table::
   :header-rows: 1

   * - ``RM_CONTEXTS``
     - Cells
     - Flops
     - Cell area
   * - 32
     - 49,872
     - 12,509
     - 0.963 mm2
   * - 64
     - 59,274
     - 16,451
     - 1.221 mm2
   * - 96
     - 68,983
     - 20,393
     - 1.480 mm2
   * - 128
     - 79,047
     - 24,336
     - 1.742 mm2
   * - 128, released RTL
     - 70,066
     - 21,729
     - 1.566 mm2

These are synthesis figures before scan insertion (``make synth``). The rows
for 32 to 96 contexts come from the first synthesis of the whole RTL, the
first row for 128 from the RTL as frozen, and the last from the released RTL,
as run G built it. The released design has 295 clock gates
(see `Clock structure`_), and each context holds 106 flops of its own: 58 key
bits, a 9-bit extent, a 10-bit opening tick, two 14-bit byte counts and its
valid flag.

The frozen RTL missed the budget of `Area`_. Placed and scan-inserted it held
2.228 mm2 of standard cells and filled 65.37% of the core, and with the port
manager's idle clock gates (review case B3) run E's placement held 2.222 mm2
and filled 65.28%. Three recorded attempts brought the placed cells within
the budget (run record "Utilization at 62%"). The first ran synthesis at high
effort and put the leaves of the ``scan_en`` tree on the smallest buffer, and
the second left two copies of the key register where each group had one (see
`Reassembly engine`_). The third cut stored state: the staging buffer of each
front end went from 16 to 11 words (see `Staging depth`_, 654 flops), the
opening time of each context is kept in 64 us ticks (see `Age-out
resolution`_, 780 flops), and the contexts keep VL bits 9:0 of the key. The
synthesis figures of the first two cuts are in the run record "Stored state
against the utilization miss".

SRAM timing
~~~~~~~~~~~

A read from a 1024x64 macro into its capture register leaves

   8.928 - 0.268 - 1.05 x 7.58 - 0.30 = 0.40 ns

for wire and clock skew, after the setup uncertainty, the late-derated worst
clock to output and the setup of the scan flop. The capture register
therefore stands at the macro pins with no logic before it.

The input hold times of the macros are up to about 1.0 ns at the slow corner
and 0.36 ns at the fast corner for the expected slews. The plan budgeted hold
delay cells at about 1,300 macro input pins (address, data, mask and
enables), placed next to the macro. On the release layout 714 hold buffers
serve 478 macro input pins (``make hold-classes``).

Decision rate
~~~~~~~~~~~~~

The redundancy manager decides one frame per 4-cycle slot. The shortest
ARINC 664 frame is 60 bytes on the stream (64 bytes with the FCS), or 15
words. Each front end then reads at most one frame in 15 core cycles, and two
frames use 8 of those 15 cycles (53%). Each port can deliver such a
frame every 120 ns, which is one frame per 6.7 core cycles for both networks
together, but the FIFOs pass them on at the rate of the core side. Even the
shortest frame that the header checks accept, a fragment with an IP total
length of 21 (36 bytes or 9 words), uses 8 of 9 cycles.

Receive rate
~~~~~~~~~~~~

The receive rate of 8 bytes per core cycle is one 32-bit word from each
frame FIFO in each core cycle, with no idle cycle between frames. At 112 MHz
that is 896 MB/s, against 250 MB/s for two networks at line rate. A frame of
``L`` bytes takes ``ceil(L/4)`` words, and the rate falls slightly with frames
whose length is not a multiple of 4. A 1514-byte frame takes 379 words
(7.99 bytes per cycle for both FIFOs), and a 61-byte frame takes 16 words
(7.63). The sustained workload must therefore use lengths for which the
average stays above the goal of 7.9 bytes per cycle. Run G measured 7.994
(bench figure ``rx_bytes_per_cycle``).

The FIFOs carry whole frames, headers included. The payload share is what
continues past the front end:

.. list-table::
   :header-rows: 1

   * - Frame on the stream
     - IP payload, to ports or reassembly
     - Message (UDP payload)
   * - 1514 bytes
     - 1479 bytes, 7.80 bytes per cycle
     - 1471 bytes, 7.76 bytes per cycle
   * - 60 bytes
     - 25 bytes, 3.33 bytes per cycle
     - 17 bytes, 2.27 bytes per cycle

When every frame is a fragment, the reassembly engine holds the front ends
below one word a cycle. The bench measures this in run "fragments", phase
"fragment drain rate". Both networks send fragments of 1108 to 1528 byte
datagrams back to back, and once both ports push back, the beats taken per
core cycle are the frame-FIFO words that each front end drains. In run G
front end A drained 0.610 words a cycle and B 0.560 (figure
``fragment_words_per_cycle`` is the lower of the two). B drains less because
the match port serves A first when both wait. One network at
1 Gb/s delivers at most 125 MB/s, which is 1.12 bytes or 0.28 words per core
cycle, so each front end drains about twice what its network can send. No
rate is required for fragmented traffic.

Staging depth
~~~~~~~~~~~~~

The staging buffer holds the payload that arrives while its frame waits for
the decision and for the port manager to take the first words. If it fills,
the FIFO read stalls and the receive rate falls. The worst case, counted in
core cycles from the read of frame word 8, runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 3
     - header checks done, record pushed
   * - 4
     - record offered, first staging word written (frame words 9 and 10)
   * - 11
     - latest slot start, after up to 3 cycles to the next slot and one slot
       of the other front end
   * - 14
     - decision, in slot cycle 3
   * - 15
     - first word taken by the port manager
   * - 20
     - second word taken, after the 4-cycle port-table lookup

Two FIFO words make one staging word, so a word is written every second
cycle from cycle 4. By cycle 20 eight words have been written and one has
left, and the read must go on with 7 words held. The reader issues while
fewer than ``STAGE_WORDS - 3`` words are held, because after its last issue
up to three more words can arrive (two packed words and the flush of a
partial last word) and a network reset can add an abort marker.
``STAGE_WORDS - 3`` must therefore be at least 8, which gives 11 words. The
two front ends are decided at least one slot apart, so their lookups do not
overlap. A lookup that waits for a host table read, a publish or a register
access, or a fragment that waits at the reassembly engine, stalls the read
for a few cycles, which the frame FIFO absorbs.

Age-out resolution
~~~~~~~~~~~~~~~~~~

The requirements ask only that the context and extent of a datagram whose
fragments stop arriving are freed. The opening time is therefore kept in
ticks of 64 us (10 bits) rather than in microseconds (16 bits), which removes
6 flops from each of the 128 contexts and narrows the read multiplexer of the
sweep. The tick count wraps at 1024 ticks, which is the same 65.536 ms as
before.

A context may open at any phase of its tick, so after ``d`` tick boundaries
it has lived between ``64 d - 63`` and ``64 d + 63`` us. The sweep frees it
once ``d`` is at least 1 and ``64 d - 63`` reaches ``age_limit``. Counted in
the values of ``time_us`` that the block has taken, a context is thus never
freed before ``age_limit`` microseconds have passed since it opened. With

   K = max(1, ceil((age_limit + 63) / 64))

the rule first holds at the ``K``-th tick boundary after the opening time
``T``, which is ``64 K - (T mod 64)`` us after it and lies between
``age_limit`` and ``age_limit + 126`` us after it. At the reset value of
10000 us, ``K`` is 158 and the rule holds between 10049 and 10112 us after
the opening. Limits of 0 and 1 give ``K = 1``, so such a context is freed at
the first tick boundary after it opened, which can come before its first
fragment is written in full (see the interface's outcome of age-out).

The context is freed at the sweep's next visit after the rule holds. The
sweep reads a context in every cycle in which no fragment operation holds
the context read port. An idle engine visits all 128 contexts within 128
cycles. Each fragment holds the port for at most 6 cycles (a header, an end
and a release, two cycles each), so a pass that lasts ``W`` cycles takes at
most ``128 + 6 F`` cycles, where ``F`` is the number of fragments handled
during it. At line rate each network delivers at most one frame in 672 ns
(75.3 core cycles), and each frame FIFO can hold at most 56 of the shortest
fragments (9 words each) when the pass starts. That gives
``F <= 2 (57 + W / 75.3)``, and so ``W <= 966`` cycles (8.6 us). The
register of ``time_us``, the context read and the free add four cycles. A
context is therefore freed at most ``age_limit + 126`` us plus 970
core cycles after it opened, which is under ``age_limit + 135`` us, and
within 136 cycles of the rule at an idle engine.

``age_limit`` of 65410 or more would need ``K`` of 1024 or more, which the
10-bit stamp cannot count. Age-out then never frees a context. Below that,
no wrap of the stamp can free a context early, because ``d`` is the true
count of tick boundaries for every context younger than 65.536 ms, and every
such limit frees its contexts well before that age.

Release 1.0 freed a context once ``d`` exceeded ``age_limit[15:6]``, which
came up to 63 us before ``age_limit`` (9985 us after the opening at the reset
value, for a context opened at phase 63). Release 1.1 changes this rule
alone (see `Releases`_).

Context sweep against the time wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``t_acc`` holds 16 bits of microseconds and wraps every 65.536 ms. An entry
whose last acceptance lies one wrap in the past would look recent again, so
the sweep must clear ``acc_valid`` within 65.536 - 8.16 = 57.4 ms of expiry,
where 8.16 ms is the longest skew-max. With 60-byte frames on both networks,
two frames take 8 of every 15 core cycles (see `Decision rate`_), and the
sweep passes all 1024 entries in 78 us. With the shortest fragments that the
checks accept, one slot in 9 is free and a pass takes 329 us. Either is far
inside the limit.

Host-read latency
~~~~~~~~~~~~~~~~~

The first reply word leaves in cycle 6 of the host read pipeline, against
the goal of 8 (6 in run G, bench figure ``port_read_cycles``). The goal was
planned on a message buffer of one 2048x64 macro. The two
banks add the bank select in cycle 5, and the table and bank reads each take
a whole cycle to their capture registers because of the SRAM read margin.
Host reads have priority at the table and at each bank, and message writes
add no latency. The 2 spare cycles stay unused.

Frame FIFO depth
~~~~~~~~~~~~~~~~

The frame FIFO holds 512 words (2048 bytes). Store and forward needs one
whole frame, and the largest that is kept (1514 bytes) takes 379 words,
which leaves 133 words. A longer frame is rewound and discarded through
``tlast``. It cannot fill the FIFO and block its network.

With the stream held valid, the network side writes up to 125 million words
per second and the core side reads 112 million. While the core reads a
1514-byte frame (379 core cycles), the next frame is complete after 340 core
cycles and its descriptor has crossed. The core side thus reads frames back to
back. The surplus of the network side fills the FIFO and ``rx*_tready`` then
holds the stream to the rate of the core side. The 133 free words would last
1146 core cycles at that surplus, far more than a frame. At line rate the core
side reads 3.6 times as fast as the network writes, and the FIFO holds one
frame and the start of the next. The pointer synchronizers delay the free
space by a few cycles, which the 133 words cover.

Power
-----

Release 1.1 takes 76.99 mW on the sustained workload at the typical corner
(sign-off power check of run H, from the gate-level activity of the bench run
``workload``). Most of it goes to registers and clock buffers that switch in
cycles in which nothing changes. Release 1.2 takes that power out with the
function, the ports, the pins, the outline and the floorplan of release 1.1.
The cycle behaviour at every port and the two latencies stay exactly as they
are.

Release 1.1
~~~~~~~~~~~

The instance table of run H's power check sums as follows.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14

   * - Group
     - Instances
     - mW
   * - flops whose clock runs in every cycle (over 3 uW each)
     - 7,174
     - 33.2
   * - flops behind a clock gate
     - 14,555
     - 0.3
   * - clock tree buffers (about 1,300 switch; 1,910 sg13g2_buf_8, 381
       sg13g2_buf_16)
     - 4,309
     - 15.3
   * - message banks
     - 2
     - 10.4
   * - frame FIFOs
     - 2
     - 9.5
   * - link-context table
     - 1
     - 2.7
   * - port table and fragment banks
     - 5
     - 0.4
   * - other logic, data buffers and clock gates
     -
     - 5.2

An ungated flop takes 4.63 uW on average, nearly all of it internal power of
its clock pin, and a flop behind a closed gate 0.02 uW. The 1,031 switching
sg13g2_buf_4 leaf buffers take 10.24 mW, about 1.2 uW for each flop that
they drive. A gate whose own clock runs takes about 1.7 uW and one leaf slot.
A group of N flops whose enable is high in a fraction d of the cycles thus
saves about N x 5.9 x (1 - d) uW less 3 uW for its gate.

.. list-table:: Ungated flops of release 1.1, by unit
   :header-rows: 1
   :widths: 58 14 14

   * - Unit
     - Flops
     - mW
   * - front end staging buffer, each of two
     - 1,167
     - 4.8
   * - reassembly copy unit
     - 661
     - 3.2
   * - reassembly extents
     - 618
     - 3.0
   * - host read
     - 430
     - 2.4
   * - front end reader, each of two
     - 301
     - 1.5
   * - reassembly context groups (valid flags, hit and vacancy registers)
     - 280
     - 1.4
   * - port streams, each of three
     - 229
     - 1.0 to 1.1
   * - front end network side, each of two
     - 199
     - 1.1
   * - reassembly fragment streams, each of two
     - 200
     - 1.0
   * - redundancy manager
     - 188
     - 0.9
   * - reassembly match
     - 170
     - 0.8
   * - reassembly engine, other registers
     - 120
     - 0.6
   * - register port and port manager
     - 206
     - 0.9

Plan
~~~~

Every register group that holds its value in most cycles goes behind a gate
of ``rm_clock_gate``, with ``scan_en`` on its test enable. Registers that load
under one condition share a gate, and an array written by index (a buffer or
FIFO entry) gets one gate for each entry, enabled when that entry is written.
The gate's enable is exactly the register's load condition, or a superset of
it with the load condition kept inside, so every register takes the same
value in every cycle as before. A register that follows a source that
changes rarely (the hit and vacancy registers of a context group, the
link-context capture register, the head sum of the host read) loads in the
cycle after its source changes, by a one-bit flag. The time base copies load
when ``time_us`` differs from them. A register with a synchronous clear keeps its
gate open in the clearing cycle. Each enable is a shallow function of nearby
registers, never of SRAM read data, because the gate is clocked ahead of its
flops.

The duties below are those of the whole bench run ``workload`` as the power
check sees it, 265 us with its set-up and idle phases. Over the run each
frame FIFO is read in 75% of the core cycles, each staging buffer takes about
0.36 payload words a cycle, each network brings a frame every 280 cycles,
and the host reads continuously. The workload has no fragments, so the
fragment paths of the reassembly engine idle, while its context sweep keeps
running.

.. list-table:: Savings planned, by group
   :header-rows: 1
   :widths: 50 16 16 18

   * - Group
     - Flops
     - Duty
     - Saving, mW
   * - staging words, one gate a slot (11 a front end)
     - 1,408
     - 0.034
     - 7.9
   * - staging records and sequence numbers, one gate an entry
     - 816
     - 0.001
     - 4.8
   * - front end descriptors, header fields and checksum state
     - 600
     - 0.01 to 0.75
     - 2.0
   * - reassembly copy unit, fragment streams, key copies
     - 1,180
     - near 0
     - 6.9
   * - reassembly extents
     - 618
     - near 0
     - 3.6
   * - reassembly match, groups and engine registers outside the sweep
     - 400
     - near 0
     - 1.5
   * - port streams, one gate for each pending entry and address group
     - 687
     - 0.1 to 0.3
     - 2.5
   * - host read entries and counters
     - 430
     - 0.25 to 0.7
     - 1.2
   * - redundancy manager slot registers, register port, time base copies
     - 460
     - 0.01 to 0.25
     - 1.4
   * - clock tree: leaf and trunk buffers sized to their load
     -
     -
     - 1.5
   * - SRAM enables only for reads whose data is used
     -
     -
     - 1.0
   * - new gates and their leaf slots (about 150)
     -
     -
     - -0.5
   * - **total**
     -
     -
     - **33.8**

The plan thus comes to about 43 mW against the bar of 60 mW. The savings are
estimates from the cost figures above and the workload's rates. The review
of the plan (design review, cases P1 to P8) recomputed them with each unit's
own flop power, which is 4.11 uW in the staging buffers, and without the
registers that stay ungated. It found about 31 mW, for about 46 mW, which
still leaves 14 mW to the bar. The measured figures of release 1.2 are in the
run record "Release 1.2".

Registers that load in nearly every cycle stay ungated, because a gate would
cost more than it saves: the fetch and word indices of each front end
reader, which step on every FIFO read, the host read output register, which
loads on every reply beat while ``rd_rsp_tready`` is high, the context
sweep's index and read registers, which step in nearly every cycle, and the
working copy of the extent size. Control flops of one or two bits, small
counters, synchronizer stages and the Gray pointers that cross clocks are
not gated either.

An SRAM is enabled only in cycles whose read data is used or whose write is
needed. On the workload every read of the message banks feeds a reply word
but one kind: the header read of a port that holds no message, about 0.6
million reads a second, or 0.06 mW. That read stays, because the host
read's output register follows the bank between replies, so its word
reaches ``rd_rsp_tdata`` while ``rd_rsp_tvalid`` is low, and dropping it
changed the port's value in those cycles (design review, case P9). The sweep of the
link-context table reads one entry in every slot that carries no frame, and
that read decides the write-back, so it stays.
The frame FIFOs read each word once and write it once, so their enables stay
as they are.

The tree builder gives each gate's output net a tree of its own, so the
buffers below a gate stop with it. Leaf buffers drive at most 8 sinks, and
the builder sizes each buffer by its load. A trial that put every leaf on
sg13g2_buf_2 saved another 0.31 mW but needed 5,513 more buffers and 0.36
points more utilization after the tree, so the builder's own sizes stand.
The worst clock slew is 76.6 ps at the slow corner, against the limit of
150 ps.

Release 1.2 measured 41.05 mW on the same workload (run I, and run J on
the same layout), 36 mW below release 1.1. The gated groups' flops and gates
saved 26.5 mW and the clock tree 9.2 mW, and 97% of the flops are now behind
a gate. The run record "Release 1.2" gives the tables by group, unit and
clock buffer size.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Release
     - Built by
     - Change
   * - 1.0
     - ``make signoff`` at commit e01b2bf
     - The RTL, bench and design file as frozen, and the layout of run G.
   * - 1.1
     - ``make signoff-eco`` at commit 7f4bcef
     - Age-out frees a context only once ``64 d - 63`` reaches ``age_limit``
       (see `Age-out resolution`_). The change is a functional ECO on release
       1.0's routed layout, with the ports, pins, outline, clock tree and the
       place of every unchanged cell kept.
   * - 1.2
     - ``make signoff`` at commit 47aeb23
     - Release 1.1's function with clock gates on the register groups that
       hold their value in most cycles (see `Power`_), built by the full
       flow on release 1.1's floorplan, macros, pins, power grid and
       constraints.
   * - 1.3
     - ``make signoff-eco`` at commit 14d3d66
     - The identification register names the release and ``scan_en`` gets a
       buffer at its pin, as an ECO on release 1.2's routed layout.
   * - 1.4
     - ``make signoff`` at commit 19d59fa
     - A port-table entry rewritten under a message or a host read stays as
       the host wrote it, a register read that a core reset meets keeps its
       data, and each front end takes the other domain's reset through a
       synchronizer on its own clock; a new layout by the full flow on the
       same floorplan, macros, pins, power grid and constraints.
