==================================================
Run 14: ECO repair cells and incremental ECO route
==================================================

The ECO stage (``flow/eco.tcl``) starts from the routed database of run 9
(``5_3_fillcell.odb``), adds the port buffers, repairs timing, legalizes the new
and resized cells and routes the block again. Two points were open after run 11.
The hold buffers were HB4xp67 cells, which the flow's don't-use list bars
everywhere else, and the reroute of every signal wire took 45 minutes. Every run
below was made on a copy of the main build, at 6 threads for the full route and
5 threads for the last two incremental ones.

Repair cells
============

An ORFS stage that starts from a database reads no don't-use list unless its
script sets one. The ECO stage therefore never saw ``DONT_USE_CELLS``, and
``repair_timing -hold`` picked the HB4xp67 hold buffer. The stage now calls
``set_dont_use $::env(DONT_USE_CELLS)`` right after loading and stops with an
error if the variable is empty. Once repair and legalization are done, it
matches every added or resized master against the same patterns and stops if
one of them is barred. The result is written to ``5_4_eco.txt``::

    added    hold22602                                        BUFx2_ASAP7_75t_R
    added    hold22601                                        BUFx2_ASAP7_75t_R
    added    hold22600                                        BUFx2_ASAP7_75t_R
    added    hold22599                                        BUFx2_ASAP7_75t_R
    cells added or resized 26
    cells of barred masters among them 0

Hold is now repaired with four BUFx2_ASAP7_75t_R instead of three HB4xp67. Setup
repair gave the same 12 sizing and VT moves as in run 11. Both checks were run
once on a bad input. An empty list stopped the stage with
``eco: DONT_USE_CELLS is not set``. A list that also barred BUFx2_ASAP7_75t_L
stopped it with ``eco: 10 added or resized cells of barred masters``, one for
each port buffer.

Incremental route
=================

The attempt removed the wires of the 65 nets on added or resized cells and kept
the wires of the other 82,692 nets. No untouched cell moved in legalization, and
the fillers were removed first and placed again only after routing. In its first
three iterations the detailed router skips every net that is read with
existing wires, so only the changed nets are routed. Track assignment still
handled every guide (``Done with 461462 vertical wires``), which is as many as in a
full route.

The first iteration ended with 3.2 million violations, which is the figure
that run 11 had seen. Most markers lay on kept nets (net8448, net11371,
_017338_ and others, each with its wire in the database). The run was stopped
at that point because it needed 20.8 GB::

    [INFO DRT-0199]   Number of violations = 3190026.
    Short                0 145450      1 451553      0 243768      5 164963      1  45580   9860
    Rect Only            0 178040      0 649626      0 240516      0  94078      0  25667   6589
    Min Area             0 311057      0 139131      0  48198      0  12011      0   2510     97
    [INFO DRT-0267] cpu time = 01:01:31, elapsed time = 00:11:02, memory = 20491.82 (MB), peak = 20828.18 (MB)

Two further runs separate the causes. The unchanged database of run 9 was routed
again with every wire kept and no ECO. It showed 2,375 violations at 70% of the
first iteration and then stopped with the same DRT-1231 as attempt 1 of run 10,
on a flip-flop in the same bank::

    [ERROR DRT-1231] Pin u_bp.u_store.g_bank\[22\].u_bank.g_word\[5\].g_used.word\[0\]$_DFF_P_/D does not have access point

The same ECO was then run with the extracted parasitics read from the SPEF file
written earlier, rather than extracted in the routing session. It showed 1,647
violations at 30% of the first iteration, against 1,231,862 at the same point
with extraction in the session. It then stopped with the DRT-1231 above. The
extraction therefore seems to change how the router reads the kept wires. The
wire length per layer that the router reported after the first iteration also
moved (M2 92.5 mm in run 9, 64.0 mm in the attempt), although the wires were not
touched. This was not checked further. The DRT-1231 does not depend on the ECO,
because it also appears on the unchanged database.

