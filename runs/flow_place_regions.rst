Placement regions that hold whole units
=======================================

Setup repair at placement left the block at -6.09 ns (TNS -7,516 ns) on the previous flow. Flat synthesis named only
the flops after their unit, so the placement regions held only flops, and the combinational logic of every engine and
of mask and align spread over the die. The engine's state loop had nets of 0.23 to 0.29 pF between two S-box gates.

Every cell now carries its unit
-------------------------------

We keep the five placed units as modules through synthesis (``ah_icv_engine`` for each engine, ``ah_mask_align``,
``ah_splice``, ``ah_dispatch`` and ``ah_input_stage``) and flatten the rest as before. A hook at the canonicalize step
sets ``keep_hierarchy`` on them by name pattern, since elaboration gives each instance a module of its own, named after
its path. ``SYNTH_HIERARCHICAL`` stays 0. It keeps every module above a size threshold, which would take in the register
port and the key store too, and the crossing checks use their flat names.

We chose this over assigning combinational cells to regions by connectivity in a hook. Membership is then exact and
needs no rule for cones shared between units, and every cell name shows its unit in reports and for the ECOs. The cost
is 1.2% of cell area (969,688 um2 against 958,544 um2, counted as the floorplan stage counts it) and no optimization
across the unit boundaries. Cells inside a kept unit are named with a slash after the unit
(``gen_engine[0].u_engine/state_q[65]``), and all other names are unchanged. The constraints name no instance, and
``signoff run --early`` on the placed design still passes (``constrained``, ``exceptions`` and ``sdc``).

Sizes and places of the regions
-------------------------------

Each region is sized from the unit's synthesized area at its own density and placed by data flow. The figures are
those of the first run below:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Size (um)
     - Density
     - After repair_design
     - Place
   * - engine 0
     - 8,233
     - 456 x 457
     - 64.9%
     - 67.0%
     - spine west, from the top of the K1 row, between the K1 and K2 capture registers and copy-buffer row 3
   * - engine 1
     - 8,915
     - 464 x 465
     - 64.8%
     - 66.5%
     - spine east, same height
   * - engine 2
     - 8,915
     - 464 x 465
     - 64.8%
     - 66.9%
     - spine east, above engine 1, between copy-buffer rows 3 and 4
   * - dispatch
     - 5,634
     - 409 x 408
     - 60.1%
     - 65.9%
     - spine west, above mask and align, next to the packet-buffer capture registers
   * - mask and align
     - 13,361
     - 1,075 x 336
     - 59.4%
     - 64.5%
     - band B west, from the input stage to the spine channel
   * - input stage
     - 1,757
     - 182 x 336
     - 54.5%
     - 57.6%
     - band B at the west edge, next to the ``in_`` pins
   * - splice
     - 7,446
     - 1,147 x 219
     - 54.2%
     - 58.4%
     - band C at the east edge, next to the ``out_`` pins

The engines and the dispatch stack up both sides of the spine channel, each on the side where it stands lowest clear
of the regions before it, so a fourth engine would take the west side above mask and align. The channel and the
capture rows are as before. The floorplan check now requires that each region's group holds every cell of its unit,
that at most 1% of them lie outside it at global placement, and that the regions neither overlap nor enter the channel.
A broken database with 200 dispatch cells taken out of their group fails it.

Detailed placement without the regions
--------------------------------------

We first kept the regions through detailed placement. It failed on 259 instances (DPL-0034), buffers that
``repair_design`` had put inside a region, which are not members and may not stay there. With those buffers added to
the region they stood in, the legalizer moved engine cells by 50 um on average (233 um at most) and left a
diamond-shaped hole in each engine. In a 6 x 6 grid over engine 1 the middle bins, at 56 to 76% after
``repair_design``, fell to 15 to 41%, and most bins along the rim rose above 80%, up to 99%. A hook now removes the
regions before detailed placement instead. Global placement has already put each unit in its own, and the legalizer
then moves cells by 2.9 um on average (122.9 um at most).

Results
-------

The runs were::

    make place-timing FLOW_RUN=pd NUM_CORES=8
    make place-timing FLOW_RUN=pd2 NUM_CORES=8

The first used the RTL of commit 845234d, as the previous flow did, and its detailed placement and setup repair were
run again after the hook above (``do-3_5_place_dp``, then ``placed_timing.tcl``). The second used the RTL of commit
26e9d5a, with the release side and the front end pipelined, and took 8 minutes: synthesis 41 s, global placement 76 s,
``repair_design`` 184 s, detailed placement 68 s and the setup repair about 2 minutes. Each placement was also
repaired with every move of ``repair_timing``, rebuffering included, which the script had left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flops in regions, 845234d
     - Whole units, 845234d
     - Whole units, 26e9d5a
   * - WNS before setup repair (ns)
     - -11.46
     - -5.76
     - -6.62
   * - TNS before setup repair (ns)
     - -23,911
     - -8,944
     - -2,947
   * - WNS after repair without rebuffering (ns)
     - -6.09
     - -3.19
     - -1.53
   * - TNS after repair without rebuffering (ns)
     - -7,516
     - -1,016
     - -141
   * - violating endpoints after that repair
     - 4,535
     - 1,696
     - 466
   * - WNS after repair with every move (ns)
     - -6.00
     - -2.36
     - -0.62
   * - TNS after repair with every move (ns)
     - -10,305
     - -508
     - -40
   * - violating endpoints after that repair
     - 4,720
     - 1,346
     - 262
   * - hold WNS (ns)
     - -0.74
     - -0.74
     - -0.75
   * - routability estimate, overflowed tiles
     - 32.5%
     - 27.0%
     - 26.6%
   * - mean move in detailed placement (um)
     - 2.7
     - 2.9
     - 3.1

