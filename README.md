# qdec: hypergraph-product code decoder block

`qdec` decodes one Pauli type of one [[400,16,6]] hypergraph-product code block for a qubit
control processor. It takes a 192-bit syndrome round from a 64-bit ingress stream, runs layered
normalized min-sum belief propagation (at most 10 iterations, four check-node lanes) and, if a
residual syndrome is left, small-set-flip post-processing (at most 24 flips), and returns a status
word and a 400-bit correction on the egress stream. Every code table is loaded through the stream.
The block is one flat level on ASAP7 with metal M1 to M7 only, with `core_clk` at 850 MHz and
`link_clk` at 500 MHz, ten SRAM macros and full scan in 16 chains.

![Routed layout, coloured by unit](runs/qdec_route.png)

The picture shows the routed block of run 34 (205 x 206 um die): macros in grey, BP stage in the
west (posterior store orange, lanes yellow, control red), flip sequencer green, candidate
evaluator light blue, score argmax dark blue, link unit lavender, hand-off pink, stream pins on the
south edge in red, and the M6 and M7 wires in white. `make picture` draws it.

## Targets and results

The current release is 1.4, commit afa0da4 (record 23). Run 33 built it by one `make signoff` in a
new clone with an empty build folder, which ended `SIGNOFF PASS qdec: 29 passed` with every own
check and the hand-off views passed. Run 34, the same build in run 32's folder, gave the same
figures, and runs 35 (`--record`) and 36 (`--release` from the committed tree, nothing pending) on
its build ended SIGNOFF PASS. Release 1.4 brings the block back to the specification's planned
size: the flip sequencer's sigma update cancels equal check indices of a half in pairs and uses the
decoder of the generator lists, in place of a second decoder with an XOR tree (2,288 cells fewer in
the flat netlist). A threshold-swap step in the finish takes up the setup that the timing ECO
stage's reroute moves. The figures below are those of run 34 (sign-off command 1.6d, parasitics
extracted by the command) unless the row names another source. `doc/releases.rst` lists every release.

| Target (specification) | Limit | Run 34 | Source |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | +23.0 ps, TNS 0 | sign-off timing, func |
| `link_clk` and scan shift setup | 2.0 ns and 10 ns | met; shift +161.7 ps at SS | sign-off timing |
| Hold at SS and FF, both modes | 8 ps uncertainty | +21.1 ps at SS, +3.3 ps at FF | sign-off timing |
| Crossings | Gray pointers from `core_clk` within 588 ps, every other crossing within 1,176 ps | met, 7 of 7 crossing items | sign-off crossings, timing |
| Clocks | one tree each, macros on the register tree | `core_clk` insertion 372 ps at SS, skew 60.5 ps, slew 31.1 ps; port skew 22.7 ps | sign-off clocks |
| Round interval | at most 2,000 core cycles | 1,240 | sign-off bench |
| Size | 63,235 logic cells planned at L = 4 (measured, replaces about 50,000) | 63,138 logic cells; 78,961 routed cells without taps, fillers and decaps | sign-off size, layout report |
| Size ceiling | 1.5 x 66,700 cells synthesized | 68,804 | sign-off size |
| SRAM macros | ten at L = 4 | ten | sign-off macros |
| SLVT share | at most 32% of instances | 14.1% | layout report |
| Outline | near-square, 46% starting utilization, frozen at RTL freeze | die 205.308 x 205.740 um, core 200.988 x 201.420 um, 48.7% routed | sign-off goals, target check |
| Clock gating | full clock gating | 8,926 of 12,459 registers gated (71.6%) | layout report |
| Scan | full scan, 16 chains | 16 chains, 12,457 flip-flops shifted in the final netlist | scan shift check |
| Metal layers | M1 to M7 only | no shape on M8, V7, V8, M9 or V9 | layer check, sign-off routing |
| Static IR drop | 3% per rail | 1.90% (13.3 mV), estimate | sign-off ir |
| DRC and LVS | kit deck, nothing beyond a stock block's | 0 beyond 30,302 stock markers, LVS clean | sign-off drc, lvs |
| Power on the workload | recorded | 60.805 mW, of which 44.2 mW in the macros, estimate | sign-off power |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20; 90% | 11 of 11 runs; 29 of 30 and 20 of 20 (survivor 5); 100% and 100% | sign-off bench, mutants, coverage |
| Four-state reset check | no control output unknown after reset | passes, fails on two faulted copies | `make xprop` |
| Reset arrival | a core reset late at part of the egress path leaves a kept packet intact | passes, fails on a copy whose reset asserts from the pin | `make reset-arrival` |
| Sigma update | each changed check of a half flips sigma, a check listed twice cancels | proved for every input of a half, refuted on two faulted copies | `make sigma-proof` |

Figures that rest on the macros' typical-only views (macro timing, power, IR drop) are estimates.

## Status

The release 1.2 ECO is folded into the RTL. Its scripts, patches and sign-off configuration
(`eco/`, `flow/eco_stage.mk`, `flow/eco_function.mk`, `flow/function_eco.tcl`,
`flow/eco_edits.tcl`, `signoff/qdec_eco.toml`, `scripts/eco_affected.tcl`,
`scripts/eco_untouched.py`) stay in the tree outside the build and CI, and they run at commit
d17a6d2. Of them, CI reads only the clock gate model `eco/icg_cell.sv`, which `make icg-models`
compares with the kit's cell. The sigma update of release 1.4 is proved against the parity of a half's changed checks
(`make sigma-proof`), and the bench's case set `z_twice` covers it on the block (record 23).

