Age-out ECO on release 1.0's layout
===================================

Release 1.0 frees a reassembly context once the ticks of 64 us since it
opened exceed ``age_limit[15:6]``, which can come up to 63 us before
``age_limit`` (design review case E1). Release 1.1 changes that compare
alone, as a functional ECO on release 1.0's routed database. This record
covers the patch, the bench change, and the layout runs that brought the
ECO to its sign-off figures.

The patches
-----------

``eco/age_out_rtl.patch`` changes ``rm_reassembly_match`` and its two
parents. The sweep now frees a context when ``time_tick != read_opened`` and
``{time_tick + ~read_opened, 6'd1} >= age_limit``, which is
``64 d - 63 >= age_limit`` with ``d`` at least 1, and takes the whole
16-bit ``age_limit``. The rule was held against the reference formula for
every ``d`` from 0 to 1023 at limits 0 to 299, 9900 to 10199 and 65300 to
65535 by a short script before the patch was written, with no mismatch. It
adds no register.

``eco/age_out_bench.patch`` changes the reference model's ``age()`` to the
same rule, moves the age phases of the runs ``fragments``, ``review``,
``reset_net``, ``reset_core`` and ``timewrap`` to it, and adds the run
``ageout``. Sign-off takes at most 12 bench runs, so the steps of the run
``held_request`` now open the run ``reset_core``. In the run ``review``
the phase "age-out while the opening fragment is written" now uses a limit
of 1, the only kind that still frees a context at the first tick boundary,
and the limits of the phases "age limit L, opened at phase P" are 0, 63,
64, 9986, 10049 and 65409.

The run ``ageout`` takes each limit of 0, 1, 63, 64, 65, 10000, 65409,
65410 and 65535 with an opening at tick phase 0 and at phase 63, placed so
that the rule's boundary falls just after the stored tick wraps. A datagram
whose last fragment arrives at the boundary less 1 us is delivered and
``age_out`` stays. At the boundary, time runs at 1 us per 112 core cycles,
and the stalled datagram must be freed within 136 cycles, with ``age_out``
one higher, and its last fragment must open a new context. For 65410 and
65535, time passes more than one wrap of the stored tick with no age-out.

``make test-eco-bench`` runs the patched bench on release 1.0's RTL. Three
runs fail there, and the other nine pass:

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 277 s
     fail run/test=fragments: ... ERROR 261793.2 ns [age-out] counter age_out is 2, expected 0
     fail run/test=review: ... ERROR 162033.2 ns [age limit 63, opened at phase 0] counter age_out is 7, expected 5
     fail run/test=ageout: ... ERROR 63813.2 ns [age-out at limit 63, opened at phase 0] age_out 9, expected 8 at 127 us after opening, before the boundary at 128 us

On the patched RTL all 12 runs pass through sign-off's bench, 34.3 s of
simulation in all, and every run passes in the project simulator with the
Gray-step monitor.

The netlist change
------------------

The patched RTL is synthesized with release 1.0's script and constraints
(70,238 cells against 70,066, the whole netlist renamed by the new run).
The layout tool's netlist update (``tools/README.rst``) then takes it into
release 1.0's routed database. It pairs registers by name, proves equal
nets with its solver and keeps every cell that still serves.

Given the synthesized netlist as it is, the update swapped all 21,729 scan
flops back to plain flops, took out the scan-enable tree and the hold
buffers of the scan paths, and changed 39,460 nets. ``eco/scan_netlist.py``
therefore gives the synthesized netlist release 1.0's scan flops, the scan
data of each from the register ahead of it in its chain, ``scan_en`` on
each scan enable, and the last register of each chain on each scan output.
Its first version wrote escaped names of flattened registers as bus bits,
and the update then found a register whose signal changed and took the
whole edit back (ECO-0003). With the names as synthesis wrote them, the
update counts the change that the ECO's own targets rest on:

.. code-block:: text

   Of 112595 inputs of registers, blocks and output ports 2 get another signal.
   12 gates of the new netlist come, ... 6 inputs of gates move.
   The solver proved 1643 nets equal and gave up on 0.
   Registers, blocks and cells that pair by name: 0 come, 0 go, 0 change their kind ...
   Of 91395 cells 3 go and 26 come; 7 pins of cells that stay change nets; 54 nets have other pins.

The two inputs are the D pins of ``event_age_out`` and ``age_release``, whose
net also feeds the free logic. The 26 cells are 12 gates and 14 inverters,
and the 3 that go are the old compare's ``nor3`` and ``a221oi`` and a buffer
of its output.

The goals of ``signoff/modena_rm_eco.toml`` follow from that count: at most
104 cells added (the 26 and up to three repair cells for each), 3 removed,
162 nets routed again (each of the 54 up to three times over, the nets of
its buffers included), and no unchanged cell moved or resized. The count
comes from the update's report in the first layout run, since the update is
the step that computes it.

Layout runs
-----------

``eco/layout.tcl`` reads release 1.0's final database, removes the fill,
takes the netlist, places each new cell at the mean place of the unchanged
cells on its nets, and legalizes it with every unchanged cell locked. Fill
cells are named after their row and site, so refilling at the end gives
back every fill cell but those in the gaps that the new cells take.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added / removed
     - Setup, slow corner, flow
     - Failing endpoints
   * - 1
     - the update and placement, no repair
     - 26 / 3
     - -4.675 ns
     - 138
   * - 2
     - unchanged cells and nets held; repair on the global routes with a
       0.2 ns margin
     - 50 / 3
     - -0.164 ns
     - 53
   * - 3
     - a second repair on the extracted routes, and the router again on
       what it changed
     - 79 / 3
     - +0.064 ns
     - 0

In run 1 the new cells came at the smallest drive and some sat on wires
across the reassembly region, between the ``age_limit`` register near the
east end and the match logic. The worst path ran from
``u_reassembly.u_match.read_opened[0]`` through the new compare, where an
old ``a21oi`` now drove 169 fF at a slew of 2.17 ns and the new inverter on
the free net drove 345 fF at 2.15 ns, into a context's ``valid`` bit, 4.675 ns
late.

A trial repair with nothing held buffered 500 unchanged nets against
crosstalk, which no limit asks for. From run 2 on, every unchanged cell
and every net that the patch left are held (dont_touch) while the new cells
are placed, repaired and routed, and released before the fill. Run 2's
repair met its margin on the global routes, but the extracted routes read
the long wires slower:

.. code-block:: text

   Startpoint: u_reg_port.age_limit[4]$_DFFE_PP1P_
   Endpoint: u_reassembly.group[4].u_group.entry[14].u_context.valid$_DFFE_PP0P_
     1    0.285    0.201    0.173    3.961 ^ rebuffer24772/Y (sg13g2_inv_8)
     ...
                                    -0.164   slack (VIOLATED)

Run 3 extracts after the first detailed route, repairs again with a
0.05 ns margin, and routes what that changed. The flow then reads
+0.064 ns at the slow corner, against +0.065 ns on release 1.0. Both
detailed routes ended with no violation, and no antenna repair was needed.
A sign-off run of the layout checks on run 3 read setup +0.160 ns and hold
+0.083 ns, and its ``frozen`` check failed only on the three removed cells,
which the configuration now lists under ``except``. That run counted
79 cells added, 3 removed, none moved or resized, and 136 nets routed
again.

The equivalence proof of the ECO's routed netlist against the patched RTL,
with ``scan_en`` and ``scan_mode`` at 0, is EQUIVALENT. A first attempt
ended undecided (exit 2, no relation found between the registers) after
about ten minutes, because the sub-make still named release 1.0's routed
netlist. The sub-make now passes the ECO layout's
netlist, database, parasitics and GDS by name.

The hand-off views rebuilt from run 3 pass ``make check-views`` within
0.007 ns at every corner, ``make check-pin-order`` passes on 366 pins, and
the ECO layout's LEF pins equal release 1.0's in every line
(``eco/compare_lef_pins.py``, which fails on a copy with one pin shape moved
by 0.1 um). The block's port slacks differ from release 1.0's by at most
0.017 ns at the slow corner (``time_us[17]``).

Not done here
-------------

* The identification register still reads ``4D52_0001``, so software cannot
  tell the releases apart by it.
* The bench holds the rule strictly only at the boundary less 1 us. Earlier
  ticks pass at 16 us a cycle, so each context is seen about once every 32
  ticks on the way.
* Of the run ``ageout``'s cases, limits 0, 1, 64, 65, 65409 and 65535 behave
  alike under both rules, and 63, 10000 and 65410 tell them apart.
* In a debug copy of the bench the patched RTL freed contexts 11 to 129
  cycles after the boundary reached the block, so the 136-cycle bound held
  with 7 cycles to spare in those cases.
