Seventh pass: last repairs on the band tree's final block
========================================================

The sixth pass (``runs/route_sixth.rst``) left setup at -0.758 ns at slow, 3 clock pins over 150 ps of slew, 50 slew
and 149 capacitance misses and 6 antenna nets in sign-off's first checks, and ``ctrl_clk`` spread over 0.735 ns
against the plan's 0.50. This pass reads why the timing ECO stage left them and adds one more session of the stage,
``make eco-last``, on that final block. The trials ran on copies of the sixth pass's build folder, with the scripts
of 7075031 and their later edits as noted.

Why the stage left the parser paths
-----------------------------------

The worst paths run from ``u_parser.read_offset`` to ``read_q`` in mask and align. Each ends in a gate of size 1
that drives 150 to 160 fF of wire to its register, 620 um away::

     1    0.155    2.119    1.699    9.469 v u_mask_align/_26692_/Y (sg13g2_nand3_1)
     1    0.005    0.308    0.378    9.847 ^ u_mask_align/_26693_/Y (sg13g2_o21ai_1)
                                    -0.758   slack (VIOLATED)

The net is under its slew and capacitance limits, the kit has no larger NAND3, and the net has one load, so neither
``repair_design`` nor the sizing and pin swaps of setup repair touch it. Buffering moves were left out of the stage
because a net that the repair creates has no parasitics in a session that reads an extraction (EST-0027) and so reads
as if it had no wire. We tried the remedies in a session of the stage that stops before legalization, on the final
block (stage's own reading at slow, from -0.758 ns):

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - extraction only, buffering moves allowed
     - -0.219 ns; setup repair inserted no buffer, and the 197 buffers of ``repair_design`` read without wire
   * - placement estimate first, then the extraction (``ECO_ESTIMATE_CHANGED=placement``)
     - extraction kept on every untouched net (-0.758 ns before repair), new nets estimated; -0.432 ns after repair
   * - global-routing estimate first
     - setup repair stops with RSZ-0074
   * - ``repair_design -max_wire_length`` 700 um and 400 um
     - 2,088 and 3,588 long nets, 2,873 and 7,588 buffers; not taken further
   * - placement estimate, and a buf_4 after each gate on a failing path with a slew over 1.0 ns
     - +0.004 ns, 7 to 14 such gates

The same session also buffers the register clock pins over 150 ps of slew at slow (4 pins, among them the three that
sign-off reported, which the tree had hung on one of its upper nets 380 to 900 um from their driver), and balances
``ctrl_clk``. Its late sinks are the register port's gated stages (1.70 to 2.06 ns at slow) and its early ones the
free flops (1.33 to 1.44 ns), and the tree builder balances gated against free branches only coarsely. The balance
step delays every tree net whose sinks all arrive more than 0.40 ns before the latest, by a buf_8 at its driver, in
up to four rounds (141 buffers on the sixth pass's final block).

Routed trials
-------------

The estimate on a new net is a Steiner tree, which does not see the SRAM walls. Routed and extracted, the trials
read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage's estimate at slow
     - Routed and extracted at slow
   * - B: final block, with ``repair_design`` (10% margin), repeaters halfway along nets over their limits,
       buffering moves and the steps above
     - +0.004 ns
     - -2.652 ns, TNS -216.1 ns
   * - A: routed block before the ECO stage, the same settings, round 1 of 3
     - +0.003 ns
     - -1.875 ns, TNS -20.9 ns (stopped)
   * - C: final block, sizing, pin swaps, the weak-driver, clock-balance and clock-pin buffers and hold repair only
     - 0.000 ns
     - -0.146 ns, TNS -0.417 ns; hold +0.102 ns at slow and +0.090 ns at fast

In B, ``repair_design`` buffered 74 nets for fanout. Their excess is the antenna diodes, which sign-off counts as
capacitance and not as fanout, and the buffers went to their loads' centre, beyond a wall from the driver::

     0.553    3.483    2.398    5.122 ^ u_dispatch/rec_wr_tag[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.591    3.722    2.978    8.100 ^ fanout24968/X (sg13g2_buf_1)

In C every new cell stands beside the cell it serves and every new net follows an old route, so the estimate held to
within 0.15 ns. C added 197 cells (145 buf_8 of the clock steps, 7 buf_4, 45 hold delay cells) and resized 53, and
470 nets were routed again in 21 minutes on 4 threads. Antenna repair took its 9 nets to 2 in the first round.

The last repairs as a stage
---------------------------

Trial C became ``make eco-last``: one session of ``flow/scripts/eco_timing.tcl`` on ``eco_timing``'s final block with
``ECO_ESTIMATE_CHANGED=placement``, the fitted layer values, no ``repair_design``, sizing and pin swaps, the weak-driver,
``ctrl_clk`` balance and clock-pin buffers and hold repair, then ``make eco-antenna`` and the final report, as the flow
variant ``eco_last``. ``make layout`` ends with it, and the band tree and the constraints read after the extraction
are on by default. Two faults of the stage showed on the way and are fixed: the estimate has to go in after the
incremental global route has started (EST-0104 otherwise), and a resized cell that the floorplan had fixed (FIRM) has
to be freed for the legalization, or it overlaps its neighbours (DPL-0033, two SRAM capture flops in trial A).

Final block
-----------

Own checks on the final block (``make own-checks`` and ``make report-sram`` at 417e72f, at sign-off's capacitance
scale):

.. list-table::
   :header-rows: 1

   * - Figure (slow / fast)
     - Budget
     - Sixth pass, final
     - Released layout (eco_last)
   * - ``core_clk`` flop spread
     - 0.71 / 0.40 ns
     - 0.677 / 0.266 ns
     - 0.676 / 0.266 ns
   * - ``ctrl_clk`` flop spread
     - 0.50 / 0.30 ns
     - 0.735 / 0.290 ns
     - 0.393 / 0.149 ns
   * - SRAM clock spread
     - 0.20 / 0.12 ns
     - 0.205 / 0.065 ns
     - 0.203 / 0.065 ns
   * - SRAM lead on the flops
     - 0.80 to 1.00 / 0.35 to 0.65 ns
     - 0.891 / 0.443 ns
     - 0.890 / 0.442 ns
   * - worst SRAM input setup at slow
     - 0
     - A_DIN -0.136 ns
     - A_REN +0.064 ns
   * - worst SRAM input hold, slow / fast
     - 0
     - A_DIN +0.101 ns / met
     - A_DIN +0.101 / +0.118 ns

``make check-clocks`` still fails on the SRAM clock spread at slow, 3 ps over. ``make check-density`` passes its checks
and reads the regions at 67.4 to 75.6% (mask and align the densest). ``check-density`` and ``test-layout-checks``
failed once in this build folder because it held no ``3_3_place_gp.odb``; the fourth pass's, from which the sixth
pass's placement came unchanged (the same ``3_place.odb``), was linked in, and both passed.

Sign-off
--------

``signoff run signoff/ah_transform.toml -D layout=eco_last -j 8 --record`` at 417e72f (folder ``signoff_seventh``):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Fifth layout
     - Sixth pass, first checks
     - Released layout (eco_last)
   * - setup at slow
     - -0.572 ns, 38 endpoints
     - -0.758 ns, 37 endpoints
     - -0.147 ns, 9 endpoints, 0.43 ns in all
   * - setup at typical and fast
     - +1.53, +2.23 ns
     - not read
     - +1.39, +2.14 ns
   * - hold at slow, typical and fast
     - +0.151, +0.133, -0.046 ns
     - +0.102, +0.111, +0.075 ns
     - +0.101, +0.111, +0.090 ns
   * - port skew
     - 0.921 ns at slow (fails)
     - passes
     - passes
   * - clock pins over 150 ps at typical
     - 5, worst 482 ps
     - 3, worst 189 ps
     - none, worst 87 ps
   * - slew and capacitance misses at slow
     - 40 and 144
     - 50 and 149
     - 45 and 144
   * - antenna nets
     - 7
     - 6
     - 0

The worst path left is engine 1's round-key update::

     8   92.39    0.313    0.587    3.360 ^ gen_engine[1].u_engine/round_key_q[31]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2   47.71    0.670    0.659    8.271 v gen_engine[1].u_engine/_14815_/Y (sg13g2_nand3_1)
                                    -0.147   slack (VIOLATED)

The run ended in 93 minutes, beside other runs::

    SIGNOFF FAIL ah_transform (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical

Its antenna and clocks checks each failed on one item only, "nothing fails under the pending row: remove the row",
since the pending list still held their rows when the run began. The rows were taken out (a251529), and a second full
run from that commit, ``signoff run signoff/ah_transform.toml -D layout=eco_last -j 6 --record`` (folder
``signoff_seventh_b``, 86 minutes beside the first run and an ECO run), gave the same figures and::

    SIGNOFF OPEN ah_transform (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The released layout's hand-off views were not rebuilt; ``make views`` last ran on the fifth layout.
