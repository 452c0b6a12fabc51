Interface
=========

MODENA-RM receives ARINC 664 frames from networks A and B, keeps the first
valid copy of each frame, reassembles fragmented IP datagrams and stores
each message in a sampling or queuing port. The host reads ports through a
request and reply stream, and configures the block and reads its counters
through a register port. This chapter gives everything that can be seen at
the ports and registers. A testbench can be written from it alone.

Byte order follows AXI4-Stream: byte 0 of a word is on bits 7:0. Multi-byte
header fields of a frame are big-endian, as on the wire. Sizes are in bytes
unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``net_clk``
     - in
     -
     - 125 MHz network clock, shared by both receive streams
   * - ``net_rst_n``
     - in
     - async
     - network-domain reset, active low
   * - ``core_clk``
     - in
     -
     - 112 MHz core clock
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low
   * - ``host_clk``
     - in
     -
     - 50 MHz host clock of the register port
   * - ``host_rst_n``
     - in
     - async
     - register-port reset, active low
   * - ``rxa_tdata[31:0]``, ``rxa_tkeep[3:0]``, ``rxa_tlast``, ``rxa_tuser``, ``rxa_tvalid``
     - in
     - ``net_clk``
     - network A receive stream; ``rxa_tuser`` is the FCS error flag, read on the last beat
   * - ``rxa_tready``
     - out
     - ``net_clk``
     - network A stream ready
   * - ``rxb_*``
     -
     - ``net_clk``
     - network B receive stream, as for A
   * - ``rd_req_valid``, ``rd_req_data[63:0]``
     - in
     - ``core_clk``
     - host read request
   * - ``rd_req_ready``
     - out
     - ``core_clk``
     - host read request ready
   * - ``rd_rsp_tdata[63:0]``, ``rd_rsp_tkeep[7:0]``, ``rd_rsp_tlast``, ``rd_rsp_tvalid``
     - out
     - ``core_clk``
     - host read reply stream
   * - ``rd_rsp_tready``
     - in
     - ``core_clk``
     - host read reply ready
   * - ``time_us[31:0]``
     - in
     - ``core_clk``
     - microsecond time base, incremented once a microsecond by the chip
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - ``host_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``host_clk``
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - each chain's clock
     - scan shift enable and scan mode, held at 0 in functional operation
   * - ``scan_in[9:0]``
     - in
     - each chain's clock
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - each chain's clock
     - scan chain outputs, low until the chains are stitched

Receive streams
---------------

Each receive stream carries one Ethernet frame per packet, from the first
byte of the destination address to the last byte before the FCS. The MAC
has already checked the FCS and flags a bad one with ``rx*_tuser`` on the
last beat. ``rx*_tkeep`` is read on the last beat only. It must be one of
``0001``, ``0011``, ``0111`` and ``1111``; every other beat carries four
bytes. A beat is taken on a rising edge of ``net_clk`` with ``tvalid`` and
``tready`` both high.

The frame layout that the block expects is the ARINC 664 one:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Check
   * - 0 to 3
     - destination address, constant part
     - must be ``03 00 00 00``
   * - 4 to 5
     - virtual link ID (VL)
     -
   * - 6 to 11
     - source address
     - not checked
   * - 12 to 13
     - EtherType
     - must be ``08 00``
   * - 14
     - IP version and header length
     - must be ``45``
   * - 16 to 17
     - IP total length
     - frame length must equal 14 + total length + 1
   * - 18 to 19
     - IP identification
     -
   * - 20 to 21
     - flags (more fragments is bit 5 of byte 20) and fragment offset (13 bits, in units of 8 bytes)
     -
   * - 23
     - IP protocol
     - must be 17 (UDP)
   * - 24 to 25
     - IP header checksum
     - the ones'-complement sum of bytes 14 to 33 must be ``FFFF``
   * - 26 to 29
     - IP source address
     -
   * - 34 onwards
     - IP payload; in an unfragmented datagram or a first fragment it starts with the UDP header, whose bytes 36 to 37 are the destination port
     -
   * - last
     - ARINC 664 sequence number (SN), 0 to 255
     -

A frame is a fragment when its more-fragments flag is set or its fragment
offset is not zero. An unfragmented frame must have an IP total length of at
least 28, and a fragment at least 21.

