# qdec: hypergraph-product code decoder block

`qdec` decodes one Pauli type of one [[400,16,6]] hypergraph-product code block for a qubit
control processor. It takes a 192-bit syndrome round from a 64-bit ingress stream, runs layered
normalized min-sum belief propagation (at most 10 iterations, four check-node lanes) and, if a
residual syndrome is left, small-set-flip post-processing (at most 24 flips), and returns a status
word and a 400-bit correction on the egress stream. Every code table is loaded through the stream.
The block is one flat level on ASAP7 with metal M1 to M7 only, with `core_clk` at 850 MHz and
`link_clk` at 500 MHz, ten SRAM macros and full scan in 16 chains.

![Routed layout, coloured by unit](runs/qdec_route.png)

The picture shows the routed block of run 16, the release run (205 x 206 um die): macros in grey,
BP stage in the west (posterior store orange, lanes yellow, control red), flip sequencer green,
candidate evaluator light blue, score argmax dark blue, link unit lavender, hand-off pink, the
stream pins on the south edge in red, and the signal wires on M6 and M7 blended in white. It is
drawn by `flow/picture.tcl` (`make picture`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, bench, flow and checks are those of commit
d436d75, and the commits after that add only run records, the layout picture and documents. Run
16 built it with `make signoff` on a clean clone in an empty environment at 8 threads. The stages
up to detailed routing were built at commit 9f86dd0, which differs from d436d75 in no input of
those stages, and the ECO stage, the finish, the sign-off run, the own checks and the hand-off
views at d436d75.

The sign-off run of `make signoff` ended `SIGNOFF PASS qdec: 28 passed` (lock not applicable in
the clone's folder), and `signoff run signoff/qdec.toml --release` on the same build from a
checkout of d436d75 ended `SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` with `signoff/pending` empty. Every own check and the hand-off views
passed. The record is `runs/016-release.rst`. The run before it (run 15, at be45c03) failed DRC,
LVS and routing because the ECO stage wrote its database after an extraction that drops the
router's patches; record 15 gives the cause and the fix.

## Targets and results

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

RTL freeze: the RTL of commit 4b317a9 is frozen. Since then the top level only gained the
elaboration stop for lane counts other than four (commit 02c45d6), which leaves the synthesized
database byte-identical.

Closed, in this repository:

- The specification, interface datasheet, design review table and integration notes in `doc/`.
  The specification states the measured size (63,235 cells at L = 4, with an account by unit),
  the frozen outline, the clock-gating plan with its share, and why L = 4 is the only lane count.
- The reference model and schedule builder in `model/`, with generated cases in `tests/cases/`.
- The full-size RTL at L = 4 with all ten macros, and the self-checking testbench with 11 runs,
  including a triple table set that makes every triple subset win by construction.
- The flow from synthesis to GDS (`make final`): seven-layer set-up, synthesis, scan swap,
  floorplan with the frozen outline, macros, pins and power grid by script, scan stitching,
  placement, clock trees with the macro clock pins on the register tree, hold repair with 15 ps
  of margin, global and detailed routing on M2 to M7, filler cells, an ECO stage on the routed
  database (scan-output buffers, setup sizing and hold buffers from extracted parasitics with the
  flow's don't-use list, and one full reroute of every wire), the final report and the GDS. Each
  stage is redone when the content of its inputs changes, and a build folder can move.
- The hand-off views (`make handoff`, and `make handoff-views` on a routed database): GDS,
  netlist with and without supply connections, SPEF, stand-alone mode SDCs written by the timing
  tool, a seven-layer LEF abstract, and Liberty at SS, TT and FF with the die area and supply
  pg_pins, each compared with the block's own port timing. The view check fails on five spoilt
  copies.
- The project's own checks, each shown to fail on a bad input in `make test`: scan shift through
  every chain, the GDS layer check, the layout report (track use, SLVT share, outline, clock
  gating, clock arrival), the four-state reset check, the lane-count check, and the floorplan and
  scan target check, which also holds the routed block to the frozen outline and to the don't-use
  list (`make check-targets-final`).
- `signoff/pending` is empty.

Open (not blocking the release; each is written down with its figures):

- Hold buffers (design review R20, record 13). The routed block carries about 11,100 hold
  buffers (6.6% of the cell area, 115 uW in run 11), 86% on scan shift paths between
  neighbouring flip-flops. 5,273 of them only reach the 15 ps margin of the repair after the
  clock tree and at global route. Moving that margin to the ECO stage's extracted repair, or
  re-stitching the chains after the clock tree, needs a full run that was not made. Listed as an
  area-and-power finding.
- Area and power recovery in the frozen RTL (specification, Sections 5 and 13): the unread reset
  of the hand-off payload (606 cells), resets on 2,248 posterior-store pipeline flip-flops that only
  their hit bits need (not checked bit by bit), and four ungated register groups that hold their
  value most cycles (about 1.2 mW of flip-flop power in all, the syndrome bits alone about 180 uW
  that one gate would save). None was changed.
- The ECO stage routes every wire again (about 50 minutes). An incremental route of the changed
  nets was tried three more ways (record 14) and did not reach 0 violations, and its iterations
  took as long as full ones.
- A bank-conflict round: the interface datasheet defines its fixed fields, value ranges and field
  relations, which `+test=conflict` checks, but the reference model does not reproduce the bank's
  merged read, so its correction and counts stay undefined.
- Mutant survivors 5, 92 and 104 change registers only while no port can see them; the argument is
  in the specification, Section 14.4. No document gives their reset values, so no bench check was
  added.
- Hand-off views (doc/integration.rst Section 7): the Liberty models have one clock-to-output arc
  per output, so hold at the chip's receivers is optimistic by up to 34 ps and setup at outputs
  with a long internal wire by up to 10 ps; no shift-mode model is handed over; the kit's ICG
  Liberty loses its clock arc under `scan_en` = 1 in a plain OpenSTA session (the sign-off
  command's own library copy does not); the abstract has no antenna data; one SPEF serves all
  corners.
- The comment in `flow/grt_layers.tcl` gives 32,000 M2 violations for run 8, where the log shows
  about 30,500. It is left as it is, because editing the file would redo global routing.
- A clean build in another folder once differed from run 9 from the first detailed-routing
  iteration on, for a reason not found. Runs 12 and 15 reproduced run 9's databases byte for
  byte through detailed routing, so it was not seen again.
- The own checks have known limits: the scan shift check runs without delays and in two-state
  Verilator with two random starts, the four-state reset check has RTL `if` statements that read X
  as false and does not exercise back-pressure, and the track-use figures count one track for each
  wire.
- The integration notes and their generated tables (`doc/integration_figures.rst`) and the model
  comparison of `doc/integration.rst` Section 7 give the figures of run 11's routed database. The
  release database of run 16 differs from it in the ECO stage's hold buffers (four BUFx2 in place
  of three HB4xp67), and the tables were not regenerated from it for this release.
- `runs/signoff.csv` holds run 11's figures. It was not renewed with `--record` on run 16, whose
  record check passed against it within the 2% band.
- CI (`make test`) takes about 37 minutes, above the 20-minute aim.
- The block is one flat level with no hardened partition, so flat timing across a hierarchy does
  not apply to it. Figures that rest on the macros' typical-only views (macro timing, power, IR
  drop) are estimates.

## Build and test

Required tools, as installed on the build machine: `signoff` (the sign-off command, required:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with OpenROAD, Yosys and
KLayout, OpenSTA (`sta`), Verilator, Icarus Verilog 13, Python 3 with NumPy and the KLayout
module, GNU make and coreutils. The ASAP7 platform of OpenROAD-flow-scripts is the process kit.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it, about 37 minutes): model self-tests, the lane-count check and its fault case, bench, four-state reset check, mutants, coverage, synthesis to placement, the size check, `signoff run --early` on the placed database, floorplan and scan target checks, scan shift on the placed netlist, and the target, scan, layer, SLVT and clock-gating checks on bad inputs |
| `make bench` | `signoff run signoff/qdec.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make xprop` | the four-state reset check in Icarus, with its two faulted copies |
| `make lane-count` | elaboration at L = 4 (must pass) and 3, 5, 6 (must stop) |
| `make place`, `make final` | the flow through `flow/Makefile` to placement, or to the routed database and GDS (about 2 h 15 min at 8 threads) |
| `make scan-shift`, `make layer-check`, `make layout-report`, `make check-targets-final` | the own checks on the routed block |
| `make cell-account` | cells by unit and kind in the synthesized netlist |
| `make integration-figures FIGURES_RUN=...` | regenerates `doc/integration_figures.rst` from a routed database |
| `make picture` | the layout picture of the routed database |
| `make schedules` | the schedule builder for L = 3 to 6 (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make handoff` | `make final`, then the hand-off views in `build/handoff/` and their check |
| `make signoff` | `make final`, then `signoff run signoff/qdec.toml`, the own checks and the hand-off views; it fails if any of them fails |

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
