Counters at odd totals
======================

A counter that inverts a high bit on every increment reads right at every
even total, so the bench must compare each of the 28 counters of the
register port at an odd total. After run E that held for every counter but
``decider_busy``, and for most of them only because some counter check
happened to land on an odd total. A change of traffic could have moved such
a total to an even one, and nothing would have failed.

Reads placed on purpose
-----------------------

Each counter is now read at a point where the reference model holds an
exact odd total, right after the events that make it odd. The read
(``check_odd`` in the testbench) first checks that the model's total there
is known and odd, and fails the run when it is not, so traffic that moves
the total fails in that phase instead of dropping the comparison. Each run
ends by checking that every counter planned for it was read so, and that the
plans of all runs together name all 28 counters. The last lines of each run
list the counters compared at an odd total and those read on purpose.

Four reads needed new traffic or a place of their own:

* ``port_busy``: run "ports", phase "message to a port being written". A
  1400-byte message on A to port 107h is followed, once its last beat is
  taken, by a short one on B to the same port, which starts while A's is
  still being written and is dropped.
* ``aborted``: run "reset_net". The phase "net reset cuts a message at its
  port" now comes first, before any reset whose abort count is open, so the
  total after it is exactly 1.
* ``reassembled``: run "ports", phase "message right behind a dropped one",
  after the three datagrams that complete at once.
* ``integrity_error_b``: run "errors", right after the one-byte fragment on
  B in phase "header errors", whose sequence number fails B's integrity
  check.

``age_out`` and ``context_expired`` are read by the check at the end of
``advance_time``, which now takes the counter that the caller expects at an
odd total. The reads added to run "fragments" replace
existing ones, so the random traffic of its drain-rate window, and the
figure, stay as they were (0.535).

decider_busy
------------

The interface defines ``decider_busy`` as the core cycles in which a slot
holds a frame, and the specification gives each frame one 4-cycle slot.
Outside a slot the counter is therefore 4 times ``decided``, an even number,
and across the slot of a lone frame it must step through every value from
4d to 4d + 4, where d frames were decided before.

Run "registers" ends with phase "decider_busy across a slot". Lone frames on
VL 0031h are sent, and a read of ``decider_busy`` is launched on a chosen
host edge after each. The first host edge whose read sees the slot begun is
found (edge 12 in the bench check of ``signoff run``). Reads on the five edges around it then
follow, each after a lead of 0 to 6 host cycles, which moves the core
clock's phase against the host edges by 2.14 ns a cycle, until each of the
five values has been read: 4d and 4d + 4 outside the slot, 4d + 1 to 4d + 3
inside it. Every read must lie between 4d and 4d + 4, the read before the
frames and after them must equal 4 times ``decided``, and the run fails if
a value is still missing after 150 reads. That run needed 8 reads.
In twelve seeds of a throw-away copy that printed every read, 8 to 23 were
needed. The reads during the drain-rate window of run "fragments" stay as a
second check under traffic.

Corrupted counter copy
----------------------

