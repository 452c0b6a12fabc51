# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros from the release memory list, which leaves out
the withdrawn 2048x64 single-port shape.

![release 1.3 layout, the ECO's cells ringed](doc/images/modena_rm_release_1_3.png)

The picture (`make eco-picture` on run K's build, whose layout run L built
again) shows release 1.3 on its 5290 x 1322 um outline: the frame FIFOs at
the west end, the link-context table and the fragment and message banks
along the north and south edges with their pins facing the logic band, and
the port table at the east. Rings mark the cells that the ECO added: three
gates in the logic band and, on the south edge, the buffer and diode at the
`scan_en` pin.

## Status

Release 1.3 is commit 14d3d66: release 1.2's layout with an ECO that
makes the identification register name the release (`4D52_0103`) and puts a
buffer at the `scan_en` pin (design review F1 and F2). Its release run, run
L, is `make signoff-eco SIGNOFF_FLAGS="-j 8 --release"` from a clean clone
with an empty build folder. It gave **SIGNOFF PASS** with 31 checks
passed and nothing open, in both modes at the slow, typical and fast
corners, and the own checks and their failing cases passed on the same
layout. The same run rebuilt release 1.2 first, and its final DEF is
identical to run J's. Every figure below comes from run L unless its row
names another run. The record is [runs/release_1_3.rst](runs/release_1_3.rst).
The commits after 14d3d66 add the SRAM proof wrappers of `scripts/proof`,
change the proof against release 1.1 in `tools/tools.mk`, which neither
`make signoff` nor `make signoff-eco` runs, and change documents.
`tools/tools.mk` is an input of every stage's stamp, so a checkout of main
runs the stages again; the CI dry run on 05b1d82 rebuilt release 1.2's final
DEF identical to run J's.

Release 1.3's identification patches are folded into `rtl/` and `tb/`,
which now read `4D52_0104` for release 1.4. The ECO is out of the build:
`make signoff` builds a new layout from `rtl/` by the full flow, which
buffers `scan_en` at its pin as the ECO did.

**Signed off:** every sign-off check of the ECO configuration
(`signoff/modena_rm_eco.toml`) with the release bars, the power goal of at
most 60 mW and the ECO's goals on cells and nets. The release bars leave out
the kit's extra DRC rules at this size: the `drc` check ran them alone on
run K's build, whose layout is run L's, and found no violation in 862 rules
(146 minutes).

**Not signed off:** nothing that sign-off judges. The project's own open
items are listed below.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Identification register | names the release | `4D52_0103` (releases 1.0 to 1.2: `4D52_0001`) | bench `registers` of the patched bench, which fails on release 1.2's RTL |
| `scan_en` pin capacitance, hand-off Liberty | at most 27 fF at every corner (release 1.1) | 12.6, 12.9 and 13.4 fF (slow, typical, fast; release 1.2: 338.3 fF slow) | `make eco-check-pin-caps` |
| Other inputs' pin capacitance | none above release 1.2 | none above, at every corner | `make eco-check-pin-caps` |
| ECO size | goals set from the netlist update's count (3 cells, 6 nets) and the buffer | 4 cells added as sign-off counts them (5 in the layout's list, the diode included), none removed, moved or resized; 8 nets rerouted | sign-off `frozen`, `goals` |
| Ports, pins, outline, clock tree, placement | as release 1.2 | unchanged; all 366 LEF pins equal release 1.2's, only `scan_en`'s antenna figures changed | sign-off `frozen`; `make eco-compare-lef-pins`, `make check-pin-order` |
| Power, sustained workload, typical corner | at most 60 mW | 41.05 mW (as release 1.2) | sign-off `power`, `goals` |
| Setup, every clock and mode, slow corner | 0 ns slack | +0.191 ns (`core_clk`, func) | sign-off `slack` |
| Hold, every clock and mode, every corner | 0 ns slack | +0.077 ns (fast corner) | sign-off `slack` |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.103 ns | sign-off `clocks` |
| Clock slew | 150 ps | 76.6 ps | sign-off `clocks` |
| Clock spread over all sinks (own check) | 0.5 ns | 0.472 ns | `make check-clock-skew` on the ECO layout |
| Static IR drop | 3% a rail | 0.057% (0.68 mV), fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` |
| Utilization before the clock tree | 62% | 61.82% (release 1.2's placement, kept) | `make place` |
| Receive rate, port read, link-context access | 7.9 bytes a cycle, 8 cycles, 4 cycles | 7.994, 6, 4 | bench `workload` |
| Equivalence | proved | the ECO layout's netlist equal to the patched RTL (sign-off `equiv`, `rtl`, `make equiv-final`) and to release 1.2's RTL with only the identification changed, in replace and reset modes (`make eco-equiv-release`) | |
| Ports against release 1.2, every bench run | only the identification read differs | 0 mismatches in all 12 runs, the identification excepted on 4 or 5 host edges a run | `make check-lockstep` on the ECO |
| Router violations, antennas, DRC (kit deck), LVS | none | none | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Line and branch coverage | 90% | 99.5% lines, 94.5% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants` |
| Hand-off views against the block | within 0.020 ns optimistic, 0.050 ns pessimistic | within 0.008 ns at every corner | `make check-views` on the ECO |
| Scan shift, unknowns after reset, no TopMetal2, Gray steps, withdrawn shape | pass | pass | own checks on the ECO layout |

## Releases

