Sixth pass: the band tree routed
================================

The sixth pass takes the fourth pass's placement (55cd364) through the band tree (``CTS_BAND_TAPS=1``, c893ae0 in
``runs/clock_bands_trial.rst``), that trial's global route, and then the flow of 412cb30 with 6 threads: detailed
routing, fill, the final report and GDS, and the timing ECO stage with ``ECO_SDC_AFTER_PARASITICS=1`` on 8 threads.
It was run in the build folder ``build_v9`` beside the release and is not released.

Clocks on the routed block
--------------------------

``make check-clocks FINAL_VARIANT=base`` on the routed block, before the ECO stage, at sign-off's capacitance scale:

.. list-table::
   :header-rows: 1

   * - Figure (slow / fast)
     - Budget
     - Sixth pass, routed
     - Released layout
   * - ``core_clk`` flop spread
     - 0.71 / 0.40 ns
     - 0.654 / 0.258 ns
     - 1.829 / 1.166 ns
   * - ``core_clk`` mean insertion
     - 3.50 / 2.00 ns
     - 2.611 / 1.141 ns
     - 2.951 / 1.308 ns
   * - ``ctrl_clk`` flop spread
     - 0.50 / 0.30 ns
     - 0.670 / 0.262 ns
     - 0.865 / 0.339 ns
   * - SRAM clock spread
     - 0.20 / 0.12 ns
     - 0.184 / 0.078 ns
     - 0.248 / 0.104 ns
   * - SRAM lead on the flops
     - 0.80 to 1.00 / 0.35 to 0.65 ns
     - 0.876 / 0.437 ns
     - 0.934 / 0.524 ns

Every ``core_clk`` and SRAM clock budget is met on the routed block for the first time. The ``core_clk`` flops
arrive between 2.266 and 2.919 ns at slow, against 2.442 to 4.271 ns on the released layout, whose latest branches
ran round the SRAM walls. ``ctrl_clk`` keeps its old tree and still misses at slow.

Detailed route and timing before the ECO stage
----------------------------------------------

Detailed routing took 45 minutes on 6 threads and ended with no violation (36,371 after the first pass, then 12,844,
11,766, 344 and 0), with 7.49 m of wire and 594,741 vias, against 7.61 m on the fourth pass. The ECO stage's first
reading, on the final extraction at sign-off's scale:

.. list-table::
   :header-rows: 1

   * - Routed block before the ECO stage
     - Setup at slow (WNS / TNS)
     - Hold at slow
     - Hold at fast
   * - fourth pass
     - -2.104 / -505.7 ns
     - -0.740 ns
     - -0.715 ns
   * - sixth pass
     - -3.394 / -163.6 ns
     - -0.153 ns
     - -0.009 ns

Hold nearly closes with the tree alone. Setup is worse at its worst path and better in total. The worst path ends at
``u_packet_buffer.u_ram_b0_hi`` ``A_DIN[30]``, where ``_4288_`` (``a21oi_1``) drives 397 fF with a slew of 5.1 ns::

     1    0.397    5.066    3.773   11.560 ^ _4288_/Y (sg13g2_a21oi_1)
                   0.263    0.001   12.627 ^ u_packet_buffer.u_ram_b0_hi.u_macro/A_DIN[30]
                                    -3.394   slack (VIOLATED)

That net is over the capacitance limit, which the ECO stage's buffering takes first.

Timing ECO stage
----------------

The stage's two rounds, with the constraints read again after the extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (WNS / TNS)
     - Hold at slow
     - Hold at fast
     - Changes
   * - routed block
     - -3.394 / -163.6 ns
     - -0.153 ns
     - -0.009 ns
     -
   * - round 1, routed and extracted
     - -1.038 / -12.1 ns
     - +0.128 ns
     - +0.054 ns
     - 186 buffers, 418 delay cells, 225 resized; 1,867 nets routed again
   * - round 2, routed and extracted
     - -1.035 / -3.5 ns
     - +0.114 ns
     - +0.100 ns
     - 27 buffers, 17 delay cells, 112 resized; 365 nets routed again

The tree needed 435 hold delay cells in all, against 1,064 on the fifth layout. Round 2 left the worst path where it
was. It ends at ``u_packet_buffer.u_ram_b1_lo`` ``A_DIN[11]``, and one ``o21ai_1`` that has no larger size in the
kit drives 385 fF of wire to a buffer beside the SRAM pin::

     1    0.385    5.659    4.257    9.137 ^ _4124_/Y (sg13g2_o21ai_1)
     1    0.014    0.217    0.882   10.243 ^ wire14512/X (sg13g2_buf_1)
                                    -1.035   slack (VIOLATED)

