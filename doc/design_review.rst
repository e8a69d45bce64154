=================================
qdec design review
=================================

The plan was checked before the design work by working concrete cases through it, and checked again
after each change to the architecture. Every fault that a case showed is kept in the following
table with its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Re-scoring the lists of the changed checks after a flip of three B qubits takes up to 80
       evaluations of distinct generators, so 24 such flips take about 2,500 cycles against the
       2,000-cycle round.
       Marking generators stale and re-scoring one only when it wins lets the old top keys of
       satisfied checks win one by one, and a weight-12 residual took 1,839 cycles for 11 flips
       against 724 with one burst.
     - high
     - Stale marking is dropped. The generators of the changed checks' lists are re-scored in one
       pipelined burst (R14), and the keys are cleared at every round. The work per round is
       bounded as in R15. A second evaluator with copied tables was not taken, because it adds two
       macros.
     - testbench run +test=workload
   * - R2
     - The tie rule by subset size, then subset index, then generator is not what an 8-bit argmax
       over keys computes. Four generators tied at key 24 in one round, and the two orders ended
       with residual weights 2 and 0.
     - medium
     - Subset size and index break ties within one generator only. Across generators the key
       decides, then the lower generator index.
     - testbench run +test=ties
   * - R3
     - A step reads in cycle t and writes at the end of cycle t + 3, so a check 3 steps later that
       shares a qubit reads the old value or stalls, although the schedule rule allowed it.
     - medium
     - Checks that share a qubit are at least D + 1 steps apart, across the wrap between iterations
       too. Pending bits stall any closer pair.
     - schedule builder self-test (seen to fail once on a schedule of spacing D), testbench run
       +test=spacing, testbench run +test=workload (48 cycles per iteration)
   * - R4
     - At L = 5 or 6 a step reads 35 or 42 posteriors from 28 single-port banks, so every step
       conflicts. Six message memories and the schedule memory also overflow one column.
     - high
     - The store has 7L banks, and the schedule builder runs for every L from 3 to 6. Above L = 4
       the message memories take a second column. A step that hits one bank twice is reported in
       the status word.
     - schedule builder run for L = 3 to 6 (``make schedules``), testbench run +test=conflict,
       floorplan target check. The builder finds conflict-free schedules at L = 4 only. With the
       bank function q mod 7L, no set of L checks covers the 7L banks at L = 3, 5 or 6, so L = 4 is
       kept. An RTL build and bench run at L = 3 and L = 6 were not done and stay open.
   * - R5
     - A core reset while a correction leaves drops its last words, and the tracker misframes every
       later packet. A link reset during a long table write leaves the parser expecting the rest,
       so the next syndrome round is written into the table. A registered ``ingress_ready`` takes a
       word at the first edge of a link reset.
     - high
     - The link side frames packets in both directions. Egress is store-and-forward and completes
       a started packet, the rest of a cut ingress packet is dropped, and the parser and packer
       return to a header on either reset. A cut table write clears TABLES_VALID. Ready and valid
       are gated by the asynchronously asserted link reset.
     - testbench runs +test=reset_packets, +test=reset_sweep and +test=reset_random
   * - R6
     - The north row of the first sketch needed 285 um of R90 macros on a 176 um core, and R90
       turns the macros' M4 rails parallel to the M5 straps, so they lose their connection.
     - high
     - Every macro is unrotated (R0 or MY) with its pin edge toward its logic, and a column holds at
       most one 84 um macro.
     - floorplan target check
   * - R7
     - FIFO storage words read across the clocks were timed in an 8 ps window between the 1,176 ps
       and 2,000 ps periods, and the recovery and removal checks of the reset inputs were
       unconstrained.
     - medium
     - FIFO words and reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of one
       core period with ``set_false_path -hold``, and are listed as crossings.
     - signoff run --early, crossings check at the first full run
   * - R8
     - The size ceiling let a netlist of 150,000 cells pass, three times the planned size.
     - medium
     - The planned size in the limits is 66,700 cells, so the size check's ceiling of 1.5 times is
       twice the planned 50,000. The planned size is held by choosing L at the first synthesis.
     - first synthesis cell count (run 1 in the run table): 87,832 cells without buffers and ties
       at L = 4, against the planned 50,000. After the size cuts of runs 6 and 7 the count is
       63,235, which the specification now states as the planned size, with an account by unit
       from the synthesized netlist (R17).
   * - R9
     - The cell estimate leaves out hold, repair and clock buffers, about 8,000 more at L = 4.
     - medium
     - L is chosen on the synthesized count without buffers and ties, and the buffers are reported
       apart.
     - first synthesis cell count: 8,829 buffers and 2 ties reported apart
   * - R10
     - A table read longer than the egress FIFO hangs the block. Egress is store-and-forward with a
       16-word FIFO, and a read of 17 words gives an 18-word response that never fits.
     - high
     - Read responses are split into packets of at most 8 data words, each with its own header.
     - testbench run +test=config (full read of every table)
   * - R11
     - The fixed bank function served only one Pauli type. Checks of the other type put two qubits
       in one bank, so their steps always conflicted.
     - high
     - The bank function splits A and B qubits at L = 4 and gives every check of both types 7
       different banks. The schedule builder finds schedules for both types in the same qubit
       numbering, and the testbench runs both table sets.
     - schedule builder self-test, testbench run +test=other_type
   * - R12
     - A reset of one domain alone paired corrections with the wrong rounds. After a link reset the
       answers of rounds still in the decoder went out as answers to the first rounds sent after
       it.
     - high
     - A link reset drops the rounds in both stages. Every syndrome header carries a round tag that
       the status word returns, error answers included.
     - testbench runs +test=reset_packets and +test=reset_random (link reset with rounds in
       flight), tags checked on every answer
   * - R13
     - A core reset corrupted an egress packet that had already started.
     - high
     - The FIFO storage words are not reset, and the link side completes a started packet. The core
       side writes nothing into the egress FIFO until the link side has finished and cleared, so
       the minimum reset length no longer includes the completion of a packet.
     - testbench run +test=reset_packets (core reset with ``egress_ready`` held low in
       mid-packet)
   * - R14
     - Overlapped list reads scored the same generator several times in one burst, which made
       bursts longer and the evaluation count depend on the pipeline.
     - medium
     - An issued-in-burst bitmap issues each generator at most once per burst. The evaluation count
       is a property of the algorithm.
     - testbench run +test=workload
   * - R15
     - The evaluation cap E_max stopped rounds before the 24 flips that the algorithm requires.
     - high
     - E_max is removed, with its status code and its directed test. Re-scoring after flip 24 is
       skipped, and the SSF cycle bound is derived from N_max generators per flip. The reference
       model computes N_max = 59, because a triple of three B qubits never wins, which bounds SSF at
       1,909 cycles with the planned flip overhead.
     - testbench run +test=workload (worst-case rounds of 10 iterations and 24 flips)
   * - R16
     - The floorplan derived the die from the synthesized area, so any netlist change after RTL
       freeze would have moved the frozen outline.
     - medium
     - Die and core stand as figures in the flow settings. The floorplan reports the 46%
       derivation beside them, and the specification's goal holds the die area.
     - target check ``frozen_outline`` on the placed and the routed database, shown failing on a
       die one site wider (``make check-targets-fault``)
   * - R17
     - The specification planned about 50,000 cells, and the design has 63,235 at L = 4. The
       posterior store, the BP control and the hand-off register are far over their estimates.
     - medium
     - The planned size is the measured count, with an account by unit and kind from the
       synthesized netlist (specification, Section 5). Two groups that do not change the
       behaviour are listed as area-recovery findings, and the frozen RTL keeps them.
     - ``make cell-account``, which fails on a wrong total
   * - R18
     - The specification accepts 3 to 6 lanes, but the bank function of 7L banks has no
       conflict-free schedule at L = 3, 5 or 6, so such a build would run with bank conflicts.
     - high
     - The top level stops elaboration at any lane count but four, and the specification states
       that another count needs a bank function of its own.
     - ``make lane-count`` (3, 5 and 6 stop, 4 elaborates), shown failing on RTL without the stop
       (``make lane-count-fault``)
   * - R19
     - The ECO session read no don't-use list, and its hold repair placed three HB4xp67 cells that
       the rest of the flow bars.
     - low
     - One list (``flow/cells.mk``) serves every stage that repairs, the ECO stage included.
     - target check ``barred_masters`` on the placed and the routed database, shown failing on a
       swapped buffer and on run 11's routed database
   * - R20
     - Hold repair adds 11,102 buffers, 13% of the cells. 86% sit on scan shift paths between
       neighbouring flip-flops, and 5,273 of them only reach the 15 ps repair margin.
     - low
     - None in release 1.0, where it was listed as an area-and-power finding. Release 1.1 orders
       the chains again after the tree (R28) and sets the margin from the measured step (R27).
     - record 13 of the run table
   * - R21
     - Mutant 14 (the triple comparison tree) was caught only because one round of one case set
       happened to flip a triple, which new case files would lose.
     - medium
     - A triple table set makes every triple subset win by construction, and the testbench checks
       the flip list against the answers.
     - testbench run +test=ties, shown failing on a case folder of single flips; mutant run
   * - R22
     - A bank-conflict round defined only its header and status bit 6. The bank reads and writes
       the OR of the two entries, and the residual weight can disagree with the correction.
     - low
     - The interface datasheet defines the fixed fields, value ranges and field relations of such
       a round. The reference model does not reproduce the merged read, so the other fields stay
       undefined in release 1.1. Release 1.2 refuses such a round with a fixed answer (R31 to
       R35 cover its ECO).
     - testbench run +test=conflict, shown failing on a conflict-free schedule
   * - R23
     - Mutants 5, 92 and 104 change registers only while no port can see them.
     - low
     - None. No document gives those reset values, and the testbench stays at the ports. The
       argument for each is in the specification, Section 14.4. In release 1.1 the reset that
       mutant 92 removed is gone by design and mutant 104's change is set aside by the mutant
       check's own rule, so survivor 5 remains.
     - mutant run, survivors listed
   * - R24
     - The stage stamps hashed file paths with the content, so a build folder at another path
       rebuilt from synthesis.
     - low
     - Inputs are named relative to the build folder, the checkout or the kit.
     - a copied build folder at another path rebuilt nothing
   * - R25
     - The record check holds the main figures within 2% of ``runs/signoff.csv``, which held run
       11's figures. Power (about -2.9% at the release target), synthesized cells (about -4%) and
       cell area move further in the recovery release, so its release run would fail the check.
     - high
     - A candidate build of the release commit is recorded with ``signoff run --record``, and the
       file is committed before the clean release run.
     - record check of the release run
   * - R26
     - The gated-share limit of 60% was meant to fail when any gated group is lost. The hand-off
       register was named as the smallest group, but the packet parser's header and the egress
       framer's output hold 64 registers each, and losing either left 63% in release 1.0. Gating
       four more groups raises the share to 71.65%, so the old fault case (hand-off gate bypassed)
       would pass as well.
     - high
     - The limit follows the share less the smallest group, 71.2% for 71.65% and 64 of 12,457
       registers. The fault case bypasses the egress framer's output gate, and the specification's
       Section 13 gives the derivation.
     - ``make layout-report-fault`` in CI, failing at 71.1%
   * - R27
     - The hold margin at global route covers the step from the global-route estimate to
       extraction. Set from the worst case of one run, 15 ps, it added 5,273 buffers on paths that
       met hold, and a smaller margin alone would only move repairs into the ECO stage, where they
       are legalized among fixed cells and timed before the reroute.
     - high
     - ``make hold-step`` measures the step at every endpoint and splits it into clock and data
       parts. The platform's layer RC put 10.6% too much wire capacitance on the signal nets; the
       layer RC fitted to the block's extraction is used at global route. The margin is the 99th
       percentile of the step that remains plus the ECO stage's own margin, and hold after the
       tree is repaired only to 0 ps.
     - record 17 (step before and after the fit); hold at FF and SS of the release run
   * - R28
     - Ordering whole chains by clock arrival would give up the location order (about 750 mm
       more wire against 670 mm in all), move chain ends away from the scan pins and break the scan
       shift check, which reads the placement's chain map.
     - high
     - The chains are ordered again after the tree only within windows of 16 flip-flops, with
       their ends and synchronizer pairs in place. The new map is written beside the placement's,
       the scan shift check of the routed block reads it, and the routed target check checks
       every chain.
     - ``make scan-shift`` and ``make check-targets-final``, the latter shown failing on a link
       flip-flop moved into a core chain (``make check-targets-fault``)
   * - R29
     - The integration tables read the sign-off report, so ``make handoff``, which runs no
       sign-off, cannot write them on a clean build, and the committed tables came from an older
       run than the release.
     - medium
     - ``make signoff`` writes the tables after its sign-off run into ``build/handoff/`` and fails
       when they differ from the committed ``doc/integration_figures.rst``.
     - view check of the release run
   * - R30
     - The macro views charge every clock edge whatever the enable (about 32 of the 44.2 mW in
       the macros), so gating the macro enables would show no saving in the estimate.
       ``write_timing_model`` fixes every clock-to-output arc to the latest path, so the hand-off
       model could not give the chip's receivers their earliest arrival.
     - medium
     - The macro enables stay as they are. An early model for each corner is written by the
       project's own step from the block's earliest arrivals, beside the late model.
     - sign-off power of the release run; the model comparison and its fault case
       (``make handoff-check-fault``)
   * - R31
     - The functional ECO of release 1.2 was to route only the changed nets, within 30 minutes and
       1,000 nets. On this block such a route of 65 nets stopped on a pin without access on an
       untouched net, then left 3,488 M1 and M2 spacing violations on kept nets after two
       13-minute iterations (record 14). Only the full reroute had converged.
     - high
     - The ECO stage routes incrementally first, adds the nets that the router names, and reads
       the kept-net violations at their cause. The full reroute is the fallback. Route size and
       stage time are targets of the release in its record, not sign-off goals, and a miss after
       three attempts stays listed.
     - route log of the ECO stage and the frozen check's ``nets_rerouted`` in the release record
   * - R32
     - Paths that the ECO does not touch were to stay within 3 ps of the base. A reroute moves the
       clock trunks, the same placement routed twice differed by 6.2 ps, and the flow's extraction
       and the sign-off command's differed by 6.1 ps on one database, so the bar could not be met
       and was not defined.
     - medium
     - The figure is taken over endpoints whose data and clock nets were neither rerouted nor
       edited, from the sign-off timing of the base and of the ECO block, and recorded without a
       target. The specification's limits are the bar.
     - before-and-after table of the release record
   * - R33
     - Fillers listed under ``frozen.except`` match no change, because the frozen check does not
       compare physical cells, so the listed item fails.
     - medium
     - ``except`` names only what a first frozen run prints as changed, each with its reason.
     - frozen check of ``signoff/qdec_eco.toml``
   * - R34
     - Tests were planned for survivors 92 and 104, which release 1.1 no longer has, and mutant
       numbers of the patched copy's draw name other mutants. Survivor 5 cannot be seen at any
       port.
     - medium
     - Survivor 5 keeps its argument, and the specification gives ``macro_step`` its reset value.
       The patched copy's own draw is run, and each of its survivors gets a test or an argument.
     - mutant checks of ``signoff/qdec.toml`` and ``signoff/qdec_eco.toml``
   * - R35
     - A clean build of the base takes about five hours on the build machine, and the ECO, a
       second sign-off, the own checks twice and a separate candidate build do not fit in one
       working day.
     - medium
     - The record is written with ``--record`` on the clean release build itself, and
       ``--release`` runs on that build. The build starts detached, the two sign-offs and the own
       checks run side by side, and an interrupted build resumes from the content stamps.
     - release run of 1.2, with each stage's SHA-256 compared with release 1.1's
   * - R36
     - A link reset's port gate closes the stream handshakes at once, while the link domain's
       synchronized reset asserts two link edges later. A write-pointer step made at the edge at
       which the gate falls, with a word partly captured, could reach the core's parser before its
       flush, because the ingress FIFO's two extra read stages keep the pointer behind
       ``link_active`` by about 2.4 ns and ``link_active`` now started up to 4 ns later.
     - high
     - ``link_active`` is synchronized from the port gate, so the core flushes before it can see
       any pointer step made after the pin falls. Inside the link domain the handshake uses the
       gated ``ingress_ready``, so no word refused at the port is written.
     - testbench runs +test=reset_sweep and +test=reset_random; the order of ``link_active`` and
       the pointer rests on the crossing bounds of the specification, section 9.3, which the
       sign-off timing checks, and no simulation with delays covers it
   * - R37
     - The port gate and the link domain's synchronized reset sample the rise of ``link_rst_n``
       separately and can release one edge apart.
     - medium
     - None in the RTL: the ready and valid registers reset to 0, so the ports stay low until the
       link logic runs. The interface datasheet, section 7.3, gives the release edge as a window.
     - testbench port checks in every reset run
   * - R38
     - The interface datasheet gave the fall of ``ingress_ready`` on a core reset at one edge,
       which holds only with no delay from the pin and across the crossing. Each can add an edge,
       and two more words can be taken.
     - medium
     - The datasheet, section 7.3, gives the latest edges, and the testbench checks those.
     - testbench port checks in every reset run
   * - R39
     - A reset pulse shorter than two clock periods can reach the port gate and not the
       synchronizer, or one domain and not the other, and leaves a partial reset until the next
       full one.
     - medium
     - None: pulses shorter than the minimum length of the interface datasheet, section 7.4, are
       outside the interface, and the integration notes, section 4, require that length.
     - not covered
   * - R40
     - The argument for the FIFO storage words counted one reader period against the 1,176 ps bound
       and left no margin for the capture window and skew.
     - low
     - The argument counts the capture edge, which leaves 1,176 ps (ingress) and 2,824 ps
       (egress). The bound is unchanged.
     - sign-off timing of the word paths
   * - R41
     - The specification's unit tables gave ``reset_sync`` 4 flip-flops after it gained its
       synchronizer and port gate.
     - low
     - The tables give the synthesized figures of the changed RTL.
     - ``make cell-account``
