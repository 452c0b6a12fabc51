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
specification, Floorplan). The layout is routed to GDS with a hold and setup
ECO after detailed routing. It has been through the whole sign-off command in
both modes, `func` and `shift`, at the slow, typical and fast corners; the
runs, their failures and the fixes are in
[runs/first_signoff.rst](runs/first_signoff.rst), and every open item, with
its figure, is in `signoff/pending`. The design is **not signed off**.
In the last whole run (run C), every check that finished passed, and the
kit's DRC deck, which takes about two hours on one thread, had not finished
when these figures were written, so that run has no verdict yet.

Figures below come from commit 8463d75 (RTL, flow and layout). The check
results are those of its whole sign-off run (run C); the slack figures come
from `signoff run --only slack`, and the clock, power, IR and coverage
figures from `signoff run --only clocks,power,ir,coverage`, both on the same
layout, since run C writes its figures only at its end.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every clock and mode, slow corner | 0 ns slack | +0.104 ns (`core_clk`, reassembly match to its extent register) | sign-off `slack` | met |
| Hold, every clock and mode, every corner | 0 ns slack | +0.065 ns (fast corner) | sign-off `slack` | met |
| Setup by clock, slow corner | 0 ns slack | `core_clk` +0.515, `net_clk` +2.352, `host_clk` +6.881 ns | layout's own nominal extraction, `make gds` | met |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.125 ns | sign-off `clocks` | met |
| Clock slew | 150 ps | 69 ps | sign-off `clocks` | met |
| Clock spread over all sinks (own check) | 0.5 ns | 0.572 ns on `core_clk`, slow corner | `make check-clock-skew` | miss, listed |
| Static IR drop | 3% a rail | 0.087% VDD, 0.048% VSS, fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` | met |
| Power, sustained workload, typical corner | none | 83.9 mW | sign-off `power` | figure |
| Router violations, antennas, opens, shorts | none | none | sign-off `routing`, `antenna`; `make check-route` | met |
| DRC, kit deck, no waiver | no violation | not judged on this layout: the deck had not finished | sign-off `drc` | open, listed |
| LVS | every pin and port on its net | clean, with the kit's SRAMs as black boxes | sign-off `lvs` | met |
| Equivalence with the RTL, scan held off | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final` | met |
| Gate-level simulation, both netlists | every bench run passes | passes | sign-off `gatesim` | met |
| Clock-domain crossings | every one listed, with its structure | 1,443 crossings under listed schemes; Gray steps held to one bit in every bench run | sign-off `crossings`; `make check-gray` | met |
| Utilization before the clock tree | 62% | 65.37% | `make place` | miss, listed |
| Standard cells at placement | 1.99 mm2 budget | 2.228 mm2 | `make place` | miss, listed |
| Cells | about 105,000 | 79,047 synthesized (24,336 flops, 292 clock gates) at 128 contexts, the largest accepted; 109,206 routed | `make synth`, `make gds` | size set |
| Receive rate | at least 7.9 bytes a core cycle | 7.994 | bench `workload` | met |
| Port read, first reply word | at most 8 cycles | 6 | bench `workload` | met |
| Link-context read-modify-write | at most 4 cycles | 4.000 | bench `workload` | met |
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
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis and its equivalence proof, floorplan and placement, the early sign-off run and the floorplan check, the flow through routing, the ECO and GDS, the hand-off views, the routed-design gate, the withdrawn-shape check, the equivalence proof of the routed netlist, and the own checks, each with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make setup` | the release memory list without the 2048x64 shape, in `build/setup` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, pins, power grid, scan, placement into `build/place` |
| `make gds` | clock trees, global and detailed routing, the ECO, fill, extraction and the GDS into `build/final` |
| `make handoff` | the hand-off views of the routed block (GDS, LEF abstract in port order, Liberty at each corner, netlist, SPEF, SDC of each mode) into `build/handoff` |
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

- On the layout of commit 8463d75, sign-off passes structure, placement,
  grid, antennas, crossings, equivalence and RTL comparison, the bench and
  the gate-level bench on both netlists, parasitics, electrical rules,
  corners, setup and hold in both modes at every corner, coverage,
  exceptions, constraints, clocks, routing, power, macros, static IR drop,
  LVS and the mutant check. The three throughput goals are met.
- The project's own checks pass: the routed-design gate, the floorplan and
  scan check, the withdrawn-shape check, the equivalence proof of the routed
  netlist, scan shift through every chain, no unknown output after reset,
  no TopMetal2 shape, and one-bit Gray steps in every bench run. The clock
  check passes with the one listed miss below.

## Open

- DRC of the final layout has no verdict yet (the run was still in the
  kit's deck, see Status). Of its rule reports, the eight that the deck had
  written by then held no violation, and on run A's layout every report
  held none, but those reports were read by hand and are not a verdict. `runs/signoff.csv` holds no whole run yet, since none has
  finished.
- Utilization is 65.37% against 62%, because 128 contexts are needed to come
  nearest the planned cell count, and 62% would need a core of 7.30 mm2,
  above the planned outline. The outline stays at 5290 x 1322 um.
- The `core_clk` sinks spread over 0.572 ns at the slow corner, against the
  0.5 ns of the own clock check. The SRAM clock pins arrive earlier than the
  registers. Sign-off's port-register skew is met.
- The plan gates the port manager's clock in its idle state. That gate is
  not built (review case B3).
- Four mutants survive (two of the 30, two of the 20 in control logic),
  within the bars. Each one's reason is listed in `signoff/pending`. The
  bench compares most counters only after even totals (review case B4).
- With every frame a fragment on both networks, the reassembly engine
  drains each front end at about 0.37 words a cycle. That is an estimate
  from a unit test that is not kept in the repository; the bench does not
  measure it.
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.
- The worst setup path reads about 0.4 ns worse at sign-off than on the
  layout's own extraction, because it runs through weak repair inverters on
  long wires. The ECO's 0.5 ns setup margin covers that difference.
