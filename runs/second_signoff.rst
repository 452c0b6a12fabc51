Second full sign-off
====================

Two more whole runs of ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` were
made, in both modes at the slow, typical and fast corners: run D on the
layout of run C, to give that layout the DRC verdict that run C lacked, and
run E on a layout with three changes that close two open items of the first
sign-off.

Run D: commit c79d7df
---------------------

The run took about two and a half hours, 2 hours 20 minutes of it in the
kit's DRC deck. Every check passed, the DRC deck among them, and the verdict
was FAIL only because the two pending rows written for the missing verdict
no longer covered a miss:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8417 s
     fail pending/*: nothing fails under the pending row modena_rm:drc: remove the row
     note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   FAIL  record       0 of 1 items passed, 0 s
     fail pending/*: nothing fails under the pending row modena_rm:record: remove the row
   SIGNOFF FAIL modena_rm (not signed off): 28 passed; failed: drc, record

The deck ran 862 rules with no violation, and the GDS matched the database
in wires and cells. The run's figures equal those of the partial runs on
this layout in the first sign-off record: setup +0.104 ns, hold +0.065 ns,
83.92 mW, IR drop 0.087% and 0.048%, coverage 99.1% of lines and 98.4% of
branches, and 28 of 30 and 18 of 20 mutants. Since the command failed, make
stopped before the project's own checks, which were not run again on this
layout. Both rows were then removed.

Changes after run D's layout
----------------------------

* SRAM clock hook-up. The ten SRAM clock pins were hung two levels above the
  leaf of their nearest capture register, so they arrived about 0.15 ns
  ahead of the registers and spread the core clock's sinks over 0.572 ns at
  the slow corner, against the own clock check's 0.5 ns. The record
  Clock trees (section SRAM clock pins) had chosen two levels for the read
  paths at placement, but after routing the read paths kept 0.65 ns or more
  at the slow corner on the layout's own extraction, while the worst path
  was a register-to-register one. Hung one level up on
  the frozen netlist, the SRAMs arrived within the registers' range (2.54 to
  2.68 ns against 2.50 to 2.85 ns), the spread fell to 0.350 ns, and
  ``signoff run --only slack`` gave setup +0.348 ns and hold +0.056 ns,
  against +0.104 and +0.065 ns before.
* Idle clock gates in the port manager (review case B3). With one gate for
  the port table's capture and decision registers and both message banks'
  capture registers, the gated branch spanned 3,233 to 4,797 um in x and 364
  to 1,101 um in y, and the whole core tree came out at 3.22 to 3.34 ns of
  latency, against 2.66 to 2.80 ns before. Those capture registers were also
  the nearest port registers of three SRAMs, and a macro hung from a gate's
  input arrived 0.4 ns early (spread 0.881 ns). The macro hook-up now takes
  the nearest free-running register where all port registers are gated, and
  the RTL has one gate for each macro's registers (latency 3.03 to 3.17 ns).
* Electrical repair under case analysis. On the first layout with the idle
  gate, sign-off's electrical check failed in both modes:

  .. code-block:: text

     FAIL  electrical   15 of 19 items passed
       fail slew/func/slow_1p08V_125C: 7 pins over; worst _059635_/S 4.374 ns (at most 2.507)

  The net is the fan-out of ``scan_mode`` to six reset bypass multiplexers,
  spread over 3 mm and driven by an ``sg13g2_inv_1`` with 0.55 pF of load.
  ``scan_mode`` is held at 0 by the functional case analysis, and the flow's
  repairs leave such constant nets alone, so the layout's own checks never
  saw it. The clock stage now lifts the case analysis on ``scan_en`` and
  ``scan_mode`` for one slew and load repair after timing repair, and reads
  the constraints again (161 buffers on 123 nets on the run E layout).
* Bench (review case B4). Every counter except ``decider_busy`` is now
  compared exactly at an odd total in some run, and a copy of the counters
  that inverts bit 31 on every increment of any one of the 28 fails at least
  one run (six of them read right before). Run ``fragments`` measures the
  fragment drain rate: 0.664 frame-FIFO words a core cycle on A and 0.535 on
  B, against 0.28 for one network at 1 Gb/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C and D layout
     - Clock hook-up alone
     - Run E layout
   * - Cells without fill
     - 109,206
     - 109,618
     - 108,865
   * - Utilization before the tree, final
     - 65.37%, 67.73%
     - 65.37%, 67.80%
     - 65.28%, 67.69%
   * - Core clock latency at the tree stage
     - 2.66 to 2.80 ns
     - 2.66 to 2.80 ns
     - 3.03 to 3.17 ns
   * - Core clock sink spread, slow (own check)
     - 0.572 ns
     - 0.350 ns
     - 0.367 ns
   * - Hold buffers, tree stage and ECO
     - 4,415 and 1,177
     - 4,683 and 958
     - 5,014 and 713
   * - Sign-off setup slack, slow
     - +0.104 ns
     - +0.348 ns
     - +0.307 ns
   * - Sign-off hold slack, fast
     - +0.065 ns
     - +0.056 ns
     - +0.028 ns

The ECO's hold buffers had not been traced after run C. The router's hold
repair pads, beyond the margin it is given, every endpoint whose hold slack
is narrow against coupling and variation (1,012 endpoints on the run E
layout, none of them under the 0.02 ns margin), and that padding is most of
the buffers. The deeper core tree of run E comes from its placement: its
latest branch runs from the root at mid-strip to the west end through 15
buffers. Its hold buffers grow with it.

Run E: commit 19a3b67
--------------------------

Every check passed, and the command gave its verdict:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed       note: compared only with scan_en = 0, scan_mode = 0
   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 8181 s
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS modena_rm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit's deck ran 862 rules with no violation. After the command, make ran
the withdrawn-shape check, the equivalence proof of the routed netlist and
the own checks, and all of them passed, the clock check with a spread of
0.367 ns on ``core_clk`` at the slow corner and no listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - Setup slack, worst, slow corner
     - +0.104 ns
     - +0.307 ns
   * - Hold slack, worst, fast corner
     - +0.065 ns
     - +0.028 ns
   * - Port register skew, ``core_clk``, slow
     - 0.125 ns
     - 0.155 ns
   * - Clock pin slew, worst, typical corner
     - 69 ps
     - 70 ps
   * - Power, workload, typical corner
     - 83.92 mW
     - 82.59 mW
   * - Static IR drop, VDD and VSS
     - 0.087%, 0.048%
     - 0.079%, 0.057%
   * - Lines and branches covered
     - 99.1%, 98.4%
     - 99.1%, 98.4%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Fragment drain rate, front end B
     - not measured
     - 0.535 words a core cycle

The worst setup path of run E runs from the link-context operation register
``u_redundancy.op_write`` to the register port's read data. The worst hold
path is a scan shift path between two context key registers at the fast
corner, with 28 ps beyond the 50 ps uncertainty. The power figure comes from
the workload run without cell delays, so glitch power is left out.

Not done
--------

* The hold margin of run E is thinner than run D's. The ECO's hold margin
  was not raised, because the run passed and a new layout would need a new
  whole run.
* The hand-off views (``make handoff``) were added after run E and are
  built from its layout, but no sign-off check reads them.
* The Liberty models use the nominal parasitics at every corner.
