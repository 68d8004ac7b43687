ECO revision, tenth pass: the new logic's timing before routing
=================================================================

ECO 1 on the release (``eco_cap``) was routed in the ninth pass and read setup at slow of -1.569 ns (``make
eco-report``, 241 endpoints, TNS -48.2 ns). This pass reads where that miss comes from on the placed ECO, before any
routing, and changes the ECO stage's timing step. Every figure below is ``make eco-placed ECO=1`` on the release's
build folder on one thread: the patch applied, repaired, legalized, and setup at slow read on the placement, nothing
routed.

What the placed estimate showed
-------------------------------

The stage's timing step (``eco_apply.tcl``, ``repair new logic``) read every net from the placement estimate. On it the
release's own paths read up to 0.5 ns worse than extracted: the worst placed path was a base path
(``u_core_reset.stage2_q`` to ``gen_engine[2].u_engine/load_select_q[1]``), and the ECO's paths were hidden among
them. Sizing the ECO's cells took the estimate from -0.972 to -0.972 ns (seven cells resized); after legalization it
read -1.033 ns, TNS -53.6 ns.

With the start's extraction for every net that the ECO leaves as it was (``ECO_REPAIR_SPEF``, the start's
``6_final.spef`` at sign-off's slow scale of 1.12, the 1,490 changed or new nets dropped from it by
``eco/spef_without.py`` so that their placement estimate stands), the worst placed paths are all ECO 1's:
``u_mask_align/desc_icv_offset_q[5]`` and the other ``desc_*`` registers. The worst, after legalization (-1.122 ns)::

    u_mask_align/_16109_/Y   (sg13g2_nor4_1)    0.01 pF   0.39 ns
    eco_1_cell_390/Y         (sg13g2_nand2_2)   0.23 pF   1.10 ns   fanout 5
    eco_1_buffer_39/X        (sg13g2_buf_16)    0.28 pF   0.53 ns
    eco_1_buffer_35/X        (sg13g2_buf_16)    0.25 pF   0.35 ns
    u_mask_align/_24991_/Y   (sg13g2_inv_1)     0.08 pF   0.44 ns   (a freed base cell, reused in place)
    eco_1_buffer_42/X        (sg13g2_buf_8)     0.08 pF   0.32 ns

The same path, routed in the ninth pass, read 1.24 ns on ``eco_1_cell_390`` at 0.26 pF. The patch builder's buffer
tree puts several large buffers straight on the new NAND2, and size 2 is the kit's largest NAND2, so sizing cannot
help: the driver needs a buffer of its own.

Changes to the ECO stage
------------------------

* ``ECO_REPAIR_SPEF`` (``eco/eco.mk``: the start database's SPEF): the step reads the start's extraction for unchanged
  nets and the estimate for the rest, as above. ``eco/spef_without.py`` writes the copy; ``make test-spef-without``
  holds its cases (a listed net dropped and the rest kept, a file without ``*C_UNIT`` or with an unended section
  refused), and fails when the copy keeps the listed net.
* Weak new drivers (``ECO_NEW_WEAK_SLEW`` 0.6 ns, ``ECO_NEW_WEAK_BUFFER`` ``sg13g2_buf_8``): each driver of a new or
  changed net on a failing path with a slew at slow over 0.6 ns gets a buffer beside it that takes its loads.
* ``ECO_REPAIR_AFTER_PLACE``: the new cells are sized again on their legal places and legalized again; legalization
  had taken the placed setup from -0.705 to -1.122 ns.

Trials, ``make eco-placed ECO=1``, one thread, on the release's build folder:

.. list-table::
   :header-rows: 1

   * - Trial
     - weak new drivers
     - setup at slow before legalization
     - after legalization (and the second sizing)
     - TNS
   * - ninth pass's step (estimate on every net)
     - none
     - -0.972 ns
     - -1.033 ns
     - -53.6 ns
   * - A: start's extraction for unchanged nets
     - none
     - -0.705 ns
     - -1.122 ns
     - -18.2 ns
   * - B: A, weak drivers over 0.6 ns, sizing after legalization
     - 2 (``eco_1_cell_390``, ``u_mask_align/_25204_``)
     - -0.293 ns
     - -0.296 ns (-0.542 before the second sizing)
     - -6.57 ns
   * - C: as B, over 0.4 ns
     - 10
     - -0.293 ns
     - -0.296 ns
     - -6.16 ns
   * - B again through ``make eco-placed ECO=1`` with the new defaults
     - 2
     - -0.293 ns
     - -0.296 ns
     - -6.57 ns

B is the default: C adds eight more cells for no gain in the worst slack. The worst placed paths after B end at
``u_mask_align/stream_last_bytes_q[1]`` and ``stream_ip_bytes_q[*]`` (-0.30 to -0.20 ns), through the base's own
buffers and gates, which the step holds as they are. In the ninth pass the routed ECO 1 read 0.45 to 0.6 ns worse than
its placement estimate, so B, once routed, is expected near -0.6 to -0.9 ns: better than -1.569, not closed. It has not
been routed yet: ECO 1 takes about three and a half hours to route and repair antennas, and ECO 2 on it as long again.

For ECO 2 on the present ECO 1 (``make eco-placed ECO=both``), the placed estimate reads -1.033 ns with the ninth
pass's step and -1.330 ns with B's, and the worst paths in both are ECO 1's ``desc_*`` registers, which ECO 2's step
holds; B buffers two ECO 2 drivers.

ECO 2 on the release and the revision's first sign-off run
----------------------------------------------------------

ECO 2 was routed on the ninth pass's ECO 1 of the release (``make eco-apply eco-final eco-report ECO=both``, the
scripts of 366af2c, 6 threads, the release's build folder): 155 cells added, 0 moved, 22 removed; 703 nets routed
again, 388 of them on direct trees (182,938 um of detoured guides replaced by 42,443 um of tree); detailed route
5,322 s, one antenna round 2,942 s; 8 router violations left (6 shorts, 2 spacing, all on Metal2 in the aligner
near (960..995, 656..675) um); 6 antenna nets by the stage's count. ``make eco-report``: setup -1.564 ns at slow (TNS
-49.9 ns), hold +0.023 ns at slow and +0.020 ns at fast.

