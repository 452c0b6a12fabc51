# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros on the memory release that no longer has the
2048x64 single-port SRAM.

![modena_rm after detailed routing](doc/images/modena_rm_routed.png)

The picture shows the routed design on its 5290 x 1322 um outline, with the
Metal5 wiring of the logic band on top: the frame FIFOs at the west end, the
link context and the fragment and message banks along the north and south
edges with their pins facing the logic band, and the port table at the east.
The placed design before the clock tree is in
[doc/images/modena_rm_placed.png](doc/images/modena_rm_placed.png).

## Status

The RTL is frozen, and the outline stays at 5290 x 1322 um (see the
specification, Floorplan). Three changes followed the freeze, each with its
reason: the register port's request level (review case B1), the counters'
clock-gate test enable (B2) and the port manager's idle clock gates (B3).
The layout is routed to GDS with a setup and hold ECO after detailed
routing. On that layout the whole sign-off command (run E) gives **SIGNOFF
PASS** in both modes, `func` and `shift`, at the slow, typical and fast
corners, and the project's own checks pass. One target of the requirements
is missed and listed: utilization, at 65.28% against 62%, which the
specification's area section foresees. The runs, their failures and the
fixes are in [runs/first_signoff.rst](runs/first_signoff.rst) and
[runs/second_signoff.rst](runs/second_signoff.rst), and every open item,
with its figure, is in `signoff/pending`.

Figures below come from commit 19a3b67 (RTL, flow and layout) and its
whole sign-off run (run E), whose figures are in `runs/signoff.csv`. The
layout's own figures come from `make gds` and `make place` on the same
commit. The hand-off commits that followed left the layout as it is (a clean
build of the hand-off commit gave the same DEF). The scan chains have since
been ordered by clock branch, which changes the layout from the stitch stage
on. That layout has been built through the clock tree and global routing
only, in [runs/hold_buffers.rst](runs/hold_buffers.rst), and is neither
routed nor signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every clock and mode, slow corner | 0 ns slack | +0.307 ns (`core_clk`, link-context operation register to the register port's read data) | sign-off `slack` | met |
| Hold, every clock and mode, every corner | 0 ns slack | +0.028 ns (fast corner, a shift path between two context key registers) | sign-off `slack` | met |
| Setup by clock, slow corner | 0 ns slack | `core_clk` +0.430, `net_clk` +2.434, `host_clk` +6.332 ns | layout's own nominal extraction, `make gds` | met |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.155 ns | sign-off `clocks` | met |
| Clock slew | 150 ps | 70 ps | sign-off `clocks` | met |
| Clock spread over all sinks (own check) | 0.5 ns | 0.367 ns on `core_clk`, slow corner | `make check-clock-skew` | met |
| Static IR drop | 3% a rail | 0.079% VDD, 0.057% VSS, fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` | met |
| Power, sustained workload, typical corner | none | 82.6 mW | sign-off `power` | figure |
| Router violations, antennas, opens, shorts | none | none | sign-off `routing`, `antenna`; `make check-route` | met |
| DRC, kit deck, no waiver | no violation | no violation (862 rules) | sign-off `drc` | met |
| LVS | every pin and port on its net | clean, with the kit's SRAMs as black boxes | sign-off `lvs` | met |
| Equivalence with the RTL, scan held off | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final` | met |
| Gate-level simulation, both netlists | every bench run passes | passes | sign-off `gatesim` | met |
| Clock-domain crossings | every one listed, with its structure | crossings under listed schemes; Gray steps held to one bit in every bench run | sign-off `crossings`; `make check-gray` | met |
| Utilization before the clock tree | 62% | 65.28% | `make place` | miss, listed |
| Standard cells at placement | 1.99 mm2 budget | 2.222 mm2 | `make place` | miss, listed |
| Cells | about 105,000 | 78,877 synthesized (24,339 flops, 295 clock gates) at 128 contexts, the largest accepted; 108,865 routed | `make synth`, `make gds` | size set |
| Receive rate | at least 7.9 bytes a core cycle | 7.994 | bench `workload` | met |
| Port read, first reply word | at most 8 cycles | 6 | bench `workload` | met |
| Link-context read-modify-write | at most 4 cycles | 4.000 | bench `workload` | met |
| Fragment drain rate, every frame a fragment | none | 0.535 frame-FIFO words a core cycle (front end B), against 0.28 for one network at 1 Gb/s | bench `fragments` | figure |
| Line and branch coverage | 90% | 99.1% lines, 98.4% branches | sign-off `coverage` | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants` | met |
| Withdrawn 2048x64 shape | none in any netlist or DEF | none | `make check-withdrawn` | met |
| Scan shift through every chain, unknowns after reset, no TopMetal2 | pass | pass | `make own-checks` | met |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `make` rebuilds every result from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis and its equivalence proof, floorplan and placement, the early sign-off run and the floorplan check, the flow through routing, the ECO and GDS, the hand-off views, the routed-design gate, the withdrawn-shape check, the equivalence proof of the routed netlist, the own checks and the hold buffer classes, each with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make setup` | the release memory list without the 2048x64 shape, in `build/setup` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, pins, power grid, scan, placement into `build/place` |
| `make gds` | clock trees, global and detailed routing, the ECO, fill, extraction and the GDS into `build/final` |
| `make handoff` | the hand-off views of the routed block (GDS, LEF abstract in the written pin order, Liberty and SPEF at each corner, netlist, SDC of each mode) into `build/handoff` |
| `make corner-timing` | every endpoint's slack in each mode at each corner, one session each on that corner's parasitics, into `build/timing`, for `scripts/compare_timing.py` against a sign-off run |
| `make hold-classes` | the hold buffers of the clock stage, global routing and the final layout, counted by the endpoint each one serves, with the clock skew behind each class, into `build/hold-classes` |
| `make check-route` | the routed design held to legal placement, fixed macros, connected supplies, routed nets, no router violation, no unmatched constraint or unconstrained endpoint, and no unlisted negative slack |
| `make own-checks` | scan shift through every chain, unknown outputs after reset, clock skew and insertion delay, no TopMetal2 shape, and every bench run in the project simulator with the Gray-step monitor |
| `make model` | the two Murphi models of the redundancy protocol (needs `rumur`; outside CI) |
| `make signoff` | every sign-off check on a layout rebuilt from this checkout, then the own checks |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changes.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the protocol
models in [doc/models.rst](doc/models.rst), the review findings and their
tests in [doc/design_review.rst](doc/design_review.rst), and the notes for
chip integration in [doc/integration.rst](doc/integration.rst). Run records
are in `runs/`, with the run table in `runs/runs.csv`.

## Closed

- Run E, the whole sign-off run on the layout of commit 19a3b67, gave
  SIGNOFF PASS in both modes at every corner, with the kit's DRC deck
  (862 rules, no violation), LVS, setup and hold, clocks, power,
  static IR drop, coverage and the mutant check among its checks. The three
  throughput goals are met.
- The project's own checks pass on that layout: the routed-design gate, the
  floorplan and scan check (with the listed utilization miss below), the
  withdrawn-shape check, the equivalence proof of the routed netlist, scan
  shift through every chain, no unknown output after reset, the clock
  spread (0.367 ns), no TopMetal2 shape, and one-bit Gray steps in every
  bench run.
- The port manager's idle clock gates of the plan are built (review case
  B3). The bench measures the fragment drain rate.
