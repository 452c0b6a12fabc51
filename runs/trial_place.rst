Trial placement
===============

The first synthesized netlist (68,295 cells, 20,237 flops, 226 clock gates) was placed in the
planned outline with ``make place``. This is the netlist of the RTL as it stood at that point,
about two thirds of the planned 105,000 cells, so the area figures are a lower bound. Timing is at
the slow corner with ideal clocks and placement parasitics. Hold is the worse of the two corners,
before any hold repair. The SRAM figures rest on the kit's Liberty views.

The whole flow from floorplan to detailed placement ran in 20 s on 8 threads pinned to cores 7 to
14 (floorplan 2.1 s, scan swap 0.5 s, global placement 12.7 s, stitch 1.0 s, repair and detailed
placement 4.0 s). Global placement ended at an overflow of 0.0985. Two runs of global placement
from the same scan-swapped database gave the same DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (with 2,920 ``scan_en`` tree buffers and 902 repair buffers)
     - 82,546
   * - Standard-cell area
     - 1.872 mm2 (budget 1.99 mm2)
   * - Macro area
     - 2.299 mm2
   * - Core area
     - 6.926 mm2
   * - Utilization (cells and macros over the core)
     - 60.23% (limit 62%)
   * - Setup WNS and TNS, ``core_clk``
     - -0.371 ns, -0.371 ns (one endpoint)
   * - Setup WNS, ``net_clk``
     - +2.073 ns
   * - Setup WNS, ``host_clk``
     - +8.625 ns
   * - Setup WNS, outputs
     - +1.828 ns
   * - Hold WNS, ``core_clk`` and ``net_clk``
     - -0.593 ns and -0.554 ns (SRAM inputs)
   * - Scan chains
     - eight of 2,474 or 2,475 flops on ``core_clk``, one of 406 on ``net_clk``, one of 38 on
       ``host_clk``
   * - Static IR drop, 108 mW estimate
     - 0.91% on VDD, 0.70% on VSS

The floorplan check passed on this layout, with the utilization reported as 60.23%.

The first stitch of this netlist failed that check. Chains are kept from ending on a
synchronizer's first stage, but two first stages sat inside chains and shifted into unrelated
flops, so their outputs fed a second flop. The name rule ``*stage1*`` had also taken the pipeline
register ``u_reassembly.u_match.stage1`` for a synchronizer. The stitch now matches only the
synchronizer wrappers' instances (``*_sync?stage1*``) and chains each first stage straight into the
second stage that its output already feeds, looking through placement buffers. The check holds
every chain to that order.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``time_register[10]`` to ``u_redundancy.state[10]``
     - -0.371 ns
     - The registered time base drives the redundancy manager and every context's age compare
       from one register beside the ``time_us`` pins. Placement gave it ``sg13g2_inv_1`` stages
       on 0.16 pF (1.0 ns slew), followed by four XOR levels.
   * - ``u_rx_b.u_fifo_ram`` read to ``u_rx_b.u_reader.word[8]``
     - +0.008 ns
     - 6.91 ns clock to output, then two buffers on 0.21 pF (1.13 ns). The capture register is
       not at the pins of frame FIFO B, which lies in the south-west corner.
   * - ``u_ctx_ram`` read to ``u_redundancy.state[0]`` (link-context slot)
     - +0.211 ns
     - 7.71 ns clock to output, four inverters and an XNOR before the register.
   * - Other SRAM reads (fragment banks, message banks, port table, FIFO A)
     - +0.55 to +0.82 ns
     - Capture registers near the pins.
   * - SRAM inputs (setup)
     - +1.98 ns or more
     - Address, enable and write data arrive early. The fragment write data keeps +3.60 ns.
   * - Key broadcast, ``u_reassembly.group[1].u_group.key[50]`` to ``hit_extent[1]``
     - +0.723 ns
     - The compare tree ends in an ``sg13g2_inv_1`` on 0.22 pF (1.16 ns). Timing repair has not
       run yet at this stage.
   * - SRAM input hold
     - -0.593 ns slow, -0.244 ns fast
     - The macros' hold time (0.88 ns at slow), as budgeted. Repair follows the clock tree.

The time-base path moves by about 0.4 ns between placements. In the run recorded in
``scan_enable_tree.rst`` it met with +0.004 ns. Placement alone does not close it reliably, so the
time base needs a copy of its register for each unit that reads it, or timing repair after the
clock tree must upsize that net. The FIFO B read keeps only 8 ps of the 0.40 ns that the plan leaves for
wire. Its capture register should be held at the macro pins, which the other SRAMs already show.
The XNOR in front of ``u_redundancy.state[0]`` is logic between the link-context RAM and its
capture register, which the plan excludes. It is to be checked against the RTL.

Not checked
-----------

Nothing was routed, so the overflow is the placer's and no DRC count exists. The clock tree,
timing repair and hold repair have not run. The IR figure is an estimate at 10% activity with an
ideal clock, from ``analyze_power_grid`` with sources on the TopMetal1 straps. The sign-off early
run failed to read the DEF (``ODB-0421``) because its default technology LEF lacks the kit's via
rule ``viaTop1Array``. With the kit's technology and cell LEFs given under ``[platform]`` it passed
lock, sdc, constrained and exceptions.
