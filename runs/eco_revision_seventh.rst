ECO revision on the band-tree base: freed cells and buffered nets
=================================================================

We built ECO 1 again, this time on the sixth pass's final block (the band clock tree, ``eco_timing`` of commit
6e76365), with a patch builder that reuses the cells that the change frees and buffers the ECO's own nets. The start
files (``6_final.odb``, ``.sdc``, ``.v``, ``.gds``, ``.spef``) were copied into a build folder of their own. No run
used more than 4 threads. ECO 2 on ECO 1 was worked out by the builder but not routed, since ECO 1's route took the
time set aside for both (see the last section).

Commands::

    make eco-synth ECO=1 NUM_CORES=2
    make eco-synth ECO=both NUM_CORES=2
    make eco-placed ECO=1 NUM_CORES=4          # five times, while the builder changed
    make eco-apply ECO=1 NUM_CORES=4           # stopped in its antenna round, see below
    make eco-final ECO=1 NUM_CORES=4
    make eco-report ECO=1 NUM_CORES=1
    make eco-report ECO=1 ECO_RESULTS=<copy of the base> ECO_LOGS=<own folder> NUM_CORES=1
    signoff run signoff/ah_transform_eco.toml -D eco=1 --only CHECK --out build/so7/eco1_CHECK -j 1   # -j 2 for routing
    make check-eco-counts
    make eco-patch ECO=both NUM_CORES=1
    make eco-bench ECO=both ECO_BENCH_JOBS=1 ECO_RUNS='+test=exception +seed=23'   # and once with the old patch
    make eco-reroute ECO=1 ECO_RESULTS=<copy of ECO 1's 6_1_fill.odb> NUM_CORES=1     # trial, not finished

Cell count
----------

The builder copied each changed cone cell for cell, so a cell of the base that the change left dead was removed and
a new one of the same master added beside it. In the trial (``runs/eco_revision_trial.rst``) that made 133 base MUX2
cells go and 166 come in for the copy buffer's ``write_data_q``, and ECO 1 added 778 cells.

The builder now pairs each new logic cell with a removed cell of the same master, nearest to the new cell's
connections first, and then with a removed cell of the same function and at least its drive. The freed cell stays
where it stands and only its pins are connected again, as a spare cell would be. New registers that stand within
25 um of each other share a tie cell for ``RESET_B`` (at most 8 to a tie), and a tie cell that the change frees
serves first. On this base the builder reports::

    cells added 354 (11 ties), removed 33, register pins rewired 289
    cells reused 492 (freed base cells rewired in place): o21ai 148, nand2 147, mux2 133, buf 42, nor2 6, a21oi 6,
      a22oi 3, nand3 3, xnor2 2, inv 2
    buffers added 55, 10 of them beside the driver of a long wire and the rest in trees on 20 nets, freed buffers
      reused 42, new cells sized up 88, tie requests 40

The edited netlist is proved against the patched synthesis as before, inside the builder and again by the stage on
the edited database (``cells added 0 (0 ties), removed 0, register pins rewired 0``).

A reused cell is neither added nor moved, and the ``[frozen]`` figures do not count it (table below). It is listed
beside the count, as spare cells are. Every one of the 492 has its pins on new nets and is routed again.

Buffering and placement
-----------------------

The trial's setup of -26.46 ns at slow came from one NAND2 of size 1 (``eco_1_cell_390``) that drove 289 loads and 1.68
pF, copied without buffers from the synthesis. Every net that the ECO drives, and every net of the base that it loads
anew, is now held to the kit's fanout of 8 and to its driver's Liberty capacitance on an estimate (pin capacitance and
the minimum-spanning tree of the pins at 0.18 fF/um). Loads over that go behind buffer trees placed at their groups of
loads, a freed base buffer where one stands within 30 um. A new cell is sized for its load where its family has a larger
size, and a driver that cannot be sized for a long wire gets a buffer beside it. Nets and cells of the base are not
changed. ``eco_1_cell_390`` is now a NAND2 of size 2 in front of a tree of two levels of buffers.

