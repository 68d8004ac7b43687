Third routing pass
==================

This pass starts from the RTL with the two changes after freeze (the packet buffer's 448/64 split, and lane 0 of mask
and align's carry without its flag flop) and takes the block through the frozen outline, a new region plan, hold repair
on the global-route guides and antenna repair on the routed block. Synthesis ran once (1.3 minutes). The placement was
decided after global placement and placement repair, in trials side by side from the floorplan stage, on 5 to 8
threads each.

Floorplan
---------

The floorplan script now sets the frozen outline (die 2,732.64 x 1,833.30 um, core 2,713.44 x 1,810.62 um), and the
netlist gives 47.87% inside it by the script's count and 47.82% by the floorplan check's. ``make check-floorplan``
passes on it, and its new outline item fails on a die one site wider (``make test-floorplan-check``)::

    PASS  frozen outline: die 0.0 0.0 2732.64 1833.3, core 9.6 11.34 2723.04 1821.96 um (...)
    PASS  outline: FAIL  frozen outline: die 0.0 0.0 2733.12 1833.3, core 9.6 11.34 2723.04 1821.96 um (...)

Placement trials
----------------

The second pass left the dispatch region 85.4% full after the glue placement, with register-port cells, and its nets
held the worst setup path. Three kinds of change were tried: a region of its own for the register port and its
crossing, closing more regions to the glue placement, and fixing the key-commit flops beside their SRAM pins.

Every placement with an inclusive region for the register port diverged in the first global placement. The regions'
own groups converged, and the group of cells without a region stopped at an overflow of 0.11 to 0.14 while its density
penalty grew past 1e30::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Closing the band regions (input stage, mask and align, splice) to the glue placement made that pass diverge in the
same way, also when the glue started outside the closed boxes and when the blockages stood 20 um inside the boxes. The
input stage and the splice reach the ``in_`` and ``out_`` pin edges, and the register-port region lay over the ``reg_``
pins or next to them, so the cells at those pins had no ground of their own; the cause inside the placer was not
traced further.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - register region over the strip under the spine, 1,125 x 79 um at 60%
     - first placement diverged, overflow 0.128
   * - the same at 45%, 1,125 x 106 um
     - diverged, 0.136
   * - the same with the key-commit flops left movable
     - diverged, 0.118
   * - register region four rows above the pins
     - diverged, 0.130
   * - register region over the ``reg_`` pin span and 60 um beyond, two rows above the pins, 835 x 110 um
     - diverged, 0.130
   * - register region in the spine above the K1 row, 491 x 185 um
     - diverged, 0.139
   * - no register region, every region closed to the glue
     - glue placement diverged, 0.12
   * - the same, glue moved out of the boxes first and no initial placement
     - diverged, 0.115
   * - the same, blockages 20 um inside the boxes
     - diverged, 0.12
   * - engines and dispatch closed, key-commit flops fixed at their pins, dispatch in the spine
     - converged; dispatch 59.5% members and 0.9% other cells; setup after placement repair -2.48 ns
   * - the same, dispatch in band B east
     - converged; setup -2.13 ns
   * - engines and dispatch closed, dispatch in the spine
     - converged; setup -0.21 ns, TNS -1.09 ns
   * - engines and dispatch closed, dispatch in band B east
     - converged; setup -0.24 ns, TNS -1.47 ns; taken

Fixed beside their pins, the 378 key-commit flops pulled the register port's staging registers and its 32-bit counters
towards the K1, K2 and K3 macros, up to 775 um apart, and the counters' own increment paths missed by up to 2.1 ns
(``u_reg_cdc.cpu_packets_q``, ``icv_failures_q``). Without them the worst paths after placement repair are the engines'
loops again, as on the second pass (-0.10 ns there). At placement the dispatch gave the same setup in the spine and in band
B east; it went to the band, because the second pass's congestion was hottest in the spine and the band was empty. The register port lands at
the south end of the spine and in band A, and 295 of its 2,190 cells in the strip over the ``reg_`` pins.

Clock tree
----------

The SRAM clock branch now spaces its buffers up to 400 um apart and aims at 1.2 ns of lead on estimated wires, since
routing took 0.357 ns of it on the second pass (0.914 ns after the tree, 0.557 ns routed). A comparison of every clock
pin's arrival after the tree with sign-off's routed arrivals at the slow corner found the SRAM pins 0.22 ns later
routed and the flops 0.09 ns earlier on average, with single flops between 0.5 ns earlier and 0.7 ns later. With
four trunk and five column stages the branch leads by 1.171 ns after the tree, inside the window, with no delay cell.
Repair after the tree left setup at -0.35 ns (TNS -28.4 ns) and hold at +0.05 ns with 549 cells added, against
-0.49 ns on the second pass. The six ``scan_in`` ports that met logic directly now drive a buffer each (two carry a
hold delay cell there instead).

The clock check now holds the routed block to the plan's clock budgets. On the second pass's routed block it fails
where it should: ``core_clk`` flops spread over 1.157 ns at slow (budget 0.71) and 0.798 ns at fast (0.40), ``ctrl_clk``
over 0.712 and 0.319 ns (0.50 and 0.30), and the SRAM lead is 0.557 ns at slow (0.8 to 1.0).

Antenna repair on the routed block
----------------------------------

``flow/scripts/antenna_repair.tcl`` was tried on the second pass's routed database on 4 threads. Each round inserts
diodes and runs the detailed router again, which starts from its first pass over the whole block:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna nets after it
     - Diodes in all
     - Minutes
     - Router violations at the end
   * - before
     - 973
     -
     -
     -
   * - 1
     - 133
     - 2,342
     - 38
     - 0
   * - 2
     - 35
     - 2,538
     - 29
     - 0
   * - 3
     - 10
     - 2,582
     - 19
     - 0

Global route
------------

The first route of the taken placement has no overflow at the flow's adjustments (32.24% of the tracks used, against
32.75% on the second pass). The stage's repair then fixed 94 slew, 93 fanout and 36 capacitance violations with 225
buffers, and setup with 1,277 buffers, 550 upsized cells and 581 pin swaps in 583 seconds. After the stage's
incremental route::

    AFTER INCREMENTAL ROUTE
    worst slack max -0.174
    tns max -5.221
    SRAM clock lead on the guides: 1.236 ns (flops 3.312 ns, SRAM clocks 2.076 ns)

