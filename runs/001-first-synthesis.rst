=====================================
Run 1: first synthesis and cell count
=====================================

The full RTL at L = 4 (commit 6c866ab) was synthesized flat by the flow's Yosys script at the
slow corner, with the adder map off and LVT, RVT and SLVT cells allowed. A second, hierarchical
synthesis of the same RTL gave the count of every unit.

The flat netlist has 96,673 cells: 87,832 logic cells, 8,829 buffers, 2 ties and 10 macros. The
planned size is 50,000 cells without buffers and ties, so the block is 76% over it. The
hierarchical run counts the units as in the following table (cells with their buffers and clock gates,
since hierarchy keeps them inside each unit).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Flip-flops
     - Planned
   * - posterior_store with 28 posterior_bank
     - 41,072
     - 4,760
     - 12,000
   * - candidate_evaluator with 20 score_max_tree
     - 22,971
     - 985
     - 8,000
   * - flip_sequencer
     - 16,278
     - 1,246
     - 6,000
   * - score_argmax
     - 7,536
     - 1,539
     - 5,500
   * - link_unit (FIFOs, framers, parser, packer, configuration)
     - 8,337
     - 2,705
     - 5,000
   * - bp_syndrome
     - 5,204
     - 192
     - in bp_control
   * - check_lane x 4
     - 3,676
     - 232
     - 7,200
   * - bp_stage and bp_control
     - 2,724
     - 376
     - 1,500
   * - round_handoff
     - 1,896
     - 607
     - in flip_sequencer

Choice of L
-----------

The schedule builder (``make schedules``) finds conflict-free schedules for both Pauli types at
L = 4 only. With the bank function q mod 7L no set of L checks covers the 7L banks at L = 3, 5 or
6::

   L=3 type X banks q mod 21     21 x 20, loads 63..67: FAILED: no set of 3 checks covers the 21 banks
   L=4 type X banks diagonal     28 x 16, loads 48..48: valid, minimum sharing distance 4, 52 groups, 48 used
   L=5 type X banks q mod 35     35 x 12, loads 37..41: FAILED: no set of 5 checks covers the 35 banks
   L=6 type X banks q mod 42     42 x 10, loads 30..34: FAILED: no set of 6 checks covers the 42 banks

L = 3 would remove one lane and shrink the bank crossbars by about (21/28)^2, an estimated 10,000
cells, which still leaves about 78,000. It was not synthesized, because no bank function for it
has been found. L therefore stays at 4. The excess lies in the units' own logic, not in the lane
count, so the count is to be brought down in the posterior store, the candidate evaluator and the
flip sequencer. Until then the size stands as an open miss.

Timing of the netlist without wires
-----------------------------------

Timed at the slow corner with ideal clocks and no wires, the worst path was -468 ps, from the
packet parser's header register to the write data of the message memories. It runs through one
buffer with a fan-out of 93 (984 ps), which placement repairs. The next worst core path had 15 ps
of slack in the argmax tree.
