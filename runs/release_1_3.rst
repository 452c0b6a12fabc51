Release 1.3
===========

Release 1.3 is commit 14d3d66. It is an ECO on release 1.2's routed layout
for three findings of release 1.2's review (design review F1 to F3): the
identification register now names the release, ``scan_en`` gets a buffer at
its pin, and the proof against release 1.1 has its cause written down.
Main's ``rtl/``, ``tb/`` and ``design.json`` stay release 1.2's, as the lock
holds them; the ECO is the two patches of ``eco/``, which make applies to a
copy under ``build/eco/src``, and the scripted stage ``eco/layout.tcl`` on
release 1.2's final database.

Its release run, run L, is ``make signoff-eco SIGNOFF_FLAGS="-j 8
--release"`` from a clean clone of commit 14d3d66 with an empty build folder
(the layout and check stages pinned to cores 0 to 7, with the thread counts
of ``tools/tools.mk``). Before it, run K renewed the ``modena_rm_eco`` rows
of ``runs/signoff.csv`` with ``signoff run signoff/modena_rm_eco.toml
--record --only ...`` on every check but ``drc`` of the working build, and
the ``drc`` check with the kit's extra rules ran alone on that build.

Release 1.2 rebuilt
-------------------

``make signoff-eco`` builds release 1.2 first, with the flow of ``make
signoff``. In run L its final DEF has SHA-256 ``c1f5377981bcfde2...``,
the DEF of run J (and of run I), so release 1.2 still rebuilds to run J's
layout. The ECO's synthesis, its scan netlist and the ECO layout of run L
are identical to run K's: synthesized netlist SHA-256 ``37480f21f6bd0224...``,
ECO DEF ``e1d49ae567fd9334...`` and ECO netlist ``ff35632e635efa0c...``. Run
L's ECO GDS has SHA-256 ``8812f30ea3ec240c...``.

The patches
-----------

