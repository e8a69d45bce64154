================================================================================
Runs 27 to 31: repairs of release 1.2, laid out from synthesis (release 1.3)
================================================================================

Four faults of release 1.2 change the laid-out block: a core reset completed an egress packet that
had not started, each domain's reset was asserted asynchronously into registers that take it
synchronously, a check listed twice in one half of a generator's list flipped sigma once, and the
Gray pointer bits launched by ``core_clk`` were bounded at a full core period. The reset repair
changes the reset tree of every register, so the repairs are laid out in one new run from
synthesis and not as an ECO. The release 1.2 ECO is folded into the RTL first (686f0ee).

Repairs and their tests
=======================

Each RTL repair has a test that fails on the RTL before it and passes after it. The before runs
were made on a copy of the tree with only that repair undone. The results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Repair (commit)
     - Test
     - Before
     - After
   * - egress framer starts a packet only when its first word can be loaded (97b307e)
     - bench +test=reset_packets, core resets that meet unstarted packets
     - ``BENCH FAIL: 4 mismatches``: ``word 0 received 9300002f00040008 expected 8000000000000080``,
       and after two core resets ``8066000000000080`` against ``9f00000000080008``
     - ``BENCH PASS``, 52 checks
   * - sigma takes the XOR of a half's check indices (68051b4)
     - bench +test=other_type, case set ``z_twice``
     - ``BENCH FAIL: 1 mismatches``: ``word 0 received 8001000a01000001 expected 8001000a01010022``
     - ``BENCH PASS``, 17 checks
   * - resets asserted on a clock edge (ffc0de1, 5c7dbed)
     - ``make reset-arrival``, fault case ``reset_sync.async_assert``
     - ``RESET_ARRIVAL ERROR 280.371 ns, egress stream: A word 7 is b4b4b4b4b4b4b4b4,
       000000000000a7a7 expected``
     - ``reset_arrival rtl: BENCH PASS``, all 17 egress words of the case as sent
   * - Gray pointers from ``core_clk`` at 588 ps (65ee8b5)
     - sign-off crossings and timing of run 28
     - bound 1,176 ps
     - not yet run

The bench's reset tracker used to treat every answer queued before a core reset as optional, so
the unstarted response passed. It now follows the reset table of the interface datasheet: the
packet whose first word is offered completes, one started within six link edges of the reset's
effect may, and every other queued answer must not appear. With the tracker change alone, the
framer before the repair still passed the old stimulus, so the new cases are needed as well.

The reset repair was reviewed again by working cases through the plan (design review R36 to R41).
R36 showed that the link side's pointer step at the edge at which the port gate falls could reach
the core's parser before its flush, because the link domain's reset, and with it ``link_active``,
now asserts two link edges after the pin. ``link_active`` is now synchronized from the port gate
(5c7dbed). The bench passed 15 of 15 items after that change.

Run 27
======

Run 27 started ``make final`` at 3ff76ce in a clean clone with an empty build folder at 12 threads.
Its placement check stopped it::

    place_checks: Warning: There are 2 unconstrained endpoints.
    place_checks:   u_core_reset.u_sync.first_stage$_DFF_P_/D
    place_checks:   u_link_reset.u_sync.first_stage$_DFF_P_/D
    place_checks: FAIL 3 lines of unconstrained endpoints

The reset pins now reach the D pins of the synchronizers' first stages, and the pins have no input
delay in the flow. a594f03 refers each reset to its own clock with a zero input delay in the flow
only; the bound of 1,176 ps without hold still applies. ``signoff run --early`` on CI's placed
database then passed its ``constrained`` check with the note ``timed by set_max_delay alone, with
no port budget: core_rst_n, link_rst_n``.

Run 28
======

Run 28 is ``make final`` at a594f03 in a clean clone with an empty build folder at 12 threads,
started at 10:03 UTC with nothing else running on the machine but CI and the checks. It reached the
GDS at 12:36, 2 h 33 min in all. The stage databases were written at the following times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Written (UTC)
     - Result
   * - synthesis
     - 10:07
     - 70,602 cells, 64,766 logic cells (62,010 in release 1.1)
   * - floorplan
     - 10:09
     -
   * - placement
     - 10:21
     - 69,537 cells, setup -2.7 ps, no unconstrained endpoint
   * - clock tree and its repair
     - 10:32
     - setup +0.58 ps, 2,533 hold buffers
   * - global route and its repair
     - 11:09
     - overflow 0, setup -10.0 ps (TNS -613.3 ps), hold +6.8 ps at FF, 6,601 hold buffers
   * - detailed route and fill
     - 11:48
     - 0 violations
   * - timing ECO stage
     - 12:26
     - see below
   * - finish and GDS
     - 12:36
     -

The flip sequencer's sigma update accounts for most of the rise in synthesis (2,084 XOR and XNOR
cells in the unit). The worst placed path runs from the score table's read through the subset
parity and the XOR of the slot indices into ``u_ssf.u_sequencer.syndrome_n[19]``.

