First full sign-off
===================

The routed ``modena_rm`` went through the whole sign-off command three
times, in both modes (``func`` and ``shift``) at the slow, typical and fast
corners, with ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a build from
the committed flow. Between the runs the bench found a register-port fault,
the floorplan check found a scan chain that broke its rule, and an ECO stage
was added after detailed routing.

Run A: commit b2c4123
---------------------

Every check that finished passed. The run was stopped by mistake while the
kit's DRC deck was still running, so it gave no verdict and wrote no
``report.json``. Its lines, from the command's console output:

.. code-block:: text

   PASS  structure    7 of 7 items passed       note: unread inputs that are listed: 57
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed       note: compared only with scan_en = 0, scan_mode = 0
   PASS  bench        15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed     note: max and min RC are the nominal rules x 1.12 and 0.88
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed     note: the kit's SRAMs are black boxes
   PASS  mutants      2 of 2 items passed

The DRC deck's own processes went on after the command had stopped. Every
rule report they wrote for this GDS holds no violation, including the main
deck, which took 2 hours 4 minutes on one thread. These reports were read
by hand and are not a sign-off verdict.

An earlier run of the netlist checks on this layout had stopped in the
netlist reader, because a macro clock buffer and its output net had the same
name. The flow now names those nets apart. The crossings were then listed
with their schemes, and the reserved request bits and the keep bit of byte 0
were allowed as unread inputs.

Changes after run A
-------------------

* Register port (review case B1). The bench run ``held_request`` showed
  that a write acknowledged before a core reset and still held on
  ``reg_req`` at its release was served again, and that the core took the
  inputs of the next access while ``reg_req`` was low, in every one of 40
  release phases. The host side now shows the core a request level that
  falls at the acknowledgement.
* The counters' clock gates take ``scan_en`` on their test enable (B2).
* The bench gained four cases that catch four survivors of the mutant
  check (18, 91, 100, 106) and the ``held_request`` run.
* With the new netlist, the floorplan check in CI failed on chain 2:

  .. code-block:: text

     FAIL scan.chain2: core_clk, 1415 flops u_core_reset_sync.stage1$_DFF_PN0_, a synchronizer's
          first stage, shifts into u_reassembly.group\[1\].u_group.entry\[12\].u_context.stored_key\[8\]$_DFF_P_
     FAIL scan.coverage: 22764 of 24336 scan flops on a chain

  Timing repair in global placement had put an inverter pair between the
  two stages, and the stitcher only looked through buffers for the second
  stage. It now looks through inverters too.
* The new layout then missed hold by 0.002 ns at one endpoint, a shift path
  from a group's key register into a gated context register, after
  extraction. The ECO stage ``8_1_eco`` repairs hold on the extracted
  detailed routes with a 0.02 ns margin and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure (layout's own extraction)
     - Run A layout
     - After the stitch fix, before the ECO
     - Hold ECO (run B)
     - Setup and hold ECO (run C)
   * - Cells without fill
     - 103,731
     - 108,029
     - 109,206
     - 109,206
   * - Utilization, final
     - 66.91%
     - 67.60%
     - 67.73%
     - 67.73%
   * - ``core_clk`` setup WNS, slow
     - +0.582 ns
     - +0.075 ns
     - +0.071 ns
     - +0.515 ns
   * - ``core_clk`` hold WNS, fast
     - +0.030 ns
     - -0.002 ns
     - +0.088 ns
     - +0.088 ns
   * - Router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ECO added 1,177 hold buffers for five endpoints under its margin and
resized 90 cells. That is more buffers than the misses need, and it was not
traced. The ``core_clk`` setup path lost most of its margin between run A
and run B: it runs from ``u_reassembly.u_match.stage1`` through three
``sg13g2_inv_1`` repair inverters, each driving about 0.17 pF with slews of
about 1 ns, into ``u_match.read_extent``. The placement change moved these
loads apart. Run B shows what that cost at sign-off.

Run B: commit 854a2ed
---------------------

Sign-off read the worst setup path 0.47 ns worse than the layout's own
extraction, and the run was stopped there:

.. code-block:: text

   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.40071 ns (at least 0),
          u_reassembly.u_match.stage1$_DFF_PP0_/Q to u_reassembly.u_match.read_extent[0]$_DFF_P_/D;
          3 of 49841 endpoints miss, by 0.5454 ns in all

The path is the one named above, through three ``sg13g2_inv_1`` inverters
that drive long wires. Sign-off's slow corner takes the extracted RC 1.12
times over, and the cell delays of those weak drivers grow with it, so the
layout's nominal extraction is optimistic on exactly such paths. The ECO
stage now repairs setup with a 0.5 ns margin before it repairs hold. It
resized the three inverters, and ``signoff run --only slack`` on that layout
then gave setup +0.104 ns and hold +0.065 ns.

Run C: commit 8463d75
---------------------

Every check that finished passed. The kit's DRC deck was still running
when this record was written, and the run had no verdict and no
``report.json`` yet, so ``runs/signoff.csv`` holds no whole run.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed

The figures come from two partial runs on the same layout
(``--only slack`` and ``--only clocks,power,ir,coverage``), because the
whole run writes its figures only at its end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (figures of partial runs on the same layout and RTL)
     - Run C layout
   * - Setup slack, worst, slow corner
     - +0.693 ns
     - +0.104 ns
   * - Hold slack, worst, fast corner
     - +0.058 ns
     - +0.065 ns
   * - Port register skew, ``core_clk``
     - 0.111 ns
     - 0.125 ns
   * - Clock pin slew, worst, typical corner
     - 59 ps
     - 69 ps
   * - Power, workload, typical corner
     - 83.2 mW
     - 83.9 mW
   * - Static IR drop, VDD and VSS
     - 0.062%, 0.058%
     - 0.087%, 0.048%
   * - Lines and branches covered
     - 98.9%, 97.8%
     - 99.1%, 98.4%
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 18 of 20

The project's own checks pass on this layout, the clock check with one
listed miss: the ``core_clk`` sinks spread over 0.572 ns at the slow corner,
against its own 0.5 ns, with the ten SRAM clock pins at 2.27 to 2.39 ns and
the registers at 2.49 to 2.85 ns. Sign-off's port-register skew is met.

Not done
--------

* DRC of the run C layout has no verdict. Eight of its nine rule reports
  were written before this record and hold no violation (read by hand); the
  main rule set was still running.
* The 1,177 hold buffers of the ECO for five endpoints were not traced.
* The weak repair inverters on the worst setup path were resized by the ECO
  but not removed, and the flow's nominal extraction still reads that path
  about 0.4 ns better than sign-off does.
