Third full sign-off run
=======================

``signoff run signoff/ah_transform.toml --record`` on the routed block of the third pass (``runs/route_third.rst``,
flow of 55cd364), in both modes at the slow, typical and fast corners. It took 66 minutes, the DRC deck last at
3,945 s, and ended in SIGNOFF OPEN (not signed off): 25 checks passed, and the four that failed (antenna, slack,
clocks, electrical) are on the pending list. ``runs/signoff.csv`` holds its 16 recorded figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or cause
   * - lock, design, size, structure, grid, crossings, placement, equiv, bench, parasitics, corners, macros, coverage,
       exceptions, constrained, sdc, gatesim, power, mutants, ir, goals
     - pass
     - 64,247 synthesized cells, 57,878 logic cells; die 5.010 mm2, the frozen outline; 137.7 mW on the workload at
       typical; static drop 0.14% (1.7 mV); coverage 100% of lines and 99.83% of branches; mutants 90%; workload 4,231,
       long_short 4,380 and short 3,803 bytes per 1,000 cycles
   * - routing
     - pass
     - 0 violations, 7.58 m of wire, 601,745 vias, nothing above Metal5
   * - rtl
     - pass
     - every register pairs with the RTL after the change to mask and align's lane 0 (64 differed and one was unpaired
       on the second pass)
   * - lvs, drc
     - pass
     - 0 deck markers
   * - slack
     - fail
     - setup -2.85 ns at slow (813 of 21,527 endpoints, ``u_packet_buffer.raw_full`` to
       ``raw_pending_data_q[125]``), +1.31 ns at typical, +2.11 ns at fast; hold -0.83, -0.82 and -0.77 ns at slow,
       typical and fast (133, 254 and 507 endpoints, ``u_dispatch/rec_wr_data[100]`` to
       ``u_packet_buffer.rec_data_q[100]``); output hold -0.06 ns on ``in_ready`` at fast; the same in ``shift`` mode
   * - electrical
     - fail
     - 533 pins over the slew limit at slow (worst ``wire14601/A``, 3.99 ns against 2.51), 379 over capacitance at
       slow (worst ``u_copy_buffer.u_ram_b1_lo.read_q``, 529 fF against 300), 239 at typical and 104 at fast; the
       ``scan_in`` ports now pass the port-buffer item
   * - clocks
     - fail
     - port skew 0.971, 0.788 and 0.658 ns at slow, typical and fast against 0.5 (91 of 482 port registers, the
       splice's the latest); 5 clock pins over 150 ps of slew at typical (worst 497 ps)
   * - antenna
     - fail
     - 737 nets (worst ratio 471 against 200 on Metal3); antenna repair was not run

Against the second pass (``runs/signoff_second.rst``): setup at slow improved from -5.39 to -2.85 ns and typical now
passes; the rtl check passes; the scan-in ports are buffered; slew misses fell from 570 to 533 and capacitance misses
from 397 to 379; antenna nets fell from 973 to 737 with no repair, on 7.58 m of wire against 8.19 m. Hold is worse
(-0.83 against -0.45 ns) and so is port skew (0.971 against 0.540 ns): both come from the clock tree, whose clusters at
the east end arrive about 1 ns after the mean (``runs/route_third.rst``).

Own checks on the same database
-------------------------------

``make own-checks NUM_CORES=4`` on the same database:

- scan shift, four-state reset check, TopMetal2, region density and congestion map, with their failing cases: pass
  (8 chains of 488 to 1,390 flops; router's total overflow 0; ``runs/congestion_5_1_grt_third.png``);
- utilization: failed as committed then, since it still asked for 48 +- 0.1% at the floorplan. It now holds the
  floorplan to the frozen core (43e4019) and passes: 47.82% at the floorplan, 56.67% on the routed block;
- clock budgets: fail (``core_clk`` spread 1.797 ns at slow, ``ctrl_clk`` 0.803 ns, SRAM clocks 0.249 ns), SRAM lead
  0.912 ns at slow and 0.534 ns at fast inside its windows;
- SRAM pins: A_DIN setup -1.756 ns and hold -0.347 ns at slow, hold -0.131 ns at fast;
- the layout checks' failing cases: pass, run again with the new utilization check (``make test-layout-checks``; its
  cut core now fails the frozen-core item, ``starting utilization 48.80% in the frozen core ... 1785.748 um``).
