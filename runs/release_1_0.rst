Release 1.0
===========

Release 1.0 is commit e01b2bf. Its release run, run G, is
``make signoff SIGNOFF_FLAGS="-j 8 --release"`` from a clean clone of that
commit with an empty build folder. Make rebuilt the layout from the RTL
(setup, synthesis, placement, clock trees, routing, the ECO and the GDS),
ran the whole sign-off command with the release bars, in both modes at the
slow, typical and fast corners, and then the withdrawn-shape check, the
equivalence proof of the routed netlist and the own checks on the same
layout.

Changes since run F
-------------------

* The clock stage moves an input's only buffer from placement's repairs to
  its pin, and the ECO repairs capacitance and slew on the extracted
  routes with a 5% margin (run record of the hand-off views).
* The hand-off Liberty views carry the derates on their clock-to-output
  arcs, and ``make check-views`` times a parent that holds each view
  against the block. Neither is read by sign-off.
* ``runs/signoff.csv`` was recorded on the new layout by a sign-off run of
  the layout checks with ``--record`` before the release run.
* Documents and run records. The RTL, the bench and the constraints are
  those of run F.

Verdict
-------

The make target ran 43 minutes and exited 0. The command's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2333 s
   PASS  drc          3 of 3 items passed, 2371 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS modena_rm: 30 passed; not applicable: frozen, rebuilt, levels, faults

No check failed and no item was open, so none of the release bars was met
by a listed exception. The withdrawn-shape check, the equivalence proof of
the routed netlist (EQUIVALENT with ``scan_en`` and ``scan_mode`` held at 0)
and the own checks (scan shift through all ten chains, unknown outputs after
reset, the clock spread, no TopMetal2 shape and every bench run with the
Gray-step monitor) passed after it.

The figures that the command printed equal those in ``runs/signoff.csv`` to
the digits that both hold (setup +0.16104 ns, hold +0.083178 ns,
76.983 mW, cell area 2.0852e+06 um2, wire length 8.3454e+06 um, the bench
figures and the counts), and its record check passed on all 21 figures.
The final DEF and netlist of run G are identical, byte for byte, to those of
the build on which ``runs/signoff.csv`` was recorded.

Two conflicts with the plan for this run:

* The release run was to write ``runs/signoff.csv``, but ``--release``
  cannot be combined with ``--record``. The file was recorded instead by
  the layout checks with ``--record`` on an identical layout just before,
  and run G's figures match it.
* At a release over 10,000 cells the command leaves out the kit's extra DRC
  rules, which run F ran (862 rules, no violation, 136 minutes). The DRC of
  run G covers the kit's main deck only. The ``drc`` check was therefore
  run alone, without the release bars, on run G's build
  (``signoff run signoff/modena_rm.toml --only drc -j 8``). It ran the
  862 rules, extra ones included, in 118 minutes, and passed:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 7083 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
             note: density was not checked

  Its items read: 0 shapes of the database missing from the GDS, 0 cells
  that differ between the GDS and the database, and 862 KLayout rules run
  with no marker.

Figures
-------

.. list-table:: Run G, commit e01b2bf
   :header-rows: 1

   * - Figure
     - Value
     - Check
   * - Setup, worst, slow corner
     - +0.161 ns (``u_reassembly.u_match.stage1`` to ``read_extent[7]``)
     - ``slack``
   * - Hold, worst, fast corner
     - +0.083 ns (``u_rx_b`` write pointer to the FIFO macro's address)
     - ``slack``
   * - Port register skew, worst
     - 0.124 ns on ``core_clk`` at the slow corner
     - ``clocks``
   * - Clock slew, worst
     - 75.6 ps
     - ``clocks``
   * - Static IR drop
     - 0.063% ``VDD``, 0.047% ``VSS``
     - ``ir``
   * - Power, sustained workload, typical corner
     - 76.98 mW
     - ``power``
   * - Cells
     - 70,066 synthesized, 91,385 placed and routed
     - ``structure``, ``placement``
   * - Coverage
     - 99.5% lines, 98.9% branches
     - ``coverage``
   * - Mutants caught
     - 27 of 30, 18 of 20 in control logic
     - ``mutants``
   * - Receive rate, port read, link-context access
     - 7.994 bytes a cycle, 6 cycles, 4 cycles
     - ``bench``, ``goals``
   * - Core clock spread over all sinks (own check)
     - 0.397 ns at the slow corner
     - ``make check-clock-skew``

Open items
----------

Nothing that sign-off judges is open. The project's own items stand in
``signoff/pending`` or in the README:

* Mutants 0, 17 and 20 of the 30 and 93 and 107 of the 20 in control logic
  survive, each with its reason in ``signoff/pending``. Mutant 0 changes no
  output, but the proof did not decide it.
* The flow reads setup at the slow corner 0.096 ns worse than sign-off
  (+0.065 against +0.161 ns), on the safe side.
* Review case A1 (a port-table lookup can hold the receive read), the lower
  drain rate of front end B under fragment-only traffic, the single
  fragment behind the odd-total read of ``integrity_error_b``, the nearest
  case that the ports allow for review case 3, and the static IR figure
  that leaves out the chip's own drop.
* ``core_rst_n`` presents 42 fF over a 368 um wire to its first buffer.

Not run
-------

The hand-off views are not built by ``make signoff``. They and
``make check-views`` were built on the identical layout of the recording
build, and CI builds them from a clean checkout. Density was not checked by
the DRC, in this run or in run F.