``signoff run signoff/ah_transform_eco.toml -D base=eco_cap --record -j 6`` (signoff_eco_tenth, from 6806b0f with
the revision above; about 1 h 48 min): SIGNOFF FAIL, 23 checks passed. Failed or open:

* ``slack``: setup -1.564 ns at slow, ``u_mask_align/clear_q`` to ``desc_icv_offset_q[5]`` (ECO 1's path above), 171
  endpoints, TNS -42.3 ns; hold -0.029 ns at fast, ``in_seq_high[7]`` to ``u_input_stage/beat_seq_high[7]``, 26
  endpoints (ECO 1's new input port into its new registers; ``make eco-report`` read the hold at fast as +0.020 ns).
* ``electrical``: 41 pins over the slew limit at slow (worst 4.04 ns at ``eco_both_cell_30/B``, on a net driven by
  ``u_mask_align/_21904_``, a base NOR4 of size 1 that the patch builder reused in place, far from its new loads), 24
  over the capacitance limit (worst 350.1 fF at ``u_mask_align/desc_icv_rx[78]`` against 300: a base register that
  ECO 1 gave new loads), one fanout of 9.
* ``routing`` and ``lvs``: one short on Metal2, ``eco_1_net_119`` with ``u_mask_align/_08996_`` at (981.6, 671.2) um,
  one of the router's eight leftovers. ``make eco-layout`` did not call ``make eco-reroute``.
* ``antenna``: 6 nets over the ratio (worst 496.7 on ``desc_copy_base[1]``, Metal3).
* ``bench`` and ``goals`` failed only on their pending rows, which nothing fails under any more: every bench run
  passes on the patched copy (the exception run included), the 7:4:1 workload reaches 4,396 bytes per 1,000 cycles
  on the revision (3,990 needed), and the revision's cell figure (507 added or moved for both ECOs) is within its goal.
  Both rows are taken out.

Passed besides: lock, design, size, structure, crossings, equiv, frozen (the revision against ``eco_cap``),
placement, power (135.97 mW), grid, parasitics, corners, coverage, constrained, exceptions, clocks, sdc, ir, macros,
rtl, gatesim, mutants, drc.

Changes that follow
-------------------

* ``make eco-layout`` now calls ``make eco-reroute`` between ``eco-apply`` and ``eco-final``: the router's leftover
  violations, their nets and every net on a cell within 5 um, are routed again.
* ``ECO_NEW_LIMIT_SLEW`` (1.5 ns, 60% of the 2.507 ns limit at slow): every driver of a new or changed net, registers
  included, whose slew at slow on the placement estimate is over it gets the same buffer as a weak driver, on any
  path. ``make eco-placed ECO=1`` on the release buffers 41 drivers with it (35 of them base registers such as
  ``desc_icv_rx[*]``, read at 1.51 to 1.68 ns on the estimate), which takes ECO 1 to 393 cells added against the 400
  of the requirements; setup on the placed estimate stays at -0.296 ns. ``make eco-placed ECO=both`` buffers 4, among
  them ``_21904_`` (3.08 ns) and ``_5710_`` (2.06 ns). The hold miss at the new ports is not yet repaired by the stage.

``make signoff`` from a clean checkout
--------------------------------------

``make layout`` and ``make eco-revision`` now run as chains of stages with stamps keyed on their inputs' content
(``flow/stages.mk``, ``flow/stage_key.sh``, cases in ``make test-stages``), and ``make signoff`` no longer empties the
build folder first, so that a run stopped at the end of a session goes on from its first stage not made. It was
started on a clean clone of 71807a6 with an empty build folder, 8 threads, beside the runs above (stage log times):

.. list-table::
   :header-rows: 1

   * - Stages
     - made
     - against the release
   * - synth, floorplan, place, place_timing, cts, grt, route, final, gds
     - 02:12 to 03:45 (1 h 33 min; global route 25 min, detailed route 43 min)
     - ``base/6_final.odb`` byte for byte the same
   * - eco_timing, eco_antenna, eco_timing_final, eco_last
     - 03:45 to 05:52
     - ``eco_timing`` and ``eco_last`` byte for byte the same
   * - eco_sized, eco_skew
     - 05:52 to 06:57
     - different databases; the final report's setup +0.202278 ns against +0.202282 ns on ``eco_skew``
   * - eco_cap
     - from 06:57, not finished at this record's commit
     -

Its sign-off run, own checks, views and the ECO revision's chain had not been reached.
