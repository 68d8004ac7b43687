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