- Each of the 28 counters is read on purpose at an exact odd total in a
  named run (review case B4): runs `errors`, `fragments`, `ports` and
  `reset_net`, with a check that fails the run if its traffic no longer
  leaves the planned total odd. `decider_busy` is read on chosen host edges
  inside and outside the slot of a lone frame, in run `registers`, phase
  "decider_busy across a slot", until every value from 4d to 4d + 4 has
  been read (d frames decided before). A counter copy that inverts bit 31 on
  every increment fails the named run for each counter, as listed in
  [runs/counter_odd_totals.rst](runs/counter_odd_totals.rst).
- `make handoff` writes the hand-off views.

## Open

- Utilization is 65.28% against 62%, because 128 contexts are needed to
  come nearest the planned cell count, and 62% would need a core of 7.29
  mm2, above the planned outline. The outline stays at 5290 x 1322 um, as
  the specification's area section provides. This target is missed and
  listed.
- Two changes to the stored state after run E, a staging depth of 11 words
  and reassembly opening times in 64 us ticks, remove 1,434 flops and cut
  the synthesized cell area from 1.742 to 1.642 mm2. The layout has not been
  rebuilt with them, so the figures above are still those of commit 19a3b67.
  At about 74 um2 a flop the placed design would fill an estimated 63.7% of
  the core, which still misses 62% (see
  [runs/area_stored_state.rst](runs/area_stored_state.rst)).
- Four mutants survive (two of the 30, two of the 20 in control logic),
  within the bars. Each one's reason is listed in `signoff/pending`.
- Hold at sign-off keeps only +0.028 ns beyond the 50 ps uncertainty, on a
  scan shift path between two context key registers at the fast corner.
  That path runs between two context entries' clock gates, like 81% of run
  E's 8,585 hold buffers. The chains are now ordered by clock branch, which
  took the clock stage from 5,031 hold buffers to 900 for 641 mm more chain
  wire, but the new layout is not routed, and its hold slack, router
  violations and sign-off are unknown.
- Under fragment-only traffic front end B drains less than A, because the
  reassembly match port serves A first when both wait. The interface leaves
  that order free. The gap was about 20% at run E and is about 8% on commit
  dbf174b (0.560 against 0.610 words a cycle).
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.
- The flow now times each corner on its own parasitics, scaled as
  sign-off scales them, and the ECO's setup margin is 0.05 ns. On run E's
  layout it reads worst setup +0.088 ns against sign-off's +0.307 ns and
  fast-corner hold −0.005 ns against +0.028 ns. Most of the gap is the
  standard-cell Liberty revision (the kit's 0.1.4 in the flow, the flow
  platform's 0.1.3 at sign-off), and the rest the layout tool's extractor.
  No near-critical endpoint reads better in the flow than at sign-off by
  more than 0.012 ns. A layout with the new margin is not yet built; see
  [runs/parasitics_correlation.rst](runs/parasitics_correlation.rst).