New cells were placed at the mean of their connections. A chain of new cells between the input stage on the west
edge and the aligner was then spread along the whole distance, with a long wire in every stage, and the pairing
took freed cells up to 200 um and more away. They now go to the median, which leaves a cell among its near
connections, so that a chain crosses the distance once. After the edits the stage sizes only the new cells for setup
on the placement estimate, with every cell and net of the start database held (``ECO_REPAIR``). The resizer refuses
to buffer or swap pins there (``ODB-0372`` on a held net), so it only sizes.

``make eco-placed`` stops after the detailed placement of the new cells and reads setup at slow on the placement
estimate. The base on the same estimate reads -0.694 ns (sign-off -0.758 ns):

.. list-table::
   :header-rows: 1

   * - Builder
     - Cells added
     - Reused
     - Setup at slow, placement estimate
   * - trial's, on this base (``eco_patch.py`` of 6e76365)
     - 778 (40 ties)
     - 0
     - not run
   * - fanout and Liberty limits, mean placement
     - 352 (11 ties)
     - 485
     - -4.113 ns (flow constraints, ``scan_en`` free)
   * - with buffers beside weak drivers of long wires
     - 381
     - 486
     - -2.421 ns (flow constraints)
   * - the same, functional constraints, new cells sized by the resizer
     - 381
     - 486
     - -1.956 ns
   * - median placement (the run below)
     - 354 (11 ties)
     - 492
     - -0.940 ns

The worst path of the last row is a path of the base (``u_core_reset.stage2_q`` to
``gen_engine[2].u_engine/load_select_q[1]``). The worst ECO endpoint was ``u_mask_align/desc_icv_offset_q[5]`` at
-0.92 ns, and ``in_ready``, which the ESN wait reaches, was no longer among the worst 20.

ECO 1 on the routed base
------------------------

The stage applied the edits and checked the edited database::

    Setup before the repair of the new logic: -0.972 ns
    Setup after it: -0.972 ns
    ECO cells: 354 added, 0 moved, 33 removed, 354 added or moved
    Nets to route again: 1488, of which 609 still had a wire
    STEP detailed route                   6407.3 s

The resizer sized 7 new cells. Its worst path was one of the base, so the worst slack did not move.

