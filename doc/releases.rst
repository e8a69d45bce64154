==============================
qdec decoder block: releases
==============================

1 Release list
==============

Every release is named by its commit and rebuilt from it by ``make signoff`` in a clean clone with
an empty ``build/`` folder. The releases are listed in the following table, with the runs of
``runs/runs.rst`` that built and signed them off.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - Release
     - Commit
     - Runs
     - Sign-off
   * - 1.0
     - d717354
     - 16 (record 16)
     - ``make signoff`` and ``signoff run --release``: SIGNOFF PASS, nothing pending
   * - 1.1
     - bb08086
     - 20 (candidate and record), 22 (release run), record 19
     - ``make signoff`` and ``signoff run --release``: SIGNOFF PASS, nothing pending; the
       hold-buffer target of the release was missed (6,205 against 6,000)

2 Release 1.0
=============

Release 1.0 is commit d717354. Its RTL, bench, flow and checks are those of commit d436d75, and the
commits after that add only run records, the layout picture and documents. Run 16 built it with
``make signoff`` on a clean clone in an empty environment at 8 threads. The stages up to detailed
routing were built at commit 9f86dd0, which differs from d436d75 in no input of those stages, and
the ECO stage, the finish, the sign-off run, the own checks and the hand-off views at d436d75.

The sign-off run of ``make signoff`` ended ``SIGNOFF PASS qdec: 28 passed`` (lock not applicable in
the clone's folder), and ``signoff run signoff/qdec.toml --release`` on the same build from a
checkout of d436d75 ended ``SIGNOFF PASS qdec: 29 passed`` with ``signoff/pending`` empty. Every own
check and the hand-off views passed. Run 15, at be45c03, failed DRC, LVS and routing because the
ECO stage wrote its database after an extraction that drops the router's patches. Record 15 gives
the cause and the fix.

The main figures of run 16 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 16
   * - Setup at SS, ``func``
     - +21.3 ps, TNS 0
   * - Hold at SS and FF
     - +26.6 ps and +7.8 ps
   * - Routed cells without taps and fillers
     - 83,102, of which 11,103 hold buffers
   * - Workload power (estimate)
     - 62.8 mW, of which 44.2 mW in the macros
   * - SLVT share
     - 12.3%
   * - Gated registers
     - 7,902 of 12,455 (63.4%)

3 Release 1.1
=============

Release 1.1 recovers area and power at the same function, outline, clocks, corners and limits. It
is commit bb08086, built by run 20 and released by run 22 (record 19). The build of run 20 started
from the stage databases of run 19 in another clone, whose content stamps kept every stage through
global route, so release 1.1 was not built from an empty folder. The following commits carry the
changes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Commit
     - Change
   * - c10b53a, b6b664a, 361864e
     - RTL after freeze: no reset on the hand-off payload, resets on the 112 posterior-store hit
       bits only, and clock gates on four more register groups (gated share 71.65%)
   * - d5ff41d
     - scan chains ordered again after the clock tree within windows of 16 flip-flops, with the
       chain checks in the routed target check; hold after the tree repaired to 0 ps
   * - 181b256
     - the hold step from global route to extraction measured (``make hold-step``), the layer RC of
       the estimate fitted to the block's extraction, hold margin 10 ps at global route and 2 ps in
       the ECO stage
   * - 07183a1
     - early timing models beside the late ones, integration tables written by ``make signoff``
       and compared with the committed ones
   * - 7a76a99
     - CI parts side by side

The release's own targets, which are not limits of the specification, are given in the following
table with the figures of run 20.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Target
     - Release 1.0 (run 16)
     - Release 1.1 target
     - Release 1.1 (run 20)
   * - Hold buffers in the routed block
     - 11,103
     - at most 6,000
     - MISSED: 6,205, after three attempts (8,075 in run 18, 6,205 in runs 19 and 20, 5,591 at
       global route in run 21, which was not taken to sign-off)
   * - Cells without taps and fillers
     - 83,102
     - at most 78,000
     - met: 77,526
   * - Workload power (estimate)
     - 62.8 mW
     - at most 61.5 mW
     - met: 60.704 mW
   * - Setup at SS, ``func``
     - +21.3 ps
     - at least 0, TNS 0
     - met: +5.0 ps, TNS 0
   * - Hold at SS and FF, both modes
     - +7.8 ps worst
     - at least 0
     - met: +3.5 ps worst

Run 21 placed the macro clock buffers at the macros' clock pins (branch commit 40feaeb, not on
main), which took the macro input class of hold buffers from 1,332 to 779. It reached detailed
routing with 0 violations but was not taken through the ECO stage or signed off. The ECO reroute
of run 20 moved setup by 11.2 ps, past the stage's 10 ps margin, and sign-off read +5.0 ps.

4 Release 1.2
=============

Release 1.2 refuses a round decoded with a schedule that addresses one bank twice in a step
(interface datasheet, section 3.5). The RTL, model, bench and cases of release 1.1 stay on main,
and the change lives in ``eco/`` as patches that ``make eco-tree`` applies to a copy. It is made as
an ECO on the routed release 1.1 block (``make eco``), which adds two gates, routes nine nets again
and keeps every other cell and wire. ``signoff/qdec_eco.toml`` signs the ECO block off with the
same limits, the patched RTL synthesized again as the reference of ``equiv``, and a frozen table
against the release 1.1 block.

The release's own targets are given in the following table with the figures of run 23, the ECO
candidate on run 20's build (record 20).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Release 1.2 target
     - Run 23
   * - Cells added (frozen check)
     - at most 100
     - met: 2
   * - Start cells moved, removed
     - none moved, removed only where listed
     - met: 0 moved, 0 removed, nothing listed
   * - Every limit of the specification
     - held
     - met: ``SIGNOFF PASS qdec_eco: 28 passed``; setup +5.0 ps, hold +3.5 ps
   * - Nets rerouted
     - at most 1,000
     - met: 9, routed incrementally
   * - ECO stage time at 8 threads
     - under 30 minutes
     - met: 20 min 52 s to the extracted block, and 17 min 51 s more for the finish and GDS

Release 1.2 is not yet released. Its release run is ``make signoff`` on a clean clone with an
empty build folder. Run 24 is its first part: the base, rebuilt from an empty folder, equals run
20 in every stage database through detailed routing.
