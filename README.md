# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros on the memory release that no longer has the
2048x64 single-port SRAM.

![modena_rm after placement](doc/images/modena_rm_placed.png)

The picture shows the placed design: the frame FIFOs at the west end, the
link context and the fragment and message banks along the north and south
edges with their pins facing the logic band, and the port table at the east.

## Status

The whole RTL at full size (`RM_CONTEXTS` = 128) passes its self-checking
testbench, and the layout is placed on the planned floorplan with scan
inserted. The clock tree, routing and GDS are not in the committed flow yet,
so the design is **not signed off**. Every open item, with its figure, is in
`signoff/pending`. Figures below come from commit `899cd51` and the runs
named in the table.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slow corner | 8.928 ns | WNS -0.219 ns at placement, ideal clocks | `make place` | open: no tree or repair yet |
| Network clock | 8.0 ns | WNS +2.477 ns at placement | `make place` | open: not routed |
| Host clock | 20.0 ns | WNS +8.843 ns at placement | `make place` | open: not routed |
| Hold, slow and fast | 0.05 ns uncertainty | -0.554 ns at SRAM inputs before hold repair | `make place` | open |
| Utilization | 62% | 65.44% (placed, scan-inserted, before the tree) | `make place` | miss, listed |
| Standard cells at placement | 1.99 mm2 budget | 2.233 mm2 | `make place` | miss, listed |
| Cells | about 105,000 | 78,785 synthesized (24,335 flops) at 128 contexts, the largest accepted | `make synth` | size set |
| Receive rate | at least 7.9 bytes a core cycle | 8.013 | bench `workload` | met |
| Port read, first reply word | at most 8 cycles | 6 | bench `workload` | met |
| Link-context read-modify-write | at most 4 cycles | 4.000 | bench `workload` | met |
| Withdrawn 2048x64 shape | none in any netlist or DEF | none | `make check-withdrawn` | met |
| Static IR drop | 3% per rail | 0.91% VDD, 0.70% VSS, estimate at 108 mW on an early placement | grid study | open: no sign-off figure |
| Line and branch coverage | 90% | 98.7% lines, 98.1% branches | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 | not judged: the mutant harness fails with no mutant on | `signoff --only mutants` | open |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `make` rebuilds every result from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench and coverage through `signoff`, synthesis, equivalence of the netlist, floorplan and placement, the withdrawn-shape check, the early sign-off run and the floorplan check, each with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make setup` | the release memory list without the 2048x64 shape, in `build/setup` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, pins, power grid, scan, placement into `build/place` |
| `make model` | the two Murphi models of the redundancy protocol (needs `rumur`; outside CI) |
| `make signoff` | every sign-off check on a layout rebuilt from this checkout |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changes.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the protocol
models in [doc/models.rst](doc/models.rst), the review findings and their
tests in [doc/design_review.rst](doc/design_review.rst), and the notes for
chip integration in [doc/integration.rst](doc/integration.rst). Run records
are in `runs/`.

## Open

- Clock trees, routing, antenna repair, fill and GDS are not yet in the flow,
  so timing, power, IR drop, DRC and LVS have no sign-off figures.
- Utilization is 65.44% against 62%, because 128 contexts are needed to come
  nearest the planned cell count.
- The mutant check cannot start: the bench fails on the RTL as the mutant
  harness reads it in Verilator, while it passes on the RTL and on the same
  harness file in the project's simulator.
- Reassembly at full line rate on both networks with every frame a fragment
  holds each front end to about 0.37 words a cycle, below the 0.5 it
  delivers (measured in a unit test of the reassembly engine), so such
  traffic pushes back on the networks.
