Second full sign-off run
========================

``signoff run signoff/ah_transform.toml --record -j 12`` on the routed block of the second pass
(``runs/route_second.rst``, placement B, flow of 52db1df), the flow's routed database before any timing ECO
(``base``), in both modes (``func``, ``shift``) at the slow, typical and fast corners. The same database was judged
first by a run of the same configuration with ``[files]`` pointed at ``base`` by hand (``--out build/signoff/base -j
8``), which ended in SIGNOFF FAIL with 24 checks passed after about 73 minutes, the DRC deck last at 4,375 s. Under its
own name, ``signoff_base``, none of the pending rows (written for ``ah_transform``) applied, and it had no row in
``runs/signoff.csv``. The recorded run, on ``signoff/pending`` of 061d307, took about 72 minutes (the DRC deck last
at 3,689 s) and ended in SIGNOFF OPEN
(not signed off): 24 checks passed, and the five that failed (rtl, antenna, slack, clocks, electrical) are all on the
pending list. Both runs give the same figures, below; ``runs/signoff.csv`` holds the recorded run's 16.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or cause
   * - lock, design, size, structure, equiv, placement, crossings, bench, grid, parasitics, corners, power, coverage,
       macros, exceptions, constrained, sdc, ir, gatesim, mutants, goals
     - pass
     - 64,670 synthesized cells, 58,331 logic cells besides buffers and ties (66,000 planned); 137.4 mW on the
       workload at typical; static drop 0.21% on VSS and 0.19% on VDD; coverage 100% of lines and 99.83% of
       branches; mutants 27 of 30 and 18 of 20; die 4.995 mm2 within the frozen outline
   * - routing
     - pass
     - 0 violations, 0 shorts, 0 of 87,265 signal nets open; 8.19 m of wire, 640,853 vias, nothing above Metal5
   * - lvs
     - pass
     - 0 opens, 0 shorts, 0 port faults; the SRAMs match their own GDS
   * - drc
     - pass
     - 862 rules of the kit's deck, 0 markers; the SRAMs are black boxes to the deck, and density was not checked
   * - slack
     - fail
     - setup -5.39 ns at slow (1,223 of 21,529 endpoints, ``u_dispatch/entry[149]`` to ``u_dispatch/entry[429]``),
       -0.23 ns at typical (1 endpoint), +2.02 ns at fast; hold -0.45 ns at slow on the key store's K2 SRAM data pins
       (179 endpoints), -0.42 ns at typical and -0.39 ns at fast on scan-data pins of the packet buffer (198 and 305
       endpoints); output hold -0.02 ns on ``reg_rdata`` (6 to 14 of 181 endpoints); the same in ``shift`` mode
   * - electrical
     - fail
     - 570 pins over the slew limit at slow (worst 4.36 ns against 2.51), 397 over capacitance at slow (worst
       ``u_dispatch/job_icv_rx[75]`` at 579.5 fF against 300), 294 at typical and 158 at fast; 6 ``scan_in`` ports
       meet logic without a buffer
   * - clocks
     - fail
     - 19 of 10,217 clock pins over 150 ps of slew at typical (worst 403 ps, ``u_reg_cdc.key_commit_keys[257]``);
       port skew 0.540 ns against 0.5 on ``core_clk`` at slow (1 of 482 port registers,
       ``u_copy_buffer.u_ram_b0_lo.read_data[52]``)
   * - antenna
     - fail
     - 973 nets, worst ratio 248.5 against 200 on Metal3; antenna repair was off
   * - rtl
     - fail
     - 64 of 10,351 registers (``u_mask_align.window_q[0][120]`` and up) differ from the RTL, and the RTL register
       ``u_mask_align.carry_lanes_q[0]`` has no partner; equiv, which compares the netlists, passes
   * - record
     - error in the first run only
     - it had no row in ``runs/signoff.csv`` under its own name; the recorded run wrote the rows (N/A there)

Against the first run (``runs/signoff_first.rst``), routing, LVS and DRC now pass (27,573 router markers, 330 shorts
and 5,885 deck markers before), the antennas fell from 1,059 to 973 nets and the unpaired registers from 320 to 64.
Setup is worse (-5.39 against -2.58 ns) and lies in the dispatch region (``runs/route_second.rst`` says why), and
hold is about as bad (-0.45 against -0.47 ns), since no hold repair ran after global route.

Not run here: the timing ECO stage's database (``eco_timing``), whose setup after the ECO read -10.05 ns in the
stage's own extraction, was not given to sign-off.

Own checks on the same database
-------------------------------

``make own-checks NUM_CORES=2`` (FINAL_VARIANT = base, 3d2dd66) passed every check and failing case:

- scan shift: 8 chains of 488 to 1,390 flops, 10,217 in all, traced and shifted through in ``shift`` mode;
- four-state reset check on the RTL, both reset orders;
- utilization 48.01% at the floorplan and 56.94% on the routed block (+8.92 points, same core and macros);
- clocks at slow: ``core_clk`` flops inserted at 2.346 to 3.503 ns (skew 1.157 ns), SRAM clock pins at 2.113 to
  2.271 ns, an SRAM lead of 0.557 ns on the means; ``ctrl_clk`` flops 1.448 to 2.160 ns (skew 0.712 ns). At fast the
  lead is 0.372 ns. The tree had 741 hold buffers added after it (``4_1_cts.log``);
- no shape on TopMetal2 in the database or the GDS;
- region densities after placement and on the routed block (dispatch 85.4% and 94.4%, engines 62.5 to 63.1% and
  71.7 to 73.8%, spine channel 1.2% and 2.2%), and the congestion map of the global route with no GCell over
  capacity (``runs/congestion_5_1_grt_second.png``);
- SRAM pins (``make report-sram``), worst slack over the 14 SRAMs' 3,948 pins:

  .. list-table::
     :header-rows: 1

     * - Pin
       - setup slow
       - hold slow
       - setup fast
       - hold fast
     * - A_ADDR
       - 0.159
       - 0.433
       - 3.609
       - 0.257
     * - A_DIN
       - -1.843
       - -0.459
       - 3.102
       - -0.114
     * - A_MEN
       - -0.421
       - 1.262
       - 3.380
       - 0.606
     * - A_REN
       - 0.408
       - 0.873
       - 4.050
       - 0.456
     * - A_WEN
       - -0.844
       - 1.356
       - 3.206
       - 0.642
     * - A_DOUT (read path)
       - 1.301
       - 3.631
       - 4.930
       - 1.033

The SRAM data inputs miss hold at both corners and setup at slow; their write data comes from the key store's
commit registers and the packet buffer, across the spine.
