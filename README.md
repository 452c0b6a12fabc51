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
specification, Floorplan). The changes after the freeze each have their
reason: the register port's request level (review case B1), the counters'
clock-gate test enable (B2), the port manager's idle clock gates (B3), and
four changes that bring the placed standard cells under their budget, each
from the area report of the last layout: two copies of the reassembly key
register instead of one a group, eleven staging words a front end instead
of sixteen, the contexts' opening time in 64 us ticks, and VL bits 9:0 in
the contexts' key (see [runs/area_attempts.rst](runs/area_attempts.rst) and
review cases A1 to A6).

The layout is routed to GDS with a setup and hold ECO after detailed
routing. On that layout the whole sign-off command, run F, from a clean
checkout with an empty build folder, gives **SIGNOFF PASS** in both modes,
`func` and `shift`, at the slow, typical and fast corners, on the kit's own
cell library, and the project's own checks pass. Every target of the
requirements is met, utilization at 61.78% of the core against 62%. The
runs, their failures and the fixes are in
[runs/first_signoff.rst](runs/first_signoff.rst),
[runs/second_signoff.rst](runs/second_signoff.rst) and
[runs/third_signoff.rst](runs/third_signoff.rst), and every open item, with
its figure, is in `signoff/pending`.

Figures below come from commit 4614d20 (RTL, flow and layout) and its whole
sign-off run (run F), whose figures are in `runs/signoff.csv`. The layout's
own figures come from `make place` and `make gds` on the same commit. Later
commits change only documents, run records, the open items' reasons and a
script that reads the hand-off Liberty views.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every clock and mode, slow corner | 0 ns slack | +0.236 ns (`core_clk`, func) | sign-off `slack` | met |
| Hold, every clock and mode, every corner | 0 ns slack | +0.082 ns (fast corner) | sign-off `slack` | met |
| Setup by clock, slow corner | 0 ns slack | `core_clk` +0.131, `net_clk` +1.962, `host_clk` +6.988 ns | layout's own extraction scaled per corner, `make gds` | met |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.130 ns | sign-off `clocks` | met |
| Clock slew | 150 ps | 72 ps | sign-off `clocks` | met |
| Clock spread over all sinks (own check) | 0.5 ns | 0.351 ns on `core_clk`, slow corner | `make check-clock-skew` | met |
| Static IR drop | 3% a rail | 0.063% VDD, 0.046% VSS, fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` | met |
| Power, sustained workload, typical corner | none | 76.9 mW | sign-off `power` | figure |
| Router violations, antennas, opens, shorts | none | none | sign-off `routing`, `antenna`; `make check-route` | met |
| DRC, kit deck, no waiver | no violation | no violation (862 rules) | sign-off `drc` | met |
| LVS | every pin and port on its net | clean, with the kit's SRAMs as black boxes | sign-off `lvs` | met |
| Equivalence with the RTL, scan held off | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final` | met |
| Gate-level simulation, both netlists | every bench run passes | passes | sign-off `gatesim` | met |
| Clock-domain crossings | every one listed, with its structure | crossings under listed schemes; Gray steps held to one bit in every bench run | sign-off `crossings`; `make check-gray` | met |
| Utilization before the clock tree | 62% | 61.78% | `make place` | met |
| Standard cells at placement | 1.995 mm2 budget | 1.980 mm2 | `make place` | met |
| Cells | about 105,000 | 70,066 synthesized (21,729 flops, 295 clock gates) at 128 contexts, the largest accepted; 91,376 routed | `make synth`, `make gds` | size set |
| Receive rate | at least 7.9 bytes a core cycle | 7.994 | bench `workload` | met |
| Port read, first reply word | at most 8 cycles | 6 | bench `workload` | met |
| Link-context read-modify-write | at most 4 cycles | 4.000 | bench `workload` | met |
| Fragment drain rate, every frame a fragment | none | 0.560 frame-FIFO words a core cycle (front end B), against 0.28 for one network at 1 Gb/s | bench `fragments` | figure |
| Line and branch coverage | 90% | 99.5% lines, 98.9% branches | sign-off `coverage` | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | sign-off `mutants` | met |
| Withdrawn 2048x64 shape | none in any netlist or DEF | none | `make check-withdrawn` | met |
| Scan shift through every chain, unknowns after reset, no TopMetal2, pin order of the LEF | pass | pass | `make own-checks`, `make check-pin-order` | met |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `make` rebuilds every result from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis and its equivalence proof, floorplan and placement, the early sign-off run and the floorplan check, the flow through routing, the ECO and GDS, the hand-off views, the routed-design gate, the withdrawn-shape check, the equivalence proof of the routed netlist, the own checks, the pin-order check and the hold buffer classes, each with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make setup` | the release memory list without the 2048x64 shape, in `build/setup` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, pins, power grid, scan, placement into `build/place` |
| `make gds` | clock trees, global and detailed routing, the ECO, fill, extraction and the GDS into `build/final` |
| `make handoff` | the hand-off views of the routed block (GDS, LEF abstract in the written pin order, Liberty and SPEF at each corner, netlist, SDC of each mode) into `build/handoff` |
| `make corner-timing` | every endpoint's slack in each mode at each corner, one session each on that corner's parasitics, into `build/timing`, for `scripts/compare_timing.py` against a sign-off run |
| `make hold-classes` | the hold buffers of the clock stage, global routing and the final layout, counted by the endpoint each one serves, with the clock skew behind each class, into `build/hold-classes` |
| `make check-pin-order` | the hand-off LEF held to the pin order written in `constraints/pin_order.txt`, each pin on its planned edge and layer |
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

- Run F, the whole sign-off run on commit 4614d20 from a clean checkout,
  gave SIGNOFF PASS in both modes at every corner, with the kit's DRC deck
  (862 rules, no violation), LVS, setup and hold on the kit's own cell
  library, clocks, power, static IR drop, coverage and the mutant check
  among its checks. The three throughput goals are met
  ([runs/third_signoff.rst](runs/third_signoff.rst)).
- The project's own checks pass on that layout: the routed-design gate, the
  floorplan and scan check, the withdrawn-shape check, the equivalence proof
  of the routed netlist, scan shift through every chain, no unknown output
  after reset, the clock spread (0.351 ns), no TopMetal2 shape, one-bit Gray
  steps in every bench run, and the pin order of the hand-off LEF.
- Utilization is 61.78% of the core before the clock tree, within the 62%
  target, after three recorded attempts on the area report of run E:
  implementation, structure and stored state
  ([runs/area_attempts.rst](runs/area_attempts.rst)). The changed plan was
  reviewed again from the requirements, and cases A1 to A6 each have their
  fix and a directed bench case in run `review`
  ([runs/review_cases.rst](runs/review_cases.rst)).
- Hold buffers were classified by the endpoint they serve. Scan shift
  across clock-gate branches was the largest class, and the chains are now
  ordered by clock branch: the final layout holds 1,461 hold buffers
  against 8,585, and hold at sign-off has +0.082 ns against +0.028 ns
  ([runs/hold_buffers.rst](runs/hold_buffers.rst)).
- The flow times each corner on its own parasitics, scaled as sign-off
  scales them, and sign-off reads the same cell library as the flow. On the
  run F layout, hold agrees within 13 ps at every corner and setup within
  20 ps everywhere except the slow corner. The ECO keeps a 0.05 ns setup
  margin ([runs/parasitics_correlation.rst](runs/parasitics_correlation.rst)).
- Each of the 28 counters is read on purpose at an exact odd total in a
  named run, with a check that fails the run if its traffic no longer leaves
  the planned total odd, and `decider_busy` is read on chosen host edges
  inside and outside the slot of a lone frame
  ([runs/counter_odd_totals.rst](runs/counter_odd_totals.rst)).
- `make handoff` writes the GDS, a LEF abstract in the pin order written in
  `constraints/pin_order.txt`, a Liberty view and a SPEF for each corner,
  the netlist and the SDC of each mode. `make check-pin-order` holds the LEF
  to the written order, edges and layers.

## Open

- Five mutants survive (three of the 30, two of the 20 in control logic),
  within the bars. Each one's reason is listed in `signoff/pending`. Mutant 0
  changes no output, and the proof did not decide it.
- At the slow corner the flow reads setup 0.106 ns worse than sign-off on
  its worst path, because the layout tool's extractor gives long wires more
  capacitance. The 20 ps agreement is met at the typical and fast corners
  and for hold, and missed here on the safe side.
- The hand-off Liberty views give a clock to output 0.09 to 0.20 ns shorter
  than sign-off times for the same ports, which a parent timing the block by
  its views would read as early outputs.
- A frame's port-table lookup that waits behind a host read, a publish, a
  register access or a reassembled datagram's lookup can hold the receive
  read for a few cycles (review case A1). The receive rate, 7.994 bytes a
  cycle with host reads running, stays above its 7.9.
- Under fragment-only traffic front end B drains less than A (0.560 words a
  cycle on B), because the reassembly match port serves A first when both
  wait. The interface leaves that order free. The drain-rate figure also
  moves with the bench's random seed (0.535 to 0.583 on run E's RTL).
- The odd-total read of `integrity_error_b` rests on one fragment of the
  run `errors` failing B's integrity check; if that traffic changes, the
  run fails rather than losing the read.
- Case 3 of the run `review` covers a tag rewrite right after a fragment's
  acceptance, the nearest that the ports allow to a rewrite before the
  fragment reaches the reassembly engine.
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.

