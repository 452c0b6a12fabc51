Stored state against the utilization miss
=========================================

Run E placed the scan-inserted design at 65.28% of the core against the
specification's 62%, with 2.222 mm2 of standard cells. Its area report gives
24,339 scan flops (sg13g2_sdfrbpq_1, 63.5 um2 each) for 1.545 mm2, 70% of the
cell area, and each stored bit also carries its share of the scan-enable
tree, the reset ties and the read multiplexers, about 74 um2 a flop in all.
About 0.23 mm2 would have to go to reach 62%. Two fields of that report held
more state than the function needs, and each was cut in its own commit:
the front-end staging words (2 x 1024 flops) and the opening time of each
reassembly context (16 x 128 flops). Neither change alters what is seen at
the ports beyond the age-out rule, which the interface now states in ticks.

Staging depth (commit eb0a5fe)
------------------------------

The specification budgeted sixteen staging words of 64 bits for each front
end, with no derivation. Counted from the pipeline (specification, Sizes and
margins, Staging depth), the worst case holds 7 words when the port manager
takes the second word of a frame. That case is a record that waits one slot
of the other front end, a decision in slot cycle 3, and the 4-cycle
port-table lookup after the first word. The reader stops issuing three words
short of full, to leave room for the words in flight and an abort marker,
so the depth must be 11.

The depth is now the parameter ``STAGE_WORDS`` of ``rm_rx_front``, 11 by
default, and the reader's limit follows it. Because 11 is not a power of
two, the slots wrap by compare and a counter holds the fill. The first
synthesis of this form warned that a read of the 11-entry arrays with a
4-bit index could pass their end, so the head word is now selected over the
real slots only, and the warning is gone.

A probe in the project simulator, not kept in the repository, recorded the
fill of each staging buffer and the cycles in which a reader waited for room,
on this commit's RTL with the depth overridden. The workload run meets the
worst case of the derivation, 11 cycles from the record push to the
decision, so its peak fill of 7 is the derived one.

.. list-table::
   :header-rows: 1

   * - Depth
     - Peak fill, workload
     - Reader waits, workload (A, B)
     - Receive rate, workload
     - Fragment drain (A, B)
   * - 16
     - 7
     - 0, 0
     - 8.026
     - 0.674, 0.526
   * - 11
     - 7
     - 0, 0
     - 8.026
     - 0.648, 0.520
   * - 10
     - 7
     - 3, 0
     - 8.026
     - 0.646, 0.515
   * - 8
     - 5
     - 85, 98
     - 7.997
     - 0.636, 0.504

At 8 words the receive rate still passes 7.9 bytes a cycle, but the reader
waits for room while the decisions keep up, which the interface does not
allow (Receive streams). The simulator's rates differ from those of
sign-off's bench, whose runs are compiled by another simulator with other
random draws.

Opening time in ticks (commit dbf174b)
--------------------------------------

The requirements ask only that stalled messages age out. The 16-bit opening
time in microseconds is replaced by ``time_us[15:6]``, a 10-bit count of
64 us ticks, and the sweep compares ``(time_us[15:6] - opening tick) mod
1024`` with ``age_limit[15:6]`` (interface, Reassembly). A context is then
freed between 62 us before and 64 us after ``age_limit``, plus the sweep
(specification, Sizes and margins, Age-out resolution). The register keeps
all 16 bits. The top's copy of the time for the reassembly engine keeps only
the 10 bits it uses.

The reference model follows the new rule. The bench's age-out phases in run
"fragments" and the three advances meant to age every context out were
changed to the ticks. The age-out phase now starts on a tick boundary with a
limit of 100 us, expects the context still open after 127 us and freed after
128 us, and advances by whole ticks after that. The advances that clear
every context at the reset limit of 10000 us are now 10048 us, the upper
end of the tolerance. Run against the RTL of commit eb0a5fe, which keeps the
exact rule, the new bench fails as it should:

.. code-block:: text

   ERROR 322593.3 ns [age-out] counter age_out is 3, expected 2
   BENCH FAIL: 1 mismatches

Results
-------

Synthesis figures come from ``make synth`` on each commit, the frozen
column from commit 4bbb41d, whose synthesis repeats run E's. Bench, coverage
and mutant figures come from ``signoff run`` with ``--only lock,design,bench``,
``--only coverage`` and ``--only mutants`` on each commit, the frozen column
from run E except the bench, which was run again on commit 4bbb41d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - eb0a5fe, staging
     - dbf174b, ticks
   * - Cells
     - 78,877
     - 75,836
     - 74,679
   * - Flops
     - 24,339
     - 23,685
     - 22,905
   * - Cell area (um2)
     - 1,742,130
     - 1,686,117
     - 1,642,177
   * - Synthesized netlist against the RTL
     - proved
     - proved
     - proved
   * - Bench, 11 runs
     - pass
     - pass
     - pass
   * - ``rx_bytes_per_cycle``
     - 7.994
     - 7.994
     - 7.994
   * - ``port_read_cycles``
     - 6
     - 6
     - 6
   * - ``context_rmw_cycles``
     - 4
     - 4
     - 4
   * - ``fragment_words_per_cycle`` (A, B)
     - 0.535 (0.664, 0.535)
     - 0.549 (0.625, 0.549)
     - 0.560 (0.610, 0.560)
   * - Lines, branches covered
     - 99.1%, 98.4%
     - 99.108%, 98.435%
     - 99.108%, 98.435%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The two changes remove 1,434 flops (654 and 780) and 99,953 um2 of cell area
at synthesis, 5.7%. Both commits draw the same 50 mutants, and the survivors
are mutants 16, 20, 93 and 107, the same as in the pending list, with the
same causes. Mutant 20 now falls on the narrowed time copy of the
reassembly engine and still changes only the cycles during and right after
a core reset. One mutant of the new staging code was drawn (number 100, a
slot increment bit stuck at 0), and run "reset_min" caught it. No mutant
fell on the age-out compare. The Gray-step check of the project simulator
(``make check-gray``) also passes every bench run on commit dbf174b.

Not run
-------

The layout was not rebuilt, so placement, utilization, timing after
placement and every layout check of sign-off are not measured on these
commits. At about 74 um2 a flop, the 1,434 flops would take about 0.106 mm2
off the placed cells, which gives an estimate of 63.7% of the core against
the 62% target. This estimate still misses. The ideal-clock slack estimate of
synthesis moved from -1.410 to -1.075 ns on its worst path (the IP checksum
of front end B), a figure before any repair that no change here touches.
Gate-level simulation and the project's own checks other than the Gray-step
check were not run. The per-commit bench runs were made in a separate
checkout, where the lock check reports that it does not apply. It passed
when run alone in the main checkout, whose limits file these commits leave
unchanged.
