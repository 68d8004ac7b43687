ECO revision on the released layout
===================================

The ECO revision is the released base with ECO 1 and then ECO 2 made on its routed database. We built it for the first
time on a copy of the released layout, the timing ECO stage's variant ``eco_timing`` of the fourth pass (99ac9a3),
whose RTL is that of this branch. No run used more than 4 threads.

Commands, in a build folder that held only the copied ``6_final.odb``, ``.sdc``, ``.v``, ``.gds`` and ``.spef`` under
``results/ihp-sg13g2/ah_transform/eco_timing``::

    make eco-synth ECO=1 NUM_CORES=2
    make eco-synth ECO=both NUM_CORES=2
    make eco-patch ECO=1 NUM_CORES=4
    make eco-apply ECO=1 NUM_CORES=4
    make eco-final ECO=1 NUM_CORES=4
    make eco-report ECO=1 NUM_CORES=4
    make eco-apply ECO=both NUM_CORES=4
    make eco-final ECO=both NUM_CORES=4
    make eco-report ECO=both NUM_CORES=4
    signoff run signoff/ah_transform_eco.toml --only CHECK --out build/signoff_eco/CHECK -j 1

``make eco-revision`` runs the same sequence from synthesis on.

Changes to the stage
--------------------

The patch builder stopped on ECO 1 with ``no database net carries input port in_seq_high``. The base reads nothing
from ``in_esn`` or ``in_seq_high``, so no net of the database computes them, and the builder found a port only
through such a net. It now takes an input port that no database net matches from the database's own net on the port.
The stage makes that net on the port where the database has none. In the released layout every such port already
has a net without loads (``in_seq_high[3]``, no pins, no wire), so the stage only connects the new loads. New cells
that read the port are placed with the port's pin among their neighbours, and the 32 flops of ``beat_seq_high`` were
placed about 49 um from the west edge, beside their pins.

The ``eco_patch`` case of ``make test-eco-patch`` has a port ``e`` that ``database_port.v`` leaves unread and
``patched_port.v`` reads through an AND2. The builder of b36bdaa fails four of its checks there
(``FAIL the patch with an unread port did not run``), and the present one passes all 14. A database without the port
is refused.

ECO 1 and ECO 2 alone now start from the released layout (``FINAL_RESULTS``, the variant named by ``FINAL_VARIANT``),
and both start from ECO 1's ``6_final.odb``. ``make eco-final`` also writes ``6_final.sdc``, which the final report
does not, since the second ECO starts from it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 on the base
     - ECO 2 on ECO 1
   * - cells added by the patch (ties among them)
     - 778 (40)
     - 366 (3)
   * - antenna diodes added
     - 33
     - 3
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 524
     - 264
   * - cells resized
     - 0
     - 0
   * - added plus moved, limit 400 (diodes not counted)
     - 778
     - 366
   * - new registers, register pins rewired
     - 40, 289
     - 3, 55
   * - spare cells used
     - none (the base has no spare pool)
     - none
   * - nets routed again (had a wire before)
     - 1,529 (718)
     - 691 (325)
   * - router violations at the end of each route
     - 0, 0
     - 0, 0
   * - antenna nets of the block, before and after
     - 754, 755
     - 755, 754
   * - setup at slow, worst and TNS (``make eco-report``)
     - -24.759 ns, -2,868.3 ns
     - -26.459 ns, -3,923.0 ns
   * - hold at slow
     - +0.106 ns
     - +0.099 ns
   * - setup at fast
     - -3.196 ns, -176.4 ns
     - -3.718 ns, -265.3 ns
   * - hold at fast
     - -0.024 ns
     - -0.030 ns
   * - final report's own figures (one extraction for both corners), setup and hold
     - -22.53 ns, -0.049 ns
     - -24.08 ns, -0.056 ns

The base reads -0.971 ns of setup at slow, +0.107 ns of hold at slow and -0.018 ns at fast in ``make eco-report``,
which are sign-off's figures for the released layout.

