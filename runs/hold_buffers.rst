Hold buffers
============

Hold is repaired three times in the flow: by the clock stage with a 0.1 ns margin on placement
parasitics, by the global route stage with the same margin on its routes, and by the ECO with a
0.02 ns margin on the extracted detailed routes. The repair names every cell it adds ``hold<N>``,
whether a buffer or a delay cell, so the cells of each stage can be told apart by name. The run E
layout (commit 19a3b67) holds 8,585 of them: 5,031 from the clock stage (17 added inside its setup
repair and 5,014 by its hold repair), 2,841 from global routing and 713 from the ECO. Together
they take 81,216 um2, 3.4% of the final layout's cell area.

Classes
-------

``make hold-classes`` runs ``scripts/hold_classes.tcl`` on the databases of the clock stage, the
global route stage and the final layout, one session each with the fast corner alone and the
functional constraints. The clock and global route databases are timed on placement parasitics
and the final one on its own extraction. Each hold buffer is followed through buffers, inverters
and delay cells to the pins it serves, and takes the class of most of them. A scan flop's branch
is the clock gate nearest its clock pin, or the clock port where none lies between.

Skew is the capture clock arrival minus the launch clock arrival at the fast corner, taken midway
between early and late so that the derates cancel. The check skew is what the hold check sees:
late capture minus early launch, less the pessimism of the clock path that both share. Both come
from the worst hold path to each endpoint.

.. list-table:: Hold buffers of run E by class (final layout, fast corner, own extraction)
   :header-rows: 1

   * - Class
     - Buffers
     - Clock stage
     - Global route
     - ECO
     - Endpoints
     - Skew, mean and largest (ns)
     - Check skew, mean and largest (ns)
   * - Scan shift across clock-gate branches
     - 6,988
     - 4,376
     - 2,119
     - 498
     - 5,939
     - 0.008, 0.114
     - 0.096, 0.235
   * - Scan shift within one branch
     - 105
     - 72
     - 33
     - 0
     - 87
     - 0.001, 0.039
     - 0.109, 0.158
   * - Scan shift from a scan input port
     - 2
     - 0
     - 1
     - 1
     - 2
     - none (no launch clock)
     - none
   * - SRAM inputs
     - 676
     - 474
     - 199
     - 3
     - 472
     - 0.000, 0.036
     - 0.046, 0.145
   * - Functional register inputs (D)
     - 691
     - 98
     - 398
     - 190
     - 1,945
     - 0.056, 0.137
     - 0.166, 0.258
   * - Output ports
     - 31
     - 0
     - 31
     - 0
     - 9
     - 0.027, 0.031
     - 0.143, 0.147
   * - Other pins (inputs of logic gates)
     - 92
     - 11
     - 60
     - 21
     - 1,219
     - none (the check lies past the logic)
     - none
   * - Total
     - 8,585
     - 5,031
     - 2,841
     - 713
     - 9,673
     -
     -

No hold buffer serves a clock-gate enable. The stage columns count the buffers that each stage
added, classed on that stage's database, and a few buffers change class between databases, so the
columns add up to within five of the first. The last class holds buffers that the repair put at a
driver whose net feeds logic gates (XNOR and AOI inputs mostly), so their endpoints lie further on.

Cause
-----

Scan shift between two clock-gate branches makes 81% of the buffers in the final layout and 87%
of those of the clock stage. The stitcher split each clock's flops into its chains by x and
ordered each slice in horizontal bands, without regard to the clock tree. Every context entry of
the reassembly unit has its own gates (``u_open_gate`` for 89 flops, ``u_count_gate`` for 28)
below its group's gate, and the placement spreads an entry's flops over several places (the key
bits near x = 900 um, the ``opened`` bits near x = 4,300 um) among those of other entries. A band
therefore runs through many branches, and 14,894 of the 24,329 links between two flops joined a
flop of one branch to a flop of another.

Such a link shares the clock tree only down to the gates, and the hold check takes the 0.95 and
1.05 derates on the rest, which is some 0.6 ns of tree at the fast corner. A link within a branch
shares all but the last levels. On the clock stage's database:

.. list-table:: Scan links of run E at the clock stage
   :header-rows: 1

   * - Link
     - Links
     - With a hold buffer
     - Nominal skew, mean and largest (ns)
     - Check skew, mean and largest (ns)
   * - Across branches
     - 14,894
     - 4,405
     - 0.000, 0.099
     - 0.076, 0.228
   * - Within one branch
     - 9,435
     - 72
     - 0.000, 0.085
     - 0.009, 0.174

The nominal skew is the same in both kinds. The shared path makes the difference, and with the
0.1 ns repair margin and the 0.05 ns hold uncertainty, three links in ten across branches needed
a buffer against fewer than one in a hundred within. Of the 4,405 endpoints, 3,143 are shifts
from one entry's open gate to another's, 759 between an entry gate and the free-running tree and
394 between two count gates. The worst hold path at sign-off (run E, ``shift`` mode, fast corner)
is one of them, launch clock first:

.. code-block:: text

        5  118.4430    0.0225    0.0560    0.6958 ^ clkbuf_2_1__f__000945_/X (sg13g2_buf_16)
        1    6.3109    0.0124    0.0513    0.7471 ^ clkbuf_leaf_0__000945_/X (sg13g2_buf_8)
        1   18.9663    0.0567    0.0830    0.8301 ^ u_reassembly.group[6].u_group.entry[2].u_context.u_open_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0389    0.0029    1.2422 ^ u_reassembly.group[6].u_group.entry[2].u_context.stored_key[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   12.1874    0.0376    0.1451    1.3873 v u_reassembly.group[6].u_group.entry[2].u_context.stored_key[42]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    3.7210    0.0155    0.0455    1.4328 v hold51729/X (sg13g2_buf_1)
                       0.0155    0.0003    1.4330 v u_reassembly.group[6].u_group.entry[0].u_context.stored_key[42]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
        5  118.4430    0.0225    0.0619    0.7690 ^ clkbuf_2_1__f__000945_/X (sg13g2_buf_16)
        6  291.1573    0.0317    0.1008    0.8698 ^ clkbuf_leaf_2__000945_/X (sg13g2_buf_16)
        1   18.9715    0.0593    0.2301    1.0999 ^ u_reassembly.group[6].u_group.entry[0].u_context.u_open_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0381    0.0022    1.5177 ^ u_reassembly.group[6].u_group.entry[0].u_context.stored_key[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.0732    1.4944   clock reconvergence pessimism
                                           0.0277   slack (MET)

The two entries' gates hang on different leaves of the group gate's tree, so the common path ends
at ``clkbuf_2_1__f__000945_`` and the capture clock comes 0.20 ns after the launch clock once the
pessimism is credited. One ``sg13g2_buf_1`` (``hold51729``) holds the path.

Fix
---

``plan_scan_chains`` (``flow/lib/scan.tcl``) keeps the split by x, so the chain count (eight on
``core_clk``, one each on ``net_clk`` and ``host_clk``), the chain lengths (2,986 or 2,987, 406
and 39), the clock separation and the synchronizer rule stay as they were. Each slice is now
ordered by ``branch_order``: flops are grouped by their nearest clock gate (``clock_branch``), the
groups follow a snake over their centres, and each group is snaked in itself and turned round
where its far end lies nearer the previous flop. ``scan_branch_tile`` in the design's setup keeps
a group together only within squares of that size. It is 0, so every group is kept whole within
its slice.

The stages 4_stitch, 5_detail and 6_cts were run directly from run E's global placement
(``3_global.odb``) with three threads, once with the old order and once for each tile size. The
run with the old order gave exactly run E's clock stage (5,031 buffers, the same cell area), so
the thread count does not enter the comparison. Figures are from the clock stage's reports and
``scripts/hold_classes.tcl``, and the chain wire is the sum of centre-to-centre distances of all
links. The runs are listed in ``runs.csv`` as ``scan_order_run_e``, ``scan_by_branch``,
``scan_by_branch_tile_100`` and ``scan_by_branch_tile_50``.

.. list-table:: Clock stage (6_cts) by scan order
   :header-rows: 1

   * - Figure
     - Run E order
     - By branch (tile 0)
     - Tile 100 um
     - Tile 50 um
   * - Links across branches
     - 14,894
     - 802
     - 5,013
     - 8,653
   * - Hold buffers
     - 5,031
     - 900
     - 2,016
     - 3,333
   * - Of them, shift across branches
     - 4,376
     - 127
     - 1,239
     - 2,654
   * - Hold buffer area (um2)
     - 48,650
     - 10,529
     - 21,571
     - 31,538
   * - Cells
     - 105,304
     - 101,352
     - 102,397
     - 104,349
   * - Cell area (um2)
     - 2,355,614
     - 2,324,718
     - 2,331,069
     - 2,365,978
   * - Chain wire (mm)
     - 400.4
     - 1,041.8
     - 706.0
     - 542.6
   * - HPWL at the end of the stage (um)
     - 7,864,589
     - 8,361,665
     - 8,033,666
     - 7,915,504
   * - Setup, ``core_clk``, slow corner (ns)
     - +0.456
     - +0.473
     - +0.377
     - +0.361

The other repairs of the stage add different amounts of area from run to run (27,000 um2 more
than run E in the 50 um run), which is why that run has fewer hold buffers and more area. The
flow takes tile 0, which removes 82% of the clock stage's hold buffers and 31,000 um2 of cells,
and costs 641 mm of chain wire.

The global route stage was also run on the old order, tile 0 and tile 100 to see what the longer
chains do to routing. Again the old order gave run E's figures exactly.

.. list-table:: Global route stage (7_groute)
   :header-rows: 1

   * - Figure
     - Run E order
     - By branch (tile 0)
     - Tile 100 um
   * - Global route wire (um)
     - 10,842,334
     - 11,377,575
     - 11,020,628
   * - Overflow of the first routes (tracks)
     - 29,963
     - 33,309
     - 32,053
   * - Overflow at the end (tracks)
     - 8
     - 17
     - 13
   * - Hold buffers added by the stage
     - 2,841
     - 1,089
     - 2,082
   * - Cell area after the stage (um2)
     - 2,383,227
     - 2,334,703
     - 2,349,614

With tile 0 the layout holds 1,946 hold buffers after global routing against 7,872 for run E.
Most of those that this stage adds serve register inputs (537) and SRAM inputs (222), and 176
serve scan shifts. The scan shift simulation (``check-scan-shift``) passed on all ten chains of
the tile 0 netlist written from the clock stage.

Routed result
-------------

The order by clock branch (tile 0) went into the flow, together with the
area changes of the run record of the area attempts, the per-corner
parasitics of the ECO and sign-off on the kit's cell library. The run F
layout (commit 4614d20) was routed through the ECO, and ``make hold-classes``
on it gives the classes below (fast corner, own extraction of that corner).

.. list-table:: Hold buffers of the run F layout by class
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Check skew, mean and largest (ns)
   * - Scan shift across clock-gate branches
     - 357
     - 281
     - 0.124, 0.226
   * - Scan shift within one branch
     - 113
     - 95
     - 0.133, 0.203
   * - Scan shift from a scan-in port
     - 4
     - 4
     - -
   * - SRAM inputs
     - 696
     - 477
     - 0.058, 0.169
   * - Register D inputs
     - 163
     - 1,470
     - 0.153, 0.210
   * - Output ports
     - 87
     - 66
     - 0.139, 0.141
   * - Other
     - 41
     - 1,617
     - -
   * - Total
     - 1,461
     - 4,010
     -

.. list-table:: Run E against run F
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - Hold buffers in the final layout
     - 8,585
     - 1,461
   * - Their area (um2)
     - 81,216
     - 15,631
   * - Final cell area (um2)
     - 2,388,864
     - 2,084,096
   * - Worst hold slack at sign-off (fast corner)
     - +0.028 ns
     - +0.082 ns

The hold buffers fell by 83%. The largest class is now the SRAM inputs,
whose hold time the macros set. The final cell area also fell by the area
changes, so the two figures of area are not the hold repair's alone, and
neither is the power (see the run record of the third sign-off).

Not run
-------

The trials above stopped at global routing. The routed result comes from
the run F layout, where the order was taken through detailed routing, the
ECO, extraction and sign-off together with the other changes of that run.
