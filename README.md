# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros from the release memory list, which leaves out
the withdrawn 2048x64 single-port shape.

![release 1.2 layout after detailed routing](doc/images/modena_rm_release_1_2.png)

The picture (`make picture-final` on run I's build, whose layout is run J's) shows release 1.2 on its
5290 x 1322 um outline: the frame FIFOs at the west end, the link-context
table and the fragment and message banks along the north and south edges
with their pins facing the logic band, and the port table at the east.

## Status

Main is release 1.2, commit 47aeb23: release 1.1's function with clock
gates on the register groups that hold their value in most cycles
(specification, Power). Its release run, run J, is
`make signoff SIGNOFF_FLAGS="-j 8 --release"` from a clean clone with an
empty build folder. It gave **SIGNOFF PASS** with 30 checks passed and
nothing open, in both modes at the slow, typical and fast corners, and the
own checks passed on the same layout. Later commits change only documents,
the tools README and the Gray check's damage case, which `make signoff`
does not use. Every figure below comes from run J
unless its row names another run. The record is
[runs/release_1_2.rst](runs/release_1_2.rst).

**Signed off:** every sign-off check with the release bars, and the power
goal of at most 60 mW. The release bars leave out the kit's extra DRC rules
at this size. The `drc` check ran them alone on run I's build, whose layout
is identical to run J's, and found no violation in 862 rules (125 minutes).