Closed: the specification, interface datasheet, design review and integration notes in `doc/`;
the reference model and cases; the RTL at L = 4 with the testbench; the flow from synthesis to GDS
with the timing ECO stage and the threshold swaps; the hand-off views; the own checks, each shown
to fail on a bad input; releases 1.1, 1.2 and 1.3 signed off with nothing pending; release 1.4
signed off with nothing pending (runs 33, 35 and 36).

Open:

- The timing ECO stage's full reroute moves setup: 11.2 ps in run 20, 16.1 ps in run 28 and
  59.5 ps in run 32 (from +20.0 ps to -39.5 ps in the flow's extraction), beyond its 20 ps margin.
  The threshold-swap step of the finish took run 34 back to +11.8 ps in the flow (sign-off
  +23.0 ps) with 20 swaps. Its hold guard has not been seen to fail.
- The score argmax's paths from its `step` register into the 192 `alive` flip-flops cross two nets
  of 137 and 79 loads, whose delay moves with their routing. A copy of `step` for each group of
  `alive` bits would cut that fanout. It was not tried.
- Release 1.1 missed its hold-buffer target (6,205 against 6,000, three attempts in record 19).
  Run 32 reported 6,815 hold buffers at global route.
- The routed databases store the clone's absolute path to the extraction rules, so their SHA-256
  differs between clones while the layouts are equal. The view check leaves the hash out.
- Mutant survivor 5 changes `macro_step` only while no port can see it; the argument is in the
  specification, section 14.4.
- The own checks have known limits: the scan shift check runs without delays in two-state
  Verilator, the four-state reset check reads X as false in RTL `if` statements and does not
  exercise back-pressure, the reset arrival check copies the egress half's wiring (a guard compares
  it with the RTL's instances, not with new assignments between them), the clock gate model check
  compares the own models with the kit's cell in Icarus at zero delay only, while the release 1.2
  conflict runs (`eco/bench_fault.sh`, outside CI) compile the `eco/` model in Verilator, and the
  track-use figures count one track for each wire.
- Design review R36: the order in which the core sees `link_active` and an ingress pointer step
  rests on the crossing bounds, and no simulation with delays covers it. R39: a reset pulse
  shorter than the minimum length can leave a partial reset; such pulses are outside the
  interface and no test covers them.
- The hand-off views have known limits, listed in the integration notes, section 7.

## Build and test

Required tools, as installed on the build machine: `signoff` (the sign-off command, required:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with OpenROAD, Yosys (with its ABC,
`yosys-abc`) and KLayout, OpenSTA (`sta`), Verilator, Icarus Verilog 13, Python 3 with NumPy and the KLayout
module, GNU make and coreutils. The ASAP7 platform of OpenROAD-flow-scripts is the process kit.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it, its parts side by side; in a clean clone with an empty HOME, 19 min 28 s on 1f04594 with nothing else running, 21 min 3 s on 58c542a beside a layout run): model self-tests, the lane-count check and its fault case, bench, four-state reset check, reset arrival check, sigma proof and clock gate model check with their fault cases, mutants, coverage, synthesis to placement, the size check, `signoff run --early` on the placed database, floorplan and scan target checks, scan shift on the placed netlist, and the target, scan, layer, SLVT and clock-gating checks on bad inputs |
| `make bench` | `signoff run signoff/qdec.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make xprop` | the four-state reset check in Icarus, with its two faulted copies |
| `make reset-arrival` | the egress half in Icarus with the core reset reaching part of it 300 ps late, on the RTL and on a copy whose reset asserts from the pin (must fail) |
| `make sigma-proof` | the flip sequencer's sigma update against the parity of a half's changed checks, proved by ABC, and two faulted copies (must be refuted) |
| `make icg-models` | the project's own models of the kit's LVT clock gate (`eco/icg_cell.sv` and the copies in the two Icarus benches) against the kit's RVT cell model in Icarus, and three faulted copies of `eco/icg_cell.sv` (must differ) |
| `make lane-count` | elaboration at L = 4 (must pass) and 3, 5, 6 (must stop) |
| `make place`, `make final` | the flow through `flow/Makefile` to placement, or to the routed database and GDS, at 12 threads (set in `flow/config.mk`) |
| `make scan-shift`, `make layer-check`, `make layout-report`, `make check-targets-final` | the own checks on the routed block |
| `make cell-account` | cells by unit and kind, and logic-cell area by unit, in the synthesized netlist |
| `make integration-figures FIGURES_RUN=...` | regenerates `doc/integration_figures.rst` from a routed database and its sign-off report |
| `make hold-step`, `make hold-classes` | the hold step from global route to extraction with a layer RC fit, and the hold buffers by path class |
| `make picture` | the layout picture of the routed database |
| `make schedules` | the schedule builder for L = 3 to 6 (outside CI) |
| `make decode-rates` | the reference model's decoding rate on 3,000 random weight-8 errors per type (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make handoff` | `make final`, then the hand-off views in `build/handoff/` and their check |
| `make signoff` | `make final`, then the sign-off command beside the own checks, and the hand-off views with the integration tables of its sign-off report; it fails if any of them fails or the tables differ from the committed ones (the database's SHA-256 and the run's name left out) |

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
