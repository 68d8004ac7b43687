Long and short packets: raw ring full
=====================================

The ``long_short`` bench run sends a 1,500-byte AH packet followed by twenty 64-byte ones, repeated, with
``out_ready`` always high. At 1064dcb it reached 3,938 IP bytes per 1,000 cycles against the 3,990 of the sustained
workload, although three busy engines would carry about 4,360 on this mix (174 blocks of 11 cycles for every 2,780
bytes). We ran it on the RTL with Verilator
(``+test=long_short +seed=18 +period_ns=7.09``, as the bench check runs it) and traced every core cycle of the
12,000-cycle window that the run measures: ``in_ready``, the raw ring level and ``raw_full``, the in-flight count,
the descriptor queue, each engine's tag, blocks left and round activity, the done bits and the splice's release tag.
The probe was bound into the bench for this trace only and is not kept.

Cause
-----

The raw ring fills while the oldest 1,500-byte packet still waits for its ICV. That packet holds its engine for
1,034 cycles. Meanwhile a second engine takes the next 1,500-byte packet, and the third runs out of short packets
because the input has stopped. A few lines of the trace (cycle, ring level, descriptor queue, engines ready for a job,
each engine's tag and blocks left):

.. code-block:: text

   2700 raw=376 rawfull=0 dq=1111 jr=000 ft=42,64,63 fl=44,0,89
   2750 raw=382 rawfull=1 dq=1111 jr=010 ft=42,65,63 fl=39,0,85
   2900 raw=382 rawfull=1 dq=0000 jr=000 ft=42,69,63 fl=26,2,71
   2950 raw=382 rawfull=1 dq=0000 jr=010 ft=42,69,63 fl=21,0,66
   3150 raw=382 rawfull=1 dq=0000 jr=010 ft=42,69,63 fl=3,0,48
   3224 raw=376 rawfull=0 dq=0000 jr=010 ft=70,69,63 fl=3,0,42

Tag 42 is a 1,500-byte packet on engine 0 and tag 63 the next one on engine 2. From cycle 2750 the ring holds 382
beats: tag 42, its twenty short packets, tag 63, the short packets up to tag 69 and the first beats of tag 70. Engine 1
finishes tag 69 at about cycle 2925 and then waits about 300 cycles, until tag 42 completes, is read out and frees the
ring. Over the window the ring was full in 5,249 of 12,000 cycles, and the engines lost 2,630 of 36,000 cycles
(7.3%), 2,156 of them while the ring was full and the rest while the input refilled the queue after it. Neither the
copy ring, the descriptor queue nor the in-flight count of 127 was the limit. The packets in flight peaked at 38 and
the done records at 30.

The ring was sized for one 1,500-byte packet and the short packets that two engines finish behind it. With a long
packet in every 21, the next long packet and its short packets must also fit, which needs more than 382 beats.

Fix
---

The packet buffer keeps its four macros and 512 addresses but splits them differently. The raw ring grows from 384 to
448 beats and the record slots shrink from 128 to 64, at addresses 448 and up, indexed by the low six tag bits. The
input stage lets at most 64 packets be in flight instead of 127, so two live tags never share a slot. The engines,
the dispatch, the splice and the tags are unchanged. The specification's capacity with the output held changes from
127 packets or 382 beats to 64 packets or 446 beats, and the ``capacity`` run and the buffer unit bench follow it.

With the change the ring is full for 288 cycles of the window, no engine waits for work (3 idle cycles in 36,000), and
the packets in flight peak at 43. In the workload they peak at 24. The figure of 4,380 lies a little above the mean
of 4,360 because the window does not hold a whole number of groups.

Results
-------

All twelve bench runs pass before and after, on Verilator with the kit's SRAM and cell models. After the change,
``signoff run signoff/ah_transform.toml --only bench`` also passes its 16 items with the same three throughput figures.
``runs/signoff.csv`` still holds 3,938 for ``long_short``, so the sign-off ``record`` check will differ by more than 2%
until the next recorded run.

.. list-table::
   :header-rows: 1

   * - Run
     - 1064dcb
     - With the new split
   * - ``long_short``, bytes per 1,000 cycles
     - 3,938
     - 4,380
   * - ``workload``, bytes per 1,000 cycles
     - 4,204
     - 4,231
   * - ``short``, bytes per 1,000 cycles
     - 3,803
     - 3,803
   * - ``queue``, drain after the held output, cycles
     - 558
     - 540
   * - ``queue``, drain of long packets between length errors, cycles
     - 16,206
     - 15,371
   * - ``capacity``, one-beat packets taken with the output held
     - 134 (limit 127 to 134)
     - 71 (limit 64 to 71)
   * - ``capacity``, long packets, beats taken with the output held
     - 389 (limit 382 to 389)
     - 453 (limit 446 to 453)

The unit benches of the back end (``make -C tests/back all``: lint, both benches and synthesis), the front end, the
engine and the register port pass. The new buffer bench fails on the old packet buffer (``raw_full 1 at level
382``). Both ECO patches apply to the changed sources without fuzz, but their bench runs, synthesis and cell counts
were not repeated. The flow was not rerun, so the routed database, the sign-off figures and the mutant and coverage
figures in ``runs/`` belong to the RTL before this change.

A 1,500-byte packet followed by more than about 60 three-block packets would now meet the 64-packet limit before the
ring fills. Such a stream runs below line rate with three engines in any case, and we did not run it.
