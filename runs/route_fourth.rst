Fourth routing pass
===================

The fourth pass keeps the third pass's netlist, placement and clock tree (55cd364) and changes what follows the tree:
the repair at global route now works on full routes of the block, and the timing ECO stage repairs hold and the last
setup misses on the routed block with sign-off's parasitics. Both changes come from one finding on the third pass's
databases, below.

Why the third pass missed setup by 2.85 ns
------------------------------------------

The third pass's global-route stage ended at -0.174 ns on its own estimate, and sign-off read -2.848 ns on the routed
block. The worst path runs from ``u_packet_buffer.raw_full`` through the input stage and a tree of ``sg13g2_buf_1``
cells to the load enable of ``raw_pending_data_q[125]``::

     5  394.6402    2.4772    1.9219    8.3007 ^ fanout14915/X (sg13g2_buf_1)
     8  259.0287    1.6275    1.6452    9.9460 ^ fanout14914/X (sg13g2_buf_1)
     1  276.4954    2.6856    2.8710   12.8170 v _6608_/Y (sg13g2_nand2_1)
     1    3.2452    0.3422    0.4662   13.2832 ^ _6609_/Y (sg13g2_o21ai_1)
                                       -2.8476   slack (VIOLATED)

``_6608_`` sits in the dispatch region in band B east and its single load beside the packet buffer's flops north of
the SRAM pair. The pins are 328 um apart; the stage's guides run 1,447 um around the pair's west end, and the routed
wire is 1,300 um. The SRAMs block Metal1 to Metal4, and signals route on Metal2 to Metal5, so over a macro only
Metal5 runs, horizontally, and a net from the band to the channel above the pair goes round the pair. The detours
were therefore in the stage's own guides, yet its last estimate read -0.174 ns.

Three sessions on the third pass's databases located the gap:

.. list-table::
   :header-rows: 1

   * - Session (slow corner)
     - Worst setup
     - TNS
   * - the stage's estimate after its incremental route (5_1_grt.log)
     - -0.174 ns
     - -5.2 ns
   * - the same database routed again in full, then estimated
     - -2.960 ns
     - -18.9 ns
   * - one round of repair on that full route, estimated on the incremental route
     - -0.099 ns
     - -0.3 ns
   * - the repaired database routed again in full
     - -0.501 ns
     - -5.0 ns

The stage's estimate after an incremental route does not read the routes that the stage keeps, while a full route in
a session of its own reads the same path as the routed block does. The full route found the same detour (2,282 um of
guides for ``_2857_``). Repair on a full route held most of its gain once the block was routed again.

Two smaller differences were found on the way:

- The platform's estimate counts 2 ohm for each cut of Via1 to Via4; the kit's technology LEF, which the extraction
  uses, counts 20. The estimate at global route now takes the LEF's values (``before_global_route.tcl``).
