Walk step out of the window read's loop
=======================================

On 49d4836 the parser read five bytes of the window and checked them in the same cycle, and the next offset went
straight back to the read's selects. After the flow's setup repair at global placement that loop read -1.515 ns at
slow (run layout_49d4836, ``runs/rate_second.rst``): 1.5 ns of buffers that spread the slot select over the window,
1.5 ns in the read and 4.5 ns in the step. The read crosses the whole window, so placement adds most of its delay,
and no change inside the step could win back that much.

Fix
---

The parser now keeps a read buffer of 13 bytes. In every cycle the window is read at the word of the present offset
(one-hot slot and word selects, registered from the next offset), and the 13 bytes from that word on are registered.
The next step takes its five bytes from the buffer through a one-hot byte select that is worked out with the next
offset and registered, so the loop holds a nine-way AND-OR in place of the window read, and the window read runs from
registers to registers. The step logic itself is that of 49d4836, with these changes:

- A step whose offset has moved two words past the buffer waits a cycle unless it starts a word, as every IPv6
  header does, and one that has moved further always waits. The buffer is read at the first option or header while
  the base header is checked, and at the next header in the cycle after an options header is filled by its first
  option.
- A step judges whether its bytes have arrived by the blocks that were in the window when its buffer was read, and
  so does its test for a stream that ended short of them. FINISH still judges by the blocks that are there now.
- The next offset is taken from the step whatever the step's action, so the action stays out of the loop. An end of
  list gives the header's end as its offset. The offset differs from what 49d4836 kept only where the walk stops.
- The byte select comes twice, one copy for bytes 0 and 1 and one for bytes 2 to 4, to halve its load. At 846985a
  the copies were one packed array indexed by the byte, which Icarus could not build, so CI's four-state reset check
  failed (run ci_0f4e409, 8 of 9 steps passed). At fe91254 they are registers of their own and each byte picks its
  copy in an if. The check passes again, and the block synthesizes to the same unit areas.

Trials
------

Each trial is ``make place-timing`` (repair at global placement, then detailed placement and the repair of
``flow/scripts/placed_timing.tcl`` at slow). Starting utilization is the floorplan's, in the frozen outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Parser change
     - WNS (ns)
     - TNS (ns)
     - Worst parser path (ns)
     - Start
   * - layout_49d4836
     - none (49d4836)
     - -1.515
     - -63.76
     - -1.515, read address to ``range_end_q``
     - 48.36%
   * - walk1
     - step checked again a cycle later from registered bytes, one-hot window read
     - -1.758
     - -53.93
     - -1.758, slot select to slot select
     - 48.77%
   * - w12
     - read buffer of three words, select worked out from the offset in the same cycle
     - -0.669
     - -16.63
     - -0.669, offset to word select
     - 48.32%
   * - w16
     - four words, select registered, next offset from the step
     - -0.278
     - -2.78
     - -0.278, offset to ``range_start_q``
     - 48.50%
   * - w13
     - 13 bytes
     - -0.260
     - -3.00
     - -0.236, byte select to ``state_q`` (three buf_1 in its fanout tree)
     - 48.39%
   * - w13d
     - 13 bytes, select twice, range start and end loaded on every step
     - -0.474 (an engine)
     - -6.14
     - -0.023, offset to byte select
     - 48.57%
   * - place_846985a
     - 13 bytes, select twice
     - -0.156 (an engine)
     - -1.89
     - -0.010, ``state_q`` to ``range_start_q``
     - 48.40%
   * - layout_fe91254
     - as 846985a, select copies as two registers (present RTL)
     - -0.237 (an engine)
     - -2.63
     - -0.030, byte select to byte select
     - 48.40%

walk1 kept the one-cycle read and moved the range and the room test into a check a cycle behind the walk. Its walk
alone took 4.6 ns after the read, so it was dropped. w12 missed the rate (2 of the unit bench's 200 generated
layouts over the limit, worst 1.050), since a chain to a header two words on waited a cycle. w13d's range change
and the select copies left nothing in the parser, but the block started at 48.57%, over the floorplan check's 48.5.

Starting utilization
--------------------

The synthesized area of the three engines, whose RTL did not change, moves from one synthesis to the next by up to
10,000 um2 each, more than the parser's own change. The floorplan's cell area follows them:

.. list-table:: Synthesized unit areas (um2, ``synth_stat.txt``)
   :header-rows: 1

   * - Run
     - Engine 0
     - Engines 1 and 2, each
     - Mask and align
     - Start
   * - 875e20c (49d4836's parser)
     - 135,299
     - 123,103
     - 262,762
     - 48.36%
   * - w13
     - 127,525
     - 125,358
     - 263,293
     - 48.39%
   * - w13d
     - 130,315
     - 127,991
     - 262,840
     - 48.57%
   * - 846985a and fe91254
     - 127,525
     - 125,358
     - 263,075
     - 48.40%

A variant with binary read selects made mask and align 2,400 um2 smaller and started at 48.56%, since its engines
came out larger. So the starting utilization of any later RTL change may move by about 0.2 points whatever the
change's own area, and the present RTL is 0.10 points under the check's limit.

Rate
----

``make -C tests/front sim`` passes (128,833 checks). Every named layout is within its limit, the worst 26 cycles
against 29.67 (IPv4 options and five headers at 124 bytes; 25 on 49d4836), and 0 of the 200 generated layouts is over
it (worst 0.930, 0.900 on 49d4836).

``signoff run signoff/ah_transform.toml --only lock,design,bench,mutants,coverage -j 6`` gives SIGNOFF PARTIAL with
all five checks passed on 846985a (run rtl_846985a) and on fe91254 (run rtl_fe91254), and bench figures of 4,199, 4,396 and 3,803 bytes per 1,000 cycles. The
``short`` run's rate streams pass 32 of 32, the closest twelve 2-byte IPv4 options at 68 bytes (3.709 against 3.643
bytes per cycle). The mutant survivors are 6, 13 and 16 over all modules and 91, 95 and 111 in control logic, none in
the parser. With four engines, in a scratch copy of the bench whose ``dut`` takes ``NUM_ENGINES`` = 4 (run
rate_four_846985a, ``+test=rate +seed=25``), the 32 streams pass, the closest IPv4 options and five headers at 124
bytes (4.769 against 4.180). ``make eco-bench ECO=both ECO_BENCH_JOBS=4 ECO_RUNS='+test=rate +seed=25 +esn=1;
+test=exception +seed=23;+test=esn +seed=22;+test=rate +seed=25;+test=ingress +seed=12'`` (run rate_esn_846985a)
passes all five runs. With ``in_esn`` set the 32 streams pass, the closest 40 bytes of NOP options at 256 bytes (4.110
against 4.085) and the 44-byte stream at 4.000 against 3.882, and the ``esn`` run prints 3,282 bytes per 1,000 cycles.

The runs on 846985a, its unit bench and its placement trial were made on the working tree that became 846985a
before one comment in the parser was reworded. The four-engine and ESN runs were made on 846985a only, and fe91254
changes no function. ``make layout NUM_CORES=8`` on fe91254 (run layout_fe91254) gives the last row of the trial
table at its placement stage.

Sign-off's mutant proof marked mutant 24 (slot 3 of the window read's select stuck at 1) as equivalent. The same
fault made by hand in a scratch copy fails the front-end unit bench (18,055 of 88,411 checks), so that mutant is not
equivalent in the unit bench's traffic. It was not tried in the top bench.

ECO 1's patch
-------------

``make eco-synth ECO=1``, then ``make eco-count ECO=1`` with the layout run's ``1_2_yosys.v`` as the base, counts 510
cells added or changed (360 added, 150 changed, 28 removed), against 545 on 49d4836 and the 400 allowed. That is the
patch's netlist count. The ECO stage on a routed base reuses the cells that the change frees and has not been made on
this RTL.

Layout of fe91254
-----------------

``make layout NUM_CORES=8`` at fe91254 (run layout_fe91254) ran synthesis to the flow's GDS in about an hour. Global
route left no GCell over capacity, and detailed route ended with no violations after 22 minutes. The flow's final
report of that block (``base``, ``6_finish.rpt``, slow corner) reads:

.. code-block:: text

   tns max -46.78
   wns max -1.60
   core_clk period_min = 8.69 fmax = 115.05

The worst setup path runs from ``u_packet_buffer.raw_pending_q`` to the SRAM ``u_packet_buffer.u_ram_b0_hi`` and the
worst hold path (-0.10 ns) from ``u_reg_cdc.key_commit_keys[86]`` to ``u_key_store.u_ram_k3_hi``; neither is in the
parser. The router's check found 780 nets over the antenna rule. These are the misses that the closing sessions
(``eco_timing`` to ``eco_cap``) repair on this flow; on aba9e1f the first timing round started at -1.424 ns. The
closing sessions then ran to their end in 2 h 16 min. Each session's last figures, on its own extraction scaled as
sign-off scales it:

.. list-table::
   :header-rows: 1

   * - Session
     - Slow setup (ns)
     - TNS (ns)
   * - eco_timing (two rounds), then antennas (7 nets left)
     - -0.928
     - -2.814
   * - eco_last (antennas: 0 left)
     - -0.225
     - -0.773
   * - eco_sized
     - -0.199
     - -0.522
   * - eco_skew
     - -0.136
     - -0.285
   * - eco_cap
     - -0.057
     - -0.099

Hold on eco_cap reads +0.135 ns at slow and +0.101 ns at fast. Sign-off, the project's own checks and the views were
not run on eco_cap, and neither ECO was made on it. ``runs/6_final_fe91254.png`` is the routed
base block, drawn by ``flow/scripts/dump_placement.tcl`` and ``flow/scripts/layout_picture.py`` as ``make picture``
does, written under another name so as to keep the released picture.

Not run
-------

No sign-off, own checks or views of the eco_cap block of this RTL, neither ECO on it, and no sign-off of the
revision. The paths from
the input stage into the parser's base header registers (``fragment_q``, ``short_for_ah_q``, ``length_error_q``) read
-0.12 to -0.36 ns in these trials and -0.15 to -0.63 ns in earlier ones, with an o21ai_1 on a 0.12 pF net in the
worst; they are the same on 49d4836 and were not changed here.
