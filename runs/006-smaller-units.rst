========================================================
Run 6: placement after the size cuts of two units
========================================================

The flip sequencer and the posterior store were restructured for size (commit 2889dfd, with the
message scrub of commit e43b20d). The flat synthesis went from 96,673 to 83,536 cells, of which
75,802 are logic cells without buffers and ties (87,832 before), and the core shrank to
208.7 x 209.0 um at 45.9%. Placement and its checks passed::

   slow  max  worst slack    -22.0 ps  total negative slack     -179.2 ps
   slow  min  worst slack     13.5 ps  total negative slack        0.0 ps
   fast  min  worst slack    -10.9 ps  total negative slack     -342.0 ps
   slow max core_clk worst slack -22.008728 ps at u_bp.g_message[0].u_message.u_macro/ren_in
   slow max link_clk worst slack 516.465515 ps at u_link.u_egress_fifo.read_pointer[4]$_SDFF_PN0_/D
   cells 81452: logic 75802, buffers 5403, ties 247, scan flops 12988, taps and fill 5047
   SLVT share 11.4 % of 81452 cells

The score-to-address path of run 5 is gone. The worst paths are now the BP stall decision (the
pending compare of the store to the read enable of the message memories and the step counters),
at -10 to -22 ps, within the 59 ps (5% of the period) that placement may leave. Global placement
estimated 0.41% of routing tiles overflowed. Hold at the fast corner is -10.9 ps before the clock
tree, which hold repair after the tree is to take up.
