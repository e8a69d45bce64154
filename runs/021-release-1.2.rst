================================================================================
Runs 24 to 26: release run of 1.2, record and release check
================================================================================

Release 1.2 is the functional ECO that refuses a round with a bank conflict (record 20). Run 24 is
its release run, ``make signoff`` on a clean clone with an empty build folder at 8 threads. It
built the base (release 1.1) from synthesis, then the ECO block, and signed both off side by side
with the own checks of both. Run 25 wrote the record with ``--record`` on run 24's build, and run
26 is ``signoff run --release`` of both configurations on the same build from the committed tree.

Run 24: release run
===================

The clone was made at 496942a, whose base inputs equal those of the release commit, and ``make
final`` built the base detached (record 20 gives that part). The clone was then brought to 619a66a
and ``make signoff`` resumed it. Every base stamp held, from the platform to the final report, so
no base stage was built again. The run then made the ECO stage, the patched synthesis, both
sign-off runs and the own checks of both blocks side by side, the comparison of untouched
endpoints and the hand-off views. Its times are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step of ``make signoff``
     - Start (UTC)
     - Time
   * - ECO stage (``5_4_function_eco``), to the extracted block
     - 22:29
     - 21 min 31 s
   * - Finish and GDS of the ECO block
     - 22:51
     - 16 min 52 s
   * - Patched synthesis (``make eco-synth``)
     - 23:07
     - 5 min 21 s
   * - Sign-off of the base (``signoff/qdec.toml``)
     - 23:13
     - 52 min 20 s
   * - Sign-off of the ECO block (``signoff/qdec_eco.toml``)
     - 23:13
     - 54 min 32 s
   * - Own checks of both blocks, beside the sign-off runs
     - 23:13
     - 35 min 52 s
   * - Untouched endpoints, then hand-off views
     - 00:07
     - 24 min 2 s

The ECO stage wrote the same report as in run 23::

    kept term _075265_ reaches correction 400 syndrome 192 iterations 4
    added    eco_refuse_keep      NAND3x1_ASAP7_75t_R    A=_011410_ B=_011409_ C=_026417_ Y=eco_refuse_keep_n  at 101.628 112.860 um
    rewired  _075265_             OR2x2_ASAP7_75t_SL     B from _026419_ to eco_refuse_keep_n
    added    eco_refuse_flag      NAND2x1_ASAP7_75t_R    A=_000830_ B=_000829_ Y=eco_refuse_error_conflict  at 115.398 111.780 um
    rewired  _108122_             OR3x1_ASAP7_75t_R      A from _055731_ to eco_refuse_error_conflict

    function_eco: non-default rules lifted from 1347 kept nets
    function_eco: route round 1 905 s
    function_eco: route iterations 2
    function_eco: router violations 0
    function_eco: nets ripped up 9 rerouted 9
    function_eco: wall time to the written database 1085 s

The router again found 50 violations after the first iteration and 0 after the second. The stage
met its 30-minute target at 8 threads, and the whole of ``make eco`` took 38 min 29 s.

