Clock trees
===========

Two choices of the clock stage were measured on the same placed netlist (``RM_CONTEXTS`` = 128,
78,785 synthesized cells), with placement parasitics after the stage's repairs at both corners.
Slacks are at the slow corner, and hold is met with the 0.1 ns margin in every run.

SRAM clock pins
---------------

Left on the clock ports, the ten SRAM clock pins would get a tree of their own, clocked apart from
the registers that capture their read data. The clock stage therefore disconnects them before the
tree is built and hangs them on the register tree afterwards. For each pin the nearest port
register is found (a capture register of the read data, or for the write port of a frame FIFO a
register that drives its inputs), and its clock path is followed up the free-running part of the
tree.

.. list-table::
   :header-rows: 1

   * - Hook-up
     - Worst slew at a macro clock pin
     - Worst SRAM read slack
     - Worst SRAM input setup slack
     - Hold buffers
     - Cell area
   * - Pin straight on the net one level above the register's leaf
     - 0.203 ns
     - +0.531 ns
     - +1.167 ns
     - 2,752
     - 2.327 mm2
   * - ``sg13g2_buf_4`` at the pin, driven from one level above the leaf
     - 0.058 ns
     - +0.426 ns
     - +1.182 ns
     - 2,814
     - 2.330 mm2
   * - ``sg13g2_buf_4`` at the pin, driven from two levels above the leaf
     - 0.058 ns
     - +0.573 ns
     - +1.187 ns
     - 2,696
     - 2.326 mm2

The first form left a long wire from a tree buffer to the pin. On the first netlist
(``RM_CONTEXTS`` = 96) the pin of frame FIFO B saw 0.363 ns of slew, far over the 150 ps that
sign-off allows at a clock pin at the typical corner. A buffer of its own beside the pin brings the
slew to 58 ps.

With that buffer driven from one level above the leaf, the macro is clocked about as late as its
capture registers. On the worst read path (message bank 0 to ``u_ports.bank0_capture``) the macro
clock arrived at 2.92 ns against 2.48 ns at the capture register, because only the tree above the
split is shared and the derates widen the rest. Driven from one level higher, the macro is clocked
about 0.15 ns earlier. The read path gains that time, the macro's input hold needs fewer delay
cells, and input setup, which keeps more than a nanosecond, pays for it. The flow uses the third
form (``macro_clock_levels`` = 2).

Skew bound
----------

The tree builder of the layout tool spends skew on setup paths unless its skew is bounded. With
a bound of 0.15 ns, which keeps most of the 0.4 ns that an SRAM read leaves for wire and skew, and
without one:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` latency at the registers
     - ``core_clk`` setup WNS
     - Hold buffers
     - Cells, cell area
   * - Skew bounded at 0.15 ns, buffers only
     - 2.81 to 2.93 ns
     - +0.573 ns
     - 2,696
     - 102,780, 2.326 mm2
   * - No bound, inverters allowed
     - 2.38 to 2.54 ns
     - +0.623 ns
     - 6,652
     - 107,643, 2.356 mm2

Without the bound the tree is shorter and setup gains 0.05 ns, but the skew put in on purpose
costs 3,956 more hold buffers and 0.03 mm2, on a design that is already over its utilization
target. The bound is an option of the layout tool's own, so it comes from the tools' hook. Without the
hook the flow still runs, with an unbounded tree.

Not checked
-----------

The slews above are from the layout tool's own timer. Sign-off's ``clocks`` check was run only on
the routed layout with the bounded tree and the third form of hook-up (``first_route.rst``).
