Scan enable tree
================

The timing-driven global placement repairs high-fanout nets as it goes. On the trial netlist it
buffered ``scan_en``, which reaches 20,435 pins (every scan flop and clock gate), as a chain of
buffers. Shift timing at 25 MHz would still close, but the enable would arrive at the far flops
through 58 buffer levels, and its insertion delay would move with every placement.

The fix keeps ``scan_en`` out of placement's repairs (the net is set don't-touch before
``global_placement``) and builds the tree in the stitch stage. The loads are grouped by location
into groups of at most eight, each group gets an ``sg13g2_buf_4`` at its centre, and the buffers
are grouped again until the port drives eight or fewer.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Levels (nets from the port)
     - Largest fanout
   * - Repair during placement
     - 3,619
     - 58
     - 8
   * - Tree built by location
     - 2,920
     - 5
     - 8

Both runs placed the same netlist from the same floorplan. The tree's slews and wire loads are repaired by
``repair_design`` in the detailed-placement stage, which keeps its structure.
