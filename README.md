# MODENA-RM

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system. It takes frames from networks A and B, checks their headers and
sequence numbers, keeps the first valid copy of each frame, reassembles
fragmented datagrams and stores each message in a sampling or queuing port
that the host reads. It is one flat level, `modena_rm`, in IHP SG13G2 at
112 MHz, with ten SRAM macros from the release memory list, which leaves out
the withdrawn 2048x64 single-port shape.

![release 1.4 layout](doc/images/modena_rm_release_1_4.png)

The picture (`make picture-final` on run M's build, whose layout run N built
again) shows release 1.4 on its 5290 x 1322 um outline: the frame FIFOs at
the west end, the link-context table and the fragment and message banks
along the north and south edges with their pins facing the logic band, and
the port table at the east.

## Status

Release 1.4 is commit 19d59fa. It mends five faults of release 1.3 at its
ports (design review G1 to G5): a message or a queuing read no longer writes
a port-table entry that the host rewrote after their table access, a
register read that a core reset meets is acknowledged with its value, and
each front end takes the other domain's reset through a synchronizer on its
own clock. The identification register reads `4D52_0104`. Release 1.4 has a
layout of its own, built by the full flow from `rtl/`, which buffers
`scan_en` at its pin as release 1.3's ECO did. Its release run, run N, is
`make signoff SIGNOFF_FLAGS="-j 8 --release"` from a clean clone with an
empty build folder. It gave **SIGNOFF PASS** with 30 checks passed and
nothing open, in both modes at the slow, typical and fast corners, and the
own checks passed on the same layout. Every figure below comes from run N,
or for `make check-views` from run M, the record run on the working build,
whose layout and figures are the same. The record is
[runs/release_1_4.rst](runs/release_1_4.rst). The commits after 19d59fa
change only documents.

**Signed off:** every sign-off check of `signoff/modena_rm.toml` with the
release bars and the power goal of at most 60 mW. The release bars leave out
the kit's extra DRC rules at this size: the `drc` check ran them alone on
run M's build, whose GDS is byte for byte run N's, and found no violation in
862 rules (100 minutes).