Both sign-off runs passed::

    SIGNOFF PASS qdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their ``record`` checks compared the figures with ``runs/signoff.csv`` (run 20's rows for the base,
run 23's for the ECO block) and passed, 16 of 16 items each. Every figure of both reports equals
run 20's and run 23's (setup +5.014 and +5.008 ps, hold +3.528 ps, 60.704 mW, ``cells_added`` 2,
``cells_moved`` 0, ``nets_rerouted`` 9). The lock check was not applicable in the clone's folder.
It is run by run 26.

The main figures of the two reports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure, run 24
     - Base (release 1.1)
     - ECO block (release 1.2)
   * - Setup at SS, ``func``
     - +5.014 ps
     - +5.008 ps
   * - Setup at SS, ``shift``
     - +123.991 ps
     - +123.991 ps
   * - Hold at SS, both modes
     - +15.569 ps
     - +15.584 ps
   * - Hold at FF, both modes
     - +3.528 ps
     - +3.528 ps
   * - ``core_clk`` insertion at SS, skew
     - 352.73 ps, 92.88 ps
     - 352.72 ps, 92.87 ps
   * - Placed cells, cell area
     - 77,516, 11,806.14 um2
     - 77,518, 11,806.39 um2
   * - Wire length, vias
     - 646,650 um, 935,114
     - 646,728 um, 935,223
   * - DRC beyond stock markers
     - 0 (30,773 stock)
     - 0 (30,774 stock)
   * - Frozen: cells added, removed, resized, moved, nets rerouted
     - -
     - 2, 0, 0, 0, 9

The sign-off power groups of both blocks, read from the two reports of run 24 with
``scripts/power_groups.py``, are given below in mW. They equal runs 20 and 23.

::

    group                   base         eco
    total                 60.704      60.704
    clock network          7.003       7.003
    sequential             5.325       5.325
    combinational          4.196       4.196
    macros                44.180      44.180
    internal              42.419      42.419
    switching              6.035       6.036
    leakage                1.449       1.449

``make eco-untouched`` read the per-endpoint slack of both sign-off runs of run 24 outside the 689
endpoints behind the 9 changed nets. Its table is given below and equals run 23's line for line.
The worst slack of the untouched endpoints is the same in both blocks. The cause of the single
moves is given further below.

::

    nets changed 9, endpoints behind them 689
    mode       check endpoints untouched   base worst    ECO worst   max change
    func   SS  setup     26779     26090       5.0 ps       5.0 ps       5.5 ps
    func   SS  hold      26773     26084      20.3 ps      20.3 ps       3.8 ps
    func   TT  setup     26779     26090     300.3 ps     300.3 ps       3.4 ps
    func   TT  hold      26773     26084      11.5 ps      11.5 ps       2.8 ps
    func   FF  setup     26779     26090     444.5 ps     444.5 ps       2.2 ps
    func   FF  hold      26773     26084       4.7 ps       4.7 ps       1.8 ps
    shift  SS  setup     26777     26088     124.0 ps     124.0 ps       5.5 ps
    shift  SS  hold      26750     26061      20.3 ps      20.3 ps       3.8 ps
    shift  TT  setup     26777     26088     202.0 ps     202.0 ps       3.4 ps
    shift  TT  hold      26750     26061      11.5 ps      11.5 ps       2.8 ps
    shift  FF  setup     26777     26088     245.9 ps     245.9 ps       2.2 ps
    shift  FF  hold      26750     26061       4.7 ps       4.7 ps       1.8 ps

The own checks passed on both blocks: the four-state reset check of the release 1.1 RTL and of the
patched RTL (each with its two faulted copies failing as they should), scan shift of 12,453
flip-flops in 16 chains, the layer check, the layout report (8 checks) and the routed target check
(8 checks).

The last step failed. The view check compares the integration tables that it writes from the
ECO block with the committed ones, and those name run 23's database by its SHA-256::

    FAIL  integration_figures.rst differs from the committed tables at line 2
          committed: .. Database: 6_final.odb, sha256 36fb53731bb102b0fdec140ac9b79e1ce2fca5431d50e753bae7e104f8555233
          generated: .. Database: 6_final.odb, sha256 b868de20952e7250dada2784d5a2f60d235afbe21a392dbd45b152df27b304cb
    make: *** [Makefile:340: signoff] Error 1

The two databases differ only in the stored path of the extraction rules (below), and every table
was equal. The tables were written again from run 24's database (``make integration-figures
FIGURES_RUN="run 24"``) and committed as 80024cf, which changes only the header. The view step of
``make signoff`` was then run again on the same build, with the same command line:

``make handoff-views handoff-check-fault`` with the ECO block's database and sign-off report, at
80024cf, took 22 min and ended::

    PASS  hand-off views in build/handoff
    FAIL  qdec.lef has shapes on M8
    FAIL  qdec_TT.lib has no pg_pin VSS
    FAIL  qdec_FF.lib area is not the die area
    FAIL  qdec_func.sdc does not read back cleanly
    FAIL  qdec_shift.sdc sources another file
    FAIL  qdec_SS_early.lib egress_data[0] rise is +20.0 ps from the block's earliest arrival
    FAIL  integration_figures.rst differs from the committed tables at line 229

The seven FAIL lines are the spoilt copies of the fault target, each failing as it should, and the
target passed (exit 0).

A database that names its clone's folder cannot match tables written in another clone, so the
view check of ``make signoff`` fails in any clone other than the one that wrote the tables. This
is listed below.

Stage databases
---------------

