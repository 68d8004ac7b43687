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

Second trial
------------

In the full block the engine's worst paths ran from ``last_round_q`` and ``mix_round_q`` through a buffer tree to the
128 multiplexers that chose between K1 and the round key ahead of the key-expansion S-boxes, and the state multiplexer
was selected by the same two flops and their NOR. We changed the RTL so that no select sits in front of an S-box and
no register drives more than one 32-bit column of a multiplexer:

* The key register is written with K1 in round 10, and again in the cycle after a job is accepted in round 9, round
  10 or while idle. The expansion therefore always starts from ``round_key_q``, and the only multiplexer left is at the
  register's D input, after the word XORs. Its select is a flop.
* The round constant is a register of its own (``rcon_q``), doubled every round, in place of a decode of ``round_q``.
* The state multiplexer's three legs are selected by one-hot flops, and the key multiplexer and the first-block mask
  by flops too, with one copy of each per 32-bit column (20 flops). They carry ``keep`` because synthesis merges
  identical flops otherwise.

The interface, the 11 cycles per block and the accept during a job's last block are unchanged. The engine testbench
passes (193,668 checks over 362 jobs, 11.00 cycles per block), and it fails with 15 wrong records when the reload of
K1 after an accept is removed. The top-level bench gives the same throughput figures as before.

We ran the committed configuration on the new RTL and, for the "before" column, on the previous RTL, to global
route. The previous RTL reproduces the clock-tree and global-route rows of the first table. Its placement figure is
+0.031 ns here against -0.050 ns in the first run at zero repair margin. The key figure is the worst path into
``round_key_q`` from any register, since before the change it began at ``mix_round_q``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loop slack before (ns)
     - Loop slack after (ns)
     - Key slack before (ns)
     - Key slack after (ns)
   * - Global placement, ideal clock, no repair
     - +0.031
     - +0.114
     - +0.538
     - +0.160
   * - Clock tree, 0.3 ns repair target
     - +0.246
     - +0.299
     - +0.247
     - +0.302
   * - Global route
     - +0.135
     - +0.217
     - +0.085
     - +0.216

At the floorplan, before any repair, ``last_round_q`` drove 115 loads and ``mix_round_q`` 52. After the change the
largest register fanout is 43 (``k1_select_q[1]``, because the mapper uses the select on two pins of some bits), and
the state selects drive at most 27 loads each. In the trial the select nets are short, so the key loop gains little at
placement, and the gain is in the structure. The worst key path at the clock tree went from 40 cells, 10 of them
buffers, starting at ``mix_round_q`` to 23 cells starting at the key register::

     8    0.062    0.391    0.534    1.528 ^ round_key_q[15]$_DFF_P_/Q (sg13g2_dfrbpq_1)
     3    0.016    0.272    0.427    1.955 ^ _12472_/X (sg13g2_xor2_1)
     ...
     2    0.038    0.518    0.476    5.509 ^ _12658_/Y (sg13g2_xnor2_1)
     2    0.043    0.612    0.724    6.233 ^ _12659_/Y (sg13g2_xnor2_1)
     1    0.003    0.177    0.307    6.540 ^ _12660_/Y (sg13g2_xnor2_1)
     2    0.054    0.346    0.395    6.935 ^ place2282/X (sg13g2_buf_1)
     1    0.004    0.147    0.261    7.196 ^ _12661_/Y (sg13g2_xnor2_1)
     1    0.002    0.106    0.127    7.323 v _12663_/Y (sg13g2_a21oi_1)
                   0.106    0.000    7.323 v round_key_q[19]$_DFF_P_/D (sg13g2_dfrbpq_1)
                                     0.302   slack (MET)

The multiplexer is the last gate, an ``a21oi``. The four XNORs before it each take in one more key bit, so the
area-mode mapper has rebuilt part of the flattened word XORs as a chain, in spite of the form in the RTL. The state loop's worst
path at global route has 18 S-box gates, 5 gates from MixColumns to the multiplexer and 3 buffers.

The change costs area:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Flip-flops
     - 941
     - 968
   * - Cells at the floorplan
     - 8,302
     - 9,457
   * - Area at the floorplan (um2)
     - 122,115
     - 131,341
   * - Cells at global route
     - 10,678
     - 11,506
   * - Area at global route (um2)
     - 153,649
     - 161,155

Most of the 7.6% at the floorplan is the mapper's doing rather than the 27 flops. With the per-column selects merged
back into one flop each the engine maps to 126,808 um2, and a two-level state multiplexer (load or round, then
MixColumns or ShiftRows) mapped to 128,465 um2 but closed the clock tree at only +0.115 ns, so we kept the one-hot
form.

Still unchecked after the second trial:

* The full block was not placed again, so the -6.09 ns key path and the -4.98 ns state path there are not yet
  re-measured.
* Detailed routing, extraction, the fast corner and hold beyond the flow's own repair were not run.