ECO 1 takes 778 cells on the routed database where the count against the base netlist gives 452. The builder copies
the patched synthesis cell for cell and pairs no old cell with a new one, so the 128 load multiplexers of the copy
buffer's ``write_data_q``, which the count takes as 128 changed cells, come out as 133 base MUX2 cells removed and 166
new ones added. Each new register also gets a tie cell of its own for ``RESET_B`` (40). The revision is therefore far
over the limit of 400 in the statement of work (Late changes), and no spare pool exists that could take any of it.
We did not change the design to lower the figure.

Setup
-----

ECO 1 breaks setup by 24 ns. The worst paths all end in the aligner's descriptor registers, through one new NAND2::

    Fanout     Cap    Slew   Delay    Time   Description
         1    0.01    0.34    0.31    7.05 ^ u_mask_align/_16109_/Y (sg13g2_nor4_1)
       289    1.68   15.51   11.27   18.32 v eco_1_cell_390/Y (sg13g2_nand2_1)
        23    0.33    5.83   10.65   28.97 ^ eco_1_cell_397/Y (sg13g2_inv_1)
         1    0.08    1.83    2.88   31.84 v eco_1_cell_678/Y (sg13g2_nand3_1)
         1    0.10    1.61    1.69   33.53 ^ eco_1_cell_677/Y (sg13g2_a21oi_1)
                                    -24.76   slack (VIOLATED)

The patched synthesis has its ABC buffers removed (``REMOVE_ABC_BUFFERS``), and the flow buffers such nets only at
its repair steps after placement. The builder copies the unbuffered net as it is, and the stage then runs no design
repair, so a NAND2 of size 1 drives 289 loads and 1.68 pF. The stage has to buffer every new net over the kit's
fanout of 8 before routing, which adds cells to a revision that is already over its limit. The timing ECO stage could
not do it afterwards either, since it inserts no buffer while new nets have no parasitics.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - ECO 1 (s)
     - ECO 2 on ECO 1 (s)
   * - synthesis (two side by side)
     - 87
     - 87
   * - read database, antenna count, netlist out
     - 19
     - 19
   * - patch (``eco_patch.py``)
     - 65
     - 59
   * - incremental global route, start
     - 6
     - 7
   * - edits, then the check of the edited netlist
     - 70
     - 63
   * - detailed placement
     - 4
     - 3
   * - incremental global route, end
     - 335
     - 192
   * - detailed route
     - 2,165
     - 2,373
   * - antenna round 1 (route again)
     - 1,315
     - 1,125
   * - antenna round 2
     - 0 nets left, not run
     - 0 nets left, not run
   * - whole ``make eco-apply``
     - 4,226
     - 3,968
   * - ``make eco-final`` (final report and GDS)
     - 417
     - 459
   * - ``make eco-report``
     - 90
     - 107
   * - ``make eco-patch ECO=1`` (dry run)
     - 97
     -

Sign-off of the revision
------------------------

``signoff/ah_transform_eco.toml`` includes the same locked limits as the base. Its ``[files]`` name the ``eco_both``
variant's ``6_final.odb`` and ``6_final.gds`` and the ``ECO=both`` synthesis, and its design JSON is written by
``make eco-source`` on the patched copy, with the ``esn`` and ``exception`` runs in place of ``capacity`` and
``queue``, which run as an extra bench since sign-off takes twelve runs. The ``[frozen]`` table compares the layout
with the released base and keeps ports, pins, pin order, outline, clock tree and placement. Its exceptions are the
cells of the base that either ECO removed and the new registers, written by the stage (``eco_changes.txt`` of each
variant, joined by ``eco/frozen_except.py``), so any other change of a base cell fails. It adds the synchronizer of
``CONTROL`` bit 0 to the crossings, drops the unread-input allowance of the ESN ports, and holds its own targets: at
most 800 cells added or moved, which is 400 for each ECO as far as a comparison with the base can tell, and the ESN
rate of 45 and 64-byte packets.