On the spread-out placement every move made TNS worse, so the script had left rebuffering out. With whole units in
their regions it gains 0.8 to 0.9 ns of WNS and at least halves TNS, and the script now allows every move.

Worst slack per register group after repair without rebuffering on the RTL of 845234d, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops in regions
     - Whole units
     - Kind
   * - engine ``last_round_q`` to ``round_key_q``
     - -6.093
     - -3.192
     - inside an engine
   * - engine ``mix_round_q`` to ``round_key_q``
     - -6.070
     - -2.443
     - inside an engine
   * - ``u_mask_align`` ``copy_rewind`` to ``u_copy_buffer`` ``copy_wr_ready``
     - -5.249
     - -2.426
     - across units
   * - engine ``state_q`` to ``state_q``
     - -4.977
     - -1.287
     - inside an engine
   * - ``u_mask_align`` ``drain_q`` to ``u_packet_buffer`` ``raw_full``
     - above -1.62
     - -1.175
     - across units
   * - ``in_sop`` to ``u_input_stage`` ``skid_q``
     - above -1.62
     - -1.097
     - port
   * - parser ``outcome_q`` to ``read_q``
     - -4.088
     - -0.960
     - inside mask and align
   * - parser ``ah_offset`` to ``ah_offset``
     - -4.491
     - -0.001
     - inside mask and align
   * - ``out_ready`` to ``u_splice`` ``queue``
     - -4.137
     - -0.501
     - port
   * - ``u_copy_buffer`` ``data_bank_q`` to engine ``prefetch_q``
     - -3.436
     - -0.445
     - across units

The previous report listed only its worst 60 groups, down to -1.62 ns. Of the 1,696 violating endpoints, 994 lay
inside a unit (worst -3.19 ns) and 702 crossed units or came from ports (worst -2.43 ns). The key-store commit into
the K3 macros met with 0.95 ns to spare. None of the paths between units in this table is left on the RTL of 26e9d5a,
where the release side and the front end are pipelined.

Paths that remain
-----------------

On the RTL of 26e9d5a, after repair with every move, 82 violating endpoints lie inside units (worst -0.46 ns) and the
other 180 come from the ports ``out_ready``, ``in_valid`` and ``in_data`` (worst -0.62 ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Without rebuffering
     - Every move
   * - ``out_ready`` to ``u_splice`` (``out_status``, ``out_data``, ``queue_count`` and more)
     - -1.193
     - -0.619
   * - ``u_copy_buffer`` ``copy_wr_ready`` to itself
     - -0.153
     - -0.462
   * - engine ``state_q`` to ``state_q``
     - -1.527
     - -0.208
   * - engine ``round_key_q`` to ``round_key_q``
     - -1.402
     - -0.203
   * - ``in_valid`` to ``u_input_stage`` (``sa_index_q``, ``skid_q``)
     - -0.036
     - -0.125

The engine loops are a buffering matter. Without rebuffering the state loop ends in ``sg13g2_xnor2_1`` gates that
drive 0.06 to 0.075 pF at up to 1.0 ns of slew, and the key loop one that drives 0.093 pF, and the kit has no larger
XOR. With every move both loops are within 0.21 ns. A lone engine read -0.05 ns at global placement and closed after
the clock tree's repair with 0.25 ns to spare, so we expect these to close without RTL changes.

Two paths need RTL work:

- ``out_ready`` arrives 3.5 ns into the cycle and passes ten levels of the splice's queue and output control before a
  flop. The splice's region is 1,103 um wide, so its west end is far from the pin. The port should land in a flop, or
  in at most a short decode as the plan requires.
- ``copy_wr_ready`` of the copy buffer feeds back to itself through a fanout tree of ``sg13g2_buf_1`` over the
  copy-buffer control and 14 more levels. That control has no region and spreads between the west and east write
  pins. A region for it next to mask and align may be enough, or the flag can be computed a cycle ahead from the
  registered pointers.

Mask and align grew to 16,502 cells on the pipelined RTL and no longer fits band B west of the channel at 60%. It now
takes the band up to the channel at 67.4%, and the region script warns of it (FLW-0923). The layout picture of this
record is the repaired placement of the second run (``make picture FLOW_RUN=pd2 PICTURE_STAGE=3_6_place_repaired``).

CI on the pipelined RTL passed in 8 min 5 s on 8 threads (signoff 203 s, flow to global placement 201 s, early
signoff 32 s, floorplan check 9 s, its failing cases 39 s), and with the final scripts on the RTL of c263e81 in
7 min 45 s.

Not checked
-----------

Clocks are ideal, and nothing past placement was run (no global route, no clock tree). The routability figure is the
placer's estimate with the flow's layer adjustments. Hold stays at -0.74 ns on the SRAM inputs, which the early SRAM
clock branch is planned to cover. The runs with every move used a copy of the setup-repair script that differed only
in the move list, and the script as it now stands gave the same figures on the second run.