**Not signed off:** nothing that sign-off judges. The project's own open
items are listed below.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| Identification register | names the release | `4D52_0104` (release 1.3: `4D52_0103`; 1.0 to 1.2: `4D52_0001`) | bench `registers` |
| Port-table entry rewritten under a message or a queuing read | the entry stays as written (interface, Requests that meet) | passes; fails on release 1.3's RTL | bench `ports`, `review` |
| Register read met by a core reset | acknowledged with the register's value | 153 reads pass; 15 return 0 on release 1.3's RTL | bench `reset_core` |
| Reset crossings in the front ends | each side changes only at its own clock's edge or its own reset | passes; fails on release 1.3's RTL | bench (every run), `make check-reset-edge` |
| `scan_en` pin capacitance, hand-off Liberty | at most 27 fF at every corner (release 1.1) | 10.5, 11.0 and 11.5 fF (slow, typical, fast) | `make check-pin-caps` |
| Other inputs' pin capacitance | within 3.88 fF of release 1.3 | at most 2.29 fF above (`time_us[14]`, slow); 101 of 244 inputs above release 1.3 at some corner | `make check-pin-caps` |
| Power, sustained workload, typical corner | at most 60 mW | 41.27 mW (release 1.3: 41.05 mW) | sign-off `power`, `goals` |
| Setup, every clock and mode, slow corner | 0 ns slack | +0.287 ns (`core_clk`, func) | sign-off `slack` |
| Hold, every clock and mode, every corner | 0 ns slack | +0.091 ns (fast corner) | sign-off `slack` |
| Port register skew | 0.5 ns (0.6 ns on `host_clk`) | 0.154 ns | sign-off `clocks` |
| Clock slew | 150 ps | 76.5 ps | sign-off `clocks` |
| Clock spread over all sinks (own check) | 0.5 ns | 0.390 ns | `make check-clock-skew` |
| Static IR drop | 3% a rail | 0.080% (0.96 mV), fed at every TopMetal1 pin (estimate of the block's own share) | sign-off `ir` |
| Utilization before the clock tree | 62% | 61.89% | `make place` |
| Receive rate, port read, link-context access | 7.9 bytes a cycle, 8 cycles, 4 cycles | 8.012, 6, 4 | bench `workload` |
| Equivalence | proved | the final netlist equal to the synthesized one and to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| Router violations, antennas, DRC (kit deck), LVS | none | none | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Line and branch coverage | 90% | 99.5% lines, 94.7% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants` |
| Hand-off views against the block | within 0.020 ns optimistic, 0.050 ns pessimistic | within 0.007 ns at every corner (views 0.003 ns optimistic at most) | `make check-views` |
| Scan shift, unknowns after reset, no TopMetal2, Gray steps, withdrawn shape | pass | pass | own checks |

## Releases

| Release | Commit | Change | Release run | Record |
|---|---|---|---|---|
| 1.0 | e01b2bf | first release | run G, `make signoff` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 7f4bcef | age-out never before `age_limit` (design review E1), as an ECO on release 1.0's layout | run H, `make signoff-eco` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 47aeb23 | clock gates, 76.99 to 41.05 mW on the sustained workload | run J, `make signoff` | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 14d3d66 | identification `4D52_0103` and a buffer at the `scan_en` pin (design review F1, F2), as an ECO on release 1.2's layout | run L, `make signoff-eco` | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 19d59fa | port-table entries kept as the host writes them, register reads across a core reset, reset crossings in the front ends (design review G1 to G5); identification `4D52_0104`; a new layout | run N, `make signoff` | [runs/release_1_4.rst](runs/release_1_4.rst) |

`make signoff` builds the layout from `rtl/` and signs it off with
`signoff/modena_rm.toml`, then runs the own checks. Release 1.3's ECO
(`eco/`, `tools/eco.mk` and `signoff/modena_rm_eco.toml`) stays in the tree
but is no longer part of the build or of CI. Its files run at commit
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
  neither CI nor `make signoff`.
- No check compares release 1.4 with release 1.3 outside the mended cases.
  Every register access of release 1.4 takes one core cycle more and the
  descriptor counts cross in three stages, so the lockstep comparison
  (`make check-lockstep`) differs from the first register access of every
  bench run, and it is no longer among the own checks. The bench and its
  reference model are the comparison.
- 101 of the 244 inputs present more capacitance than in release 1.3 at
  some corner, by at most 2.29 fF (`time_us[14]`, slow corner), because the
  new layout puts every port buffer afresh. A chip must take release 1.4's
  views. `core_clk` and `core_rst_n` still reach their first cells over
  about 365 um, since no row lies nearer their pins between two south
  macros, and present 41.3 and 41.6 fF in the slow view.
- The power figure comes from the bench's workload at the typical corner,
  without cell delays, so glitch power is left out. Other traffic, such as
  fragments, opens more of the gates and was not measured.
- Branch coverage is 94.7%, because each gated register keeps its load
  condition inside its always block and the gate never lets the other
  branch through. It stays above the bar of 90%.
- The bench's runs took 44 s in all in sign-off's simulator in run M, over
  the 40 s that sign-off notes as slow for gate-level simulation and
  mutants. The new phases added about 1.7 ms of simulated time.
- The sweeps of design review case G1 try every core cycle of the window
  only for the reassembled stream's sampling case; the other sweeps take
  every 29th or 13th cycle. The bench sees no table access, so the start of
  each window is inferred from the first drop, and it reads `port_miss` only
  as a total after the publish point. The `port_busy` and network-reset
  parts of the dropped message's rule and the region hand-over for the
  reassembled stream have no directed test.
- At the slow corner the flow reads setup 0.129 ns worse than sign-off on
  its worst path (+0.158 against +0.287 ns), because the layout tool's
  extractor gives long wires more capacitance
  ([runs/parasitics_correlation.rst](runs/parasitics_correlation.rst)).
- A frame's port-table lookup that waits behind a host read, a publish, a
  register access or a reassembled datagram's lookup can hold the receive
  read for a few cycles (review case A1). The receive rate, 8.012 bytes a
  cycle with host reads running, stays above its 7.9.
- Under fragment-only traffic front end B drains less than A (0.494 words a
  cycle on B in run M, 0.560 in release 1.3; over 16 seeds the mean is about
  0.52 in both), because the reassembly match port serves A first when both
  wait. The interface leaves that order free.
- The odd-total read of `integrity_error_b` rests on one fragment of the
  run `errors` failing B's integrity check, and case 3 of the run `review`
  covers a tag rewrite right after a fragment's acceptance, the nearest that
  the ports allow to a rewrite before the fragment reaches the engine. The
  odd-total read of `context_expired` in run `errors` depends on the time
  base drawn at the start of the run.
- The static IR figure feeds the block at every TopMetal1 pin, as a chip's
  TopMetal2 grid would, so it leaves out the chip's own drop.
- Releases 1.0 to 1.2 all read `4D52_0001`, so software tells release 1.3
  and later from them but not them from one another; the interface gives
  the rule.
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
| `make own-checks` | scan shift through every chain, unknown outputs after reset, clock spread, no TopMetal2 shape, every bench run with the Gray-step monitor, the reset runs with the reset-edge monitor (`check-reset-edge`), and the input pin capacitance of the hand-off Liberty (`check-pin-caps`) |
| `make check-lockstep` | every bench run beside release 1.3's RTL, each output port compared on every edge; it serves releases with release 1.3's cycle timing and is outside the own checks (see Open) |
| `make equiv-release` | at commit 14d3d66, a proof of release 1.2's RTL against release 1.1's, with the SRAM proof wrappers of `scripts/proof`, which does not settle (see Open); release 1.4's RTL differs from release 1.1's by design |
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
