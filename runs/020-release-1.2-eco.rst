================================================================================
Runs 23 and 24: functional ECO on the release 1.1 block, clean base build
================================================================================

Release 1.2 refuses a round whose schedule addresses one bank twice in a step (interface
datasheet, section 3.5). The change is made as an ECO on the routed release 1.1 block. Run 23
took it through the ECO stage, the sign-off command and the own checks on a clone at commit
a40c4da whose build folder was a copy of run 20's, the release 1.1 build. Run 24 is the clean
build of the base from an empty build folder, which is the first part of the release run.

Run 23: ECO candidate
=====================

Netlist edits
-------------

``flow/eco_edits.tcl`` finds the registers by their RTL names and traces the nets from them. In
the synthesized netlist one OR2 (``_075265_`` in this database) forms the kept term, the OR of the
reset term and NAND(``ho_error`` inverted, accept), which reaches exactly the 400 correction bits,
the 192 syndrome bits and the 4 iteration bits. The same NAND2 also feeds the error register, which
must keep ``ho_error`` alone. The error flag enters the next state of ``bp_converged`` once,
through an OR3 of the START term. The script checks each of these by the cells' Liberty functions
and by the register counts, and stops otherwise. The edits are given in the following table, as
the stage's report ``5_4_eco_edits.txt`` lists them::

    kept term _075265_ reaches correction 400 syndrome 192 iterations 4
    added    eco_refuse_keep      NAND3x1_ASAP7_75t_R    A=_011410_ B=_011409_ C=_026417_ Y=eco_refuse_keep_n
    rewired  _075265_             OR2x2_ASAP7_75t_SL     B from _026419_ to eco_refuse_keep_n
    added    eco_refuse_flag      NAND2x1_ASAP7_75t_R    A=_000830_ B=_000829_ Y=eco_refuse_error_conflict
    rewired  _108122_             OR3x1_ASAP7_75t_R      A from _055731_ to eco_refuse_error_conflict

The checks of the script were seen to fail on spoilt databases: a NAND2 swapped for an AND2
(``ho_error drives 0 NAND gates``), an extra load on the kept tree (``kept term reaches register
u_ssf.u_sequencer.weight[0]``), the OR3 swapped for an AND3, and the script applied twice.

Before the ECO stage was written, the edited database was held against the patched RTL synthesized
again (``make eco-synth``, 8 min 10 s): ``equiv`` passed (6 of 6 items, 74 s) and ``rtl`` passed
(650 s, nothing left unproved). The unedited release 1.1 database failed ``equiv`` with ``597 of
12457 registers' next states differ``, which are exactly ``bp_converged``, the 400 correction bits,
the 192 syndrome bits and the 4 iteration bits.

Incremental route
-----------------

Record 14 had found that an incremental route on this block left thousands of M1 and M2 spacing
violations on kept nets. The unchanged release 1.1 block, routed incrementally with the base
flow's settings and no edit, showed the same::

    [INFO DRT-0199]   Number of violations = 3608.
    Viol/Layer          M1     M2
    Metal Spacing     1527   2081
    [INFO DRT-0267] cpu time = 01:51:59, elapsed time = 00:28:52

Every one of the 3,608 markers involves a clock net, and 3,195 of them lie against a supply rail.
The clock nets carry the clock tree's non-default rule (M1 and M2 width 18 nm, spacing 36 nm), and
their pin vias are stored with the TAPER mark, which the router drops when it reads a kept wire.
It then holds each pin via to the rule's 36 nm, and the first three iterations, which leave kept
nets alone, cannot repair them. The stage therefore lifts the rule from the 1,347 kept clock nets
for the route, keeps a copy of each clock wire, and puts rule and wire back after the route. This
is safe only while the route stays within the first three iterations, so the stage stops if it
needs more.

With the real edits the 9 nets whose pins changed were ripped up and routed again::

    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0267] cpu time = 00:42:21, elapsed time = 00:06:29, memory = 16337.94 (MB), peak = 16877.36 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:42:00, elapsed time = 00:06:22, memory = 16279.37 (MB), peak = 16917.61 (MB)

No router access error (DRT-1231) occurred, so the stage's rip-up-and-retry loop did not run.
The stage's own report gives::

    cells added 2 resized 0 removed 0
    nets with changed pins 9
    non-default rules lifted from 1347 kept nets
    route round 1 853 s
    route iterations 2
    router violations 0
    nets ripped up 9 rerouted 9
    wall time to the written database 1062 s