**Not signed off:** nothing that sign-off judges. The project's own open
items are listed below.

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Power, sustained workload, typical corner | at most 60 mW (release 1.1: 76.99 mW) | 41.05 mW | sign-off `power`, `goals` |
| Setup, every clock and mode, slow corner | 0 ns slack | +0.191 ns (`core_clk`, func) | sign-off `slack` |
| Hold, every clock and mode, every corner | 0 ns slack | +0.077 ns (fast corner) | sign-off `slack` |
| Setup on `core_clk`, slow corner, flow's own timing | within its correlation with sign-off (about 0.1 ns worse) | +0.106 ns, 0.085 ns below sign-off's | final stage report of `make gds` |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.103 ns | sign-off `clocks` |
| Clock slew | 150 ps | 76.6 ps | sign-off `clocks` |
| Clock spread over all sinks (own check) | 0.5 ns | 0.472 ns (run I build) | `make check-clock-skew` |
| Static IR drop | 3% a rail | 0.057% (0.68 mV), fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` |
| Utilization before the clock tree | 62% | 61.82% | `make place` |
| Outline, pins | 5290 x 1322 um; every pin where release 1.1 has it | as release 1.1; 366 pins in the written order, each of release 1.1's shape | sign-off `goals`; `make check-pin-order` |
| Cells | about 105,000 | 70,505 synthesized (21,745 flops, 422 clock gates) at 128 contexts; 92,340 routed | sign-off `size`, `placement` |
| Receive rate, port read, link-context access | 7.9 bytes a cycle, 8 cycles, 4 cycles | 7.994, 6, 4 | bench `workload` |
| Ports against release 1.1, every bench run | no difference on any edge | 0 mismatches in all 12 runs | `make check-lockstep` |
| Equivalence with the RTL, scan held off | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final` |
| Router violations, antennas, DRC (kit deck), LVS | none | none | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Line and branch coverage | 90% | 99.5% lines, 94.5% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants` |
| Hand-off views against the block | within 0.020 ns optimistic, 0.050 ns pessimistic | within 0.008 ns at every corner (run I build) | `make check-views` |
| Scan shift, unknowns after reset, no TopMetal2, Gray steps, withdrawn shape | pass | pass | `make own-checks`, `make check-withdrawn` |

## Releases

| Release | Commit | Change | Release run | Record |
|---|---|---|---|---|
| 1.0 | e01b2bf | first release | run G, `make signoff` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 7f4bcef | age-out never before `age_limit` (design review E1), as an ECO on release 1.0's layout | run H, `make signoff-eco` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 47aeb23 | clock gates, 76.99 to 41.05 mW on the sustained workload | run J, `make signoff` | [runs/release_1_2.rst](runs/release_1_2.rst) |

Release 1.0 is rebuilt with `git checkout e01b2bf && make signoff`, and
release 1.1 with `git checkout 7f4bcef && make signoff-eco`. Both commits
keep release 1.0's bench, which the lock no longer holds, so their `lock`
check would now fail; they were not rebuilt after the lock changed.

## Open

These items are the project's own and stand in `signoff/pending` or in the
documents. None of them is a sign-off failure.

- Four mutants survive: two of the 30 (28 caught, bar 85%) and two of the
  20 in control logic (18 caught, bar 70%). These are the rows of
  `signoff/pending`, each with its full reason there:

  | Row | Change | Cause of survival |
  |---|---|---|
  | `mutant.1` | one context's key bit inverted where it is both stored and compared | no output can change; the equivalence proof did not decide it in its time |
  | `mutant.15` | a constant inverted in the extent search | it changes only the choice among extents 320 to 351, which no legal traffic reaches |
  | `mutant.93` | the link-context write enable without its reset | the one write it allows after a core reset has its byte masks cleared |
  | `mutant.107` | the register port's request synchronizer without its reset on the first stage | it moves the first sight of a request raised during a core reset by one cycle, which the interface leaves free |
- The proof of the RTL against release 1.1's (`make equiv-release`) does
  not pass: it ends NOT-EQUIVALENT at `reg_rdata` in the checker's strict
  and reset modes, and the cause was not found. The two releases are
  compared by `make check-lockstep` instead, which covers the traffic of the
  12 bench runs only.
- The power figure comes from the bench's workload at the typical corner,
  without cell delays, so glitch power is left out. Other traffic, such as
  fragments, opens more of the gates and was not measured.
- `scan_en` presents 0.34 pF at its pin in the slow view (27 fF in release
  1.1), because the repair after the clock tree put a slew buffer of its net
  1.1 mm from the pin.
- Branch coverage fell from 98.9% to 94.5%, because each gated register
  keeps its load condition inside its always block and the gate never lets
  the other branch through. It stays above the bar of 90%.
- The bench's runs take 54 s in all in sign-off's simulator, over the
  40 s that sign-off notes as slow for gate-level simulation and mutants.
- At the slow corner the flow reads setup 0.085 ns worse than sign-off on
  its worst path (+0.106 against +0.191 ns), because the layout tool's
  extractor gives long wires more capacitance
  ([runs/parasitics_correlation.rst](runs/parasitics_correlation.rst)).
- A frame's port-table lookup that waits behind a host read, a publish, a
  register access or a reassembled datagram's lookup can hold the receive
  read for a few cycles (review case A1). The receive rate, 7.994 bytes a
  cycle with host reads running, stays above its 7.9.
- Under fragment-only traffic front end B drains less than A (0.560 words a
  cycle on B), because the reassembly match port serves A first when both
  wait. The interface leaves that order free.
- The odd-total read of `integrity_error_b` rests on one fragment of the
  run `errors` failing B's integrity check, and case 3 of the run `review`
  covers a tag rewrite right after a fragment's acceptance, the nearest that
  the ports allow to a rewrite before the fragment reaches the engine.
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.
- The identification register reads `4D52_0001` in releases 1.0 to 1.2, so
  software cannot tell them apart by it.
- The run `ageout` holds the age-out rule strictly only at the boundary
  less 1 us, and of its limits only 63, 10000 and 65410 tell release 1.1's
  rule from release 1.0's. The bench has no run `held_request`: its steps
  open the run `reset_core`, because sign-off takes at most 12 runs.

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `make` rebuilds every result from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis and its equivalence proof, floorplan and placement, the early sign-off run and the floorplan check, the flow through routing, the hold ECO and GDS, the hand-off views and their checks, the routed-design gate, the withdrawn-shape check, the equivalence proof of the routed netlist, the own checks and the hold buffer classes, each check with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make synth`, `make place`, `make gds` | synthesis into `build/synth`; floorplan, pins held at their released places, power grid, scan and placement into `build/place`; clock trees, routing, the hold ECO, fill, extraction and the GDS into `build/final` |
| `make handoff` | the hand-off views (GDS, LEF abstract in the written pin order, Liberty and SPEF at each corner, netlist, SDC of each mode) into `build/handoff` |
| `make check-views`, `make check-pin-order` | each corner's Liberty view timed against the routed block; the LEF held to `constraints/pin_order.txt` and every signal pin to its released place in `constraints/pin_positions.txt` |
| `make own-checks` | scan shift through every chain, unknown outputs after reset, clock spread, no TopMetal2 shape, every bench run with the Gray-step monitor, and every bench run with release 1.1's RTL in lockstep (`check-lockstep`) |
| `make equiv-release` | a proof of the RTL against release 1.1's, which does not pass (see Open) |
| `make corner-timing`, `make hold-classes`, `make check-route` | slack of every endpoint at each corner; hold buffers by the endpoint they serve; the routed-design gate |
| `make model` | the two Murphi models of the redundancy protocol (needs `rumur`; outside CI) |
| `make signoff` | every sign-off check on a layout rebuilt from this checkout, then the own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `python3 scripts/power_breakdown.py` | the power check's instance table by group, unit and clock buffer size, with a table of savings against an earlier layout |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changes.

## Documents

The reference manual is in `doc/` ([doc/index.rst](doc/index.rst)): the
[specification](doc/specification.rst), the [interface](doc/interface.rst)
of ports and registers, the [unit interfaces](doc/units.rst), the
[integration notes](doc/integration.rst) for the chip, the
[protocol models](doc/models.rst) and the [design review](doc/design_review.rst)
with the test of each finding. Run records are in `runs/`, with the run
table in `runs/runs.csv` and the recorded sign-off figures in
`runs/signoff.csv`.