Frames are dropped and counted, with no further effect, in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``rx*_tuser`` high on the last beat
     - ``fcs_error_a`` or ``_b``
   * - more than 1514 bytes; the rest of the frame, through ``tlast``, is taken and discarded
     - ``oversize_a`` or ``_b``, counted there only, whatever ``tuser`` is on its last beat
   * - any check of the table above fails
     - ``header_error_a`` or ``_b``
   * - the VL's link-context entry is not enabled or its tag differs from VL bits 15:10
     - ``vl_miss``
   * - the integrity check fails
     - ``integrity_error_a`` or ``_b``
   * - the frame is a twin or older than the last accepted frame
     - ``twin``

Every other frame is accepted and counted in ``accepted``. Its IP payload
goes to the port manager when it is unfragmented, and to the reassembly
engine when it is a fragment.

A stream's ``tready`` falls at once with ``net_rst_n``, and at the second or
third rising ``net_clk`` edge after ``core_rst_n`` falls. It stays low until
both domains are out of reset (see `Resets`_). Each frame FIFO holds 2048
bytes and four frames that the core side has not begun to read, so
``tready`` also falls while the FIFO has no room for the next beat or
already holds four such frames. The core side reads one
32-bit word from each FIFO per core cycle, with no idle cycle between frames,
while the decisions and downstream units keep up. A frame's port-table lookup
that waits for a host read, a publish, a register access or the lookup of a
reassembled datagram is the port manager not keeping up, and can hold the
read for a few cycles.

Integrity and redundancy
------------------------

The link-context table holds one entry per virtual link, at index VL bits
9:0. Receive virtual links must therefore differ in their low 10 bits.
Each frame that passes the header checks is decided, accepted or dropped, in
one 4-cycle slot. Frames of networks A and B take slots in turn when both are
waiting.

For a frame with sequence number ``s`` from network ``n``, define
``next(x) = 1`` when ``x`` is 0 or 255, else ``x + 1``. Using the entry's
fields (see `Link-context entry`_):

1. The integrity check passes when ``seen_n`` is 0, or ``s`` is 0, or ``s``
   equals ``next(sn_n)`` or ``next(next(sn_n))``. In every case
   ``seen_n`` becomes 1 and ``sn_n`` becomes ``s``. A frame that fails is
   dropped.
2. A frame that passes is accepted when ``acc_valid`` is 0, or skew-max has
   expired, or ``s`` is ahead of ``sn_acc``. It is otherwise a twin and is
   dropped.
3. On acceptance ``acc_valid`` becomes 1, ``sn_acc`` becomes ``s`` and
   ``t_acc`` becomes ``time_us[15:0]``.

Skew-max has expired when ``(time_us[15:0] - t_acc) mod 65536`` is greater
than ``32 * skew_max`` microseconds. ``s`` is ahead of ``a`` when ``s`` is
not 0 and the distance ``d`` from ``a`` to ``s`` lies in 1 to 127, where
``d = s`` when ``a`` is 0 and ``d = (s - a) mod 255`` otherwise. A sequence
number of 0 marks a sender reset and is never ahead, so a frame with ``s = 0``
is accepted only when ``acc_valid`` is 0 or skew-max has expired. A sender
restart takes longer than skew-max, and a late copy of an earlier 0 is a
twin. Every frame that a virtual link sends within its network latency plus
skew-max must lie fewer than 128 numbers ahead of the last accepted one,
or it is taken for a twin.

``t_acc`` holds 16 bits of time and wraps every 65.536 ms. To keep an old
entry from looking recent, slots that carry no frame sweep the table, one
entry a slot, and clear ``acc_valid`` of every enabled entry whose skew-max
has expired (counter ``context_expired``). A pass over the table stays far
inside the wrap time less the longest skew-max, even with the shortest frames
that the header checks accept (43 bytes unfragmented, 36 bytes for a
fragment) on both networks (Specification, section Context sweep against the
time wrap).

Reassembly
----------

A fragment belongs to the datagram named by its key: VL, IP identification
and IP source address. A frame reaches the reassembly engine only when its VL
matches the tag of its link-context entry, and receive VLs differ in their
low 10 bits, so the contexts compare VL bits 9:0 only. When the tag of an
entry is rewritten, a datagram of the old VL that is open at the rewrite, or
that a fragment accepted under the old tag opens later, is joined by a
fragment of the new VL with the same IP identification and source.

