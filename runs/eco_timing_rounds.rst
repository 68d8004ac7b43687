Timing ECO in rounds, with buffering and antenna repair
=======================================================

The fifth layout keeps the fourth pass's routed block (flow of 99ac9a3, ``base`` variant) and changes only what runs
on it: the timing ECO stage now buffers long nets and runs in two rounds, each an OpenROAD session of its own that
reads the previous round's extraction, and antenna repair follows as a step of its own. The scripts are those of
2768971 (``make eco-timing``, ``make eco-antenna``, ``make eco-timing-final``). The run used 8 threads and is kept in
the build folder as the flow variant ``eco_timing5``. It is the released ``eco_timing`` layout.

Why buffering, and why rounds
-----------------------------

On the fourth pass's released block the worst setup path ends in mask and align's parser. Two single weak gates carry
most of its delay::

     8    0.161    1.020    0.984    6.368 ^ u_mask_align/fanout14784/X (sg13g2_buf_1)
     1    0.152    2.081    1.694    9.796 v u_mask_align/_27284_/Y (sg13g2_nand3b_1)
                                    -0.971   slack (VIOLATED)

``nand3b_1`` has no larger size in the kit, so sizing cannot mend it, and 405 slew and 312 capacitance misses on long
nets were left as well. The stage had so far sized cells and swapped pins only, because nets that a repair creates have
no parasitics in a session that reads extracted ones (EST-0027). They read light until they are routed and extracted,
so we let ``repair_design`` buffer and give the next round the extraction of the new routing.

Figures
-------

Slow and fast are sign-off's corners, read by the stage with the final extraction's capacitance scaled 1.12 at slow
and 0.88 at fast, which matched sign-off exactly on the fourth pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (WNS / TNS)
     - Hold at slow
     - Hold at fast
     - Changes
     - Time (8 threads)
   * - fourth pass's routed block
     - -2.104 / -505.7 ns
     - -0.740 ns
     - -0.715 ns
     -
     -
   * - fourth pass's release (one round, sizing only)
     - -0.971 / -45.0 ns
     - +0.107 ns
     - -0.018 ns
     - 988 delay cells, 231 resized
     - 21 min (12 threads)
   * - round 1, routed and extracted
     - -2.114 / -128.0 ns
     - -0.225 ns
     - -0.152 ns
     - 186 buffers, 1,027 delay cells, 275 resized; 3,084 nets routed again
     - 33 min
   * - round 2, routed and extracted
     - -0.493 / -3.8 ns
     - +0.140 ns
     - +0.089 ns
     - 40 buffers, 37 delay cells, 144 resized; 519 nets routed again
     - 16 min
   * - antenna repair, three rounds
     - -0.572 / -3.7 ns (sign-off)
     - +0.151 ns (sign-off)
     - -0.046 ns (sign-off)
     - 1,937 diodes; antenna nets 724, 108, 32, 7
     - 40 min

Round 1 made the worst path worse. Its incremental global route took 430 s and ended with congestion, against under
2 s in every other round, and legalization moved one new cell 151 um. The worst path after it starts at
``u_splice/release_tag[6]``, whose net grew from 164 fF in the base to 596 fF once a delay cell joined its loads and
the net was routed again. Its driver stands north of the SRAM wall of copy bank 1 and packet bank 0 in the east band
and its loads south of it, so the new route went round the wall. Round 2 read that extraction, buffered and sized the
nets that had grown, and ended 0.48 ns better than the fourth pass's release, with hold met at both corners.

The antenna step ran in a session of its own on round 2's block, with the fill taken out and put back. Each round of
diodes and a detailed route took 11 to 15 minutes on 8 threads, against the 45 minutes that a round inside the ECO
session had not finished on 12 threads.

Sign-off
--------

``signoff run signoff/ah_transform.toml -D layout=eco_timing5 -j 8 --record`` on the result, in both modes at every
corner, took 85 minutes (DRC last, at 5,114 s) and ended in SIGNOFF OPEN with 25 checks passed, the same four open
as on the fourth pass::

    OPEN  antenna      fail nets: 7 nets break an antenna rule: ... net17881 on Metal4 at
                       gen_engine[2].u_engine/k1_q[0]$_DFF_P_/D (ratio 719.03, at most 200.00) and 4 more
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 40 pins over; worst wire14550/A 3.037 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 144 pins over; worst u_dispatch/wire24380/X 400.8 fF
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.57181 ns, u_mask_align/u_parser.read_offset[5]$_SDFF_PP0_/Q
                       to u_mask_align/u_parser.read_q[7]$_DFFE_PP_/D; 38 of 21527 endpoints miss, by 3.735 ns in all
                       fail hold/func/fast_1p32V_m40C: -0.045782 ns, out_ready to u_splice/queue_read[0]$_SDFFE_PN1P_/D
    OPEN  clocks       fail port_skew/func/slow_1p08V_125C/core_clk: 0.92108 ns (at most 0.5), u_splice/out_status[3]
                       fail slew/func/typ_1p20V_25C: 481.79 ps (at most 150), u_packet_buffer.raw_pending_data_q[99]

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Fourth pass's release
     - This layout
   * - setup at slow
     - -0.971 ns, 137 endpoints
     - -0.572 ns, 38 endpoints
   * - setup at typical and fast
     - +1.353 and +2.148 ns
     - +1.528 and +2.234 ns
   * - hold at slow, typical and fast
     - +0.107, +0.104, -0.018 ns
     - +0.151, +0.133, -0.046 ns (1 endpoint)
   * - slew misses at slow
     - 405
     - 40
   * - capacitance misses at slow, typical and fast
     - 312, 193, 76
     - 144, 54, 9
   * - antenna nets
     - 754
     - 7
   * - port skew on core_clk at slow
     - 0.833 ns
     - 0.921 ns
   * - clock pins over 150 ps at typical
     - 5 (worst 467 ps)
     - 5 (worst 482 ps)
   * - placed cells, cell area
     - 87,352, 1,500,398 um2
     - 89,591, 1,514,340 um2
   * - power, IR drop
     - 138.3 mW, 0.16%
     - 138.5 mW, 0.15%