The gate stands at (149, 903) in band B west and the buffer, placed by the flow's repair before routing, at
(142, 1463) in band C west, so the wire between them goes round the wall of copy bank 1 and packet bank 0 by its
spine end. The stage's repair did not split this net in either round. The cure is at placement: the write-data
logic of the west packet bank belongs in band C, beside its pins.

Antenna repair and the final block
----------------------------------

``make eco-antenna`` took the stage's block from 693 antenna nets to 116, 31 and 6 in three rounds (1,908 diodes,
39 minutes on 8 threads). The final report's own reading, unscaled, is -0.23 ns (TNS -0.40 ns). On the final block,
at sign-off's scale:

.. list-table::
   :header-rows: 1

   * - Figure (slow / fast)
     - Budget
     - Sixth pass, final
   * - ``core_clk`` flop spread
     - 0.71 / 0.40 ns
     - 0.677 / 0.266 ns
   * - ``ctrl_clk`` flop spread
     - 0.50 / 0.30 ns
     - 0.735 / 0.290 ns
   * - SRAM clock spread
     - 0.20 / 0.12 ns
     - 0.205 / 0.065 ns
   * - SRAM lead on the flops
     - 0.80 to 1.00 / 0.35 to 0.65 ns
     - 0.891 / 0.443 ns

The routes of the two ECO rounds and of the diodes moved the SRAM clock spread at slow 5 ps over its budget, and
``ctrl_clk`` keeps its old tree. ``make report-sram`` reads A_DIN setup at -0.136 ns and hold at +0.101 ns at slow,
A_ADDR setup at +0.248 ns, and every input met at fast. The path through ``_4124_`` to
``A_DIN[11]`` arrives at 6.57 ns on the final block, against 10.24 ns after round 2, and meets setup by 2.73 ns in the
functional mode; which of the later routes shortened it was not traced. The worst functional path at slow is again
mask and align's parser (``read_offset[3]`` to ``read_q[7]``), at -0.758 ns in a session of our own.

Sign-off, first checks
----------------------

``signoff run signoff/ah_transform.toml -D layout=eco_timing -j 7`` on the final block started at 08:52 from a
checkout of 326795f with ``build`` on this build folder. Its lock check reads N/A there, since that checkout has no
lock to compare with. When these notes were written, 30 minutes in, it had reported::

    PASS  design, size, structure, equiv, bench, crossings, coverage, placement, parasitics, corners, grid, power,
          lvs, exceptions, constrained, sdc
    OPEN  antenna      fail nets: 6 nets break an antenna rule: done_bits[29] on Metal3 at u_splice/_10919_/A_N
                       (ratio 391.25, at most 200.00) ...
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 50 pins over; worst wire15159/A 3.682 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 149 pins over; worst wire24193/X 407.8 fF
    OPEN  slack        29 of 30 items passed: setup/func/slow_1p08V_125C: -0.75795 ns,
                       u_mask_align/u_parser.read_offset[3]$_SDFF_PP0_/Q to u_mask_align/u_parser.read_q[7]$_DFFE_PP_/D;
                       37 of 21527 endpoints miss, by 3.918 ns in all
    OPEN  clocks       14 of 16 items passed: slew/func/typ_1p20V_25C: 189.07 ps (at most 150),
                       u_packet_buffer.rec_data_q[122]$_DFFE_PP_/CLK; 3 of 10216 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Released layout
     - Sixth pass
   * - setup at slow
     - -0.572 ns, 38 endpoints
     - -0.758 ns, 37 endpoints
   * - hold at slow, typical and fast
     - +0.151, +0.133, -0.046 ns
     - +0.102, +0.111, +0.075 ns
   * - port skew on core_clk, every corner
     - 0.921 ns at slow (fails)
     - within 0.5 ns (passes)
   * - clock pins over 150 ps at typical
     - 5, worst 482 ps
     - 3, worst 189 ps
   * - slew and capacitance misses at slow
     - 40 and 144
     - 50 and 149
   * - antenna nets
     - 7
     - 6

Hold and port skew pass for the first time. The run's routing, rtl, gatesim, mutants, macros, IR and DRC checks had
not reported yet, and it was left to finish after these notes; its folder is ``signoff_sixth`` in the build folder.
The sixth pass is not released: the released layout has the recorded full run, and this one has not ended.
