===========================================
Run 5: second placement, fixes confirmed
===========================================

The same RTL with the fixes of run 4 (commit eea9f23) placed cleanly. The placed report passed,
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, sdc, constrained,
exceptions and taps passed, and the target check passed all 12 targets::

   slow  max  worst slack    -82.9 ps  total negative slack    -2174.3 ps
   slow  min  worst slack     14.1 ps  total negative slack        0.0 ps
   fast  min  worst slack    -10.4 ps  total negative slack     -370.3 ps
   slow max core_clk worst slack -82.860275 ps at u_ssf.u_check_gens.u_macro/addr_in[5]
   PASS no unconstrained endpoint
   TARGETS PASS (12 checks)

The worst path starts at the score table's read data (240 ps after the clock with the macro
derate) and goes through 15 levels of the flip sequencer to the check-to-generator table's
address, which needs 50 ps of setup. The other paths of -20 to -34 ps were the flip sequencer's
pending and residual registers and the BP stall decision. The flip sequencer was rewritten for
size next (run 6), and its new decoder reads the lists in two halves from registered state.

The core is 210.2 x 210.6 um at 45.9%, not the 178.2 um of the plan, because the synthesized cell
area was 13,200 um2 against the planned 6,500.