That is within 5% of the period, against -2.08 ns at the same point of the second pass, so the block went on to
detailed routing from there, without the full route, which had cost the second pass's placement 0.39 ns. 189 nets
have guides longer than three times their pins' half-perimeter plus 300 um; by the unit of their driver::

    Detoured nets by the unit of their driver: glue 62 u_dispatch 113 u_packet_buffer 13 u_splice 1

The dispatch's detoured nets were not looked at one by one. Its region in band B east is one channel away from
engine 2 and from mask and align, so its job and descriptor nets cross the spine.

Hold on the guides. A first run of the stage repaired hold on the guides as well. It found 1,166 endpoints down to
-1.299 ns (``u_packet_buffer.raw_pending_data_q``), against +0.05 ns at both corners after the tree on estimated
wires, and inserted 38 buffers in four minutes, because it legalizes and routes again after each one. It was stopped,
and the stage ran again with that repair off (``GRT_HOLD_REPAIR``). Hold goes to sign-off unrepaired after the tree.

Detailed routing and the final report
-------------------------------------

Detailed routing on 13 threads ended with no violation after its rounds (37,019 after the first, then 11,907, 354, 6,
1, 1 and 0), in 27 minutes. Antenna repair did not run in this pass (``ANTENNA_ROUNDS`` = 0), because three rounds,
about 90 minutes on this block, would not have left time for the sign-off run. The router's check finds 737 antenna
nets. The flow's final report reads -2.09 ns of setup (TNS -78.26 ns) on its own extraction. Its worst path runs from
``u_packet_buffer.raw_full`` through the input stage to the load enable of ``raw_pending_data_q``, whose buffer tree of
``sg13g2_buf_1`` cells drives 0.23 to 0.35 pF at up to 2.22 ns of slew. Those nets' guides were 2.5 to 4.4 times
their pins' half-perimeter at global route (``fanout14915``: 2,174 um of guides for 624 um), so the detours were in the
guides already and the repair at global route did not resize for them.

The clock tree's spread grew. The clock check on the routed block gives ``core_clk`` arrivals over 1.797 ns at slow
(2.333 to 4.130 ns; budget 0.71) and 1.360 ns at fast (budget 0.40), and ``ctrl_clk`` over 0.803 and 0.365 ns. The
latest flops are the dispatch's done bits and the packet buffer's record data, at 4.34 ns, in band B east and next to
it; the splice averages 3.39 ns and the input stage 2.60 ns. The tree is built without insertion-delay balancing, and
the clusters at the east end get the longest branches. The SRAM lead on the routed block is 0.912 ns at slow and
0.534 ns at fast, inside the plan's windows, but the SRAM clocks spread over 0.249 and 0.166 ns (budgets 0.20 and
0.12).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - second pass
     - third pass
   * - dispatch region after placement / routed
     - 85.4% / 94.4%
     - 64.4% / 73.4%
   * - setup after placement repair (ideal clocks)
     - -0.10 ns
     - -0.24 ns
   * - setup after the tree and its repair
     - -0.49 ns
     - -0.35 ns
   * - setup after the stage's incremental route
     - -2.08 ns
     - -0.174 ns
   * - detoured nets at global route
     - 138 (after the full route)
     - 189 (incremental route; dispatch 113)
   * - SRAM lead after the tree / routed, slow
     - 0.914 / 0.557 ns
     - 1.171 / 0.912 ns
   * - sign-off setup at slow / typical
     - -5.39 / -0.23 ns
     - -2.85 / +1.31 ns
   * - sign-off hold, worst corner
     - -0.45 ns
     - -0.83 ns
   * - port skew at slow
     - 0.540 ns
     - 0.971 ns
   * - antenna nets
     - 973
     - 737
   * - wire
     - 8.19 m
     - 7.58 m

What the next run changes
-------------------------

- Clock tree. The east clusters (dispatch, splice, packet-buffer records) arrive about 1 ns after the mean, which is
  the port skew, the worst hold path and most of the 1.8 ns spread. The tree needs latency balancing for the free
  registers, or the tap hook applied to the late branches, before any other timing work.
- Hold. Repair on the guides is too slow here, so hold goes to the routed block: the timing ECO stage's hold repair,
  with the touched nets' wires destroyed inside its incremental route as ``signoff help closing`` describes, and its
  database released only where its extracted figures are better.
- Setup and electrical. The worst paths run on nets that the global route detoured, driven by ``sg13g2_buf_1`` fanout
  trees. A repair of design rules on the routed block (or after the incremental route with the guides' lengths)
  should come first.
- Antennas. ``make do-antenna`` with three rounds in the release path. On a copy of this pass's routed block, on 3
  threads beside the sign-off run, it took the antenna nets from 737 to 132, 38 and 5 in 33, 26 and 27 minutes (2,037
  diodes), with no router violation after any round, inside its 90-minute limit. The timing of that database was not
  judged.
- The SRAM input pins need registers beside the pins (an RTL change), since placing the existing flops there pulled
  the register port apart.
