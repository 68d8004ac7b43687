Bench and mutants
=================

We ran the top-level bench and the mutant check with the sign-off command, first on commit 845234d's sources and
again after the pipelining of the units (commit 60e631d)::

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants -j 6

All twelve bench runs pass (93 to 104 s for the build and the runs). The runs print:

.. list-table::
   :header-rows: 1

   * - Figure
     - 845234d
     - 60e631d
   * - ``bench_bytes_per_kcycle`` (limit 3,990)
     - 4,291
     - 4,204
   * - ``bench_long_short_bytes_per_kcycle``
     - 3,938
     - 3,938
   * - ``bench_short_bytes_per_kcycle``
     - 3,803
     - 3,803
   * - mutants caught, all modules (bar 26 of 30)
     - 28
     - 27
   * - mutants caught, control logic (bar 14 of 20)
     - 17
     - 17

Each mutant check took 224 s on 6 threads. Draws that the tool sets aside by its own rule (idle RAM pins, unused reads,
scan mode) are redrawn.

History
-------

The first bench found that ``RX_PACKETS`` counted a packet when its first beat left the input stage, not when the port
took it, so a stalled stage hid packets from a counter read (213 taken, 211 counted). The input stage now counts the
port handshake.

The first mutant run (before the capacity and queue runs) left five survivors. We wrote tests from the specification for
each. The capacity run, which holds ``out_ready`` low and counts the beats taken, catches the mutant that made the
in-flight count count beats. It also showed that the block takes up to seven beats beyond 127 packets or 382 beats,
not two, because the splice frees a packet when its last beat enters its output queue. The specification was amended
to that.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports sees it
   * - clock of one key staging word's gate inverted
     - the word takes the same data half a cycle early; the core reads the staging words only at a commit, when no
       write can happen, and at 7.09 and 20 ns no ctrl edge falls in the window where it would show
   * - bit 27 of the ``TX_PACKETS`` increment stuck at 0
     - needs 2^27 packets; the unit bench of the crossing forces the counters near their top, the top-level bench cannot
   * - lost reset of the key store's ``read_q``
     - the register reloads from the read grant, which is 0 from the second reset edge, and the minimum reset is 4 cycles
   * - descriptor queue's full test reading the wrong entry
     - the mutant never overwrites a full queue, it only refuses early in some pointer states, which changes timing
       (5,500 against 5,378 cycles for one phase of the queue run) and nothing the specification bounds
   * - no copy rewind after a length error (845234d and 60e631d)
     - the copy ring's space is counted from the live holders, so blocks that are not rewound are free anyway; the rewind
       changed no output, and it was removed for timing in a later commit
   * - a constant bit of ``copy_wr_ptr + 1`` in the copy buffer's full test inverted (60e631d)
     - the full test compares the pointer plus 1, 2 or 3 with the oldest holder; the case needs the ring within three
       blocks of full, and the workload never fills the 512-block ring (not yet shown by a test)
   * - lost reset of the packet buffer's ``rec_pending_q`` (60e631d)
     - like the key store's ``read_q``, it reloads within the minimum reset of 4 cycles