The reassembly engine holds ``RM_CONTEXTS`` contexts (128 in this build). A
fragment whose key matches no open context opens one and takes an extent of
the fragment buffer: ``2^extent_log2`` blocks of 64 bytes. At most
``RM_CONTEXTS`` datagrams, and at most ``512 >> extent_log2``, can be open at
once. A new value of ``extent_log2`` takes effect only at a moment when no
extent is in use, and until then new datagrams still open with the old size.
The fragment's payload is written at byte ``8 * fragment offset`` of the
extent. Fragments may arrive in any order and interleaved with those of
other datagrams, on either network.

A context completes when its last fragment (more-fragments clear) has
arrived and the payload bytes received equal that fragment's offset times 8
plus its length. The datagram then goes to the port manager, and the
context and extent are freed. Fragments that overlap give an undefined
datagram content, but the context still completes or ages out.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - no free context for a fragment that opens a datagram
     - fragment dropped
     - ``context_full``
   * - no free extent for a fragment that opens a datagram
     - fragment dropped, no context opened
     - ``blocks_full``
   * - a fragment ends beyond its extent
     - fragment dropped, context and extent freed (none is opened for a
       fragment that would open its datagram)
     - ``fragment_too_long``
   * - ``d >= 1`` and ``64 d - 63 >= age_limit``, with
       ``d = (time_us[15:6] - opening tick) mod 1024``
     - context and extent freed
     - ``age_out``
   * - datagram complete
     - datagram to the port manager
     - ``reassembled``

An opening fragment to which several of the first three rows apply is
counted in the first of them only.

Age-out counts ticks of 64 us. The opening tick is ``time_us[15:6]`` in the
cycle in which the fragment opens the context. Both ticks of the rule are
taken through a register, one core cycle after ``time_us``. A sweep applies
the rule to each open context in turn, so a context is freed at the first
visit after the rule holds. A context is never freed before ``age_limit``
microseconds of ``time_us`` have passed since it opened, and it is freed at
most 126 us plus one sweep pass after that (the specification derives the
pass, at most 970 core cycles at line rate and 136 at an idle engine). With
``age_limit`` of 65410 or more, age-out never frees a context. With
``age_limit`` of 0 or 1, a context is freed at the first tick boundary after
it opened, which can come before its first fragment is written in full.

A context can be freed by age-out, or by a fragment that ends beyond its
extent, while another fragment is being written into it. The rest of that
fragment's payload is then discarded, and none of it is written into the
freed extent after a new datagram can take it.

When two fragments that each open a datagram arrive together, they take
contexts one after the other. Which of the two is served first is free.

Message ports
-------------

A message is the UDP payload of an accepted datagram. Its length is the IP
payload length of the datagram less the 8-byte UDP header; the UDP length
field is not read. Its port is the port table entry at index UDP destination
port bits 8:0. The message is dropped
and counted in ``port_miss`` when that entry is not enabled or its ``vl_low``
differs from VL bits 7:0, and also when the entry's configuration is written
after the message looked it up and before it is published (see
`Requests that meet`_). Messages to one port are written one at a time. A
message whose port already has a message being written is dropped and
counted in ``port_busy``. Conforming traffic, whose frames on one VL are a
bandwidth allocation gap apart, never meets this case.

Each stored message is one header word followed by its data words. Byte
``k`` of the message is in data word ``k / 8``, on bits ``8*(k mod 8)+7``
to ``8*(k mod 8)``.

.. list-table:: Stored header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - message length in bytes
   * - 31:16
     - zero
   * - 63:32
     - freshness stamp: ``time_us`` when the message was published

Sampling port
   The port's region holds three slots of ``8 * size`` words each, at word
   addresses ``8 * base``, ``8 * (base + size)`` and
   ``8 * (base + 2 * size)``. A new message is written into a slot that is
   neither named by the entry's ``slot`` field nor held by a host read that
   has passed its table access. Once the last data word and the header word
   are written, ``slot`` is switched to it; the message is then published.
   A message longer than ``8 * size - 1`` words is dropped and counted in
   ``message_too_long``.

Queuing port
   The port's region is a ring of ``8 * size`` words at word address
   ``8 * base``. ``head`` and ``tail`` are word offsets in the ring; the
   queue is empty when they are equal. A message is written at ``tail``,
   wrapping at the ring's end, and ``tail`` moves past it once its last word
   is written. A message that would leave fewer than one free word is
   dropped and counted in ``queue_overflow``.

Host read
---------

