# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros from the release memory list, which leaves out
the withdrawn 2048x64 single-port shape.

![modena_rm after detailed routing](doc/images/modena_rm_routed.png)

The picture shows the routed release layout on its 5290 x 1322 um outline,
with the Metal5 wiring of the logic band on top: the frame FIFOs at the west
end, the link-context table and the fragment and message banks along the
north and south edges with their pins facing the logic band, and the port
table at the east. The placed design before the clock tree is in
[doc/images/modena_rm_placed.png](doc/images/modena_rm_placed.png).

## Release 1.1

Release 1.1 is commit 7f4bcef. Main now holds its design: the age-out
patches of that commit's `eco/` are folded into `rtl/`, `tb/` and
`design.json`, and main's make builds it as one flow. Release 1.0 is rebuilt
with `git checkout e01b2bf && make signoff`, release 1.1 with
`git checkout 7f4bcef && make signoff-eco`. Release 1.1 changes the reassembly engine's age-out
rule alone: a context is freed only once `64 d - 63` reaches `age_limit`,
where `d` is the count of 64 us ticks since it opened, so never before
`age_limit` has passed and at most 126 us and one sweep pass after it
(specification, Age-out resolution; design review case E1). Limits of 65410
and more turn age-out off.

The change is a functional ECO on release 1.0's routed layout, made by
`make signoff-eco`. Release 1.0's RTL, bench, design file, constraints and
flow are kept as they are; the RTL and bench changes are the patches in
`eco/`, which make applies to a copy under the build folder. The ECO
synthesizes the patched copy, takes it into release 1.0's routed database
with the layout tool's netlist update, places and repairs the new cells with
every unchanged cell and net held, and routes the changed nets again. Ports,
pins, pin order, outline, clock tree and the place of every unchanged cell
are release 1.0's ([runs/eco_age_out.rst](runs/eco_age_out.rst)).

![release 1.1 layout, cells added by the ECO ringed](doc/images/modena_rm_eco.png)

Its release run, run H, is `make signoff-eco SIGNOFF_FLAGS="-j 8 --release"`
from a clean checkout with an empty build folder: make rebuilt release 1.0's
layout, made the ECO on it, ran the ECO's sign-off configuration
(`signoff/modena_rm_eco.toml`) with the release bars, then the own checks on
the ECO layout. It gave **SIGNOFF PASS**, 31 checks passed and nothing
open, in 45 minutes for the whole target, and the own checks passed after
it. The record is
[runs/release_1_1.rst](runs/release_1_1.rst).

Every figure below comes from run H on commit 7f4bcef; the release 1.0
column is run G's.

**Signed off:** every check of the ECO's configuration with the release
bars, in both modes at every corner, with the kit's DRC deck and LVS, the
`frozen` check (ports, pins, pin order, outline, clock tree, and placement
but for the three removed cells that it lists) and the ECO's own goals.
The release bars leave the kit's extra DRC rules out at this size. They
were run by the `drc` check alone, without the release bars, on a build
whose ECO layout has the same DEF and GDS as run H's, and gave no violation
in 862 rules.

**Not signed off:** nothing that sign-off judges; the open items below.