The SHA-256 of the stage databases are compared with record 19 (run 20) and record 20 (run 23)
below. The base's databases up to detailed routing are equal. From the timing ECO stage on, each
database stores the absolute path of the extraction rules file, ``build/flow/platform/asap7/
rcx_patterns.rules`` inside the clone, and differs from run 20's or run 23's in those 5 bytes
(``cmp -l``), at equal size. The GDS files differ in 1,248 bytes, which are the date stamps of the
library and of its 207 structures. KLayout's layout comparison finds both GDS files identical to
run 20's and run 23's. The netlists are equal. The patched synthesis, the reference of ``equiv``,
differs from run 23's only in its ``src`` attributes, which carry the clone's path. The SPEF files
differ only in their date line.

::

    27a393c3f8afcc54...  base/1_synth.odb       equal to run 20
    d5fe9e40937917b8...  base/2_floorplan.odb   equal to run 20
    04efe3ccf32f403d...  base/3_place.odb       equal to run 20
    74e9dee3e425381f...  base/4_cts.odb         equal to run 20
    95b9f537773367ba...  base/5_1_grt.odb       equal to run 20
    f4b1ad698c0e6512...  base/5_2_route.odb     equal to run 20
    1ba28e0895288d77...  base/5_route.odb       5 bytes, the rules path
    067e133fcb91a803...  base/6_final.odb       5 bytes, the rules path
    155cb037ee885bc3...  base/6_final.gds       date stamps, layout identical
    548e7accffb0e94c...  base/6_final.v         equal to run 20
    07ee56e2a6761176...  eco/5_route.odb        5 bytes, the rules path (run 23: 80db52cae2e69b1a...)
    b868de20952e7250...  eco/6_final.odb        5 bytes, the rules path (run 23: 36fb53731bb102b0...)
    38572572a021b8e4...  eco/6_final.gds        date stamps, layout identical (run 23: f09c9b78013ee6a9...)
    2ab0e893de98d487...  eco/6_final.v          equal to run 23

Run 25: record
==============

Run 25 ran ``signoff run --record`` of both configurations side by side on run 24's build at
619a66a, from 00:13 to 01:15 UTC, with the views of run 24 still being written beside them. The ECO
block's run was made from a checkout beside the locked limits, so its lock check ran; the base's run
was made in the release clone, where the lock check does not apply. Both ended SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 2538 s
    PASS  drc          3 of 3 items passed, 2973 s
    PASS  mutants      2 of 2 items passed, 3083 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 746 s
    PASS  slack        42 of 42 items passed, 2161 s
    PASS  drc          3 of 3 items passed, 3058 s
    PASS  mutants      2 of 2 items passed, 3222 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The file that both runs wrote is equal, byte for byte, to the committed ``runs/signoff.csv`` (runs
20 and 23), since every recorded figure is the same, so the committed file stands as run 25's
record.

Run 26: release check
=====================

Commit d17a6d2 holds the record of runs 24 and 25, and its tree equals 80024cf in every input of
the build and the sign-off. From a checkout of d17a6d2 beside the locked limits, with run 24's
build linked in as ``build/``, ``signoff run --release`` of both configurations ran side by side
from 01:21 to 02:23 UTC, beside a CI run. ``signoff/pending`` is empty. Both ended SIGNOFF PASS,
with the lock compared and the record within its bounds::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 2379 s
    PASS  drc          3 of 3 items passed, 3199 s
    PASS  mutants      2 of 2 items passed, 3320 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 850 s
    PASS  slack        42 of 42 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 3344 s
    PASS  mutants      2 of 2 items passed, 3474 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is therefore commit d17a6d2.

The CI run beside it, ``.ci/run`` on d17a6d2 in a clean clone with an empty HOME at a lower
priority, passed in 3,488 s.

View check after the release
============================

