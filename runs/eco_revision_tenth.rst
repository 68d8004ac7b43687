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
