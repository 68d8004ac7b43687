Design review
=============

The plan was reviewed against the requirements before design work, by reading and hand calculation. The reviewers
worked concrete cases through it and kept only faults they could show. A second review of the plan added cases S1 to S3.
Each row stays open until the test or run in its last column has passed. The README says which have.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With three engines, an 84-byte IPv6 packet takes six blocks and 66 engine cycles, 3.82 bytes per cycle against
       3.99. Short lengths with a short last block run below line rate.
     - high
     - Engine count set from the first synthesis to come nearest 33,000 cells. The guarantee is stated by length in
       ``interface.rst``. The next job's keys load during the last block, so dispatch costs at most one cycle.
     - bench runs ``workload`` (``bytes_per_kcycle``, limit 3,990) and ``short`` (figure against the stated guarantee)
   * - R2
     - A 1,500-byte packet holds one engine for 1,034 cycles while about 45 short packets finish behind it. Their records
       in flops would need 4,000 to 5,000 flops.
     - high
     - Release records are written into the packet buffer, one slot for each of at most 64 packets in flight, and the
       dispatch keeps only done bits. The raw ring takes the other 448 addresses, which a 1,500-byte packet followed by
       twenty 64-byte packets needs to keep every engine busy.
     - bench run ``long_short`` (4,380 bytes per 1,000 cycles) and the ``capacity`` run
   * - R3
     - An IPv6 header 0x6B812345 must enter the MAC as 0x60000000. Zeroing or keeping byte 0 whole is wrong either way.
     - high
     - Byte 0 of an IPv6 header keeps its version nibble and zeroes the low nibble. All other masking is by byte.
     - bench runs ``egress`` and ``ingress`` with nonzero traffic class and flow label, against the reference model
   * - R4
     - The AES round loop at the slow corner has -0.57 ns of slack by hand with wire allowance. A 25-level S-box misses
       by about 2.7 ns.
     - high
     - Depth-16 S-box, merged output layers where it helps, a compact region per engine. One engine is synthesized and
       placed alone first.
     - the single-engine trial (``runs/engine_trial.rst``), the placed-timing run (``runs/placed_timing_final.rst``),
       the clock-tree runs (``runs/flow_first_route.rst``), the global routes and slack of the second and third
       passes (``runs/route_second.rst``, ``runs/route_third.rst``) and the slack of their full sign-off runs
       (``runs/signoff_second.rst``, ``runs/signoff_third.rst``)
   * - R5
     - SRAM input hold is about 1.0 ns at slow against 0.37 ns of flop clock-to-output, so every data and address pin
       would miss hold.
     - medium
     - SRAM clock pins on their own branch about 0.9 ns ahead of the flops.
     - the clock-tree runs (SRAM lead and hold cells, ``runs/flow_first_route.rst``, ``runs/route_second.rst`` and
       ``runs/route_third.rst``), ``make check-clocks`` and ``make report-sram`` on the final database, and the full
       sign-off runs (``runs/signoff_first.rst``, ``runs/signoff_second.rst``, ``runs/signoff_third.rst``)
   * - R6
     - The spine section between bands B and C is 0.20 to 0.25 mm2, and three engines and the dispatch need 0.33 mm2.
     - medium
     - Engines spread along the spine in compact regions, with a free north-south channel.
     - the region densities held by the floorplan check in CI; the global routes of ``runs/flow_first_route.rst``,
       which overflow, and of ``runs/floorplan_second.rst``, ``runs/route_second.rst`` and ``runs/route_third.rst``,
       which do not; the detoured nets counted there, and ``make check-density`` on the final database
   * - R7
     - ECO 1 builds the ESN capture, its carry to the aligner's tail and a four-byte placement at any lane, 350 to 450
       cells against the limit of 400.
     - medium
     - ECO 1 written as an RTL patch before RTL freeze and counted against the base netlist. Spare gates near the aligner
       tail and engine inputs if the count comes near 400.
     - ``runs/eco_patch_count.rst`` (``make eco-count``), then the ECO run's added and moved cells on the routed
       database (``runs/eco_equivalence.rst``: ECO 2 only, equivalent)
   * - R8
     - An asynchronous core reset changes ``out_valid`` or ``in_ready`` inside the neighbour's input window, or cuts a
       key write inside the SRAM's setup and hold window.
     - medium
     - Resets asserted and released at a clock edge through ``ah_reset_sync``.
     - bench runs ``reset_core``, ``reset_ctrl`` and ``reset_both``
   * - S1
     - The end of the authenticated data was undefined. Ending it at ``in_eop`` MACs link padding, so a padded 44-byte
       packet fails. Ending it at the IP length lets a truncated packet stall its engine and everything behind it.
     - high
     - The MAC ends at the IP length and later bytes pass unchanged. A stream that ends before the IP length gets
       status 5, its copy blocks are dropped and it uses no engine.
     - bench runs ``egress`` (link padding) and ``ingress`` (truncated packets and the packets behind them)
   * - S2
     - ESN is negotiated per SA, and zero high-order bits cannot mean "no ESN". A global mode bit fails either the ESN or
       the non-ESN SA, and pins cannot change after the freeze.
     - medium
     - A reserved per-packet bit ``in_esn``, valid with ``in_sop``, is in the base ports and ignored until ECO 1.
     - the ECO 1 patch and its bench run
   * - S3
     - A reset that drives asynchronous clear pins reaches ports and SRAM pins through clear-to-output arcs that timing
       does not check, late enough to break the output budget and the SRAM hold window.
     - medium
     - Every flop takes its reset through D from the synchronized reset, so setup and hold cover every reset path.
     - ``checks/reset_pins.py`` on the synthesized netlist (all 10,218 clear pins tied high at 6111eb2; CI runs it), and the reset bench
       runs
