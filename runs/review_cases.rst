Review cases of the stored-state changes
========================================

Three changes to the stored state (contexts that keep VL bits 9:0 of the
key, context opening times in 64 us ticks, and a staging depth of 11 words)
left cases that no bench run reached. They are now the bench run
``review``, written from the interface (Reassembly, Integrity and
redundancy) and the specification (Reassembly engine, Age-out resolution).
The run passes on this commit's RTL. Each case was also run against a
throw-away copy of the RTL with one fault, and each fault made the run fail.

The reference model compared the whole VL of a fragment's key. It now
compares VL bits 9:0, as the contexts do, so that it follows the interface
when an entry is retagged.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Phase
     - What is checked
   * - tag rewritten while a fragment is decided
     - A first fragment of VL 0441 is sent, and the entry's tag is rewritten
       to 0841 (same bits 9:0) with a write issued 60 to 150 ns after the
       fragment's last beat, in ten steps of 10 ns. The ``accepted`` and
       ``vl_miss`` counters tell which order was taken. When the fragment
       was accepted, the last fragment, sent under 0841 with the same IP
       identification and source, must join its datagram, and the message
       read from port 041 must be whole. At least one write must be ordered
       after the fragment.
   * - age-out while the opening fragment is written
     - With ``extent_log2`` = 5 and ``age_limit`` = 50, a 1514-byte fragment
       on A opens a context at phase 62 of a tick. The time base moves to
       phase 63 40 cycles after its last beat and to the tick boundary 20
       cycles later. ``age_out`` must rise within 136 cycles of the
       boundary (the sweep visits the 128 contexts in 128 cycles). B then
       opens a datagram with its last fragment (bytes 1408 to 1463), which
       takes the lowest free extent, the one just freed. It must end within
       300 cycles of A's last beat, while A's 379 words are still being
       read. The other two fragments follow, and the 1456-byte message read
       from port 012 must be whole.
   * - age limit L, opened at phase P
     - For each ``age_limit`` of 0, 63, 64, 9984, 10047 and 65471 and each
       opening phase of 0 and 63, two datagrams open together. The time
       base moves to 1 us before the rule of the interface holds (stepped
       16 us a cycle over long spans) and stays 300 cycles. ``age_out`` must
       not move and the second datagram must complete. At the first
       microsecond of the rule, ``age_out`` must rise within 136 cycles,
       and the first datagram's last fragment must then open a new context
       rather than complete it.

The lifetimes that the run prints lie at the corners of the window of the
specification, 62 us before to 64 us after ``age_limit``:

.. list-table::
   :header-rows: 1

   * - ``age_limit``
     - Opened at phase
     - Still open after (us)
     - Freed by (us)
   * - 0
     - 0 / 63
     - 63 / 0
     - 64 / 1
   * - 63
     - 0 / 63
     - 63 / 0
     - 64 / 1
   * - 64
     - 0 / 63
     - 127 / 64
     - 128 / 65
   * - 9984
     - 0 / 63
     - 10047 / 9984
     - 10048 / 9985
   * - 10047
     - 0 / 63
     - 10047 / 9984
     - 10048 / 9985
   * - 65471
     - 0 / 63
     - 65471 / 65408
     - 65472 / 65409

Run time
--------

``signoff run signoff/modena_rm.toml --only lock,design,bench`` passes with
12 runs (the most that sign-off takes). The ``review`` run simulates 429 us
in 1.96 s of wall time, and the twelve runs took 25.1 s together
(``rtl_simulation_s``). In that run 3 of the 10 tag rewrites came before the
fragment's decision and 7 after it. The long fragment's last beat was
followed by the tick boundary 62 cycles later, by the read that saw
``age_out`` rise at 127 cycles, and by B's last beat at 149 cycles.

Faults
------

A copy of the RTL outside the repository carried each fault, switched on by
a plusarg, and the bench was built from that copy. The age faults were also
run with the first two cases skipped, because the age-out case with the
opening fragment fails first and the bench stops at 25 mismatches.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - First failure
   * - fragment stream never sees its context freed (``orphan`` held low),
       so the rest of A's fragment is written into the freed extent
     - age-out while the opening fragment is written: read of port 012
       empty where message 12 was expected, ``reassembled`` 10 where 11 was
       expected
   * - key of a fragment carries VL bits 15:10 into the compare, as a
       context keeping the whole VL would
     - tag rewritten while a fragment is decided, first write ordered after
       the fragment: port 041 returned the previous message (serial 3)
       where serial 4 was expected, ``reassembled`` 3 where 4 was expected
   * - age-out one tick early (ticks elapsed at least ``age_limit[15:6]``)
     - age limit 0, opened at phase 0: ``age_out`` 2 where 0 was expected
       1 us before the rule holds, then port 032 empty and ``reassembled``
       0 where 1 was expected
   * - age-out one tick late
     - age limit 0, opened at phase 0: ``age_out`` 0 where 1 was expected
       136 cycles after the rule holds; in the full run, the age-out case
       with the opening fragment fails first with ``age_out`` 0 from a read
       issued 153 cycles after the tick boundary

Limits
------

The interface states the case of a fragment accepted under the old tag whose
context opens after the rewrite. The ports cannot place the rewrite there.
A probe outside the repository showed that the register port reaches the
link-context RAM in slot cycle 1, so that the first write ordered after the
fragment lands in the next slot. That is one cycle after the fragment's key
was granted at the match port (decision at 18 cycles after the last beat,
grant at 20, write acknowledged at 21). The run therefore checks the nearest
case, a rewrite in the first register slot after the fragment's acceptance,
with the fragment's context opening at the same time.

Whether B's datagram took the freed extent is not seen at the ports. It is
implied by the lowest-free rule with nothing else open, and the stream fault
above, which writes the rest of A's fragment into A's old context and
extent, broke B's datagram.

The reference model with its former whole-VL compare was not run against the
new case.