The detailed route took 107 minutes where the trial's took 36, and it ended its 15 rounds with 10 violations, 9 Metal2
shorts and one spacing error, all within 10 um of (982, 663) um in the aligner. The nets there are new ones
(``eco_1_net_75``, ``eco_1_net_76``, ``eco_1_net_238``, ``eco_1_buffer_net_30``) and the base net
``u_mask_align/_08936_``. Rounds 5 to 12 worked on a few tiles each, on one thread, for 2 to 7 minutes, and round 13
took 29 minutes on four threads to go from 44 violations to 23. Most freed cells stand in the aligner, at 76% density,
and they were connected again there, where the trial put its new cells into the free space around it. Nine of the routed
nets broke the antenna rule, and the stage's antenna round had been routing again for 36 minutes, at 20 violations in
its sixth round, when we stopped it to keep to the time box. We then put fill into the database that the stage wrote
after its first route (``routed.odb``), with the flow's fill cells, and wrote it as ``6_1_fill.odb`` with the start
constraints. So this ECO 1 layout has no antenna diodes and keeps the router's 10 violations. ``make eco-reroute`` is
new. It routes again the nets of such violations and every net on a cell within 5 um of them, on the written database.
Its one trial had not finished (see the last section), and ``make eco-apply`` does not call it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (fourth pass's release)
     - This run (band-tree base)
   * - cells added by the patch (ties, buffers among them)
     - 778 (40, 0)
     - 354 (11, 55)
   * - freed base cells reused in place
     - 0
     - 492
   * - antenna diodes added
     - 33
     - 0 (antenna round stopped)
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 524
     - 33
   * - new registers, register pins rewired
     - 40, 289
     - 40, 289
   * - largest fanout of a new net
     - 289
     - 8
   * - nets routed again (had a wire before)
     - 1,529 (718)
     - 1,488 (609)
   * - router violations at the end
     - 0
     - 10
   * - antenna nets of the block, before and after
     - 754, 755
     - 6, 17
   * - setup at slow, worst and TNS (``make eco-report``)
     - -24.759 ns, -2,868.3 ns
     - -1.526 ns, -41.7 ns
   * - hold at slow
     - +0.106 ns
     - -0.016 ns
   * - setup at fast
     - -3.196 ns, -176.4 ns
     - +2.042 ns
   * - hold at fast
     - -0.024 ns
     - -0.041 ns (1 endpoint, ``reg_rdata[6]``)

``make eco-report`` on the start database itself, run the same way, reads -0.758 ns of setup at slow (TNS -7.2 ns,
83 endpoints), -0.015 ns of hold at slow, +2.043 ns of setup and -0.040 ns of hold at fast. ECO 1's hold figures are
therefore the base's own, within 1 ps (the same ``reg_rdata[6]`` path), and its setup at fast is the base's. Its setup
at slow is 0.77 ns worse than the base's, against 24 ns in the trial, with 242 endpoints failing.

The worst setup path now runs from the aligner's ``clear_q`` through 8 cells of the base to ``_16109_`` (6.65 ns)
and then through ``eco_1_cell_390`` (NAND2 of size 2, 0.24 pF), both levels of the new tree (buffers of size 16) and
the descriptor's load logic to ``desc_icv_offset_q[5]``::

    Fanout     Cap    Slew   Delay    Time   Description
         1    0.01    0.46    0.40    6.65 ^ u_mask_align/_16109_/Y (sg13g2_nor4_1)
         5    0.24    1.18    1.16    7.82 v eco_1_cell_390/Y (sg13g2_nand2_2)
         8    0.30    0.17    0.51    8.33 v eco_1_buffer_40/X (sg13g2_buf_16)
         8    0.31    0.12    0.29    8.62 v eco_1_buffer_36/X (sg13g2_buf_16)

The descriptor's load condition is deeper in ECO 1 than in the base, since it also waits for the ESN spill block,
and its enable reaches 289 registers, so two levels of buffers are needed below a gate that already comes late in the
cycle.

Sign-off on ECO 1
-----------------

Each check ran with ``-D eco=1`` in its own ``--out`` folder under ``build/so7``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen`` (ports, pins, pin order, outline, clock tree, placement)
     - pass, 7 of 7 items, 156 s; 40 clock-tree and 33 placement exceptions used
   * - ``frozen`` figures: added, removed, resized, moved, nets rerouted
     - 354, 33, 0, 0, 2,710
   * - ``equiv`` against the ECO 1 synthesis
     - pass, 50 s
   * - ``antenna``
     - FAIL, 17 nets (6 in the base), 92 s
   * - ``routing``
     - FAIL, 4 of 7 items, 1,046 s on 2 jobs: the router's 10 violations (3 shorts, 8 short and 1 spacing rule
       hits on Metal2), 7.69 m of wire

The routing check reads::

    FAIL  routing      4 of 7 items passed, 1046 s
            fail shorts: 3 shorts: eco_1_net_75 to eco_1_net_76 on Metal2 at 978.290 667.163 um, eco_1_net_238 to
              u_mask_align/_08936_ on Metal2 at 985.440 661.500 um, eco_1_buffer_net_30 to u_mask_align/_08936_ on
              Metal2 at 985.928 659.400 um

``make check-eco-counts`` reads::

    PASS  ECO 1: 354 added + 0 moved = 354 (at most 400); databases .../eco_1/6_final.odb, .../eco_timing/6_final.odb
    FAIL  ECO 2: no frozen figures in .../eco_counts/eco_2/report.json (FileNotFoundError: ...)
    ECO COUNT CHECK FAIL

Sign-off's ``cells_added`` is exactly the stage's 354, and ``cells_resized`` and ``cells_moved`` are 0. The 492
reused cells keep their masters and places, so ``[frozen]`` counts none of them, and they show only among the 2,710
nets rerouted. The figure that the statement of work limits (400 added or moved) therefore reads 354 for ECO 1, with
492 reused cells beside it.

ECO 2 on ECO 1
--------------

``make eco-patch ECO=both`` on ECO 1's final database gives::

    cells added 155 (3 ties), removed 22, register pins rewired 55
    cells reused 242 (freed base cells rewired in place): nand2 85, a21oi 40, o21ai 31, nor2 25, inv 16, nand3 9,
      buf 8, nand2b 7, a22oi 7, nor2b 4, nand4 3, nor4 2, nor3 1, nand3b 1, a221oi 1, a21o 1, and2 1
    buffers added 23, 16 of them beside the driver of a long wire and the rest in trees on 9 nets, freed buffers
      reused 8, new cells sized up 4, tie requests 3