A throw-away copy of ``rtl/rm_reg_counters.v``, not committed, inverts
bit 31 on every increment of the counter whose index a plusarg names. It was
built with the bench the way sign-off builds it (Verilator) and run with
each of the 28 counters in turn, in all 11 runs, with the seed sign-off
uses. Without the plusarg every run passes, with seeds 1 to 3. The bench
is that of commit 8609612, and the same was done with the bench of commit
4bbb41d for the before column.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 15 15

   * - Counter
     - Run
     - Failing line of the read placed for it
     - Runs that fail, bench before
     - Runs that fail, this bench
   * - ``frame_good_a``
     - errors
     - ``286333.2 ns [twin from the other network] counter frame_good_a is 2147483649, expected 1``
     - errors, ports, registers, reset_net, reset_core, reset_host
     - errors, ports, registers, reset_net, reset_core, reset_host
   * - ``frame_good_b``
     - errors
     - ``288113.2 ns [twin from the other network] counter frame_good_b is 2147483649, expected 1``
     - ports, reset_net, reset_core, reset_host
     - errors, ports, reset_net, reset_core, reset_host
   * - ``fcs_error_a``
     - errors
     - ``302893.2 ns [fcs errors between good frames] counter fcs_error_a is 2147483649, expected 1``
     - errors
     - errors
   * - ``fcs_error_b``
     - errors
     - ``303093.2 ns [fcs errors between good frames] counter fcs_error_b is 2147483651, expected 3``
     - errors
     - errors
   * - ``oversize_a``
     - errors
     - ``308393.2 ns [oversize frames] counter oversize_a is 2147483649, expected 1``
     - errors
     - errors
   * - ``oversize_b``
     - errors
     - ``308593.2 ns [oversize frames] counter oversize_b is 2147483649, expected 1``
     - errors
     - errors
   * - ``header_error_a``
     - errors
     - ``336053.2 ns [header errors] counter header_error_a is 2147483649, expected 1``
     - errors
     - errors
   * - ``header_error_b``
     - errors
     - ``337293.2 ns [header errors] counter header_error_b is 2147483649, expected 1``
     - errors
     - errors
   * - ``vl_miss``
     - errors
     - ``596093.2 ns [vl miss] counter vl_miss is 2147483649, expected 1``
     - errors
     - errors
   * - ``integrity_error_a``
     - errors
     - ``362893.2 ns [integrity window] counter integrity_error_a is 2147483649, expected 1``
     - errors, ports, registers, reset_net
     - errors, ports, registers, reset_net
   * - ``integrity_error_b``
     - errors
     - ``347553.2 ns [header errors] counter integrity_error_b is 2147483649, expected 1``
     - fragments, ports, reset_net
     - errors, fragments, ports, reset_net
   * - ``twin``
     - errors
     - ``288293.2 ns [twin from the other network] counter twin is 2147483649, expected 1``
     - fragments, registers, reset_net, reset_core, timewrap
     - errors, fragments, registers, reset_net, reset_core, timewrap
   * - ``accepted``
     - errors
     - ``286733.2 ns [twin from the other network] counter accepted is 2147483649, expected 1``
     - ports, registers, reset_net, reset_core, timewrap
     - errors, ports, registers, reset_net, reset_core, timewrap
   * - ``decided``
     - errors
     - ``286533.2 ns [twin from the other network] counter decided is 2147483649, expected 1``
     - errors, ports, registers, reset_net, reset_core
     - errors, ports, registers, reset_net, reset_core
   * - ``decider_busy``
     - registers
     - ``615782.8 ns [decider_busy across a slot] decider_busy read 2147484161 on host edge 12 after a lone frame, expected 512 to 516``
     - fragments
     - fragments, registers
   * - ``context_full``
     - fragments
     - ``461933.2 ns [all contexts busy] counter context_full is 2147483651, expected 131``
     - fragments
     - fragments
   * - ``blocks_full``
     - fragments
     - ``520533.2 ns [extents exhausted] counter blocks_full is 2147483649, expected 1``
     - fragments
     - fragments
   * - ``fragment_too_long``
     - fragments
     - ``141873.2 ns [fragment beyond the extent] counter fragment_too_long is 2147483649, expected 1``
     - fragments
     - fragments
   * - ``age_out``
     - fragments
     - ``268633.2 ns [age-out] counter age_out is 2147483651, expected 3``
     - fragments, reset_net, reset_core, timewrap
     - fragments, reset_net, reset_core, timewrap
   * - ``reassembled``
     - ports
     - ``577573.2 ns [message right behind a dropped one] counter reassembled is 2147483651, expected 3``
     - ports, reset_net
     - ports, reset_net
   * - ``port_miss``
     - ports
     - ``195473.2 ns [port miss and message too long] counter port_miss is 2147483649, expected 1``
     - errors, ports
     - errors, ports
   * - ``port_busy``
     - ports
     - ``480413.2 ns [message to a port being written] counter port_busy is 2147483649, expected 1``
     - ports
     - ports
   * - ``message_too_long``
     - ports
     - ``50353.2 ns [last word keep] counter message_too_long is 2147483649, expected 1``
     - ports
     - ports
   * - ``queue_overflow``
     - ports
     - ``173253.2 ns [queue overflow] counter queue_overflow is 2147483649, expected 1``
     - ports
     - ports
   * - ``published``
     - errors
     - ``293833.2 ns [twin from the other network] counter published is 2147483649, expected 1``
     - errors, ports, registers, reset_net, reset_core, timewrap
     - errors, ports, registers, reset_net, reset_core, timewrap
   * - ``aborted``
     - reset_net
     - ``19813.2 ns [net reset cuts a message at its port] counter aborted is 2147483649, expected 1``
     - reset_net
     - reset_net
   * - ``host_reads``
     - errors
     - ``294193.2 ns [twin from the other network] counter host_reads is 2147483649, expected 1``
     - errors, fragments, ports, reset_net, reset_core, reset_host, reset_min, timewrap
     - errors, fragments, ports, registers, reset_net, reset_core, reset_host, reset_min, timewrap
   * - ``context_expired``
     - errors
     - ``549833.2 ns [late reset copy] counter context_expired is 2147483651, expected 3``
     - errors
     - errors

Every counter fails in the run named for it, and the failing line is the
read placed for it. For ``context_full`` one line comes before it: the read
by which the bench sizes the model to the block's context count fails first
(``-2147483520 reassembly contexts found, outside 32 to 128``).

Before, only the FCS, oversize and header error counters, ``vl_miss``,
``queue_overflow`` and ``context_expired`` were read on purpose after a
known odd total. The other counters failed at checks whose totals happened
to be odd, ``port_busy`` at a race whose outcome varies from seed to seed,
and ``decider_busy`` only where reads of the drain-rate window fell inside a
slot.

The new checks were seen to fail on bad inputs, each in a throw-away bench
copy:

.. code-block:: text

   third FCS frame on B left out (run errors):
     ERROR 301773.2 ns [fcs errors between good frames] counter fcs_error_b is not at a known odd total here (model 2, slack 0)
     ERROR 623033.2 ns [final counters] counter fcs_error_b was not read on purpose at an odd total
   aborted left out of the plan (run held_request):
     ERROR 71073.2 ns [final counters] no run plans to read counter aborted at an odd total
   slot reads moved 10 host edges late (run registers):
     ERROR 806047.4 ns [decider_busy across a slot] decider_busy never read at 4d+0 4d+1 4d+2 4d+3 in 150 reads across the slot of a lone frame

Run time
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, before
     - Simulated, after
   * - errors
     - 622 us
     - 624 us
   * - ports
     - 592 us
     - 605 us
   * - registers
     - 614 us
     - 639 us
   * - all 11 runs
     - 5,023 us
     - 5,063 us

The other runs simulate the same time as before. ``signoff run --only
lock,design,bench`` gave ``rtl_simulation_s`` of 31.1 s before and 31.0 s
after, on a shared machine where the wall time of one run moves by up to a
second from one try to the next. Every figure of the bench is unchanged.

On the bench of commit 8609612, ``signoff run --only lock,design,bench``
passed (bench 16 of 16 items) and ``signoff run --only coverage`` passed
with 99.1% of lines and 98.4% of branches, the same as run E.

Not run
-------

The corrupted copy was run with one seed only. The mutant check and the
gate-level runs of sign-off were not run on the new bench.