The net on that pin (``u_bp.u_store.g_bank\[22\].u_bank.write_data\[0\]``) was
then ripped up in advance as well, and the route was started again in a new
session. No DRT-1231 followed. The wire length per layer matched run 9 (M2
92.6 mm), and the two iterations that ran each took as long as a full one,
because the router still visits the whole block::

    [INFO DRT-0199]   Number of violations = 3821.
    [INFO DRT-0267] cpu time = 01:03:36, elapsed time = 00:13:15, memory = 16706.48 (MB), peak = 17152.11 (MB)
    [INFO DRT-0199]   Number of violations = 3488.
    Metal Spacing     1408   2055      0      0
    [INFO DRT-0267] cpu time = 01:05:28, elapsed time = 00:13:33, memory = 17279.94 (MB), peak = 17604.66 (MB)

The run was stopped in its third iteration for lack of time. Nearly all of its
violations are metal spacing on M1 and M2, which the first three iterations do
not repair because they leave kept nets alone. 1,408 of them on M1 were also
present in the first attempt. Whether later iterations clear them, and how long
that takes, is open. So far the incremental route is no faster than the full
one, which had 6,833 violations after the same two iterations.

The three runs are compared in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Nets ripped up
     - First iteration
     - End
   * - incremental, extraction in session
     - 65
     - 3,190,026 violations, 11 min
     - stopped, 20.8 GB
   * - unchanged run 9, every wire kept
     - 0
     - 2,375 at 70%
     - DRT-1231 after 8 min
   * - incremental, SPEF read from file
     - 65
     - 2,487 at 70%
     - DRT-1231 after 9 min
   * - incremental, SPEF read, DRT-1231 net ripped up
     - 66
     - 3,821 violations, 13 min
     - stopped in the third iteration at 3,488

Route kept in the flow
======================

The flow still removes every signal and clock wire and routes the whole block
again. Fillers are now placed after routing, as in the flow's own fill step, and
the stage extracts the routed block once more and adds the ``routed`` rows to
its report. The stage was run end to end on the copy. Detailed routing took
55 minutes at 6 threads and reached 0 violations in the ninth iteration::

    [INFO DRT-0199]   Number of violations = 33941.
    [INFO DRT-0199]   Number of violations = 6833.
    [INFO DRT-0199]   Number of violations = 6292.
    [INFO DRT-0199]   Number of violations = 310.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:11:20, elapsed time = 00:55:19, memory = 15611.21 (MB), peak = 17086.66 (MB)

The routed rows of ``5_4_eco.txt`` read::

    routed slow max worst slack     13.7 ps  total negative slack        0.0 ps
    routed slow min worst slack     25.4 ps  total negative slack        0.0 ps
    routed fast max worst slack    227.3 ps  total negative slack        0.0 ps
    routed fast min worst slack      7.5 ps  total negative slack        0.0 ps

The figures before and after are compared in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 11
     - This run
   * - hold buffers
     - 3 x HB4xp67_ASAP7_75t_R
     - 4 x BUFx2_ASAP7_75t_R
   * - cells added or resized
     - 25
     - 26
   * - setup slack, SS
     - +13.0 ps (final report)
     - +13.7 ps (stage report)
   * - hold slack, FF
     - +7.6 ps (final report)
     - +7.5 ps (stage report)
   * - router violations
     - 0
     - 0
   * - detailed route
     - 39 min, 8 threads
     - 55 min, 6 threads
   * - stage wall time, peak memory
     - not recorded
     - 59 min 54 s, 17.5 GB
   * - wire length, vias
     - 670.3 mm, 985,902
     - 670.3 mm, 985,531

Not checked
===========

The finishing steps (``do-finish``, ``do-gds``) and sign-off were not run on the
new database, so the final report, DRC, LVS, equivalence and the scan checks
still have to be repeated on it. The slack in the table for this run comes from
the stage's own extraction, not from the final report. The stage needs 17.5 GB
at 6 threads. Why the extraction changes the kept wires as the router sees them,
and why the flip-flop in bank 22 loses its access points, is not known.