A request is taken on a rising edge of ``core_clk`` with ``rd_req_valid``
and ``rd_req_ready`` high. ``rd_req_data[8:0]`` is the port index; bits 63:9
are reserved and should be zero, and are ignored. ``rd_req_ready`` is low
while a read is in progress and while the core domain is in reset, so one
read is served at a time.

The reply is a packet on ``rd_rsp_*``. Its first word is a reply header,
followed by the message's data words. The first word is valid within 8 core
cycles of the request's accepting edge, on a port with no other read in
progress. ``rd_rsp_tkeep`` is ``FF`` on every word but the last data word,
where it marks ``length mod 8`` bytes (``FF`` when that is 0).
``rd_rsp_tlast`` marks the last word.

.. list-table:: Reply header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - message length in bytes, 0 when no message follows
   * - 16
     - message present
   * - 17
     - the entry's ``queuing`` bit, also for a disabled port
   * - 18
     - the port is not enabled
   * - 31:19
     - zero
   * - 63:32
     - freshness stamp, 0 when no message follows

A read of a sampling port returns the message in the slot named at the
read's table access, and leaves it in place. A read of a queuing port
returns the message at ``head``, and removes it when the reply's last word
is taken. It removes nothing when the port's configuration is written after
the read's table access (see `Requests that meet`_). A disabled port, an
empty sampling port (``slot`` is 3) and an empty queue give a reply of one
header word with bit 16 clear.

Register port
-------------

The register port is a four-phase handshake on ``host_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
the block raises ``reg_ack`` when the access is done (with ``reg_rdata``
valid for a read), the host lowers ``reg_req``, and the block lowers
``reg_ack``. The block holds ``reg_rdata`` valid from the rise of ``reg_ack``
until the fall of ``reg_req``. ``reg_addr`` counts 32-bit words. An access
to an unlisted address is acknowledged; it reads 0 and writes nothing.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - ``0000`` to ``07FF``
     - link-context table
     - read, write
     - entry ``e`` at ``2e`` (bits 31:0) and ``2e + 1`` (bits 63:32)
   * - ``0800`` to ``0BFF``
     - port table
     - read, write
     - entry ``p`` at ``0800 + 2p`` (bits 31:0, state) and ``0800 + 2p + 1`` (bits 63:32, configuration)
   * - ``0C00`` to ``0C1B``
     - counters
     - read
     - see `Counters`_
   * - ``0C40``
     - ``extent_log2``
     - read, write
     - bits 2:0, reassembly extent of ``2^extent_log2`` blocks; reset value 4
   * - ``0C41``
     - ``age_limit``
     - read, write
     - bits 15:0, reassembly age limit in microseconds (see `Reassembly`_);
       65410 and more turn age-out off; reset value 10000
   * - ``0C42``
     - identification
     - read
     - ``4D52_0104`` in release 1.4: ``4D52`` in bits 31:16 and the release
       in bits 15:0 (see `Identification`_)

The two tables are in SRAM and are not cleared by any reset. An entry that
was being written when ``core_rst_n`` was asserted is undefined, so the host
rewrites the tables after a core reset. After power-up
the host must write every entry that the block will use, and disable the
others by writing 0 to their bits 63:32.

Identification
~~~~~~~~~~~~~~

From release 1.3 on, the identification register names the release. Bits
31:16 hold ``4D52``. Bits 15:8 hold the major release number and bits 7:0
the minor one, so release 1.3 reads ``4D52_0103`` and release 1.4
``4D52_0104``. Releases 1.0 to 1.2 were built before this encoding and all
read ``4D52_0001``.

.. list-table:: Identification by release
   :header-rows: 1

   * - Release
     - ``0C42`` reads
     - Age-out rule (specification, Age-out resolution)
   * - 1.0
     - ``4D52_0001``
     - early age-out of design review case E1: write ``age_limit = T + 63``
       for a lifetime of at least ``T`` us
   * - 1.1
     - ``4D52_0001``
     - never before ``age_limit``: write ``age_limit = T``
   * - 1.2
     - ``4D52_0001``
     - as release 1.1
   * - 1.3
     - ``4D52_0103``
     - as release 1.1
   * - 1.4
     - ``4D52_0104``
     - as release 1.1

Software compares bits 15:0 as a number. ``0001`` means release 1.0, 1.1
or 1.2, which the register cannot tell apart, so software that must hold a
lifetime of ``T`` us writes ``T + 63`` there, release 1.0's advice, which
gives at least ``T`` on all three. ``0103`` or more means release 1.3 or a
later one, where ``age_limit = T`` holds.

