# qdec: hypergraph-product code decoder block

`qdec` decodes one Pauli type of one [[400,16,6]] hypergraph-product code block for a qubit
control processor. It takes a 192-bit syndrome round from a 64-bit ingress stream, runs layered
normalized min-sum belief propagation (at most 10 iterations, four check-node lanes) and, if a
residual syndrome is left, small-set-flip post-processing (at most 24 flips), and returns a status
word and a 400-bit correction on the egress stream. Every code table is loaded through the stream.
The block is one flat level on ASAP7 with metal M1 to M7 only, with `core_clk` at 850 MHz and
`link_clk` at 500 MHz, ten SRAM macros and full scan in 16 chains.

![Routed layout, coloured by unit](runs/qdec_route.png)

The picture shows the routed block of run 20, the release 1.1 build (205 x 206 um die): macros in grey,
BP stage in the west (posterior store orange, lanes yellow, control red), flip sequencer green,
candidate evaluator light blue, score argmax dark blue, link unit lavender, hand-off pink, the
stream pins on the south edge in red, and the signal wires on M6 and M7 blended in white. It is
drawn by `flow/picture.tcl` (`make picture`).

## Releases

Releases are named by their commit. The figures of the targets table below are release 1.0's and
hold for commit d717354 only. Release 1.1 is commit bb08086 (runs 20 and 22, record 19). Commits
after bb08086 change documents and records only.

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.0 | d717354 | 16 | `make signoff` and `signoff run --release`: SIGNOFF PASS, nothing pending |
| 1.1 | bb08086 | 20 (candidate, record) and 22 (release run) | `make signoff` and `signoff run --release`: SIGNOFF PASS, nothing pending; hold-buffer target missed (6,205 against 6,000) |

### Release 1.0

Release 1.0 is commit d717354. Its RTL, bench, flow and checks are those of commit d436d75, and
the commits after that add only run records, the layout picture and documents. Run 16 built it
with `make signoff` on a clean clone in an empty environment at 8 threads. The stages up to
detailed routing were built at commit 9f86dd0, which differs from d436d75 in no input of those
stages, and the ECO stage, the finish, the sign-off run, the own checks and the hand-off views at
d436d75. To rebuild it, check out d717354 in a clean clone, leave `build/` empty and run `make
signoff` (about 2 h 30 min at 8 threads on the machine of runs 9 to 16). Run 17 rebuilt it through
detailed routing with the global-route figures of runs 9 and 11, and gives the SHA-256 of each
stage's database for later comparison.

