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
     - the mutant differs from the design only with a live holder 511 blocks behind the write pointer, or level with it
       in a cycle without a write. Both need the ring within three blocks of full, but the ring never holds more blocks
       than the raw ring holds beats, which is at most 446, and it was measured at 411 at most (see Copy ring occupancy)
   * - lost reset of the packet buffer's ``rec_pending_q`` (60e631d)
     - like the key store's ``read_q``, it reloads within the minimum reset of 4 cycles
   * - ``!pad[0]`` stuck at 1 in the parser's ``pair_two`` (49d4836)
     - the step select reads ``pair_two`` only where ``pad[0]`` is low, and takes the pad terms where it is high, so
       the term is redundant and the mutant changes no signal that leaves the select; sign-off's proof left it
       undecided on 49d4836 and proved it equivalent on bb21f07 (run rtl_bb21f07)

Faults outside the draw
-----------------------

A fault that the mutant check did not draw is made by hand in a scratch copy of the sources, and the bench is built
from it as ``make eco-bench`` builds it (Verilator, the kit's SRAM model).

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that catches it
     - Bench output on the faulty copy
   * - ``version6_q`` inverted in the parser's ``base_ready`` test (``rtl/ah_parser.sv``)
     - ``ingress``, seed 12: streams of versions 5, 0, 15, 7, 1, 9 and 14 that end at IP bytes 1 to 7
     - ``packet 140 (version 5 ending at IP byte 1): beat 0: status 5, expected 4``

With that fault, a stream of a version other than 4 or 6 that ends inside its first eight bytes waits for eight bytes
and ends in status 5, where the interface specification gives status 4. An IPv6 stream cut inside its first eight
bytes starts its walk instead of ending at once, but its IP length, at least 40 bytes, is then known and longer than
the stream, so it ends in status 5 either way. The IPv6 cases cut at IP bytes 5 and 7, sent ahead of packet 140, pass
on the faulty copy. On the sources the ``ingress`` run passes with 566 packets checked.

With those cases, run rtl_bb21f07 of the sign-off command (lock, design, bench, mutants and coverage, -j 8) passes all
five checks on bb21f07. The bench prints 4,219, 4,396 and 3,797 bytes per thousand cycles, and the mutant check caught
27 of 30 over all modules and 16 of 20 in control logic (528 s).

Copy ring occupancy
-------------------

The surviving mutant in the copy buffer's full test turns ``copy_wr_ptr + 9'd1`` into ``copy_wr_ptr + 9'd0``. In a
cycle without a write, the design drops ``copy_wr_ready`` when a live holder is 510 or 511 blocks behind the write
pointer, and the mutant when it is 510 blocks behind or level with it. With a write the two tests are the same.

Neither state can be reached from the ports:

* A holder is live only for a packet that has not been released (an engine with blocks left to fetch, a queued
  descriptor, or the packet that mask and align is writing or whose descriptor waits). The splice reads a packet's raw
  beats only after its done bit, so the raw beats of that packet and of every later one are still in the raw ring.
* Copy blocks are written in arrival order, and each one holds IP bytes of a beat that the raw ring has already taken.
  The ring distance from the oldest live holder to the write pointer is therefore at most the raw ring's level, and
  ``raw_full`` stops the input at 446 beats.
* A live holder level with the write pointer is mask and align in the cycle after it drains a packet's first block.
  That block is written in the same cycle unless ``copy_wr_ready`` is low, which needs another holder 509 blocks behind.

The ring therefore stays at least 63 blocks short of 509, the level at which the full test first acts.

The bench now counts, in every run, the copy blocks that the packets taken and not yet begun at the output can fill
(the IP bytes of their beats taken, in blocks), prints the peak and fails when the count reaches 509. The count rests
only on the ports, so it is an upper bound on the ring. With the limit lowered to 400 in a scratch copy, the capacity
run failed with ``ERROR the waiting packets can fill 400 copy blocks, near full at 400``.

To measure the ring itself we bound a scratch probe into the copy buffer and the packet buffer, which the sign-off bench
may not do, and ran the twelve runs on the sources and on a copy with the mutation made by hand. A scratch test of
1,500-byte packets at offset 0 without gaps, with ``out_ready`` held low and then high, at 30% and at 5%, was added to
push the ring as far as it goes. Neither the probe nor that test is committed. The peaks were:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench count at the ports
     - Copy ring (probe)
     - Raw ring (probe)
   * - ``capacity``
     - 450
     - 392
     - 446
   * - ``queue``
     - 445
     - 400
     - 446
   * - ``ingress``
     - 434
     - 318
     - 446
   * - ``reset_ctrl``
     - 432
     - 373
     - 446
   * - ``egress``
     - 427
     - 347
     - 446
   * - ``workload``
     - 422
     - 345
     - 446
   * - ``reset_both``
     - 401
     - 283
     - 430
   * - ``long_short``
     - 372
     - 252
     - 446
   * - ``reset_core``
     - 363
     - 277
     - 391
   * - ``registers``
     - 198
     - 117
     - 216
   * - ``short``
     - 114
     - 84
     - 134
   * - scratch 1,500-byte test, seeds 1 and 2
     - 453
     - 411
     - 446

In every cycle of every run on the sources the ring held no more than the raw ring and no more than the bench's
count, and no live holder was level with the write pointer without a write. The probe also evaluated the mutant's full
test beside the design's, and the two never differed. On the mutated copy every run passed, with the same figures and
cycle counts as on the sources, so the mutant stays a survivor.

With the count in the bench we ran the sign-off command again::

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants -j 2

All twelve bench runs pass (190 s), with the figures unchanged at 4,231, 4,380 and 3,803. The mutant check caught 27 of
30 over all modules and 18 of 20 in control logic (661 s on 2 threads), and it reports this mutant as survivor 5:

.. code-block:: text

    note: survivor 5 (all): rtl/ah_copy_buffer.sv:72: bit 0 of a constant inverted in 'copy_wr_ptr + 9'd1', in the logic of u_copy_buffer.holder_full

The lock check had nothing to compare in this checkout.

Not checked: the argument is not proved formally, since it spans the aligner, the dispatch, the engines and the splice.
It does not carry over to the ECO revision as it stands, because ECO 1 appends four ESN bytes to the copy, so that a
packet's copy can be one block longer than its beats, and the ECO revision was not measured.