The timing ECO stage repaired setup from -24.5 ps to +10.8 ps with its 10 ps margin, and the full
reroute after it moved the block to -5.3 ps (TNS -106.1 ps) in the flow's extraction::

    before slow max worst slack    -24.5 ps  total negative slack    -1717.9 ps
    repair slow max worst slack     10.8 ps  total negative slack        0.0 ps
    routed slow max worst slack     -5.3 ps  total negative slack     -106.1 ps
    routed fast min worst slack      2.4 ps  total negative slack        0.0 ps

``signoff run signoff/qdec.toml --record`` on run 28's build (22 min) read setup +1.8 ps and hold
+2.0 ps, and failed one check::

    FAIL  electrical   10 of 13 items passed, 725 s
            fail slew/func/SS: 13 pins over; worst place9815/A 0.3359 ns (at most 0.32), _071082_/A1 0.3357 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
    SIGNOFF FAIL qdec (not signed off): 27 passed; failed: electrical

All 13 pins are on the net of ``u_bp.schedule_word[47]``, whose slew the estimates before routing
kept within the limit. The clock tree's timing repair had removed the flow's input buffer of
``scan_in[15]`` (``RSZ-0059 Removed 1 buffers``). The own checks passed on run 28.

Runs 29 and 30
==============

Two changes of the timing ECO stage followed. 9cdc99f raises its setup margin from 10 ps to 20 ps,
above the reroute's move of run 20 (11.2 ps) and run 28 (16.1 ps). Run 29 took the stage with that
margin alone on a copy of run 28's build and was stopped during its reroute, once run 28's sign-off
had shown the electrical faults. 4edced2 then gives the stage a port buffer for every input port
joined to more than a lone buffer, as it had for outputs, and runs ``repair_design`` with 10% slew
and capacitance margins on the routed parasitics before the timing repair. Run 30 is ``make final``
at 4edced2 on another copy of run 28's build. The content stamps kept every stage up to detailed
routing and built the ECO stage and the finish again::

    eco: inputs changed
    final: inputs changed

The stage found 7 slew violations and inserted 11 buffers, buffered ``scan_in[15]`` and the 13 scan
outputs, resized 85 cells and added 2 hold buffers, and routed the block again in 29 min 48 s. It
took 34 min, and the finish and GDS 10 min more::

    design slow max worst slack    -24.5 ps  total negative slack    -1717.9 ps
    repair slow max worst slack     20.5 ps  total negative slack        0.0 ps
    routed slow max worst slack      7.1 ps  total negative slack        0.0 ps
    routed fast min worst slack      1.7 ps  total negative slack        0.0 ps

``signoff run signoff/qdec.toml --record`` on run 30's build, beside the lock, took 17 min 20 s::

    PASS  electrical   13 of 13 items passed, 504 s
    PASS  slack        42 of 42 items passed, 507 s
    PASS  crossings    7 of 7 items passed, 138 s
    SIGNOFF PASS qdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed (four-state reset check and reset arrival check with their fault cases,
scan shift of 16 chains and 12,457 flip-flops, layer check, layout report with 8 checks, routed
target check with 8 checks). The integration tables were written from run 30's database and
sign-off report (``make integration-figures FIGURES_RUN="run 30"``). The main figures are given in
the following table, against release 1.2 (run 24).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 24)
     - Run 30
   * - Setup at SS, ``func``
     - +5.0 ps
     - +14.1 ps
   * - Hold at SS and FF
     - +15.6 ps and +3.5 ps
     - +22.0 ps and +1.4 ps
   * - Synthesized cells (size check)
     - 67,715 (release 1.1)
     - 70,949
   * - Routed cells without taps, fillers and decaps
     - 77,518
     - 80,540
   * - Cell area
     - 11,806 um2
     - 12,120 um2
   * - Workload power (estimate)
     - 60.704 mW
     - 60.848 mW
   * - Wire length
     - 646,650 um
     - 678,759 um
   * - DRC beyond stock markers
     - 0
     - 0 (30,239 stock markers)
   * - Crossing bounds
     - 1,176 ps
     - 588 ps for the Gray pointers from ``core_clk``, 1,176 ps for the rest

The record check compares a run with the committed ``runs/signoff.csv``. Run 30's ``--record``
wrote that file with its figures, and the file is committed with this record, because cells,
area and wire length moved by more than 2% from release 1.2.

Run 31: release check
=====================

Run 31 is ``signoff run signoff/qdec.toml --release`` on run 30's build from a checkout of 77b9e70
beside the locked limits, with ``signoff/pending`` empty. It took 17 min 20 s beside CI::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is commit 77b9e70.

Not run
=======

- Run 30 is not a build from an empty folder. Its stages up to detailed routing are run 28's,
  whose inputs are those of the release commit, and its ECO stage and finish ran at 4edced2. A
  whole ``make signoff`` of the release commit in a new clone has not been run.
- The order of ``link_active`` and an ingress pointer step at a link reset (design review R36)
  rests on the crossing bounds; no simulation with delays covers it.