The stage read the fast hold as met (+0.089 ns). Sign-off's miss is on an input port, ``out_ready``, whose
constraints take their reference register from the clock arrivals at the time they are read. The stage read them
before the extraction. A session on the released block that reads the same constraints before and after the
extraction gives +0.09 and -0.05 ns on this path, in both the flow's and the functional constraints, so the stage now
reads them again after the extraction where ``ECO_SDC_AFTER_PARASITICS`` is set (412cb30). It is off for the
released layout, which was made without it.
The port skew grew by 0.09 ns.
The stage does not touch the tree, but the detailed routes of two rounds and of the diodes moved some clock wires,
and the latest port register's clock arrives 0.13 ns later than on the fourth pass. ``make check-clocks`` at
sign-off's scale reads the ``core_clk`` flop spread at 1.829 ns at slow, against 1.705 ns on the fourth pass's
release read the same way.

Own checks and views
--------------------

``make own-checks`` on the released layout passes every check but ``check-clocks``. The clock check and
``make report-sram`` now read the extraction at sign-off's capacitance scale (Makefile, 2768971):

.. list-table::
   :header-rows: 1

   * - Figure (slow / fast)
     - Budget
     - This layout
     - Fourth pass's release, read the same way
   * - ``core_clk`` flop spread
     - 0.71 / 0.40 ns
     - 1.829 / 1.166 ns
     - 1.705 ns at slow
   * - ``ctrl_clk`` flop spread
     - 0.50 / 0.30 ns
     - 0.865 / 0.339 ns
     - 0.873 ns at slow
   * - SRAM clock spread
     - 0.20 / 0.12 ns
     - 0.248 / 0.104 ns
     - 0.265 ns at slow
   * - SRAM lead on the flops
     - 0.80 to 1.00 / 0.35 to 0.65 ns
     - 0.934 / 0.524 ns
     - 0.944 ns at slow

Every SRAM input meets setup and hold (A_ADDR setup +0.099 ns and A_DIN hold +0.151 ns at slow, A_DIN hold +0.104 ns
at fast). Utilization is 57.38% on the same core. ``make views`` and ``make check-views`` pass, and the views' own
timing sessions read the sign-off figures above (``runs/views_eco_timing.rst``).

Clock nets that cross an SRAM wall
----------------------------------

The fourth pass's records put the port skew and the clock spread down to clock nets that global route detours. The
extraction of the released block shows why. Of the 1,624 ``core_clk`` tree nets, 11 carry more than twice the
capacitance that their pins' spread would need, and each of them has its driver on one side of a wall and loads on
the other, inside a side band:

.. list-table::
   :header-rows: 1

   * - Net
     - Extracted capacitance
     - Pins' half-perimeter
     - Driver and loads
   * - ``clknet_4_14_0_core_clk``
     - 344 fF
     - 357 um
     - driver at y 1,336, load at y 985, both at x 2,550
   * - ``clknet_8_87_0_core_clk``
     - 344 fF
     - 366 um
     - x 83 to 104, loads at y 920 to 966 and 1,265
   * - ``clknet_8_224_0_core_clk``
     - 367 fF
     - 403 um
     - x 2,313 to 2,384, loads at y 947 to 985 and 1,260 to 1,280
   * - ``clknet_2_3_0_core_clk``
     - 268 fF
     - 335 um
     - driver at y 985, load at y 1,283, x 2,106 to 2,143

Copy bank 1 (y 1,005 to 1,124) and packet bank 0 (y 1,124 to 1,243) stand back to back on both sides, and so do
K2 with copy bank 0 and packet bank 1 with K3. The macros block Metal1 to Metal4 and Metal5 runs east to west, so no
layer crosses a wall north to south, and a net whose pins straddle one goes round its spine end. The tree builder
clusters sinks by distance and never sees the walls, so these detours are in the tree's topology, not in the router.
Routing the clock nets first would not shorten them. The plan's own tree, a trunk up the spine with branches along
the bands, avoids them by construction. A trial of such a tree is recorded in ``runs/clock_bands_trial.rst``.

What was not run
----------------

- A third round of the stage. Round 2 changed 77 cells and 519 nets, so a third round would have been small, but it
  would have needed the antenna step again and did not fit before the sign-off run.
- The seven antenna nets left after the third antenna round were not repaired further.