The view check was changed after the release, in 325ebc8, to leave out the database's SHA-256 as
well as the run's name when it compares the integration tables. Every table line is still
compared. On run 24's views the changed check passed against run 23's tables (the committed tables
of 5ea0efd, which name run 23's database), failed at line 229 on the ``figures_value`` fault case,
and failed at line 229 on a copy of the tables with one changed value. The view step of ``make
signoff`` was then run at fb4eacc on run 24's build, with run 23's tables in place of the committed
ones (``HANDOFF_FIGURES``). It passed (``PASS  hand-off views in build/handoff``), and the seven
spoilt copies of its fault target failed with the same messages as above. Release 1.2 keeps the
check as it was.

Cause of the moves on untouched endpoints
=========================================

Record 20 left the moves of up to 5.5 ps on untouched endpoints untraced. They were traced on run
23's two sign-off timing sessions, func mode at SS, which were run again outside the project tree
with path reports on the 76 untouched endpoints that move by 1 ps or more. They reproduced the
sign-off slacks. The sign-off DEF and SPEF files of both blocks were compared net by net. Run 24's
table is equal to run 23's, so the result holds for the release.

The wires of every net other than the 9 changed ones are equal in both blocks, every clock net
among them, so the clock wires were put back exactly. The moves have two causes.

- Coupling to the rerouted wires. Where the ECO removed an old wire of a changed net from the next
  track, or placed a new one there, the neighbour's total capacitance changed, and with it the
  delay and slew of its driver. ``u_handoff.ho_hard[187]/SI`` moves by +5.5 ps (setup) and -3.8
  ps (hold) because net ``_009006_`` lost 0.971 fF of coupling to the old route of ``_055731_``,
  one M2 track away (total 3.752 to 3.053 fF). Its driver's QN arc is 4.1 ps faster and the
  setup time 1.3 ps smaller. The same cause gives -1.5 ps at a read select bit, -1.1 ps at
  ``flip_select[1]`` and -1.0 ps on sixteen egress FIFO hold checks. Every untouched net whose
  capacitance moves by 0.01 fF or more lies within 0.111 um of a changed wire.
- The reference register of the scan port delays. The constraints anchor the scan port delays to
  the ``core_clk`` register whose clock arrival is nearest the mean. Femtofarad changes on clock
  nets beside the rerouted wires moved the mean by 9 fs, so another register, 1 fs away, became
  the reference, and the 56 scan port paths moved by 1.53 ps either way with unchanged data
  paths. Why the two registers' derated arrivals differ by 1.5 ps while their arrivals before derating
  differ by 1 fs was not traced.

No differing arc lies on a driver shared with a changed net, and both extractions ran with the
same rules, via resistances and coupling threshold. Path reports were made at SS in func mode only.
The other corners and shift mode were read from the sign-off slack files, where the same endpoint
leads.

Router check_drc markers
========================

Record 20 also left 407 markers of the router's ``check_drc`` on the unchanged base unexamined.
``check_drc`` was run again, outside the project tree at 3 threads, on the base straight from
detailed routing (451 markers), the base after the timing ECO (407) and the ECO block (407, the
same markers in type, box and nets). 364 of the 407 involve one net and 43 lie between two, on M2
to M6. None involves a supply net or a clock net with the non-default rule.

All of them are made by ``check_drc`` itself. It checks the die in tiles of 7 global-routing cells
(3.99 um), each reading shapes within 2 um of its edges. At that outer edge a tile can read two
via pads of one net without the short wire between them, which lies just outside, and reports a
gap of 2 to 20 nm between them (spacing and end-of-line markers), or a false corner beside a
neighbour (corner spacing). Every marker lies within 50 nm of such an edge, a band that covers
about 6% of the die. With the global-routing grid moved by 3.5 cells, none of the 451 markers
remained and the 1,253 new ones all lay on the moved edges. Six sample places were decoded from the
stored wires, and each showed an unbroken wire across the supposed gap. The router's own count of
0 stands. The sign-off deck flags none of the 171 markers that fall in the windows it ran.

Not run or open
===============

- In release 1.2 the view check of ``make signoff`` compares the SHA-256 of the database named in
  the committed integration tables, and the database stores the clone's absolute path to the
  extraction rules, so the check fails in a clone other than the one that wrote the tables, as it
  did in run 24. The check was changed after the release (325ebc8), and its view step passed with
  tables from another clone, but a whole ``make signoff`` in a new clone has not been run with it.
  Making the stored path independent of the clone would change the stage inputs of release 1.1,
  and was not done.
- The ECO stage's retry after a router access error (DRT-1231) did not occur in runs 23 or 24, so
  that path is untested. The put-back of the kept clock wires holds only while the route stays
  within its first three iterations, and the stage stops otherwise.
- The reason for the 1.5 ps difference in the derated arrivals of the two scan reference
  registers was not traced.
- Release 1.1's hold-buffer miss (6,205 against 6,000) and the timing ECO's 11.2 ps reroute move
  stay as they were (record 19).
- CI takes about 50 minutes, above the 20-minute aim.
