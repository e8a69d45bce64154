============================================
Run 13: hold buffers of run 11 by path class
============================================

The routed block of run 11 holds 11,102 hold buffers: 10,740 from the repair after the clock tree,
359 from the repair at global route (11,099, as in run 9) and 3 HB4xp67 from the ECO stage. They
are 809.4 um2, 6.6% of the 12,324.8 um2 of standard cells. Hold is repaired after the tree and at
global route 15 ps past the SDC's 8 ps hold uncertainty (``HOLD_SLACK_MARGIN`` in
``flow/back.mk``), and in the ECO stage 8 ps past it on extracted parasitics::

   repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 8596 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -56.049 | -24483.527 | u_bp.u_store.g_bank[22].u_bank.read_message[2]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10740 hold buffers.
   ...
   [INFO RSZ-0046] Found 290 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 359 hold buffers.

Classes
=======

Each buffer chain (7,850 chains) was followed in the final netlist from the net that feeds it to
the pins it drives, and through combinational cells to the registers, macro pins and ports that
it reaches. The clock domain of a register is the clock port found back through its clock buffers
and gates. The classes are listed in the following table.

=================================================  =======  ======  =====
Class                                              Buffers  Chains  Share
=================================================  =======  ======  =====
Scan shift, flip-flop output to a neighbour's SI   8,654    6,570   78.0%
Scan shift on an output that also feeds logic      932      299     8.4%
Macro input pins (write data, address, enable)     794      421     7.2%
Functional ``core_clk`` paths to D pins            502      423     4.5%
Input ports to flip-flops (``ingress_data``)       167      122     1.5%
``scan_in`` ports to the first SI of a chain       53       15      0.5%
Clock domain crossings                             0        0       0
Output ports                                       0        0       0
total                                              11,102   7,850   100%
=================================================  =======  ======  =====

Crossings have no buffer because their hold checks are false paths in the SDC. The macro class is
intended, since the macro inputs need 50 ps of hold.

Cause of the scan class
=======================

The scan shift paths have no logic. The chains are stitched by location, and a flip-flop's
neighbour lies a median 1.7 um away (90% within 4.1 um). The hold slack of such a path is the
clock-to-QN delay less the SI hold time, the 8 ps uncertainty and the clock skew between the two
flip-flops. To see how much of the repair each endpoint needed, the final database was timed with
placement parasitics at both corners, once as routed and once with every hold buffer chain taken
out and its loads put back on the chain's input net. The following table gives the hold slack of
the 7,809 register and macro pins that a chain drives directly.

==========  =========  ====================  ===================  ===========  ==============
Pins        Count      Without buffers,      Without buffers,     Without      With buffers,
                       below 0 ps            0 to 15 ps           buffers,     worst (median)
                                                                  15 ps or
                                                                  more
==========  =========  ====================  ===================  ===========  ==============
SI          6,884      1,560                 5,197                127          9.1 (24.5) ps
D           652        137                   515                  0            15.2 (38.3) ps
macro       273        269                   2                    2            15.6 ps
==========  =========  ====================  ===================  ===========  ==============

Without the buffers the median SI slack is 7.4 ps, after the 8 ps uncertainty. Counted in
buffers, the chains that drive only SI pins split as follows: 5,273 buffers (5,111 chains) serve
pins that met hold without them and were repaired only to reach the 15 ps margin, 3,345 buffers
(1,385 chains) serve pins that violated, and 89 serve pins that already had 15 ps. The
violations follow the skew between the two flip-flops. Where the capturing flip-flop is clocked
at most 5 ps after the launching one, 613 of 5,811 pins violate, and where it is 5 ps or more
later, 933 of 1,058 pins do. By their instance names, about 620 of these 1,058 pairs join two
flip-flops behind clock gates, whose gated branches of the tree end at different latencies.

Verdict
=======

The chain order follows the placement, and the clock uncertainty is the SDC's, so neither is a
flow defect. The largest class comes from the scan shift paths themselves: they have no logic, and
where a chain crosses between clock gates the capturing flip-flop is clocked later than the
launching one.

The 15 ps margin after the tree and at global route (``HOLD_SLACK_MARGIN``) adds 5,273 buffers
(384 um2) on scan paths that met hold without them. The margin is a flow setting with a recorded
reason, to cover the step from global-route estimates to extracted parasitics, and run 11 still
showed that step: the ECO stage's extracted timing before its own repair read -0.2 ps of hold at
FF after the 15 ps repair at global route (``5_4_eco.txt``). Whether the ECO stage's extracted
repair at 8 ps can take over the whole margin, and how many buffers it would then add on the routed
block, is not known without a full run, so the margin was not changed for the release run. The
5,273 buffers are listed as an area-and-power finding, with that run as the way to recover them.

The 3,345 buffers of the violating scan paths are an area-and-power finding as well. They could be
avoided by stitching the chains again after the clock tree, ordering each band so that a chain
passes from the later to the earlier branch where it crosses between clock gates. The flow has no
scan re-order step after the tree.

The hold buffers draw 115.1 uW in the sign-off power report of run 11 (TT, workload activity),
0.22% of the 52.0 mW that its instance figures add up to. The scan class draws 101.8 uW of it,
because the flip-flop outputs that feed the buffers toggle in operation as well as in shift.

Not checked
===========

The slack without buffers was timed with placement parasitics on the final placement, not with
extracted parasitics, and not on the placement that the repair saw. The expected saving of the
saving is an estimate, since no run with a smaller margin was made. The classes with a shared output
were not split between their scan and functional loads.