| Release | Commit | Change | Release run | Record |
|---|---|---|---|---|
| 1.0 | e01b2bf | first release | run G, `make signoff` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 7f4bcef | age-out never before `age_limit` (design review E1), as an ECO on release 1.0's layout | run H, `make signoff-eco` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 47aeb23 | clock gates, 76.99 to 41.05 mW on the sustained workload | run J, `make signoff` | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 14d3d66 | identification `4D52_0103` and a buffer at the `scan_en` pin (design review F1, F2), as an ECO on release 1.2's layout | run L, `make signoff-eco` | [runs/release_1_3.rst](runs/release_1_3.rst) |

`make signoff` builds the layout from `rtl/` and signs it off with
`signoff/modena_rm.toml`, then runs the own checks. The release 1.3 ECO
(`eco/`, `tools/eco.mk` and `signoff/modena_rm_eco.toml`) stays in the tree
for the record but is no longer part of the build. Its files run at commit
14d3d66, where `make signoff-eco` builds release 1.2, applies the patches of
`eco/` to a copy, runs the ECO stage on release 1.2's routed database and
signs the ECO layout off.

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
- The proof of release 1.2's RTL against release 1.1's (`make
  equiv-release`) does not settle. Its two counterexamples came from the
  checker's model: a clock edge at the end of a clear that counted, and an
  SRAM box whose output changes in every frame while release 1.2 loads the
  link-context word only after a read (design review F3; the cause is in
  [tools/README.rst](tools/README.rst)). With both constrained it finds no
  difference but ends without an answer within its budget. It runs in
  neither CI nor `make signoff`; `make check-lockstep` compares the two
  releases on the 12 bench runs. The ECO's proof against release 1.2
  settles.
- The power figure comes from the bench's workload at the typical corner,
  without cell delays, so glitch power is left out. Other traffic, such as
  fragments, opens more of the gates and was not measured.
- Branch coverage fell from 98.9% to 94.5% in release 1.2, because each
  gated register keeps its load condition inside its always block and the
  gate never lets the other branch through. It stays above the bar of 90%.
- The bench's runs took 47 s in all in sign-off's simulator in run L, over
  the 40 s that sign-off notes as slow for gate-level simulation and
  mutants.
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
- Releases 1.0 to 1.2 all read `4D52_0001`, so software tells release 1.3
  and later from them but not them from one another; the interface gives
  the rule.
- `core_rst_n` reaches its first buffer over a wire of 368 um and presents
  41.5 fF in the slow view, the largest input after `scan_en`'s former
  load; the ECO leaves it as release 1.2 has it.
- The run `ageout` holds the age-out rule strictly only at the boundary
  less 1 us, and of its limits only 63, 10000 and 65410 tell release 1.1's
  rule from release 1.0's. The bench has no run `held_request`: its steps
  open the run `reset_core`, because sign-off takes at most 12 runs.
- On the first release 1.4 layout (the flow of commit 499e07c on the RTL
  of 1e705a3), `make check-pin-caps` failed on `host_clk` and `core_clk` at
  every corner and on `rxa_tdata[30]` and `time_us[19]` at the slow
  corner. The tree builder had put `host_clk`'s root buffer far from its
  pin, `core_clk`'s net took an antenna diode, and the two inputs' buffers
  were legalized away from their crowded pins. The clock stage now places
  every port buffer and clock root on the free site nearest its pin once
  the tree stands, and global routing leaves port nets to the router's
  antenna bridges. On the same RTL the check passes at every corner, with
  the largest rise over release 1.3 at +2.10 fF (`time_us[14]`, slow
  corner), and `scan_en` presents 10.3 to 11.4 fF. `core_clk` and
  `core_rst_n` still reach their first cells over about 365 um, since no
  row lies nearer their pins, which sit between two south macros.
- `make check-route` fails its gate on unconstrained endpoints on the RTL
  of ffb9ca7. The gate counts the data inputs of the four synchronizers
  that take the other domain's reset (`u_rx_a.u_core_fifo_reset_sync.stage1`
  and its like), because `core_rst_n` and `net_rst_n` have no input delay.
  The constraints bound these paths with the `set_max_delay` from the reset
  ports, and they keep at least 5.2 ns of slack at the slow corner. Sign-off's
  constraint check finds no unconstrained endpoint.
- `make check-lockstep` fails in all 12 bench runs on `reg_rdata` alone,
  where the identification reads `4D52_0104` against release 1.1's
  `4D52_0001`. The monitor's `+except_identification` knows only release
  1.3's value.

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
| `make own-checks` | scan shift through every chain, unknown outputs after reset, clock spread, no TopMetal2 shape, every bench run with the Gray-step monitor, every bench run with release 1.1's RTL in lockstep (`check-lockstep`), and the input pin capacitance of the hand-off Liberty (`check-pin-caps`) |
| `make equiv-release` | a proof of the RTL against release 1.1's, with the SRAM proof wrappers of `scripts/proof`, which does not settle (see Open) |
| `make corner-timing`, `make hold-classes`, `make check-route` | slack of every endpoint at each corner; hold buffers by the endpoint they serve; the routed-design gate |
| `make model` | the two Murphi models of the redundancy protocol (needs `rumur`; outside CI) |
| `make signoff` | every sign-off check on a layout rebuilt from this checkout, then the own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make check-pin-caps`, `make pin-caps-table` | each input's pin capacitance in the hand-off Liberty at every corner, `scan_en` at most 27 fF and every other input within 3.88 fF of release 1.3's figure in `constraints/pin_caps.txt`; the table of the integration notes (`PIN_TABLE_RUN` names the run) |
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