Timing and run times
--------------------

The stage times the block with the release's SPEF before the edits and with its own extraction
after the route. Both are the flow's figures, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow timing
     - Before the ECO
     - After the ECO
   * - Setup at SS
     - -1.1 ps, TNS -3.0 ps
     - -1.1 ps, TNS -3.1 ps
   * - Hold at SS
     - +16.6 ps
     - +16.6 ps
   * - Setup at FF
     - +207.6 ps
     - +207.6 ps
   * - Hold at FF
     - +3.8 ps
     - +3.8 ps

``make eco`` ran at 8 threads with run 24's ECO stage (8 threads) beside it. The stage script took
1,252 s from the start of make to its log's end (edits, legalization, 853 s of detailed routing,
fill, extraction and timing), the finish 16 min 36 s and the GDS 33 s, 2,323 s in all. The
patched synthesis was reused from an earlier build by its content stamps.

The SHA-256 of the databases are given below. The base's 6_final.odb is run 20's.

::

    0b84929bf4603675d133055b06932cfcf454ea491962217196e7da2cc9c1d042  base/6_final.odb
    80db52cae2e69b1a5d165cc4aa281c1d49921a69e471ec0aa033b0dc20a5c1c4  eco/5_route.odb
    36fb53731bb102b0fdec140ac9b79e1ce2fca5431d50e753bae7e104f8555233  eco/6_final.odb
    f09c9b78013ee6a973219c9d4611c5a661e78108fe43115d481e2916a6e5da8b  eco/6_final.gds

Sign-off and own checks
-----------------------

``signoff run signoff/qdec_eco.toml --record`` ran on the ECO block in 50 minutes beside run 24
and ended::

    PASS  equiv        6 of 6 items passed, 390 s
    PASS  frozen       6 of 6 items passed, 741 s
    PASS  lvs          7 of 7 items passed, 1163 s
    PASS  slack        42 of 42 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 2688 s
    PASS  mutants      2 of 2 items passed, 2783 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check printed no change in ports, pins, pin order, outline, clock tree or placement,
so ``except`` lists nothing. Its figures and the ECO's goals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen figure
     - Run 23
     - Target
   * - ``cells_added``
     - 2
     - at most 100
   * - ``cells_removed``
     - 0
     - none unless listed
   * - ``cells_resized``
     - 0
     - -
   * - ``cells_moved``
     - 0
     - none
   * - ``nets_rerouted``
     - 9
     - at most 1,000 (record only)

The main sign-off figures of the base (run 20) and of the ECO block are compared below. The
patched synthesis, the reference of ``equiv``, maps the changed flip sequencer with 1,215 more
cells than release 1.1's synthesis, which only ``synth_cells`` and ``logic_cells`` see.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Run 20 (base)
     - Run 23 (ECO block)
   * - Setup at SS, ``func``
     - +5.014 ps
     - +5.008 ps
   * - Hold, worst (FF)
     - +3.528 ps
     - +3.528 ps
   * - Routed cells
     - 77,516
     - 77,518
   * - Cell area
     - 11,806.1 um2
     - 11,806.4 um2
   * - Wire length
     - 646,650 um
     - 646,728 um
   * - Synthesized cells (reference netlist)
     - 67,715
     - 68,930
   * - DRC beyond stock markers
     - 0 (30,773 stock)
     - 0 (30,774 stock)
   * - Static IR drop
     - 1.90%
     - 1.90%
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor 5)

The sign-off power groups of both blocks, from the two reports (``scripts/power_groups.py``), are
given below in mW. The two gates change only the switching power, by 0.001 mW.

::

    group                 run 20      run 23
    total                 60.704      60.704
    clock network          7.003       7.003
    sequential             5.325       5.325
    combinational          4.196       4.196
    macros                44.180      44.180
    pads                   0.000       0.000
    internal              42.419      42.419
    switching              6.035       6.036
    leakage                1.449       1.449

Endpoints that the ECO left alone
---------------------------------

