Unit interfaces
===============

The top level ``modena_rm`` (``rtl/modena_rm.v``) connects the units below.
Port names are fixed by that file. Every core unit takes ``core_reset_n``,
the output of the top's core reset synchronizer, as ``rst_n``. Units that
cross clocks take the raw reset ports and synchronize them themselves,
through ``rm_reset_sync``, or through ``rm_dual_reset_sync`` where a side of
a front end also takes the other domain's reset. Every macro, clock gate and
synchronizer is instantiated only through ``rm_sram_1p_1024x64``,
``rm_sram_1p_512x64``, ``rm_sram_2p_512x32``, ``rm_clock_gate``,
``rm_sync``, ``rm_reset_sync`` and ``rm_dual_reset_sync``.
Each unit that reads the time takes its own copy of ``time_us``, registered
in the top one core cycle after the port: bits 15:0 for the redundancy
manager, bits 15:6 for the reassembly engine and all 32 bits for the port
manager. Every unit with clock gates takes ``scan_en`` for their test
enables: in release 1.2 the front ends and their network side, reader and
staging buffer, the redundancy manager, the reassembly engine and its
units, the port manager and its streams, the host read and the register
port.

Events
------

Each unit reports countable events as one-cycle pulses on ``core_clk``
(``event_busy`` is high in every busy cycle). ``rm_reg_port`` counts them in
32-bit counters at ``0C00`` plus the index below.

.. list-table::
   :header-rows: 1

   * - Index
     - Source
     - Event
   * - 0, 2, 4, 6
     - ``u_rx_a``
     - frame good, FCS error, oversize, header error
   * - 1, 3, 5, 7
     - ``u_rx_b``
     - as for A
   * - 8 to 14, 27
     - ``u_redundancy``
     - VL miss, integrity error A, integrity error B, twin, accepted,
       decided, busy, context expired
   * - 15 to 19
     - ``u_reassembly``
     - context full, blocks full, too long, age out, done
   * - 20 to 25
     - ``u_ports``
     - port miss, port busy, too long, overflow, published, aborted
   * - 26
     - ``u_host_read``
     - host read taken

Header record and decision
--------------------------

A front end offers one header record for each frame that passes its header
checks, on ``header_*`` with ``header_valid`` and ``header_ready``. It is
taken in a cycle where both are high. ``header_payload_length`` is the IP
payload length (IP total length less 20). The redundancy manager returns one
``decision_valid`` pulse for every record taken, in the order taken, with
``decision_accept`` high for an accepted frame. A front end may have up to
four records outstanding.

Payload stream
--------------

A front end delivers the IP payload of every accepted frame as a stream of
64-bit words. IP payload byte ``k`` is on word ``k / 8``, bits
``8*(k mod 8)+7`` to ``8*(k mod 8)``; bytes past the end of the last word are
zero. A word moves in a cycle where ``payload_valid`` and ``payload_ready``
are both high. ``payload_first`` marks the first word and ``payload_last``
the last. The sideband (``payload_fragment``, ``_vl``, ``_ip_id``,
``_source_ip``, ``_fragment_offset``, ``_more_fragments``, ``_length``) is
valid and constant on every word of a message; ``payload_length`` is the IP
payload length in bytes. ``payload_fragment`` routes the stream: high to the
reassembly engine, low to the port manager. Once the first word is offered
the stream may not change destination.

``payload_abort`` with ``payload_last`` ends a message that was cut short by
a network reset. Its data is meaningless and the receiver discards the whole
message. An aborted message may be shorter than its ``payload_length``.

The reassembly engine delivers each completed datagram to the port manager on
``message_*`` in the same format, with ``message_length`` the datagram length
(IP payload of the whole datagram). It never aborts.

For an unfragmented frame and a reassembled datagram, the first word is the
UDP header: the destination port is bits 23:16 (high byte) and 31:24 (low
byte), so the port index is ``{data[16], data[31:24]}``. The message is the
rest of the stream, of ``length - 8`` bytes, starting at the second word.

Register access to the tables
-----------------------------

``rm_reg_port`` reaches the link-context table through ``context_*`` and the
port table through ``table_*``. The request (``*_request`` with ``*_write``,
``*_address`` and ``*_write_data``) stays high and stable until the unit
pulses ``*_done`` for one cycle, within 16 core cycles; read data is valid
with ``*_done``. The
requester lowers the request in the cycle after ``*_done`` and leaves it low
for at least one cycle. Address bit 0 selects the 32-bit half: 0 for bits
31:0, 1 for bits 63:32; the upper bits are the entry index. A write changes
only its own half.

Port manager and host read
--------------------------

``rm_port_manager`` owns the port table and both message banks.
``rm_host_read`` reads them through fixed-latency ports that always win
arbitration:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``host_table_read``, ``host_table_address``
     - read a port-table entry; ``host_table_data`` holds the whole 64-bit
       entry from the second cycle after the request until the next read
   * - ``host_message_read``, ``host_message_address``
     - read a message word (bank = address bit 0); ``host_message_data``
       holds it from the second cycle after the request until the next read
       of that bank, selected by the bank of the latest read
   * - ``host_head_write``, ``host_head_port``, ``host_head_value``
     - write ``head`` of a queuing port (a masked write of bits 10:0)
   * - ``host_hold_valid``, ``host_hold_port``
     - a host read of this port has passed its table access
   * - ``host_hold_slot_valid``, ``host_hold_slot``
     - the sampling slot that the read holds, once known

The cycle of each of these accesses within a read is given by the host read
pipeline (Specification, section Host read).

The host read raises ``host_hold_valid`` in the cycle of its table read and
keeps it until the reply's last word is taken. The port manager never starts
a sampling message whose port equals ``host_hold_port`` while
``host_hold_valid`` is high and ``host_hold_slot_valid`` is low, and never
writes into the held slot. A register write to the configuration half of the
held entry while ``host_hold_valid`` is high cancels the ``host_head_write``
that ends the read.