| Target | Limit | Release 1.0 | Release 1.1 | Check |
|---|---|---|---|---|
| Age-out never before `age_limit` | at every limit and tick phase | missed (9985 us at 10000) | met | bench `ageout`, `review`, `fragments` |
| Setup, every clock and mode, slow corner | 0 ns slack | +0.161 ns | +0.160 ns, same path | sign-off `slack` |
| Hold, every clock and mode, every corner | 0 ns slack | +0.083 ns | +0.083 ns | sign-off `slack` |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.124 ns | 0.125 ns | sign-off `clocks` |
| Clock slew | 150 ps | 76 ps | 76 ps | sign-off `clocks` |
| Clock spread over all sinks (own check) | 0.5 ns | 0.397 ns | 0.397 ns | `make eco-checks` |
| Static IR drop | 3% a rail | 0.063% VDD, 0.047% VSS | 0.063% VDD, 0.047% VSS (estimate of the block's own share) | sign-off `ir` |
| Power, sustained workload, typical corner | none | 76.98 mW | 76.99 mW | sign-off `power` |
| Cells added, removed, resized, moved by the ECO | at most 104, 3, 0, 0 | | 79, 3, 0, 0 | sign-off `frozen`, `goals` |
| Nets routed again | at most 162 | | 136 | sign-off `frozen`, `goals` |
| Cells | about 105,000 | 70,066 synthesized, 91,385 routed | 70,238 synthesized (patched copy), 91,461 routed | sign-off `size`, `placement` |
| Equivalence with the RTL, scan held off | proved | proved | proved against the patched RTL | sign-off `equiv`, `rtl`; `make eco-checks` |
| Router violations, antennas, DRC (kit deck), LVS | none | none | none | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Receive rate, port read, link-context access | 7.9 bytes a cycle, 8 cycles, 4 cycles | 7.994, 6, 4 | 7.994, 6, 4 | bench `workload` |
| Line and branch coverage | 90% | 99.5%, 98.9% | 99.5%, 98.9% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20, the same survivors | sign-off `mutants` |
| Hand-off LEF pins | equal to release 1.0's | | all 366 equal | `make eco-checks` |
| Hand-off views against the block | within 0.020 ns optimistic, 0.050 ns pessimistic | within 0.007 ns | within 0.007 ns | `make eco-checks` |
| Scan shift, unknowns after reset, no TopMetal2, Gray steps | pass | pass | pass | `make eco-checks` |

The other rows of release 1.0's table below hold for release 1.1 with the
same figures, since the ECO kept the outline, the placement and the clock
tree, but for the flow's own setup on `core_clk` at the slow corner, which
reads +0.064 ns on release 1.1 (final stage report of `make eco-layout`).

## Release 1.0

Release 1.0 is commit e01b2bf, and `make signoff` still rebuilds and signs
it off. Its release run, run G, is
`make signoff SIGNOFF_FLAGS="-j 8 --release"` from a clean checkout with an
empty build folder: make rebuilt the layout from the RTL, ran the whole
sign-off command with the release bars, in both modes, `func` and `shift`,
at the slow, typical and fast corners, and then the project's own checks on
the same layout. It gave **SIGNOFF PASS**, 30 checks passed and nothing
open, in 43 minutes, and the own checks passed after it. The record is
[runs/release_1_0.rst](runs/release_1_0.rst). Run H rebuilt the same layout: its
release 1.0 DEF and netlist are identical, byte for byte, to run G's.

Every figure below comes from run G on commit e01b2bf unless its row
names another run.

**Signed off:** every sign-off check in both modes at every corner, with
the kit's DRC deck and LVS, and every target of the requirements that the
table lists as met. The release bars leave the kit's extra DRC rules out at
this size. They were run on run G's build by the `drc` check alone, without
the release bars, and gave no violation in 862 rules.

**Not signed off:** nothing that sign-off judges. The project's own open
items stand in `signoff/pending` and under Open below.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every clock and mode, slow corner | 0 ns slack | +0.161 ns (`core_clk`, func) | sign-off `slack` | met |
| Hold, every clock and mode, every corner | 0 ns slack | +0.083 ns (fast corner) | sign-off `slack` | met |
| Setup by clock, slow corner (flow's own timing) | 0 ns slack | `core_clk` +0.065, `net_clk` +1.895, `host_clk` +6.916 ns | final stage report of `make gds` | met |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.124 ns | sign-off `clocks` | met |
| Clock slew | 150 ps | 76 ps | sign-off `clocks` | met |
| Clock spread over all sinks (own check) | 0.5 ns | 0.397 ns on `core_clk`, slow corner | `make check-clock-skew` | met |
| Static IR drop | 3% a rail | 0.063% VDD, 0.047% VSS, fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` | met |
| Power, sustained workload, typical corner | none | 76.98 mW | sign-off `power` | figure |
| Router violations, antennas, opens, shorts | none | none | sign-off `routing`, `antenna`; `make check-route` | met |
| DRC, kit deck, no waiver | no violation | no violation: the kit's deck in run G, and its 862 rules with the extra ones, which the release bars leave out above 10,000 cells, in a run of the `drc` check alone on run G's build | sign-off `drc` | met |
| LVS | every pin and port on its net | clean, with the kit's SRAMs as black boxes | sign-off `lvs` | met |
| Equivalence with the RTL, scan held off | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final` | met |
| Gate-level simulation, both netlists | every bench run passes | passes | sign-off `gatesim` | met |
| Clock-domain crossings | every one listed, with its structure | crossings under listed schemes; Gray steps held to one bit in every bench run | sign-off `crossings`; `make check-gray` | met |
| Outline | at most 6,993,380 um2 | 5290 x 1322 um, 6,993,380 um2 | sign-off `goals` | met |
| Utilization before the clock tree | 62% | 61.78% | `make place` | met |
| Standard cells at placement | 1.995 mm2 budget | 1.979 mm2 | `make place` | met |
| Cells | about 105,000 | 70,066 synthesized (21,729 flops, 295 clock gates) at 128 contexts, the largest accepted; 91,385 routed | `make synth`, `make gds` | size set |
| Receive rate | at least 7.9 bytes a core cycle | 7.994 | bench `workload` | met |
| Port read, first reply word | at most 8 cycles | 6 | bench `workload` | met |
| Link-context read-modify-write | at most 4 cycles | 4.000 | bench `workload` | met |
| Fragment drain rate, every frame a fragment | none | 0.560 frame-FIFO words a core cycle (front end B), against 0.28 for one network at 1 Gb/s | bench `fragments` | figure |
| Line and branch coverage | 90% | 99.5% lines, 98.9% branches | sign-off `coverage` | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | sign-off `mutants` | met |
| Withdrawn 2048x64 shape | none in any netlist or DEF | none | `make check-withdrawn` | met |
| Scan shift through every chain, unknowns after reset, no TopMetal2 | pass | pass | `make own-checks` | met |
| Hand-off LEF pin order, edges and layers | as written in `constraints/pin_order.txt` | as written, 366 pins | `make check-pin-order`, on a build identical to run G's | met |
| Hand-off Liberty views against the block | within 0.020 ns optimistic, 0.050 ns pessimistic, every port | within 0.007 ns at every corner | `make check-views`, on a build identical to run G's | met |

## Open

These items are the project's own and stand in `signoff/pending` or in the
documents. None of them is a sign-off failure. They hold for both releases
unless an item names one.

- Five mutants survive, three of the 30 (27 caught, bar 85%) and two of
  the 20 in control logic (18 caught, bar 70%), the same five on release
  1.0's RTL (run G) and on the patched copy (run H). These are the rows of
  `signoff/pending`, each with its full reason there:

  | Row | Change | Cause of survival |
  |---|---|---|
  | `mutant.0` | one context's key bit inverted where it is both stored and compared | no output can change; the equivalence proof did not decide it in its time |
  | `mutant.17` | a constant inverted in the extent search | it changes only the choice among extents 320 to 351, which no legal traffic reaches |
  | `mutant.20` | the reassembly copy of `time_us` without its reset | it differs only during a core reset and the cycle after, when no context is valid |
  | `mutant.93` | the link-context write enable without its reset | the one write it allows after a core reset has its byte masks cleared |
  | `mutant.107` | the register port's request synchronizer without its reset on the first stage | it moves the first sight of a request raised during a core reset by one cycle, which the interface leaves free |
- At the slow corner the flow reads setup 0.096 ns worse than sign-off on
  its worst path (+0.065 against +0.161 ns), because the layout tool's
  extractor gives long wires more capacitance. The agreement within 20 ps
  holds at the typical and fast corners and for hold, and is missed here on
  the safe side ([runs/parasitics_correlation.rst](runs/parasitics_correlation.rst)).
- A frame's port-table lookup that waits behind a host read, a publish, a
  register access or a reassembled datagram's lookup can hold the receive
  read for a few cycles (review case A1). The receive rate, 7.994 bytes a
  cycle with host reads running, stays above its 7.9.
- Under fragment-only traffic front end B drains less than A (0.560 words a
  cycle on B), because the reassembly match port serves A first when both
  wait. The interface leaves that order free. The drain-rate figure also
  moves with the bench's random seed (0.535 to 0.583 on run E's RTL).
- The odd-total read of `integrity_error_b` rests on one fragment of the
  run `errors` failing B's integrity check. If that traffic changes, the
  run fails rather than losing the read.
- Case 3 of the run `review` covers a tag rewrite right after a fragment's
  acceptance, the nearest that the ports allow to a rewrite before the
  fragment reaches the reassembly engine.
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.
- `core_rst_n` reaches its first buffer over 368 um of wire and presents
  42 fF, the largest input load after `core_clk` (43 fF).
- Release 1.1 keeps the identification register at `4D52_0001`, so
  software cannot tell the releases apart by it.
- Release 1.1's run `ageout` holds the rule strictly only at the boundary
  less 1 us. Earlier ticks pass at 16 us a cycle, so a free at some odd
  count on the way could go unseen. Of its limits, 63, 10000 and 65410 tell
  the two rules apart; the others act alike under both.
- Release 1.1's bench has no run `held_request`: its steps open the run
  `reset_core`, because sign-off takes at most 12 runs.

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `make` rebuilds every result from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis and its equivalence proof, floorplan and placement, the early sign-off run and the floorplan check, the flow through routing, the hold ECO and GDS, the hand-off views and their checks, the routed-design gate, the withdrawn-shape check, the equivalence proof of the routed netlist, the own checks and the hold buffer classes, each check with its failing case |
| `make test` | the testbench alone, through `signoff` |
| `make setup` | the release memory list without the 2048x64 shape, in `build/setup` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, pins, power grid, scan, placement into `build/place` |
| `make gds` | clock trees, global and detailed routing, the ECO, fill, extraction and the GDS into `build/final` |
| `make handoff` | the hand-off views of the routed block (GDS, LEF abstract in the written pin order, Liberty and SPEF at each corner, netlist, SDC of each mode) into `build/handoff` |
| `make check-views` | a parent that holds each corner's Liberty view, timed port by port against the routed block on the same corner's SPEF |
| `make check-pin-order` | the hand-off LEF held to the pin order written in `constraints/pin_order.txt`, each pin on its planned edge and layer |
| `make corner-timing` | every endpoint's slack in each mode at each corner, one session each on that corner's parasitics, into `build/timing`, for `scripts/compare_timing.py` against a sign-off run |
| `make hold-classes` | the hold buffers of the clock stage, global routing and the final layout, counted by the endpoint each one serves, with the clock skew behind each class, into `build/hold-classes` |
| `make check-route` | the routed design held to legal placement, fixed macros, connected supplies, routed nets, no router violation, no unmatched constraint or unconstrained endpoint, and no unlisted negative slack |
| `make own-checks` | scan shift through every chain, unknown outputs after reset, clock skew and insertion delay, no TopMetal2 shape, and every bench run in the project simulator with the Gray-step monitor |
| `make model` | the two Murphi models of the redundancy protocol (needs `rumur`; outside CI) |
| `make signoff` | every sign-off check on a layout rebuilt from this checkout, then the own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` |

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
