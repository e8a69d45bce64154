==============================================================
Run 3: bench finds stale messages after a core reset
==============================================================

Runs added to the testbench for mutants and coverage load the tables, decode rounds, reset the
core alone, write back only PRIOR, NORM and TABLES_VALID, and send the easiest round of the
sustained workload. The specification says that the tables need no reload after a core reset.
The run ``+test=reset_packets`` failed::

   expected status 8008000100000010  (1 iteration, BP_ZERO, no correction)
   received status 8008000a18120023  (10 iterations, 24 flips, residual 18, FLIP_LIMIT)

The same round sent a second time decoded correctly. Each message word carries the epoch bit of
its round, and a word of the other epoch reads as zero. A core reset returned the epoch to 0 while
the message memories kept their words, so the first round after the reset (epoch 1) read messages
of an epoch-1 round from before the reset as its own. Earlier runs reloaded every table after a
core reset, which also rewrites the message words, and so never showed it.

The BP stage now starts in its scrub state after a reset and clears the message bits of all 48
words of every lane before it reports idle (48 core cycles). Configuration accesses and rounds
wait for it. The specification's section on belief propagation states this.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 10 of 11
     - 11 of 11
   * - ``FIGURE round_cycles``
     - 1207
     - 1209
