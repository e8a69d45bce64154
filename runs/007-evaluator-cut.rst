=================================================
Run 7: placement with the smaller evaluator
=================================================

The candidate evaluator was restructured for size (commit 3cf4c64), which took the
flat synthesis from 83,536 to 70,043 cells: 63,235 logic cells, 6,798 buffers and ties, and 10
macros. The core shrank to 200.99 x 201.42 um at 45.9%. Placement met setup at the slow corner::

   slow  max  worst slack     28.0 ps  total negative slack        0.0 ps
   slow  min  worst slack     11.6 ps  total negative slack        0.0 ps
   fast  min  worst slack    -11.1 ps  total negative slack     -448.8 ps
   slow max core_clk worst slack 33.573589 ps at u_bp.u_control.final_pass[2]$_SDFFE_PP0P_/D
   slow max link_clk worst slack 465.004272 ps at u_link.u_ingress_framer.remaining[13]$_SDFFE_PN0P_/D
   cells 67541: logic 63235, buffers 4059, ties 247, scan flops 12451, taps and fill 4796
   SLVT share 14.6 % of 67541 cells
   utilization 46.0 % (cells 10843 um2, macros 7759 um2, core 40483 um2)

The 28 ps is the worst of all groups at the slow corner, which include the bounded crossings.
Global placement estimated 0.19% of routing tiles overflowed. ``signoff run --early`` on the
placed database passed lock, sdc, constrained, exceptions and taps (SIGNOFF PARTIAL), and the
target check passed all 12 targets. Hold at the fast corner, -11.1 ps with ideal clocks, is left
to hold repair after the clock tree.

The logic count is still 26% above the planned 50,000. The largest units are now the posterior
store with its banks and the score argmax (see the specification's table of units).
