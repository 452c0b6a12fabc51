Power grid strap pitch
======================

The static IR drop limit is 3% of each rail. The grid has Metal1 rails, TopMetal1 straps
that are the block's supply pins, and Metal5 straps across the SRAMs. The drop was measured with
``analyze_power_grid`` on the trial placement, with sources on the TopMetal1 straps, at the slow
corner. The power is an estimate: ``report_power`` at 10% activity with ideal clocks gave 108 mW
(53 mW in flops, 39 mW in the SRAMs, 12 mW in logic, 5 mW in clock nets).

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch (one VDD and one VSS strap, 3.0 um wide)
     - VDD drop
     - VSS drop
   * - 100 um
     - 1.00%
     - 1.44%
   * - 50 um
     - 0.45%
     - 0.51%
   * - 75 um
     - 0.91%
     - 0.70%

The worst points lie among the clock gates and flops of the reassembly contexts (x = 2940 to
2980 um), midway between two straps of one net. The drop fits a constant of about 0.2% plus a part
that grows with the square of the pitch, which is the drop along the Metal1 rails. The trial
netlist holds two thirds of the planned cells and has no clock tree yet, so the full design is
expected at about 1.6 times the figures above. The 75 um pitch keeps that projection near 1.5%,
half the limit, and leaves the rest for the chip's TopMetal2 grid, whose drop adds to the
block's. The 50 um pitch would cost more routing room, since every strap stacks vias from Metal1
to TopMetal1 at each rail.

Over the SRAMs, two Metal5 straps of 1.0 um every 18 um take 8 of the 43 Metal5 tracks (19%, below
the plan's fifth). The VDD! pins of each macro run only 38.8 um in from its pin edge, so the pitch
also puts two VDD straps across them. A 1024x64 macro carries 18 VDD straps.