Link-context entry
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 63
     - ``enable``
     - the entry is in use
   * - 62:57
     - ``tag``
     - VL bits 15:10
   * - 56:49
     - ``skew_max``
     - skew-max in units of 32 us
   * - 48
     - ``seen_a``
     - a frame was received on network A
   * - 47:40
     - ``sn_a``
     - last sequence number received on A
   * - 39
     - ``seen_b``
     - as ``seen_a``, for B
   * - 38:31
     - ``sn_b``
     - as ``sn_a``, for B
   * - 30
     - ``acc_valid``
     - ``sn_acc`` and ``t_acc`` are valid
   * - 29:22
     - ``sn_acc``
     - last accepted sequence number
   * - 21:16
     - reserved
     - kept as written
   * - 15:0
     - ``t_acc``
     - ``time_us[15:0]`` at the last acceptance

To start a virtual link, the host writes bits 31:0 to zero and then bits
63:32 with ``enable`` set. Note that ``sn_b`` spans both halves, so a write of
one half changes only the ``sn_b`` bits that it covers.

Port-table entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 63
     - ``enable``
     - the port is in use
   * - 62
     - ``queuing``
     - 1 for a queuing port, 0 for a sampling port
   * - 61:54
     - ``vl_low``
     - VL bits 7:0 that the port takes messages from
   * - 53:46
     - ``base``
     - first word of the port's region, in units of 8 words
   * - 45:38
     - ``size``
     - sampling: slot size; queuing: ring size; in units of 8 words, 1 to 255
   * - 37:32
     - reserved
     - kept as written
   * - 31:0
     - state
     - sampling: bits 1:0 ``slot`` (3 when empty); queuing: bits 10:0 ``head``, bits 21:11 ``tail``

The message buffer holds 2048 words. Regions must not overlap. Because the
port index is bits 8:0 of the UDP destination port, the destination ports in
use must differ in those bits. To set up a
port, the host writes the state (3 for a sampling port, 0 for a queuing one)
and then the configuration with ``enable`` set. The configuration of an
enabled port must not be changed; disable the port first. A message or host
read in progress on the port when its configuration is written leaves the
entry as the host wrote it (see `Requests that meet`_). Once the write that
disabled a port has been acknowledged (``reg_ack``) and no host read of the
port is in progress, nothing more is written into the port's region, and the
region can be given to another port.

Counters
~~~~~~~~

Counters are 32 bits wide, wrap around, are cleared by the core reset and
cannot be written.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - ``0C00``, ``0C01``
     - ``frame_good_a``, ``_b``
     - frames stored in the frame FIFO
   * - ``0C02``, ``0C03``
     - ``fcs_error_a``, ``_b``
     - frames with ``tuser`` set
   * - ``0C04``, ``0C05``
     - ``oversize_a``, ``_b``
     - frames over 1514 bytes
   * - ``0C06``, ``0C07``
     - ``header_error_a``, ``_b``
     - frames failing a header check
   * - ``0C08``
     - ``vl_miss``
     - frames whose link-context entry is disabled or whose tag differs
   * - ``0C09``, ``0C0A``
     - ``integrity_error_a``, ``_b``
     - frames failing the integrity check
   * - ``0C0B``
     - ``twin``
     - twins and stale frames dropped
   * - ``0C0C``
     - ``accepted``
     - frames accepted
   * - ``0C0D``
     - ``decided``
     - frames decided, whatever the outcome
   * - ``0C0E``
     - ``decider_busy``
     - core cycles in which a slot holds a frame
   * - ``0C0F``
     - ``context_full``
     - fragments dropped for want of a context
   * - ``0C10``
     - ``blocks_full``
     - fragments dropped for want of an extent
   * - ``0C11``
     - ``fragment_too_long``
     - fragments dropped for ending beyond the extent
   * - ``0C12``
     - ``age_out``
     - datagrams aged out
   * - ``0C13``
     - ``reassembled``
     - datagrams completed
   * - ``0C14``
     - ``port_miss``
     - messages to a disabled or foreign port, or to a port whose
       configuration was written under them
   * - ``0C15``
     - ``port_busy``
     - messages to a port that was being written
   * - ``0C16``
     - ``message_too_long``
     - messages longer than a sampling slot
   * - ``0C17``
     - ``queue_overflow``
     - messages that did not fit a queue
   * - ``0C18``
     - ``published``
     - messages published
   * - ``0C19``
     - ``aborted``
     - messages cut short by a network reset
   * - ``0C1A``
     - ``host_reads``
     - host read requests taken
   * - ``0C1B``
     - ``context_expired``
     - link-context entries cleared by the sweep

