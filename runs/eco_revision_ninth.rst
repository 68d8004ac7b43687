ECO revision: routed detours, direct guides and the revision's timing session
==============================================================================

The revision built on the seventh pass's release missed setup by 11.17 ns at slow with both ECOs and by 1.49 ns with
ECO 1 alone (``runs/eco_revision_eighth.rst``). This pass finds the cause of ECO 2's miss, changes how the ECO stage
routes, adds a timing session on the revision, and builds the revision again on the present release (``eco_cap``).

ECO 2: nets routed round the aligner
------------------------------------

``make eco-placed ECO=both`` on the same start (ECO 1 on ``eco_last``) reads setup at slow on the placement estimate
at -0.940 ns, and that worst path is one of the base (``u_core_reset.stage2_q`` to an engine's ``load_select_q``): no
ECO 2 endpoint is among the worst twenty. The routed revision read -11.17 ns on the same cells. Comparing each net's
extracted capacitance on the routed revision with the half-perimeter of its pins, ECO 2's nets came out 5 to 13 times
longer than their pins need (at 0.18 fF/um, less 3 fF a pin)::

    ratio  net                     half-perimeter  extracted  pins
    13.59  eco_both_net_340             75.5 um     193.1 fF    2
    12.86  eco_both_net_270            177.2 um     424.7 fF    4
    12.81  u_mask_align/_10344_        115.9 um     287.6 fF    6
    12.76  eco_both_net_75             125.1 um     307.6 fF    6
    11.83  eco_both_net_5              132.5 um     293.4 fF    3

49 of the revision's 1,312 ECO nets were over twice their length and 50 fF; none of ECO 1's was among the worst forty.
The incremental global route of the ECO sees the aligner and the parser full (the region is placed at 75.6%) and sends
the new nets round them, as it sent the base's resized nets round the SRAM walls in the eighth pass. Its guides for
ECO 2 were 176,818 um long for 703 nets routed again, 379 of them over twice their pins' half-perimeter plus 50 um.

Direct guides
-------------

A net routed again whose guides run over twice its pins' half-perimeter plus 50 um now gets guides of its own before
the detailed route (``flow/scripts/direct_guides.tcl``, ``ECO_DETOUR_RATIO`` and ``ECO_DETOUR_SLACK_UM`` in
``eco/eco.mk``), in ``eco_apply.tcl`` and its antenna rounds and, for nets without kept guides, in ``eco_timing.tcl``.

* First form (17a6a8f): the pins' whole bounding box, one GCell wider, on Metal2 to Metal5. The detailed route of ECO 2
  reached 80 violations in its third round and then sat in its guide-tile round at 10% for over half an hour on about
  two threads; it was stopped. The first ECO 1 run on the release with this form was stopped with it.
* Second form (8e6f319): a rectilinear tree three GCells wide, a trunk on Metal3 and Metal5 across the pins' span at
  their median height and a branch on Metal2 and Metal4 to each pin, with a GCell on Metal1 round each pin. ECO 2's
  379 detoured nets took 40,833 um of tree.

ECO 2 with the tree, on the same start (ECO 1 on ``eco_last``, build folder of that pass, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - global route's guides (eighth pass)
     - direct guides (tree)
   * - cells added, moved
     - 155, 0
     - 155, 0
   * - detailed route
     - 1,157 s on 6 threads, none left
     - 3,253 s on 4 threads, none left
   * - antenna
     - 3 diodes, 2 antenna nets left
     - 1 diode, 2 antenna nets left by the stage's count
   * - setup at slow (``make eco-report``)
     - -11.174 ns, TNS -502.6 ns, 431 endpoints
     - -1.483 ns, TNS -37.7 ns, 206 endpoints
   * - hold at slow and fast
     - +0.023, +0.020 ns
     - +0.029, +0.022 ns

The worst endpoints with both ECOs are now ECO 1's (``u_mask_align/desc_icv_offset_q[5]`` and the descriptor's
``desc_blocks``), at the figure ECO 1 alone had. Their path runs 3.95 ns of the base's own logic from
``u_mask_align/clear_q`` before ECO 1's load enable (``eco_1_cell_390``, a nand2 of size 2, the largest in the kit,
driving 0.24 pF with 1.17 ns of delay, then two buf_16, a reused inv_1 and a buf_8)::

     5    0.24    1.17    1.17    7.78 v eco_1_cell_390/Y (sg13g2_nand2_2)
     8    0.28    0.16    0.52    8.30 v eco_1_buffer_40/X (sg13g2_buf_16)
     8    0.32    0.12    0.30    8.60 v eco_1_buffer_36/X (sg13g2_buf_16)
     3    0.10    0.60    0.56    9.16 ^ u_mask_align/_24991_/Y (sg13g2_inv_1)
    ...                                  -1.48   slack (VIOLATED)

The revision's timing session
-----------------------------

``make eco-revision-timing`` runs one session of the timing ECO stage on the revision's final block: setup repair by
sizes and pin swaps, a buffer after each weak driver on a failing path, hold repair, and the sizing of every driver
over or within 0.5% of its capacitance limit, with kept guides for resized cells' nets and direct guides for the rest.
The revision's frozen check lets no start cell move and keeps the clock tree, so no clock step runs and a resized cell
that the legalization moves takes its old size and place again (``ECO_KEEP_PLACES``). Its buffers count as ECO 2's
cells. ``make eco-revision`` now runs it after ECO 2.

