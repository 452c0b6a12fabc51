Release 1.1
===========

Release 1.1 is commit 7f4bcef. It is release 1.0 with the age-out rule of
design review case E1 changed by a functional ECO on release 1.0's routed
layout (run record "Age-out ECO on release 1.0's layout"). Its release run,
run H, is ``make signoff-eco SIGNOFF_FLAGS="-j 8 --release"`` from a clean
clone of that commit under the project's parent folder, with an empty build
folder. Make rebuilt release 1.0's layout from its RTL, applied the patches
of ``eco/`` to a copy of the sources, synthesized the copy, made the ECO on
release 1.0's routed database, ran the ECO's sign-off configuration
``signoff/modena_rm_eco.toml`` with the release bars in both modes at the
slow, typical and fast corners, and then the own checks on the ECO layout.

Release 1.0 rebuilt
-------------------

The final DEF and netlist that run H built for release 1.0 are identical,
byte for byte, to run G's (SHA-256 ``6f8c5fc3...`` for the DEF and
``babaad20...`` for the netlist), so the ECO started from release 1.0's
layout as signed off. ``make signoff`` still rebuilds and signs off
release 1.0 with ``signoff/modena_rm.toml``.

Verdict
-------

The make target ran 45 minutes and exited 0: about 6 minutes to rebuild
release 1.0 and make the ECO, 35 minutes of sign-off, and the own checks
after it. The command's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1923 s
   PASS  lvs          12 of 12 items passed, 2063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS modena_rm_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``frozen`` check passed on all 7 items (ports, pins, pin order,
outline, clock tree and placement, with the three removed cells under
``except``), and ``goals`` passed on its 9 items, the ECO's five bounds
among them. ``lock`` passed: the clone's locked files equal the lock, which
now holds release 1.0's RTL, bench and design file. The record check
compared the run's figures with the ``modena_rm_eco`` rows of
``runs/signoff.csv``, recorded on a layout whose final DEF is identical to
run H's, and passed on all 21.

An earlier release run of the same configuration, from a clone outside the
project's parent folder, also gave SIGNOFF PASS, with ``lock`` not
applicable because no lock was there to compare, and its own checks then
stopped in a sub-make (see the ECO run record). Both were mended before
run H.

Before and after
----------------

.. list-table:: Run G (release 1.0, commit e01b2bf) against run H (release 1.1)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Check
   * - Age-out before ``age_limit``
     - up to 63 us early (9985 us at 10000)
     - never (bench run ``ageout``)
     - ``bench``
   * - Setup, worst, slow corner
     - +0.161 ns
     - +0.160 ns
     - ``slack``
   * - Hold, worst, fast corner
     - +0.083 ns
     - +0.083 ns
     - ``slack``
   * - Port register skew, worst
     - 0.124 ns
     - 0.125 ns
     - ``clocks``
   * - Clock slew, worst
     - 75.6 ps
     - 75.6 ps
     - ``clocks``
   * - Power, sustained workload, typical corner
     - 76.98 mW
     - 76.99 mW
     - ``power``
   * - Static IR drop
     - 0.063% ``VDD``, 0.047% ``VSS``
     - 0.063% ``VDD``, 0.047% ``VSS``
     - ``ir``
   * - Cells synthesized
     - 70,066
     - 70,238 (patched copy, read by the netlist update)
     - ``size``
   * - Cells placed and routed
     - 91,385
     - 91,461
     - ``placement``
   * - Cells added, removed, resized, moved
     - n/a
     - 79, 3, 0, 0 (goals 104, 3, 0, 0)
     - ``frozen``, ``goals``
   * - Nets routed again
     - n/a
     - 136 (goal 162)
     - ``frozen``, ``goals``
   * - Cell area
     - 2,085,199 um2
     - 2,086,172 um2
     - ``placement``
   * - Wire length
     - 8,345,370 um
     - 8,353,645 um
     - ``routing``
   * - Router violations, DRC (kit deck), LVS
     - none
     - none
     - ``routing``, ``drc``, ``lvs``
   * - Coverage
     - 99.5% lines, 98.9% branches
     - 99.5% lines, 98.9% branches
     - ``coverage``
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, survivors 0, 17, 20, 93, 107 in both
     - ``mutants``
   * - Receive rate, port read, link-context access
     - 7.994 bytes a cycle, 6, 4 cycles
     - 7.994 bytes a cycle, 6, 4 cycles
     - ``bench``, ``goals``
   * - Fragment drain rate, front end B
     - 0.560 words a cycle
     - 0.560 words a cycle
     - ``bench``
   * - Bench runs, simulation time
     - 12 runs, 41.97 s
     - 12 runs, 30.8 s
     - ``bench``
   * - Core clock spread over all sinks (own check)
     - 0.397 ns
     - 0.397 ns
     - ``make check-clock-skew``, ``make eco-checks``
   * - Setup at the slow corner, flow's own timing
     - +0.065 ns
     - +0.064 ns
     - final stage report

The worst setup path is the same in both releases, from
``u_reassembly.u_match.stage1`` to ``read_extent[7]``. The paths through
the new compare into the context ``valid`` bits came out of the ECO's repair
at +0.064 ns in the flow's own timing at the slow corner, which reads this
design about 0.1 ns worse than sign-off (run record "Parasitics
correlation").

Own checks on the ECO layout
----------------------------

``make eco-checks`` ran after the sign-off command on the same build: the
hand-off views of the ECO layout, ``check-pin-order`` (366 pins in the
written order), ``check-views`` (every port within 0.007 ns of the block at
each corner), the routed-design gate, the equivalence proof of the ECO's
routed netlist against the patched RTL (EQUIVALENT with ``scan_en`` and
``scan_mode`` at 0), scan shift through all ten chains, unknown outputs
after reset on the patched RTL and the ECO netlist, the clock spread, no
TopMetal2 shape, every bench run of the patched bench with the Gray-step
monitor, the withdrawn-shape check and the comparison of the LEF's pins with
release 1.0's (all 366 equal). Then ``make test-eco-bench`` ran the patched
bench on release 1.0's RTL, where it failed as it must:

.. code-block:: text

   fail run/test=ageout: BENCH FAIL: 25 mismatches, stopped, after: ERROR 63813.2 ns [age-out at limit 63, opened at phase 0] age_out 9, expected 8 at 127 us after opening, before the boundary at 128 us
   patched bench on release 1.0's RTL fails on its bad input as expected

Extra DRC rules
---------------

The release bars leave the kit's extra DRC rules out at this size. The
``drc`` check was therefore run alone, without the release bars, on the
build on which ``runs/signoff.csv`` was recorded, whose ECO layout has the
same DEF and GDS as run H's (SHA-256 ``7dc13b66...`` and ``2a6e3e52...``),
with ``signoff run signoff/modena_rm_eco.toml --only drc -j 6``. It ran the
862 rules, extra ones included, in 124 minutes, and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7438 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Open items
----------

Nothing that sign-off judges is open. The project's own items are those of
release 1.0 (run record "Release 1.0", section Open items), with the same
five surviving mutants, and these of release 1.1:

* The identification register still reads ``4D52_0001``.
* The run ``ageout`` holds the rule strictly only at the boundary less
  1 us, and of its limits only 63, 10000 and 65410 tell the two rules
  apart.
* The patched bench's simulation time moves with the machine's load: 30.8 s
  in run H, 34.3 s and 41.5 s in two earlier runs, against the 40 s that
  sign-off asks all runs to stay under.