``eco/identification_rtl.patch`` changes the identification constant of
``rtl/rm_reg_port.v`` from ``32'h4D52_0001`` to ``32'h4D52_0103``: ``4D52``
in bits 31:16, the major and minor release a byte each in bits 15:0 (the
interface, Identification, gives every release's value).
``eco/identification_bench.patch`` changes the reference model's value and
adds the bench phase "identification names the release" to run
``registers``. On release 1.2's RTL the patched bench fails in run
``registers`` (``make test-eco-bench``, run L):

.. code-block:: text

   fail run/test=registers: BENCH FAIL: 4 mismatches, after: ERROR 1293.2 ns [register reset values] register 0c42 read 4d520001, expected 4d520103
   ERROR 1493.2 ns [identification names the release] identification read 4d520001, expected 4d520103 for release 1.3

On the patched RTL all 12 runs pass through sign-off's bench.

The netlist change and the goals
--------------------------------

The patched RTL is synthesized with release 1.2's script and constraints
(70,246 cells against 70,505, the run's own mapping), and
``eco/scan_netlist.py`` gives it release 1.2's scan flops, chain order and
chain outputs. Before the first ECO layout, ``make eco-count`` ran the
layout tool's netlist update alone on release 1.2's final database:

.. code-block:: text

   Of 113056 inputs of registers, blocks and output ports 1 get another signal. 0 gates of the new netlist come, 2 signals are mended by a few gates, 1 inputs of gates move.
   Of 288408 cells 0 go and 3 come; 2 pins of cells that stay change nets; 6 nets have other pins.
   count: 3 cells added, 0 removed, 6 nets with other pins

The three cells are an inverter, an ``and2`` and an ``or2`` that set bits 1
and 8 of the read data at the identification address. The ``scan_en``
buffer and its diode add two cells and two nets. The goals of
``signoff/modena_rm_eco.toml`` were set from that count, before the first
layout, by the rule of release 1.1's ECO: at most 20 cells added (the five
and up to three repair cells for each), none removed, 24 nets rerouted (each
of the eight up to three times), and no unchanged cell moved or resized.

Layout runs
-----------

``eco/layout.tcl`` reads release 1.2's final database, removes the fill,
takes the patched netlist through the layout tool's netlist update, places
each new cell at the mean place of the unchanged cells on its nets, inserts
the ``scan_en`` buffer, locks every unchanged cell, legalizes, repairs on
the global routes and again on the extracted routes with only the new cells
and changed nets free, routes the changed nets again, checks antennas,
refills and extracts. There is no new placement and no new clock tree.

.. list-table:: ECO layouts
   :header-rows: 1
   :widths: 18 52 30

   * - Layout
     - ``scan_en`` buffer
     - Result
   * - first
     - ``sg13g2_buf_8`` at the pin by ``insert_buffer -location``,
       legalized to the second row left of the pin, its diode right of it
     - ``scan_en`` 14.9 fF, but ``host_rst_n`` and ``scan_in[0]`` to
       ``scan_in[7]`` up by 0.006 to 0.206 fF: the port's wire ran 10 um
       on Metal3 across their input wires to reach the diode
   * - run K, run L
     - in the lowest row above the pin that is free over the buffer and
       the diode (the third), the buffer's input over the pin, the diode at
       its left
     - ``scan_en`` 12.6 fF at the slow corner, no other input higher

Both layouts added 5 cells (3 gates, the buffer, the diode), routed 8 nets
again with no router violation and no antenna violation, and read the same
flow timing as release 1.2 (setup +0.106 ns on ``core_clk`` at the slow
corner, hold +0.077 ns at the fast one).

Before and after
----------------

.. list-table:: Release 1.2 (run J) against release 1.3 (run K, rebuilt by run L)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 4, 0, 0, 0 (the layout's own list holds 5, the diode included)
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 8
   * - cells in the layout
     - 92,340
     - 92,345
   * - setup, slow corner (sign-off)
     - +0.191 ns
     - +0.191 ns
   * - hold, fast corner (sign-off)
     - +0.077 ns
     - +0.077 ns
   * - power, sustained workload, typical corner
     - 41.053 mW
     - 41.053 mW
   * - static IR drop, VDD
     - 0.057% (0.68 mV)
     - 0.057% (0.679 mV)
   * - ``scan_en`` pin capacitance, slow / typical / fast
     - 338.3 / 303.9 / 269.8 fF
     - 12.6 / 12.9 / 13.4 fF
   * - largest other input (``core_rst_n``), slow
     - 41.5 fF
     - 41.5 fF
   * - port skew, clock slew
     - 0.103 ns, 76.6 ps
     - 0.103 ns, 76.6 ps
   * - core clock spread over all sinks, slow (own check)
     - 0.472 ns
     - 0.472 ns
   * - receive rate, port read, link-context access
     - 7.994, 6, 4
     - 7.994, 6, 4
   * - line and branch coverage, mutants
     - 99.5%, 94.5%; 28 of 30, 18 of 20
     - 99.5%, 94.5%; 28 of 30, 18 of 20

Pin capacitance
---------------

``make eco-check-pin-caps`` reads every input of the hand-off Liberty at the
three corners, takes the largest of each pin's capacitance figures, and
compares the ECO's views with release 1.2's: ``scan_en`` must be at most
27 fF (release 1.1's slow view, run H layout), and no other input may be
higher than in release 1.2. Its failing cases are release 1.2's own views
(``scan_en`` at 338.3 fF) and a copy of them with ``scan_en`` mended and
``rd_req_valid`` raised by 1 fF. The integration notes give the table.

F3: the proof against release 1.1
---------------------------------

The cause of the old NOT-EQUIVALENT was read from the counterexamples of
the reset-mode proof and is written in ``tools/README.rst`` (Equivalence).
In short, from the two traces:

.. code-block:: text

   trace 1 (race: free), 36 frames, reg_rdata[14] differs in frame 35
     frames 0-35   core_clk, net_clk and host_clk tick together; $race raised in 26 frames
     frame 8       core_rst_n, net_rst_n, host_rst_n rise
     frame 12      u_reg_port.u_core_reset_sync.stage2 rises on the core_clk edge
     frames 12-13  u_reg_port.read_data: release 1.1 0, release 1.2 4000_0000
   trace 2 (race: hold), 45 frames, reg_rdata[10] differs in frame 44
     frames 0-44   u_redundancy.ram_enable (A_MEN of the link-context SRAM) 0
     frame 0       SRAM box output 81c4_0684_a07c_db9e
     frame 1       SRAM box output 4785_5689_e2ec_015a; core_clk rises:
                   release 1.1 ram_q 81c4_0684_a07c_db9e, release 1.2 ram_q 0 (ram_read_delayed 0)
     frame 2       SRAM box output 05f5_5291_a394_4214
     frame 3       core_clk rises: release 1.1 ram_q 05f5_5291_a394_4214, release 1.2 ram_q 0

The first is the checker's model of a clear that ends at a clock edge, the
second its model of the SRAM as a box whose output may change in every
frame, where the macro holds ``A_DOUT`` between reads. Neither is a defect
of release 1.2. With ``race: hold`` and SRAM proof wrappers that hold the
word between reads, the checker finds no difference, but the proof ends
INCONCLUSIVE when its budget runs out (1800 s; 3181 s of 3600 s with clock
gates taken as enables; 3097 s with the registers that no reset sets
chosen after the reset). Its last diagnosis names the 64 bits of
``u_redundancy.ram_q`` and the gate's ``ram_read_delayed`` as the relation it
could not find, and no run in which the designs part. ``make
equiv-release`` itself, with the job of commit 05b1d82 in the working
build, gave the same: its netlist is EQUIVALENT to the RTL under test in
strict mode, and the proof against release 1.1 ended INCONCLUSIVE (exit 2)
at 3164 s with the same diagnosis, so the target fails, as a run without an
answer must. ``make test-equiv-release`` with that job ended NOT-EQUIVALENT
(exit 1) on its damaged copy, as it must. The proof stays a listed miss,
outside CI.

The ECO's own proof against release 1.2 settles: ``make
eco-equiv-release`` proves the ECO layout's netlist equal to release 1.2's
RTL with only the identification line changed, EQUIVALENT in replace mode
and in reset mode, and its failing cases (release 1.2's own netlist, and the
patched RTL with a clock gate term dropped) end NOT-EQUIVALENT in both
modes. On the ECO layout, ``make check-lockstep`` runs every bench run
against release 1.2's RTL with only the identification read excepted: 0
mismatches in all 12 runs, 4 or 5 host edges excepted in each.

Hand-off
--------

The hand-off views were rebuilt from the ECO layout. ``make check-views``
passes within 0.008 ns of the block at every corner, ``make
check-pin-order`` passes on 366 pins held to their released places, and
``make eco-compare-lef-pins`` finds all 366 pins equal to release 1.2's,
with only ``scan_en``'s antenna figures changed (gate area 0.725 um2 on
Metal4 for the short net to the buffer, against 0.842 um2 on Metal5). Port
slacks of the block at the slow corner moved by at most 0.014 ns
(``reg_addr[4]``).

Verdict
-------

Run L took 69 minutes. Its sign-off part (``signoff run
signoff/modena_rm_eco.toml -j 8 --release``) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2502 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_rx_bytes_per_cycle=7.994 bench_port_read_cycles=6 bench_context_rmw_cycles=4 ... synth_cells=70246 ... power_mw=41.053 period_ns=8.928 setup_slack_ns=0.19077 hold_slack_ns=0.077099 ...
   SIGNOFF PASS modena_rm_eco: 31 passed; not applicable: rebuilt, levels, faults

The goals read 4 cells added (at most 20), none removed, moved or resized,
8 nets rerouted (at most 24), power 41.053 mW (at most 60), and the bench's
7.994 bytes a cycle, 6 and 4 cycles. The ``frozen`` check found no change of
ports, pins, pin order, outline, clock tree or placement against release
1.2's DEF. The make command's last lines were those of the patched bench on
release 1.2's RTL:

.. code-block:: text

   fail run/test=registers: BENCH FAIL: 4 mismatches, after: ERROR 1293.2 ns [register reset values] register 0c42 read 4d520001, expected 4d520103; ...
   patched bench on release 1.2's RTL fails on its bad input as expected
   ERROR 1493.2 ns [identification names the release] identification read 4d520001, expected 4d520103 for release 1.3

Own checks
----------

After sign-off, run L ran on the ECO layout, each as a goal of a sub-make
that takes the ECO layout's netlist, database, parasitics and GDS:

- ``check-pin-order`` (366 pins in the written order, 364 signal pins at
  their released places), ``check-views`` (within 0.008 ns at every
  corner), ``check-route`` (every gate passes) and ``equiv-final``
  (EQUIVALENT against the patched RTL);
- the own checks: scan shift through all ten chains, every one-bit output
  known after each reset on the RTL and the netlist, the clock spread
  (0.472 ns on ``core_clk`` at the slow corner), no TopMetal2, every bench
  run with the Gray-step monitor, and every bench run in lockstep with
  release 1.2's RTL with the identification excepted (0 mismatches);
- ``eco-compare-lef-pins``, ``eco-check-pin-caps``, the withdrawn shape in
  the ECO's netlists and DEF, and ``eco-equiv-release`` (EQUIVALENT in
  replace and reset modes);
- the failing cases: the routed-design gate, pin order (five damaged LEFs),
  views, scan shift, clock spread, TopMetal2, the lockstep with another
  identification, the LEF comparison on ``core_clk`` and ``scan_en``, the
  pin capacitance comparison on release 1.2's views and on a raised input,
  the ECO proof on its two bad inputs, and the patched bench on release
  1.2's RTL. Each failed as expected.

Extra DRC rules
---------------

The kit's extra DRC rules ran by the ``drc`` check alone, ``signoff run
signoff/modena_rm_eco.toml --only drc -j 4``, on run K's build, beside run
K's other checks. It ran the 862 KLayout rules and found no violation:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8754 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The check copied the ECO GDS at its start (its ``checked.gds``). The ECO
stage of run K's build ran again at 01:07, once ``tools/tools.mk`` had
changed under it, and wrote the same DEF as before and as run L. KLayout's
``LayoutDiff`` finds the ``checked.gds`` of this check identical in layout
to that of run L's ``drc`` check, so the extra rules passed on the release
layout.

CI
--

A CI dry run (a clean clone of 05b1d82, an empty HOME and ``bash .ci/run``)
passed in 47 minutes (2793 s), while ``make equiv-release`` ran on three
other cores. It built release 1.2's final DEF identical to run J's. Its ECO
part took 13 minutes, about half of it for the second compile of the bench,
so commit 47d1b5d leaves the patched bench on release 1.2's RTL to ``make
signoff-eco``; the commits after it change only documents.

Open items
----------

Nothing that sign-off judges is open. The project's own items are those of
the README's Open section. Release 1.3 changes these:

- ``scan_en``'s pin load is closed (12.6 to 13.4 fF).
- The identification register names the release from 1.3 on; releases 1.0
  to 1.2 still cannot be told apart from one another.
- The proof against release 1.1 has its cause but still does not settle.
- The bench's runs took 49 s in sign-off's simulator in run K, over the
  40 s that sign-off notes as slow.