The sweep reads entries that may not have been written since power-up, so
``context_expired`` has no meaning until the whole table has been written.

The sustained workload's figure ``context_rmw_cycles`` is
``decider_busy / decided``, which is 4 by design.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - register write and a frame on one link-context entry
     - The write is ordered either before the frame (the decision sees it)
       or after it (the write's 32 bits survive the frame's update). Never
       a mix, and the write is never lost. Which order is free.
   * - register write to the state half of a port-table entry, and a
       message publish or a queuing read's removal on that entry
     - Either order. The publish rewrites only ``slot`` or ``tail`` and the
       removal only ``head``, so a write to the state half of an enabled
       port can be overwritten.
   * - register write to the configuration half of port-table entry ``P``
       (``0800 + 2P + 1``), and a message to ``P`` or a host read of ``P``
     - A message or read whose table access comes after the write sees the
       new entry. Whatever value is written, a message that looked the entry
       up before the write and is not yet published is dropped. It is not
       published, none of its data words is written once the register write
       has been acknowledged, and it is counted in ``port_miss`` at the point
       where it would have been published. When a network reset cuts it
       before that point, it is counted in ``aborted`` alone. From the write
       on, it no longer counts as a message being written (``port_busy``).
       A read whose table access came before the write returns its reply as
       read, but removes nothing, so a queuing port's ``head`` is not
       written.
   * - host read and a sampling overwrite of the same port
     - The reply is one whole message: the one named at the read's table
       access. A message that arrives during the read never overwrites the
       slot the read holds.
   * - host read and a queuing append on the same port
     - The appended message is either seen or not; never in part.
   * - frames of one VL from both networks
     - Decided in slot order, by the rules above. The first valid copy
       wins.
   * - two fragments opening datagrams at once
     - Served one after the other, in a free order.
   * - two messages to one port at once
     - The first to start is written; the other is dropped (``port_busy``).

Resets
------

Each reset is asynchronous in assertion in its own domain and synchronous in
release. The core side of each front end takes ``net_rst_n``, and its network
side ``core_rst_n``, through a synchronizer on its own clock, so that there the
reset asserts and releases at the second or third rising edge of that clock
after the port changes. Each reset must stay low for at least 400 ns, with
all three clocks running. That is longer than every synchronizer, pipeline
and handshake that a reset must clear (Specification, section Resets).
After a reset, every port accepts a transfer in the first cycle in which its
ready signal is high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Seen by the other domains
   * - ``net_rst_n``
     - the network side of both front ends
     - Both frame FIFOs are emptied, their core sides at the second or third
       rising ``core_clk`` edge after ``net_rst_n`` falls. A frame that the
       core is reading then is cut off and its message is discarded (counter
       ``aborted`` when it had reached a port). A frame counts as being read
       until its last word has left the frame FIFO, so a frame read in full
       before the reset reaches the core side is delivered. A fragment that
       is cut off frees the reassembly context it opened, unless the other
       network's stream is writing a fragment into that context. Where one
       reset cuts the fragments of both networks on one context, the context
       can stay open with no data until it ages out. ``rx*_tready`` stays
       low until both domains are out of reset.
   * - ``core_rst_n``
     - every core unit, the counters, ``extent_log2`` and ``age_limit``,
       open reassembly contexts and messages being written; not the tables
     - Both frame FIFOs are emptied, their network sides at the second or
       third rising ``net_clk`` edge after ``core_rst_n`` falls. ``rx*_tready``
       falls at that edge, and a beat offered there is still taken. A frame
       that a stream is delivering then is discarded through its ``tlast``.
       ``rx*_tready`` stays low until both domains are out of reset.
       ``rd_req_ready`` and ``rd_rsp_tvalid`` are low, so a reply in progress
       is cut off without ``rd_rsp_tlast`` and a queuing port's ``head`` does
       not move. A register request waits for the core and is then served; a
       request already acknowledged is not served again. A request that the
       core has done when the reset comes is either acknowledged after the
       reset, with its read data, or served once more; which one is free.
   * - ``host_rst_n``
     - the host side of the register port
     - ``reg_ack`` is low. An access whose request had reached the core may
       or may not take effect.