- Sign-off reads the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times it (the
  ``C_UNIT`` of its parasitics; the resistance and the extraction itself are the flow's). The flow's final report
  reads one extraction for both corners, so it gave -2.09 ns where sign-off gave -2.85 ns. The timing ECO stage now
  scales the final report's extraction in the same way, and with it reads exactly sign-off's figures on the third
  pass's block (setup -2.848 ns, hold -0.830 ns at slow and -0.768 ns at fast).

Global route with repair rounds on full routes
----------------------------------------------

The pass starts from the third pass's tree (``4_cts.odb`` of 55cd364). The stage's own route and repair ran as
before (238 buffers for design rules, 1,310 buffers, 594 upsized cells and 608 pin swaps for setup), and its estimate
read -0.234 ns after the incremental route. Two rounds of repair on full routes followed (``GRT_REPAIR_ROUNDS`` = 2),
then a last full route for detailed routing to follow:

.. list-table::
   :header-rows: 1

   * - Step (slow corner, estimate)
     - Worst setup
     - TNS
     - Cells changed
   * - the stage's incremental route
     - -0.234 ns
     - -6.4 ns
     -
   * - full route 1
     - -2.073 ns
     - -88.7 ns
     -
   * - repair round 1
     - -0.093 ns
     - -0.5 ns
     - 163 buffers, 89 resized, 110 pin swaps
   * - full route 2
     - -2.821 ns
     - -5.5 ns
     -
   * - repair round 2
     - -0.036 ns
     - -0.1 ns
     - 52 buffers, 13 resized, 31 pin swaps
   * - last full route
     - -0.601 ns
     - -13.6 ns
     -

Every full route had no overflow (32.3% of the tracks). The rounds added 212 cells, and the last route left 143 nets
detoured against 189 (dispatch 94, glue 41, packet buffer 6). The stage took 34 minutes on 8 threads, 15 of them in
the rounds. Hold on the last full route read -1.219 ns and was left to the timing ECO stage.

Detailed routing on 8 threads ended with no violation in 41 minutes (37,483 after the first round, then 13,101,
12,206, 376, 12, 1, 1 and 0), and the final report read
-1.41 ns (TNS -39.2 ns) on its unscaled extraction, against -2.09 ns (TNS -78.3 ns) on the third pass.

What the routed block reads, and why the estimate still fell short
------------------------------------------------------------------

With sign-off's scaling the routed block reads setup -2.104 ns (TNS -505.7 ns) at slow and hold -0.740 ns at slow and
-0.715 ns at fast (the timing ECO stage's reading before its repair). The worst path is the third pass's again, now
through ``_6680_``, a ``sg13g2_nand2_2`` that drives a 2-pin net with pins 396 um apart and 2,664 um of guides::

     5    0.348    2.182    1.772    7.946 ^ fanout14915/X (sg13g2_buf_1)
     7    0.175    1.100    1.254    9.200 ^ fanout14914/X (sg13g2_buf_1)
     1    0.506    2.515    2.256   11.456 v _6680_/Y (sg13g2_nand2_2)
                                    -2.104   slack (VIOLATED)

A new full route of the same database in a session of its own gave the same guides and the same reading as the
stage's last route (-0.60 ns), and estimated that net at 332 fF, against 452 fF extracted (506 fF at slow). The full
routes are read as they stand; the estimate per micron is what falls short. A fit of the extraction to the routed
lengths of every net with 50 um of wire or more (``make fit-layer-rc``, 23,355 nets) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - fitted, fF/um
     - platform estimate, fF/um
     - routed, mm
   * - Metal2
     - 0.155
     - 0.169
     - 1,115
   * - Metal3
     - 0.178
     - 0.183
     - 2,056
   * - Metal4
     - 0.179
     - 0.166
     - 1,541
   * - Metal5
     - 0.197
     - 0.086
     - 1,967

Metal5 carries the long east-west nets over the SRAM rows, and the platform counts it at less than half of what the
extraction finds. Nets over 1 mm extract at 1.45 times the platform's estimate (median), all nets at 1.06. With
sign-off's 1.12 at slow on top, the repair at global route saw the long nets about 1.6 times too light.
``flow/scripts/layer_parasitics.tcl`` takes the fitted values, scaled for each corner, and ``LAYER_RC_FITTED`` = 1
reads it in every stage. It is not in the released pass.

Timing ECO stage on the routed block
------------------------------------

``make eco-timing`` (``flow/scripts/eco_timing.tcl``) reads the routed block with the final report's extraction,
scaled to 1.12 at slow and 0.88 at fast. It then sizes cells and swaps pins for setup, and repairs hold with 0.1 ns of
margin at both corners. Unchanged cells are locked through legalization, and the stage routes the changed nets again,
extracts, and reads the result the same way.

New nets get no parasitics in such a session (``EST-0027``, wire load models with no wire), so the stage inserts no
buffer for setup or design rules. Putting the placement estimate in before the extraction, so that new nets would get
one, stops the repair with ``EST-0104`` (inconsistent parasitics state).

The stage ran first on the third pass's routed block, as a trial, and then on this pass's:

.. list-table::
   :header-rows: 1

   * - Figure
     - third pass, trial
     - fourth pass
   * - before: setup at slow
     - -2.848 ns (TNS -590.4 ns)
     - -2.104 ns (TNS -505.7 ns)
   * - before: hold at slow / fast
     - -0.830 / -0.768 ns
     - -0.740 / -0.715 ns
   * - setup after sizing, estimated
     - -0.747 ns (TNS -18.5 ns)
     - -0.937 ns (TNS -14.8 ns)
   * - cells
     - 305 resized, 1,036 delay cells
     - 231 resized, 988 delay cells
   * - nets routed again, detailed routing
     - 2,754; 20 min on 6 threads to no violation
     - 2,438; 13 min on 12 threads to no violation
   * - after, extracted: setup at slow
     - -1.125 ns (TNS -51.6 ns)
     - -0.971 ns (TNS -45.0 ns)
   * - after, extracted: hold at slow / fast
     - +0.122 / -0.008 ns
     - +0.107 / -0.018 ns
   * - after, extracted: setup at fast
     - +1.934 ns
     - +2.002 ns
   * - antenna nets after the stage
     - not counted
     - 754

The changed nets came back from the incremental route without detours this time: on the second pass the same stage
took setup from -4.38 to -10.05 ns once routed, with buffering moves and congestion in the dispatch region. Setup
after the stage is 0.03 to 0.38 ns worse than the estimate that the sizing saw, and 0.1 ns of hold margin left one
endpoint at -0.018 ns at fast.

Antenna repair inside the stage (``ECO_TIMING_ANTENNA_ROUNDS``) was tried with three rounds. The first round's
detailed route restarted over the whole block (39,090 violations after its first pass, then 9,532, 8,189 and 2,789)
and had not finished after 45 minutes on 12 threads, so the run was stopped and the stage ran again without it. The
released block therefore carries its antenna nets, as the third pass's did.

Calibrated estimates, tried at global route
-------------------------------------------

A copy of this pass from the same tree ran the global-route stage with ``LAYER_RC_FITTED`` = 1 on 3 threads (70
minutes):

.. list-table::
   :header-rows: 1

   * - Step (slow corner, estimate)
     - Worst setup
     - TNS
     - Worst hold
   * - the stage's incremental route
     - -0.349 ns
     - -11.4 ns
     -
   * - full route 1
     - -3.375 ns
     - -24.4 ns
     - -2.484 ns
   * - repair round 1
     - -0.237 ns
     - -2.2 ns
     -
   * - full route 2
     - -3.886 ns
     - -14.1 ns
     - -2.522 ns
   * - repair round 2
     - -0.275 ns
     - -0.7 ns
     -
   * - last full route
     - -6.222 ns
     - -98.0 ns
     - -3.409 ns

The last full route left 65 nets detoured, 13 of them clock nets (``clknet_8_226_0_core_clk`` with 3,730 um of
guides for pins 507 um apart), and its worst path was not read. This copy did not go on to detailed routing.

Clock nets detoured at global route
-----------------------------------

Every full route places the tree's nets anew, around the SRAMs like any other net. Counted with the same measure as
the detoured nets (guides over three times the pins' half-perimeter plus 300 um):

.. list-table::
   :header-rows: 1

   * - Global route
     - Detoured clock nets
     - Examples (guides for pins apart)
   * - third pass
     - 11
     - ``clknet_2_3_0_core_clk`` 1,800 for 335 um, ``clknet_4_14_1_core_clk`` 2,664 for 564 um
   * - fourth pass, last full route
     - 9
     - ``clknet_8_226_0_core_clk`` 2,376 for 507 um
   * - calibrated copy, last full route
     - 13
     - ``clknet_8_226_0_core_clk`` 3,730 for 507 um

The third pass's late capture branch in sign-off's worst setup path runs through ``clkbuf_2_3_0_core_clk`` (0.465 ns
into 324 fF) and ``clkbuf_4_14_1_core_clk`` (0.424 ns into 429 fF), the drivers of two of these nets. The late east
clusters behind the port skew, the clock budgets and the hold misses are therefore the tree's detoured wires, which
the tree builder never saw. The next pass routes the clock nets before the signal nets and keeps them fixed through
the repair rounds.
