ECO revision on the seventh pass's release
==========================================

We built the revision with both ECOs on the seventh pass's release (``eco_last``), in a build folder of its own with a
copy of that block, by ``make eco-revision NUM_CORES=6`` with the scripts of 39bc1fe. That commit first fixed the start
of ECO 1: the patch's start database had the timing stage's variable name, ``ECO_START_ODB``, which the Makefile sets
first to the flow's routed block, so ``make eco-revision`` would have started from ``base`` and not from the release.
It is now ``ECO_PATCH_START``. The release has since moved on to ``eco_skew`` (``runs/route_eighth.rst``), on which no
ECO has been made.

Cells and routing
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 on ``eco_last``
     - ECO 2 on ECO 1
   * - cells added by the patch (ties among them)
     - 354 (11)
     - 155 (3)
   * - freed base cells reused in place
     - 492
     - 242
   * - buffers added, freed buffers reused
     - 55, 42
     - 23, 8
   * - cells removed, register pins rewired
     - 33, 289
     - 22, 55
   * - nets routed again (had a wire before)
     - 1,488 (609)
     - 703 (306)
   * - detailed route on 6 threads
     - 3,785 s, 7 violations left
     - 1,157 s, none left
   * - antenna round
     - 2,144 s, 6 diodes; the router left 9 violations (5 shorts, 4 Metal spacing) and 1 antenna net
     - 448 s, 3 diodes; 2 antenna nets left
   * - setup at slow, worst and TNS (``make eco-report``)
     - -1.486 ns, -36.6 ns, 196 endpoints
     - -11.174 ns, -502.6 ns, 431 endpoints
   * - hold at slow and fast
     - +0.033 ns, +0.023 ns
     - +0.023 ns, +0.020 ns
   * - setup at fast
     - +2.043 ns
     - +0.615 ns

ECO 2's route runs over the whole block, and it left none of ECO 1's 9 violations.

``make check-eco-counts`` on this build reads::

    PASS  ECO 1: 354 added + 0 moved = 354 (at most 400); databases .../eco_1/6_final.odb, .../eco_last/6_final.odb
    PASS  ECO 2: 155 added + 0 moved = 155 (at most 400); databases .../eco_1/6_final.odb, .../eco_both/6_final.odb
    ECO COUNT CHECK PASS

Timing
------

ECO 1's worst paths are again the descriptor's load enable (``runs/eco_revision_seventh.rst``). ECO 2 is worse: its
new option checks sit in the parser, which had the seventh pass's worst paths before the last repairs, and the
builder holds a new net only to a fanout of 8 and to its driver's Liberty capacitance on an estimate::

     8    0.257    3.469    2.987   10.063 v eco_both_cell_69/Y (sg13g2_nand3_1)
     1    0.024    0.990    1.521   11.584 ^ eco_both_cell_254/Y (sg13g2_o21ai_1)
     4    0.149    1.645    1.580   13.164 v u_mask_align/_14777_/Y (sg13g2_nand2_1)
     3    0.485    1.519    1.076   14.913 ^ eco_both_cell_271/Y (sg13g2_inv_2)
     1    0.245    4.387    4.534   19.447 v u_mask_align/_14952_/Y (sg13g2_nand4_1)
                                   -11.174   slack (VIOLATED)

Every net on that path is under its limit, yet gates of size 1 and 2 drive 0.15 to 0.49 pF between cells that the
builder placed, or reused, far apart. The stage's own repair sizes only the new cells, on the placement estimate.

What failed or was not run
--------------------------

* The revision misses setup by 1.49 ns with ECO 1 and by 11.17 ns with both, against +0.009 ns for the release.
  The builder needs timing-driven placement and sizing of the new and reused cells (or a repair session with kept
  routes, as ``make eco-skew`` runs on the base) before it can close.
* Sign-off's run on the revision was started and stopped after its first checks, to give its threads to the base's
  sign-off run, so no revision check beyond ``lock`` (N/A in that checkout), ``design``, ``size`` and ``structure``
  (all pass) has a result on this build.
* The revision is built on ``eco_last`` and not on the release, ``eco_skew``, so it has to be built again before its
  views and sign-off count for release 1.0.