``make eco-untouched`` compares every signal net of the ECO block with the base and found the 9
nets of the stage's report and no other. 689 endpoints lie in their fan-out. For every other
endpoint it reads the per-endpoint slack of both sign-off runs (run 20's report of the base, run
23's of the ECO block). The figure has no target. The TT rows are left out below.

::

    nets changed 9, endpoints behind them 689
    mode       check endpoints untouched   base worst    ECO worst   max change
    func   SS  setup     26779     26090       5.0 ps       5.0 ps       5.5 ps
    func   SS  hold      26773     26084      20.3 ps      20.3 ps       3.8 ps
    func   FF  setup     26779     26090     444.5 ps     444.5 ps       2.2 ps
    func   FF  hold      26773     26084       4.7 ps       4.7 ps       1.8 ps
    shift  SS  setup     26777     26088     124.0 ps     124.0 ps       5.5 ps
    shift  SS  hold      26750     26061      20.3 ps      20.3 ps       3.8 ps
    shift  FF  setup     26777     26088     245.9 ps     245.9 ps       2.2 ps
    shift  FF  hold      26750     26061       4.7 ps       4.7 ps       1.8 ps

The worst slack of the untouched endpoints is the same in both blocks. Single endpoints moved by
up to 5.5 ps. Their wires are unchanged, so the move comes from the extraction, which sees the
new wires and cells beside them as coupling. This was not traced endpoint by endpoint.

Own checks on the ECO block, all passed: scan shift through 16 chains on the chain map written
after the base's clock tree, the layer check (no shape on M8, M9, V7, V8 or V9), the layout report
(7,364 of 77,518 cells SLVT, 9.5%; 8,926 of 12,457 registers gated, 71.7%), the routed target
check (8 checks, the chain checks among them) and the four-state reset check of the patched RTL,
whose two faulted copies failed as they should.

The hand-off views were written from the ECO block (``make handoff-views handoff-check-fault`` with
the ECO block's database and sign-off report), after ``make integration-figures FIGURES_RUN="run
23"`` had written the integration tables of the ECO block, which are committed. The view check
passed (``PASS  hand-off views in build/handoff``, the tables equal to the committed ones), and
each of the seven spoilt copies failed with its own message, the last one being
``integration_figures.rst differs from the committed tables at line 229``.

Run 24: clean base build
========================

Run 24 builds release 1.2 from a clean clone of 496942a with an empty build folder, at 8 threads,
started detached with ``make final``. The inputs of the base's stages are the same at 496942a and
at the release commit. Synthesis to detailed routing took about 3 h 55 min beside runs of the ECO
work. The SHA-256 of each stage database equals run 20's (record 19), although run 20's stages
were built in other clones, so the stages are reproducible across build folders::

    27a393c3f8afcc54...  1_synth.odb        equal to run 20
    d5fe9e40937917b8...  2_floorplan.odb    equal to run 20
    04efe3ccf32f403d...  3_place.odb        equal to run 20
    74e9dee3e425381f...  4_cts.odb          equal to run 20
    95b9f537773367ba...  5_1_grt.odb        equal to run 20
    f4b1ad698c0e6512...  5_2_route.odb      equal to run 20

The base's ECO stage (the timing repair with its full reroute) then wrote a log equal to run 20's
line for line, apart from times and paths. Its database ``5_route.odb`` has the same size as run
20's and differs in 5 bytes (``cmp -l``), which are the stored path of the extraction rules file
(``.../rel12/build/flow/platform/asap7/rcx_patterns.rules`` against run 20's clone folder), so its
SHA-256 differs (``1ba28e0895288d77...`` against ``cbdc202db09e0e64...``). The databases after it will
carry the same path. The build was in the final report when this record was written. The rest of the release run, that is the base's ECO stage and finish, the functional
ECO, both sign-off runs, the own checks and the hand-off views, has not been run on this build.
``make signoff`` in the same clone resumes from the content stamps.

Not run
=======

- The release run of 1.2 on the clean build (run 24) is not complete, so release 1.2 has no
  ``--release`` run and its record figures come from run 23, whose base is run 20's build.
- The sign-off run of the base was not repeated on run 23's build. The base figures above are run
  20's, on the same database (equal SHA-256).
- The ECO stage's retry after a router access error (DRT-1231) did not occur, so that path is
  untested. The put-back of the kept clock wires holds only while the route stays within its
  first three iterations, and the stage stops otherwise.
- ``check_drc`` of the router on the unchanged release 1.1 block reports 407 single-net markers
  (end of line and spacing) that the router itself never showed. They were not looked into. The
  sign-off DRC deck passed on both blocks.
- The per-endpoint moves of up to 5.5 ps on untouched endpoints were not traced to their cause.
- ``.ci/run`` was not run end to end on these commits. The new CI parts (``eco-bench`` and
  ``eco-bench-fault``) passed in a clean clone with an empty HOME in 5 min 16 s.
