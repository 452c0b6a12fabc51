Third full sign-off
===================

Run F is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on commit 4614d20,
from a clean checkout with an empty build folder, in both modes at the slow,
typical and fast corners. Make rebuilt the layout from the RTL, ran the
whole sign-off command and then the project's own checks.

Changes since run E
-------------------

* Area. Three attempts took the placed standard cells from 2.222 to
  1.980 mm2, 61.78% of the core against 62% (run record of the area
  attempts): the ``scan_en`` tree's leaves on the smallest buffer, ties
  split by place and synthesis at high effort; two copies of the key
  register instead of one a group; eleven staging words a front end, the
  contexts' opening time in 64 us ticks and VL bits 9:0 in their key. A
  review of the changed plan gave cases A1 to A6, each with its fix and its
  test (bench run "review").
* Hold buffers. The scan chains are ordered by clock branch, which removes
  most shift paths across clock-gate branches (run record of the hold
  buffers).
* Timing against sign-off. The ECO and the final stage time each corner on
  its own parasitics, scaled as sign-off scales them, and the ECO's setup
  margin is 0.05 ns. Sign-off's corners read the kit's own cell library,
  the release that synthesis and layout read (run record of the parasitics
  correlation).
* Two faults that sign-off's electrical check found on a trial build of
  these changes were fixed before the run. Timing repair had removed the
  buffer of ``reg_addr[4]``, which the port buffer check fails, so the
  buffer on every port but ``scan_en`` is now kept out of repair. A
  ``scan_en`` leaf buffer of the smallest size drove clock gates that the
  tree builder had moved up to 2 mm away, with 5.8 ns of slew, so a leaf
  that drives a clock gate keeps the larger buffer.
* The bench reads every counter on purpose at an odd total, checks
  ``decider_busy`` around a slot, and has the run "review".

Result
------

The run took 139 minutes, 2 hours 16 minutes of it in the kit's DRC deck.
Every check passed in both modes at every corner, and the project's own
checks that make runs after the command passed on the same layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 923 s
   PASS  clocks       22 of 22 items passed, 1803 s
   PASS  mutants      2 of 2 items passed, 2164 s
   PASS  drc          3 of 3 items passed, 8145 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS modena_rm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The withdrawn-shape check, the equivalence proof of the routed netlist
(EQUIVALENT with scan held off) and the own checks (scan shift through all
ten chains, unknown outputs after reset, the clock spread, no TopMetal2
shape and every bench run with the Gray-step monitor) passed after it.
``runs/signoff.csv`` holds the figures that the command wrote.

The layout that make built in this run is the same, DEF for DEF, as a
trial build of the same flow and RTL, on which the partial sign-off runs,
the hold classes and the corner timing of the other run records were made.
A CI dry run of the same commit (clean clone, empty home folder,
``bash .ci/run``) passed in 25 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - Setup slack, slow corner
     - +0.307 ns
     - +0.236 ns
   * - Hold slack, fast corner
     - +0.028 ns
     - +0.082 ns
   * - Cell library at sign-off
     - platform copy, revision 0.1.3
     - the kit's, revision 0.1.4
   * - Port register skew, slow corner
     - 0.155 ns
     - 0.130 ns
   * - Clock slew, typical corner
     - 70 ps
     - 72 ps
   * - Utilization before the clock tree (``make place``)
     - 65.28%
     - 61.78%
   * - Final cell area
     - 2.389 mm2
     - 2.084 mm2
   * - Synthesized cells and flops
     - 78,877 and 24,339
     - 70,066 and 21,729
   * - Hold buffers in the final layout
     - 8,585
     - 1,461
   * - Power, sustained workload, typical corner
     - 82.59 mW
     - 76.92 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.079% and 0.057%
     - 0.063% and 0.046%
   * - DRC, kit deck
     - 862 rules, no violation
     - 862 rules, no violation
   * - Coverage, lines and branches
     - 99.1% and 98.4%
     - 99.5% and 98.9%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Clock spread of ``core_clk``, slow corner (own check)
     - 0.367 ns
     - 0.351 ns

The setup slack is lower than run E's because sign-off now reads the kit's
slower cell library: on run E's layout that library read +0.153 ns. Power
fell with the 2,610 flops and the hold buffers that went. The mutant draw
moved with the RTL. Its five survivors are listed with their reasons in
``signoff/pending``. Mutant 0 inverts a key bit where one context both
stores and compares it, which changes no output, and mutant 17 is the
extent-search constant that survived before as mutant 16.

Not run
-------

The release bars (``signoff run --release``) were not applied in this run,
since a release compares its figures with a record and can't write one.
The own checks' Gray-step and shift simulations run the netlist without
cell delays. Density was not checked by the DRC deck, as in the earlier
runs.