Each check ran in its own ``--out`` folder with ``-j 1``, four of them side by side. ``equiv`` and ``frozen`` ran on
ECO 1 alone as well (``-D eco=1``, ``-j 2``).

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 1 on the base
     - Revision (both ECOs)
   * - ``equiv`` against the patched synthesis
     - pass, 44 s
     - pass, 44 s
   * - ``frozen`` (ports, pins, pin order, outline, clock tree, placement, exceptions all used)
     - pass, 140 s
     - pass, 152 s
   * - ``frozen`` figures: added, removed, resized, moved, nets rerouted
     - 778, 524, 0, 0, 3,146
     - 1,144, 788, 0, 0, 4,276
   * - ``antenna``
     - not run
     - FAIL, 754 nets, 97 s
   * - ``routing``
     - not run
     - pass, 6 of 6 items, 7.95 m of wire, 1,264 s
   * - ``design``
     - not run
     - pass, 14 of 14 items, 2 s
   * - ``bench`` (12 runs on the patched sources)
     - not run
     - FAIL, 11 of 12 runs, 769 s

The frozen check used all 43 clock-tree and 788 placement exceptions and found no other change::

    PASS  frozen       7 of 7 items passed, 152 s
            note: clock_tree: frozen.except allows 43 changes
            note: placement: frozen.except allows 788 changes

The revision has as many antenna nets as the released base's sign-off run (754), but not the same ones. Six are new
(among them ``key_k1[62]``, ``job_icv_rx[82]`` and ``net15101``) and six of the base's are gone. None of the new ones
is a net that the stage routed and checked, so the router moved them while it routed the ECOs' nets.

The ``exception`` run fails on the revision's bench::

    fail run/test=exception,seed=23: BENCH FAIL bench: the model gives status 4 for case 'IPv4 options', meant to
    give 1

The bench stops before the case is sent, 26 us into the run, because its own model and its statement of the case
disagree, so the design is not involved. The same run passed with ECO 2 alone in ``runs/eco_stage_trial.rst``, and
ECO 1's patch changes the packet builder too. We did not trace the cause. The other eleven runs pass, with
``bytes_per_kcycle`` 4,396, ``long_short`` 4,380, ``short`` 3,797 and ``esn_short`` 3,282 (target 3,237).

Count of each ECO
-----------------

Sign-off compares the revision with the base and sees both ECOs together. ``make check-eco-counts`` (``eco/check_counts.py``)
runs sign-off's frozen check once more for ECO 1 against the base and for both against ECO 1, the latter with the
frozen exceptions of the second stage alone (``-D except=``), and sums cells added and moved for each. On this
revision::

    FAIL  ECO 1: 778 added + 0 moved = 778 (at most 400)
    PASS  ECO 2: 366 added + 0 moved = 366 (at most 400)
    ECO COUNT CHECK FAIL

With ECO 2's exceptions taken from both stages, the frozen check against ECO 1 failed on 564 names that match no
change, which is why the second stage gets a list of its own. ``make test-eco-limit`` (``tests/cases/eco_limit``) runs
the check on eight reports made for it: one ECO at exactly 400 passes, and one at 401, a failed frozen check, a missing
figure, a broken or missing report, an unnamed report and a lower limit fail. With the moved cells left out of the sum,
two of its cases fail.

What failed or was not run
--------------------------

* Setup fails by 26.46 ns at slow on the revision (24.76 ns after ECO 1), on an unbuffered net of 289 loads that the
  patch copies from synthesis. ECO 1 leaves 8 new nets over a fanout of 8, and ECO 2 leaves 3 (the largest 30).
* ECO 1 adds 778 cells and ECO 2 366, against 400 each, so the revision's goal of 800 for both would fail at 1,144.
  The ``goals`` check was not run.
* ``antenna`` fails on 754 nets, six of them new, and the ``exception`` run of the bench fails on the bench's own
  statement of a case.
* The frozen exceptions of ECO 1 were written by running ``eco/frozen_except.py`` by hand, since that step was added
  to ``make eco-apply`` after the run had started. The stage's ``eco_changes.txt`` is its own.
* Not run: sign-off's timing checks, ``crossings``, ``gatesim``, ``coverage``, ``mutants``, ``drc`` and ``lvs`` on
  the revision, ``make check-scan`` on its database, its hand-off views, ECO 2 alone on the released base, and the
  whole ``make eco-revision`` and ``make signoff-eco`` from a clean build folder (the steps ran one by one as listed
  above).
