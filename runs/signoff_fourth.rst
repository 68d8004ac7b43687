Fourth full sign-off run
========================

``signoff run signoff/ah_transform.toml -D layout=eco_timing --record -j 10`` on the released layout: the fourth
pass's routed block after the timing ECO stage (``runs/route_fourth.rst``, flow of 99ac9a3), in both modes at the slow,
typical and fast corners. It took 80 minutes, the DRC deck last at 4,798 s, and ended in SIGNOFF OPEN (not signed off):
25 checks passed, and the four that failed (antenna, slack, clocks, electrical) are on the pending list.
``runs/signoff.csv`` holds its 16 recorded figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or cause
   * - lock, design, size, structure, grid, crossings, placement, equiv, bench, parasitics, corners, macros, coverage,
       exceptions, constrained, sdc, gatesim, power, mutants, ir, goals, rtl
     - pass
     - 64,247 synthesized cells, 57,878 logic cells; 87,352 placed cells, 57.09% of the core; 138.3 mW on the workload
       at typical; static drop 0.16% (1.9 mV); coverage 100% and 99.83%; mutants 90%; workload 4,231, long_short
       4,380 and short 3,803 bytes per 1,000 cycles
   * - routing, lvs, drc
     - pass
     - 0 router violations, 7.61 m of wire, 608,629 vias, nothing above Metal5; 0 deck markers
   * - slack
     - fail
     - setup -0.971 ns at slow (137 of 21,527 endpoints, ``u_mask_align/u_parser.read_offset[0]`` to ``read_q[2]``),
       +1.353 ns at typical, +2.148 ns at fast; hold +0.107 ns at slow, +0.104 ns at typical, -0.018 ns at fast (2
       endpoints, ``u_input_stage/beat_data[96]`` to ``u_packet_buffer.raw_pending_data_q[96]``); the same in
       ``shift`` mode, whose setup is +26.58 ns
   * - electrical
     - fail
     - 405 pins over the slew limit at slow (worst ``_7437_/B``, 3.61 ns against 2.51); 312, 193 and 76 pins over
       capacitance at slow, typical and fast (worst ``u_copy_buffer.u_ram_b0_lo.read_q``, 530 fF against 300)
   * - clocks
     - fail
     - port skew 0.833, 0.681 and 0.564 ns at slow, typical and fast against 0.5 (90 to 91 of 482 port registers, the
       splice's the latest); 5 clock pins over 150 ps of slew at typical (worst 467 ps)
   * - antenna
     - fail
     - 754 nets (worst ratio 334 against 200 on Metal3, ``u_reg_port.reg_rdata[27]``); no antenna repair in the run

Against the third pass (``runs/signoff_third.rst``): setup at slow from -2.848 to -0.971 ns (813 to 137 endpoints),
hold from -0.83 / -0.82 / -0.77 ns to +0.107 / +0.104 / -0.018 ns, port skew from 0.971 to 0.833 ns at slow, slew
misses from 533 to 405 and capacitance misses at slow from 379 to 312. Antenna nets went from 737 to 754. The slack
figures equal the timing ECO stage's own reading after its extraction (``runs/route_fourth.rst``).

Own checks on the same database
-------------------------------

``make own-checks NUM_CORES=3`` with ``FINAL_VARIANT=eco_timing``:

- scan shift (8 chains, 10,216 flops, 488 to 1,390 long), four-state reset check, utilization (47.82% at the
  floorplan, 57.09% on the released block), TopMetal2, region density and congestion map (no overflow;
  ``runs/congestion_5_1_grt_fourth.png``), each with its failing cases: pass. The layout checks' failing cases first
  stopped because the base's own GDS had not been written in this pass (``make do-gds``); they passed once it was.
- clock budgets: fail (``core_clk`` spread 1.579 ns at slow and 1.202 ns at fast, ``ctrl_clk`` 0.815 and 0.370 ns,
  SRAM clocks 0.245 and 0.120 ns); SRAM lead 0.927 ns at slow and 0.536 ns at fast, inside its windows.
- SRAM pins (``make report-sram``): every input meets setup and hold at both corners (A_DIN setup +0.489 ns and hold
  +0.088 ns at slow, hold +0.104 ns at fast), read on the final extraction without sign-off's corner scaling.
- hand-off views of the released layout (``make views check-views VIEWS_VARIANT=eco_timing``): pass
  (``runs/views_eco_timing.rst``).