Trials of the session, each on the revision with both ECOs routed on direct guides (ECO 1 on ``eco_last``, in that
pass's build folder), as ``make eco-revision-timing ECO_REVISION_TIMING_VARIANT=eco_both_trial``, 6 to 8 threads. The
session's estimate after repair read 0.000 ns of setup at slow in each; what the routed block then read:

.. list-table::
   :header-rows: 1

   * - Trial (scripts)
     - Session's changes
     - Routed, setup at slow
     - Cause found
   * - 1 (f54d32a)
     - stopped at ODB-0359: a FIRM register that the legalization moved could not be put back
     - not routed
     - the restore now frees a FIRM cell while it moves it back
   * - 2 (5588901)
     - 50 added (38 hold delay cells, 12 driver buffers), 221 resized of which 126 went back to their old size and
       place, 533 nets routed again (371 on kept guides, 24 on direct trees)
     - -2.555 ns (from -1.483)
     - pin swaps changed 33 cells' input nets, which then took the global route's guides; the parser's
       ``_15784_`` (a22oi_1) and ``_14777_`` nets came back round the aligner
   * - 3 (e251e00)
     - as 2, with swapped nets on their old guides and 74 nets that had lost their wire routed again on theirs
     - -5.128 ns
     - the kept guides were themselves detours: ``eco_both_buffer_net_6`` went from 38.9 to 237 fF and
       ``eco_both_net_73`` from 33.9 to 205 fF. ECO 2's detailed route had followed the direct trees, but its antenna
       round's global route wrote its own detoured guides back into the database for those nets
   * - 4 (fae7c25)
     - as 3, with direct trees for every net routed again whose guides, kept ones included, are detoured (309 nets)
     - not routed: stopped in its tenth round
     - the detailed route fell from 8,847 violations to 1,397 in three rounds and then stayed at 1,381 to 1,387 for
       six; 309 trees three GCells wide through the aligner left it no room to converge

The session's estimate does not foresee what its routing does to the nets it touches, and it touches hundreds: in
trial 3, 221 cells resized (126 of them taken back because the legalization moved them) and 607 nets routed again for
a block whose worst miss sits on a dozen paths. ``make eco-revision`` therefore ends with ECO 2 as before, and the
session stays a trial (``ECO_REVISION_TIMING_VARIANT``). What it needs next, for a later pass: a repair restricted to
the failing paths' cells (ECO 1's descriptor enable: ``eco_1_cell_390`` and its buffers, the reused ``_24991_``), no
pin swaps, and the direct guides written back into the database after each ECO's antenna round, so that a later
session keeps the trees rather than the global route's detours.

The revision on the release
---------------------------

``make eco-apply ECO=1`` on ``eco_cap`` with the direct trees (scripts of 8e6f319), 4 threads, in the release's build
folder, beside other runs::

    cells added 352 (11 ties), removed 31, register pins rewired 289
    ECO cells: 352 added, 0 moved, 31 removed, 352 added or moved
    Nets to route again: 1490, of which 611 still had a wire
    Direct guides: 223 nets detoured by the global route (78005 um of guides), given a tree of 40380 um
    STEP detailed route                   8472.5 s
    Antenna round 1: 9 routed nets break the rule at 9 pins

The detailed route took 141 minutes and left 28 violations after its last round (on ``eco_last`` without the trees it
took 63 minutes on 6 threads and left 7; ECO 2's route cleared them then). Its antenna round took 3,453 s and added 9
diodes, and the stage counts 4 antenna nets on the block after it. Then, on 8 threads from 366af2c::

    make eco-report ECO=1
      slow setup worst slack   -1.569 ns   TNS    -48.202 ns
      slow hold  worst slack    0.026 ns   TNS      0.000 ns
      fast setup worst slack    2.040 ns   TNS      0.000 ns
      fast hold  worst slack    0.020 ns   TNS      0.000 ns
    violating endpoints, setup, both corners: 241

    signoff run signoff/ah_transform_eco.toml -D eco=1 -D base=eco_cap --only frozen --out build/eco_counts_ninth/eco_1
    PASS  frozen       7 of 7 items passed, 104 s
    cells_added 352, cells_removed 31, cells_resized 0, cells_moved 0, nets_rerouted 2730

The worst endpoints are again the descriptor's (``desc_icv_offset_q[5]`` at -1.57 ns, ``desc_blocks[5]`` at -1.04 ns).
ECO 2 on it was started after this record was written; its figures, ``make check-eco-counts`` on both and sign-off's
run on the revision on the release do not exist yet.

What was not run
----------------

* Sign-off on the revision, on either base, and the revision's views.
* ECO 2 on the present release, and so the revision's figures on it; the figures above with both ECOs are on
  ``eco_last``.
* ``make check-eco-counts`` on the revision with direct guides; the builder's count for ECO 2 (155 added, none moved)
  is the same as in the eighth pass, and sign-off's frozen figures for ECO 1 on ``eco_cap`` are 352 added and none
  moved (above).
* The revision's setup miss of 1.48 ns stays open, with the attempts above and in the seventh and eighth passes'
  records: sizing only the new cells (seventh), the builder's buffering and median placement (seventh), and the
  timing session's four trials here.