against 366 cells added and 264 removed in the trial. It was not applied or routed.

Bench exception run
-------------------

The revision's ``exception`` run (seed 23) stopped in the trial with::

    fail run/test=exception,seed=23: BENCH FAIL bench: the model gives status 4 for case 'IPv4 options', meant to
    give 1

Each directed case of ``send_case`` is followed by an ordinary packet from ``send_normal``, whose kind is random and
whose intent is always the MAC outcome (status 1 on ingress). ECO 2's exception run sends its option cases with
``CONTROL`` bit 0 set, and an ordinary packet of the kind "IPv4 options" can then carry an option type that RFC 4302
does not list, which the model (rightly) sends to the CPU path with status 4. The bench's statement was wrong, not
the model or the design. With ECO 2 alone the random draws of seed 23 gave no such packet while the bit was set.
ECO 1 changes the packet builder and the input driver, so the same seed draws other packets and met one.

The fix is in ECO 2's patch of the bench. The packet builder notes when it puts an unlisted option into a packet
(``unlisted_option``, cleared for each normal packet), and ``send_normal`` states status 4 for such a packet while
``ah_model::options_to_cpu`` is set. The patch applies alone and on ECO 1 without offsets or fuzz.

We built the bench of both patches with ``make eco-bench`` twice and ran the exception run alone. With ECO 2's
patch as it was, the run stops as sign-off's did, 26 us in, on three such packets (57, 73 and 83, all ingress,
SA 3)::

    FAIL test=exception,seed=23 (exit 0): BENCH FAIL bench: the model gives status 4 for case 'IPv4 options', meant
      to give 1

With the fixed patch it runs to its end at 128 us::

    checked 326 packets (status 0 to 5: 121 107 6 18 58 16), 0 core and 1 ctrl resets, 0 commits cut (0 written)
    BENCH PASS

The other bench runs and sign-off's ``bench`` check were not run on the fixed patch.

What failed or was not run
--------------------------

* ECO 1's detailed route left 10 violations (9 Metal2 shorts, one spacing error) among crowded new and reused cells
  in the aligner, so sign-off's ``routing`` fails, and its antenna round was stopped, so the ECO 1 layout has no
  diodes and ``antenna`` fails on 17 nets. ``make eco-apply`` does not call ``make eco-reroute``.
* The ECO 1 database was finished by hand from the stage's ``routed.odb`` (fill, global connections, the start
  constraints), and its frozen exceptions by running ``eco/frozen_except.py`` by hand, since the stage was stopped
  before it wrote them.
* ECO 2 on ECO 1 was worked out by the builder (``make eco-patch``) but not applied or routed, so the revision with
  both ECOs, its sign-off checks, its ``goals`` and the second half of ``make check-eco-counts`` were not run on this
  base.
* Setup at slow is 0.77 ns worse than the base's on ECO 1 (242 endpoints), on the descriptor's load enable. The
  resizer sizes only the new cells. It cannot buffer while the base is held (ODB-0372), and a base cell that it
  sized would count as resized in the frozen check.
* The builder's estimate of wire capacitance is the minimum-spanning tree at 0.18 fF/um. It is not checked against
  the extraction net by net.
* A reused cell keeps its own master. The second pass of the pairing takes a freed cell of the same function and at
  least the new cell's drive, so a reused cell can be stronger than the synthesis chose.
* ``make eco-reroute`` was tried once on a copy of ECO 1's database with one thread (90 nets routed again, the 10
  violations' 5 nets and those within 5 um). Its first round ended at 1,353 violations, and it had not finished
  when this record was written, so the ECO 1 layout keeps its 10 violations.
* Not run on ECO 1: sign-off's timing, ``electrical``, ``crossings``, ``gatesim``, ``drc``, ``lvs``, the bench on its
  netlist, ``make check-scan``, and the hand-off views. The whole ``make eco-revision`` was not run from a clean
  build folder.
