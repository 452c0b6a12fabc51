First route to GDS
==================

The netlist at ``RM_CONTEXTS`` = 128 (78,785 synthesized cells, 24,335 flops, 292 clock gates)
was taken from the placed design through the clock trees, global and detailed routing, fill,
extraction and the GDS merge with ``make gds``. Every stage ran on 8 threads pinned to cores 7 to
14, and a second run from the same netlist gave the same DEF at every stage. Timing below is from
the flow's own extraction (``rcx_patterns.rules``), with the 5% derates of the constraints, in the
functional mode.

The first run routed clean and met timing, but sign-off's electrical check failed:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed, 214 s
     fail slew/func/slow_1p08V_125C: 63 pins over; worst u_ports.table_capture[36]$_DFF_P_/RESET_B
          4.214 ns (at most 2.507)
     fail port_buffers: 106 ports meet logic with no buffer or pad between: reg_addr[0], ...
   PASS  slack        39 of 39 items passed, 215 s
   figures: period_ns=8.928 setup_slack_ns=0.35888 hold_slack_ns=0.070032

Cause
-----

Registers without a reset have their ``RESET_B`` tied high. The timed repairs inside global
placement buffer a tie cell's net like any other net, and left trees of ``rebuffer*`` inverters
behind the tie cells, 3,789 cells in all. One ``sg13g2_inv_1`` drove 0.58 pF from the link-context
column (x = 1520 um) to the port table's capture registers (x = 4535 um). The layout tool leaves a
constant net untimed, so its own reports showed no slew violation, but sign-off times the slew of
every net.

No stage had put buffers on the ports, and 106 ports met logic directly.

Fix
---

The clock stage now begins with ``buffer_ports`` on inputs and outputs, and a buffer by hand on
``scan_mode``, which ``buffer_ports`` leaves out because it is under case analysis. It then
removes every buffer and inverter behind a tie cell, puts each load on a tie of the value it saw,
gives each load its own tie (``repair_tie_fanout``) and lets ``repair_design`` merge the ties that
stand close together. That left about 5,000 tie cells in place of the inverter trees. In the same
round, the SRAM clock pins were moved one level up the tree (``clock_tree.rst``). The run after
the fix is ``make gds`` from synthesis in a fresh build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - After the fix
   * - Cells (without fill) and cell area
     - 104,808, 2.338 mm2
     - 103,731, 2.335 mm2
   * - Utilization (cells and macros over the core)
     - 66.95%
     - 66.91%
   * - ``core_clk`` setup WNS, slow
     - +0.302 ns
     - +0.582 ns
   * - ``core_clk`` hold WNS, fast
     - +0.041 ns
     - +0.030 ns
   * - ``net_clk`` setup WNS slow, hold WNS fast
     - +2.596 ns, +0.094 ns
     - +2.321 ns, +0.088 ns
   * - ``host_clk`` setup WNS slow, hold WNS fast
     - +8.576 ns, +0.103 ns
     - +8.275 ns, +0.117 ns
   * - Recovery and removal (slow, fast)
     - +2.014 ns, +0.208 ns
     - +2.054 ns, +0.217 ns
   * - Hold buffers (clock stage and global route)
     - 3,860
     - 3,502
   * - Global route overflow
     - none (10 gcell edges over the adjusted capacity, with free tracks)
     - none (5 edges over the adjusted capacity)
   * - Router violations after the last iteration
     - 0
     - 0
   * - Antenna violations (check_antennas, final)
     - 0
     - 0
   * - Sign-off setup and hold slack
     - +0.359 ns, +0.070 ns
     - +0.693 ns, +0.058 ns
   * - Sign-off electrical
     - 63 slew pins, 106 ports without buffer
     - 19 of 19 items passed

Setup is the slow corner and hold the fast one. TNS is 0 for every clock in both runs. Every
setup figure is within 0.3 ns of what the clock stage's placement parasitics gave, and the worst
``core_clk`` setup path is an SRAM read in both runs. Hold lost 0.07 ns from the clock stage's
0.1 ns margin to extraction, on scan paths between chain neighbours (``Q`` to ``SCD``).

Run times
---------

These are the times of the run after the fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Clock trees, port buffers, ties and repair (``make cts``)
     - 31 s
   * - Global route, repair and antenna diodes (``make groute``)
     - 14 s
   * - Detailed route (``make route``)
     - 14 s
   * - Fill, final database, netlist, extraction (``make final``)
     - 10 s
   * - GDS merge (``make gds``)
     - 13 s

Detailed routing took 8 s of its stage. It started at 660 violations and reached 0 in the fourth
iteration, then fixed 342 antenna violations with 348 metal jumpers and one diode. Antenna repair on the
global routes had put in one diode before that (34 in the first run).

GDS
---

The first merge left every standard cell and macro as an empty placeholder, because KLayout's
DEF reader did not take the cells from the layouts given to it as ``macro_layouts``. The script
now reads the kit's cell GDS and the GDS of the macros in use into the same layout after the DEF,
which fills the placeholders by name, and fails if any placeholder is left or any shape lies on
TopMetal2 (layer 134). The LEF files are given to the reader by absolute path, so the vias do not
depend on the folder that the DEF lies in.

Sign-off on the layout
----------------------

On the layout after the fix, sign-off's ``placement``, ``grid``, ``antenna``, ``macros``,
``routing`` and ``clocks`` checks passed as well. The router's checker, run afresh, found no
violation, and no signal wire lies above Metal5. At the slow corner the ``core_clk`` tree reaches
its registers at 2.72 ns on average, the port registers lie within 0.11 ns of that mean, and the
worst clock pin slew at the typical corner is 59 ps. The kit's main DRC rules passed on the GDS in
23 minutes, after sign-off had held the GDS to the database, so the pins need no second datatype.

Not checked
-----------

LVS, the kit's extra DRC rules and its density rules were not run, nor IR drop and power. The
decks were not run on the first route. Gate-level simulation and equivalence of the final netlist
were not run. The longest chain of buffers left from
placement (16 cells) lies on the core reset's way to ``u_reg_port.age_limit`` and meets recovery
with 1.8 ns after the fix. It was not taken out.
