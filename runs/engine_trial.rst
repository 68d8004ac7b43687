Single-engine trial at the slow corner
======================================

We synthesized and placed ``ah_icv_engine`` on its own to see whether the AES round loop closes in one 7.09 ns cycle
at the slow corner (1.08 V, 125 C) with 0.21 ns setup uncertainty and 5% derate. The loop runs from the state register
through SubBytes, ShiftRows, MixColumns, AddRoundKey and the state multiplexer back to the state register. It cannot be
pipelined, so it decides the core clock.

The run used OpenROAD-flow-scripts with the slow Liberty only, ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, a
square core at 62% starting utilization, a placement density of 0.70 and 4 threads. Every port has a 1.0 ns budget
each way, because the dispatch and the copy buffer are not part of the trial. The commands were::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/engine/config.mk grt
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/engine/config.mk run TRIAL_STAGE=5_1_grt

The second command runs ``flow/engine/loop_path.tcl``, which reads the stage's database with the trial SDC, reports the
worst state-to-state path and sorts its gates into S-box gates (fan-in from one state byte only) and the rest. The first
run repaired setup to zero slack, as the flow does by default (``SETUP_SLACK_MARGIN=0`` on the command line). The
committed configuration repairs to 0.3 ns, so that the result shows how much the loop has in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Repair target
     - Stage
     - Loop slack (ns)
     - Cells
     - Area (um2)
     - Utilization
   * - 0
     - global placement, ideal clock, no setup repair
     - -0.050
     - 9,751
     - 133,293
     - 69%
   * - 0
     - clock tree
     - 0.000
     - 10,341
     - 150,087
     - 78%
   * - 0.3 ns
     - clock tree
     - +0.246
     - 10,369
     - 150,359
     - 78%
   * - 0.3 ns
     - global route
     - +0.135
     - 10,678
     - 153,649
     - 79%

The loop closes. At global route the worst path of the whole block is the key-schedule loop at +0.085 ns, starting at
``mix_round_q``, whose OR with ``last_round_q`` selects between K1 and the round key for 128 bits. No path fails, and
global routing has no overflow (19% of the Metal2 to Metal5 resources used, 475 mm of wire).

At global placement the state flops drove five to seven loads each with nothing sized yet, for example::

     5    0.109    0.686    0.732    0.732 ^ state_q[86]$_DFF_P_/Q (sg13g2_dfrbpq_1)

Repair after the clock tree upsized the worst of them (``sg13g2_dfrbpq_2``) and buffered side loads, which was enough
without any change to the RTL. Because the miss before repair was well under 0.3 ns, the RTL was not restructured.

The worst loop path at global route, from the trial's own report (derated delays, propagated clock)::

     7    0.078    0.254    0.467    1.609 ^ state_q[57]$_DFF_P_/Q (sg13g2_dfrbpq_2)
     3    0.019    0.221    0.326    1.935 v _10880_/Y (sg13g2_xnor2_1)
     ...
     2    0.021    0.348    0.302    6.437 ^ _11008_/Y (sg13g2_xnor2_1)
     1    0.005    0.136    0.263    6.700 ^ _11333_/Y (sg13g2_xnor2_1)
     3    0.040    0.143    0.249    6.949 ^ rebuffer3177/X (sg13g2_buf_2)
     1    0.010    0.168    0.190    7.139 v _11614_/Y (sg13g2_xnor2_1)
     1    0.005    0.097    0.220    7.359 v _11616_/Y (sg13g2_xnor2_1)
     1    0.011    0.225    0.238    7.597 ^ _11622_/Y (sg13g2_o21ai_1)
                   0.225    0.001    7.598 ^ state_q[32]$_DFF_P_/D (sg13g2_dfrbpq_1)
                            0.095    8.005   clock reconvergence pessimism
                           -0.272    7.733   library setup time
                                     0.135   slack (MET)
    loop path: S-box 18 gates, MixColumns to multiplexer 4 gates, 4 buffers

S-box depth
-----------

The S-box is typed in as the 16-level XOR, XNOR and AND circuit of Boyar and Peralta. After mapping, the S-box part of
the worst loop path was 15 to 18 gates in the runs above, because the mapper builds some XORs from NAND pairs. A lone
S-box mapped by itself with the flow's ABC script has 267 cells for the 128 gates of the equations, so the twenty
S-boxes are most of the engine's logic. MixColumns, AddRoundKey and the state multiplexer take 4 or 5 gates after it.

Size
----

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - Synthesis, with ABC buffers
     - 7,943
     - 120,943
   * - ABC buffers, removed at the floorplan
     - 582
     -
   * - Flip-flops (``sg13g2_dfrbpq_1``)
     - 941
     - 46,098
   * - Tie cells on the flops' asynchronous reset pins, added at the floorplan
     - 941
     - 6,829
   * - Port buffers (trial only)
     - 826
     - about 6,000
   * - Hold delay cells on the ``job_`` inputs (trial only)
     - 256
     - 4,180

Without buffers the engine is 7,361 cells from synthesis, and 8,302 at the floorplan with its tie cells. The kit has
no flip-flop without an asynchronous reset, so every flop needs a tie cell. The core is about 440 um square
(193,422 um2), and utilization rises from 62% to 79% through the clock tree and repair. Without the trial's port buffers and hold cells, the engine needs
about 143,000 um2 of cells at global route, which is about 0.18 mm2 of region at 79%. The plan estimated 4,500 cells
and 0.12 mm2 per engine. Three engines come to about 25,000 cells at the floorplan and 29,000 after the clock tree and
repair, against 33,000 for the whole block, so NUM_ENGINES and the engine regions must be sized from these figures.

The 256 hold cells all sit on paths from ``job_k1``, ``job_icv_rx``, ``job_info``, ``job_tag``, ``job_last_bytes`` and
``job_egress`` straight into the job registers. The trial gives those inputs 1.0 ns of delay with no clock latency,
against about 1.0 ns of insertion delay at the gated job registers. In the chip the dispatch drives them from flops on the
same tree, so these cells say nothing about the final design.

Not checked
-----------

* Detailed routing, extraction and the fast corner were not run. Hold was only looked at through the flow's own
  repair.
* The port budgets are placeholders. The engine's real neighbours are the dispatch and the copy-buffer read data,
  which reaches three engines along the spine.
* The trial core is a block of its own, not a region inside the chip's floorplan with other logic around it.
* Scan insertion was not run, so the flops are not yet scan flops (64 um2 in place of 49).