The sign-off run of `make signoff` ended `SIGNOFF PASS qdec: 28 passed` (lock not applicable in
the clone's folder), and `signoff run signoff/qdec.toml --release` on the same build from a
checkout of d436d75 ended `SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` with `signoff/pending` empty. Every own check and the hand-off views
passed. The record is `runs/016-release.rst`. The run before it (run 15, at be45c03) failed DRC,
LVS and routing because the ECO stage wrote its database after an extraction that drops the
router's patches; record 15 gives the cause and the fix.

### Release 1.1

Release 1.1 recovers area and power at the same function, outline, clocks, corners and limits. The
following commits on main carry it.

| Commit | Change |
|---|---|
| c10b53a, b6b664a, 361864e | RTL after freeze: no reset on the hand-off payload, resets on the 112 posterior-store hit bits only (argued bit by bit in the specification, Section 7.3), and clock gates on four more register groups (gated share 71.65%, the layout report's limit raised to 71.2%) |
| d5ff41d | scan chains ordered again after the clock tree within windows of 16 flip-flops, with the chain checks in the routed target check; hold after the tree repaired to 0 ps |
| 181b256 | the hold step from global route to extraction measured (`make hold-step`), the layer RC of the estimate fitted to the block's extraction, hold margin 10 ps at global route and 2 ps in the ECO stage |
| 07183a1 | early timing models beside the late ones, integration tables written by `make signoff` and compared with the committed ones |
| 7a76a99 | CI parts side by side |

The targets of the release, with the 1.0 figures and what the candidate runs have shown so far, are
given below. They are targets of this release, not limits. Figures at global route are estimates
of the flow, not sign-off figures.

| Target | Release 1.0 (run 16) | Release 1.1 target | Release 1.1 so far |
|---|---|---|---|
| Hold buffers in the routed block | 11,103 (11,099 before the ECO stage, which added 4) | at most 6,000, no barred master | MISSED: 6,205 (run 20), no barred master; three attempts: 8,075 (run 18), 6,205 (run 19/20), 5,591 at global route in run 21 (macro clock buffers at the macro pins, not routed through the ECO stage, not in 1.1) |
| Cells without taps and fillers | 83,102 routed | at most 78,000 routed | met: 77,526 (run 20) |
| Workload power (sign-off power check) | 62.8 mW, estimate | at most 61.5 mW | met: 60.704 mW, estimate (run 20) |
| Setup at SS, `func` | +21.3 ps, TNS 0 | at least 0, TNS 0 | met: +5.0 ps, TNS 0 (run 20) |
| Hold at SS and FF, both modes | +26.6 and +7.8 ps | at least 0 | met: +3.5 ps worst (run 20) |
| Every other limit of the lock | met | met | met: SIGNOFF PASS with `--release` (run 22) |

## Targets and results of release 1.0

Figures are from run 16 in `runs/runs.rst` (flow of commit d436d75, sign-off command 1.6d,
parasitics extracted by the command), unless the row says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | +21.3 ps worst slack, TNS 0 | sign-off slack, func |
| `link_clk` and scan shift setup | 2.0 ns and 10 ns | met in both modes; shift setup +139.0 ps at SS | sign-off slack |
| Hold at SS and FF | 8 ps uncertainty | +26.6 ps at SS, +7.8 ps at FF, in both modes | sign-off slack, func and shift |
| Link port budgets | 900 ps in, 800 ps out | constrained from the registers' mean clock arrival; port skew 18.8 ps | sign-off sdc, clocks |
| Clocks | one tree each, macros on the register tree | `core_clk` insertion 364 ps mean at SS, skew 75 ps, clock slew 22.7 ps | sign-off clocks |
| Round interval | at most 2,000 core cycles | 1,240 (`FIGURE round_cycles`) | sign-off bench |
| Size | 63,235 cells without buffers and ties (measured at L = 4, planned at about 50,000) | 63,235 logic cells, 83,102 cells routed with buffers | sign-off size; `make cell-account` |
| Size ceiling of the sign-off size check | 1.5 x 66,700 cells in the synthesized netlist | 70,033 | sign-off size |
| SRAM macros | ten at L = 4 | ten | sign-off macros |
| SLVT share | at most 32% of instances | 12.3% of 83,102 cells | layout report |
| Outline | near-square, 46% starting utilization, frozen at RTL freeze | die 205.308 x 205.740 um (42,240.1 um2, goal 42,230 to 42,250), core 200.988 x 201.420 um, 45.9% at the floorplan, 50.0% routed | sign-off goals, target check, layout report |
| Clock gating | full clock gating by the RTL's gates | 7,902 of 12,455 registers behind an ICG (63.4%) | layout report |
| Scan | full scan, 16 chains | 16 chains of 587 to 806 flip-flops, each in one clock domain, all shifted in the final netlist | scan shift check |
| Metal layers | M1 to M7 only | no shape on M8, V7, V8, M9 or V9 in the GDS; no wire above M7 | layer check, layout report, sign-off routing |
| Static IR drop | 3% per rail | 1.90% (13.3 mV), an estimate | sign-off ir |
| DRC and LVS | kit deck, no error beyond a stock block's | 0 violations beyond 30,912 stock markers, LVS clean (macros as black boxes), 0 router violations | sign-off drc, lvs, routing |
| Power | on the workload | 62.8 mW, of which 44.2 mW in the macros, an estimate (typical-only macro views) | sign-off power |
| Bench | self-checking, all runs pass | 11 of 11 runs, also on both netlists | sign-off bench, gatesim |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 caught, survivors 5, 92 and 104 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions | sign-off coverage |
| Four-state reset check | no control output unknown after reset | passes, and fails on two faulted copies | `make xprop` |

## Status

RTL freeze: the RTL of commit 4b317a9 was frozen for release 1.0, and the top level then gained
only the elaboration stop for lane counts other than four (commit 02c45d6). Release 1.1 changes
the RTL after freeze in three commits (c10b53a, b6b664a, 361864e), each with its reason from a
report in the specification (Sections 5, 7.3 and 13). The bench is locked and unchanged, and
passes all its runs on the changed RTL; mutants (29 of 30 and 20 of 20 caught) and coverage
(100% of lines and branches) were run on it as well.

Closed, in this repository:

- The specification, interface datasheet, design review table and integration notes in `doc/`.
  The specification states the measured size (63,235 cells at L = 4 in release 1.0, with an
  account by unit), the frozen outline, the clock-gating plan with its share, which flip-flops are
  reset and why, and why L = 4 is the only lane count.
- The reference model and schedule builder in `model/`, with generated cases in `tests/cases/`.
- The full-size RTL at L = 4 with all ten macros, and the self-checking testbench, including a
  triple table set that makes every triple subset win by construction.
- The flow from synthesis to GDS (`make final`): seven-layer set-up, synthesis, scan swap,
  floorplan with the frozen outline, macros, pins and power grid by script, scan stitching,
  placement, clock trees with the macro clock pins on the register tree, the chains ordered again
  after the tree, hold repair to 0 ps after the tree and to 10 ps at global route with layer RC
  fitted to the block's extraction, global and detailed routing on M2 to M7, filler cells, an ECO
  stage on the routed database (scan-output buffers, setup sizing and hold buffers from extracted
  parasitics with the flow's don't-use list, and one full reroute of every wire), the final report
  and the GDS. Each stage is redone when the content of its inputs changes, and a build folder can
  move.
- The hand-off views (`make handoff`, and `make handoff-views` on a routed database): GDS,
  netlist with and without supply connections, SPEF, stand-alone mode SDCs written by the timing
  tool, a seven-layer LEF abstract, and late and early Liberty models at SS, TT and FF with the
  die area and supply pg_pins, each compared with the block's own latest and earliest port timing.
  The view check fails on seven spoilt copies.
- The project's own checks, each shown to fail on a bad input in `make test`: scan shift through
  every chain, the GDS layer check, the layout report (track use, SLVT share, outline, clock
  gating, clock arrival), the four-state reset check, the lane-count check, and the floorplan and
  scan target check, which also holds the routed block to the frozen outline, the don't-use list
  and the chains as ordered after the tree (`make check-targets-final`).
- Measurement scripts for the hold work: `make hold-step` (the step from the global-route estimate
  to extraction, with a layer RC fit) and `make hold-classes` (hold buffers by path class).
- `signoff/pending` is empty.

Open (each is written down with its figures):

- Release 1.1 (bb08086) misses its hold-buffer target: 6,205 against 6,000. Run 21 placed the macro clock buffers at the macro's clock pins (branch commit 40feaeb, not on main) and reached 5,591 at global route, with setup -2.7 ps there; it was routed in detail but not taken through the ECO stage or signed off (record 19). The ECO reroute of run 20 moved setup by 11.2 ps, past its 10 ps margin; sign-off read +5.0 ps.
- `runs/signoff.csv` still holds run 11's figures and `doc/integration_figures.rst` run 11's tables
  in the format before the tables were compared. Release 1.1 moves power, cells and area by more
  than the record check's 2%, so `make signoff` on main fails the record check and the tables
  comparison until a candidate of the release commit is recorded with `signoff run --record` and
  its tables are committed (design review R25 and R29).
- Setup at global route after the RTL recovery: run 18 read -11.9 ps at SS (TNS -551.7 ps) at
  `u_ssf.u_argmax.alive[185]`, on a 1,059 ps path from `u_ssf.u_argmax.step[1]` through the search
  logic, where release 1.0 read +7.2 ps (run 17). Setup repair at global route reached +0.3 ps, and
  the hold buffers inserted after it took the rest. Whether the ECO stage's sizing recovers it is
  not known yet.
- Area and power figures of release 1.1 (routed cells, power by group) are not measured yet. The
  RTL changes saved 1,225 logic cells and 196 um2 in synthesis; the removed reset gates also
  inverted the flip-flops' only output, so inverters took their place.
- The ECO stage routes every wire again (about 50 minutes at the speed of runs 9 to 16). An
  incremental route of the changed nets was tried three more ways (record 14) and did not reach 0
  violations, and its iterations took as long as full ones.
- A bank-conflict round: the interface datasheet defines its fixed fields, value ranges and field
  relations, which `+test=conflict` checks, but the reference model does not reproduce the bank's
  merged read, so its correction and counts stay undefined.
- Mutant survivor 5 changes `macro_step` only while no port can see it; the argument is in the
  specification, Section 14.4. No document gives its reset value, so no bench check was added.
- Hand-off views (doc/integration.rst Section 7): the early model is exact at zero external load
  and earlier than the block under load, which is pessimistic for hold; both models take the
  output slew of the latest path and hold one clock-to-output arc per output; no shift-mode model
  is handed over; the kit's ICG Liberty loses its clock arc under `scan_en` = 1 in a plain
  OpenSTA session (the sign-off command's own library copy does not); the abstract has no antenna
  data; one SPEF serves all corners. The model comparison was run on run 17's database finished
  without the ECO stage, not on a release database.
- A clean build in another folder once differed from run 9 from the first detailed-routing
  iteration on, for a reason not found. Runs 12, 15 and 17 reproduced run 9's figures through
  global route, so it was not seen again.
- The own checks have known limits: the scan shift check runs without delays and in two-state
  Verilator with two random starts, the four-state reset check has RTL `if` statements that read X
  as false and does not exercise back-pressure, and the track-use figures count one track for each
  wire.
- CI (`make test`) takes about 45 minutes, above the 20-minute aim. With its parts side by side,
  `.ci/run` on a clean clone of commit 07183a1 in an empty environment took 45 min 22 s on the build
  machine of run 17 with nothing else running, and 46 min 57 s on commit 37d3b13 beside two
  global-route runs. The bench, mutant and coverage groups (about 13 minutes together) now run
  beside the flow, and the serial chain of synthesis, floorplan and placement (about 41 minutes on
  this machine, against about 17 on that of runs 9 to 16) with the checks after it sets the time.
- The block is one flat level with no hardened partition, so flat timing across a hierarchy does
  not apply to it. Figures that rest on the macros' typical-only views (macro timing, power, IR
  drop) are estimates. The macro views charge every clock edge whatever the enable, so the macro
  enables were left as they are (design review R30).

## Build and test

Required tools, as installed on the build machine: `signoff` (the sign-off command, required:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with OpenROAD, Yosys and
KLayout, OpenSTA (`sta`), Verilator, Icarus Verilog 13, Python 3 with NumPy and the KLayout
module, GNU make and coreutils. The ASAP7 platform of OpenROAD-flow-scripts is the process kit.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it, about 45 minutes, its parts side by side): model self-tests, the lane-count check and its fault case, bench, four-state reset check, mutants, coverage, synthesis to placement, the size check, `signoff run --early` on the placed database, floorplan and scan target checks, scan shift on the placed netlist, and the target, scan, layer, SLVT and clock-gating checks on bad inputs |
| `make bench` | `signoff run signoff/qdec.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make xprop` | the four-state reset check in Icarus, with its two faulted copies |
| `make lane-count` | elaboration at L = 4 (must pass) and 3, 5, 6 (must stop) |
| `make place`, `make final` | the flow through `flow/Makefile` to placement, or to the routed database and GDS (about 2 h 15 min at 8 threads on the machine of runs 9 to 16, longer on that of run 17) |
| `make scan-shift`, `make layer-check`, `make layout-report`, `make check-targets-final` | the own checks on the routed block |
| `make cell-account` | cells by unit and kind in the synthesized netlist |
| `make integration-figures FIGURES_RUN=...` | regenerates `doc/integration_figures.rst` from a routed database and its sign-off report |
| `make hold-step`, `make hold-classes` | the hold step from global route to extraction with a layer RC fit, and the hold buffers by path class |
| `make picture` | the layout picture of the routed database |
| `make schedules` | the schedule builder for L = 3 to 6 (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make handoff` | `make final`, then the hand-off views in `build/handoff/` and their check |
| `make signoff` | `make final`, then `signoff run signoff/qdec.toml`, the own checks, the hand-off views and the integration tables of its sign-off report; it fails if any of them fails or the tables differ from the committed ones |

Build results go to `build/`, which may be a link to a cache folder. Nothing in it is committed.

## Documents

- `doc/specification.rst`: the block's specification, with the floorplan, clocking and derived
  budgets.
- `doc/interface.rst`: ports, packets, registers and tables, with reset behaviour.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: pins, clock arrival, port budgets, resets, power, the seven-layer set-up
  and the hand-off views for chip integration, with generated tables in
  `doc/integration_figures.rst`.
- `runs/`: the run table and a record of every run that decided something.
