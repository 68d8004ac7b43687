ECO stage trial: ECO 2 on the routed base
==========================================

The ECO stage takes a functional patch from ``eco/`` into a routed database. We tried it once, with ECO 2 alone on the
routed base of the second pass (``runs/route_second.rst``), which was built from the RTL of commit 1064dcb. The ECO
sources were that commit's ``rtl/``, ``tb/`` and ``doc/`` with ``eco/eco2.patch`` applied, and every tool ran on 3
threads.

How the stage works
-------------------

``make eco-apply ECO=2`` runs ``flow/scripts/eco_apply.tcl`` on a copy of the start database:

* the fill goes, and the database's own netlist and cell places are written out;
* ``eco/eco_patch.py`` reads that netlist and the patched synthesis with the functions of ``eco/count_cells.py``.
  Registers pair by name. Every register input whose function differs, and every new register that such a cone
  reads, is traced back until it meets a net whose function the database already computes, and that net is reused.
  The cells in between are added. Cells that then drive nothing are removed. A new flop joins the nearest clock leaf
  of its own clock or gate that has fewer than eight sinks, and goes into the chain ahead of the nearest scan flop of
  the same clock (a new synchronizer goes in as a pair). The helper then simulates the edited netlist and stops
  unless every register input and output port computes what the patched synthesis computes;
* the edits are made inside an incremental global route, and the edited database is written out and matched against
  the patched synthesis once more, which must now find nothing to add, remove or rewire;
* every cell that was there before is locked for detailed placement, so only new cells move;
* the nets whose pins changed lose their wires and are routed again, globally and in detail;
* the routed nets are checked for antennas, and each pin that breaks the rule gets a diode beside it, with another
  route of those nets. Up to two rounds run. The base's own antenna violations are left as they are;
* fill and supplies go back, and ``6_1_fill.odb`` and its SDC are written in the flow variant ``eco_2``.

``make eco-final ECO=2`` then runs the flow's final report and GDS on that variant.

The stage extends the chains rather than running ``flow/scripts/scan_stitch.tcl`` again. That script orders every
flop by place and reconnects every scan input, which on a routed block would send some 10,000 nets back to the
router.

Commands::

    git worktree add ... 1064dcb
    make eco-synth ECO=base NUM_CORES=1
    make eco-synth ECO=2 NUM_CORES=1
    make eco-count ECO=2
    make eco-apply ECO=2 NUM_CORES=3 ECO_START_ODB=build/start/6_final.odb   # a copy of the base's 6_final.odb
    make eco-final ECO=2 NUM_CORES=3
    signoff run <scratch>.toml -D stage=6_final --only equiv --out ... -j 1
    signoff run <scratch>.toml -D stage=6_final --only routing --out ... -j 2
    signoff run <scratch>.toml -D stage=6_final --only frozen --out ... -j 1
    make check-scan NETLIST=.../eco_2/6_final.odb
    make eco-bench ECO=2 ECO_RUNS='<the twelve base runs>;+test=exception +seed=23'

The scratch configuration is ``signoff/ah_transform.toml`` with ``[files]`` on the ECO 2 synthesis and database and
a ``[frozen]`` table against the start database.

Results
-------

``make eco-synth ECO=base`` gives the netlist of the routed base again, apart from source attributes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - cells added (logic, flops, ties, diodes)
     - 310 (300, 3, 3, 4)
   * - cells moved
     - 0
   * - cells removed
     - 198
   * - added plus moved, limit 400
     - 310
   * - sign-off ``frozen`` figures: added, removed, resized, moved, nets rerouted
     - 306, 198, 0, 0, 1,112
   * - sign-off ``frozen`` (ports, pins, pin order, outline)
     - pass
   * - sign-off ``equiv`` against the ECO 2 synthesis
     - FAIL, 35 of 10,220 registers
   * - sign-off ``routing`` (router's checker, opens, shorts)
     - pass, 8.24 m of wire
   * - ``make check-scan`` on the ECO database
     - pass, 10,220 flops on 8 chains (1,389 to 1,392 on ``core_clk``, 489 on ``ctrl_clk``)
   * - ``make eco-bench ECO=2`` on the patched RTL (12 base runs and ``exception``)
     - 13 of 13 pass (4,204, 3,938 and 3,803 bytes per 1,000 cycles)
   * - register inputs rewired
     - 37
   * - nets routed again
     - 592
   * - router violations at the end of each route
     - 0, 0, 0
   * - antenna nets in the block, start and end
     - 973, 972 (none new)
   * - setup WNS and TNS at the final report (base, ECO)
     - -4.37 and -613.16 ns, -5.00 and -850.90 ns

The antenna figure compares the nets that ``check_antennas`` lists on the start database and on the ECO's. The 972 of
the ECO are all among the start's 973 (``core_keys[129]``, whose route changed, no longer breaks the rule), so the
three diodes of the first round and the one of the second left no routed net in violation. Sign-off counts no diodes
among the added cells.

The flops are the ``CONTROL`` bit (``u_reg_port.options_to_cpu``, on ``ctrl_clk``) and the two stages of
``u_options_sync``. The patched synthesis keeps one register that nothing reads
(``u_packet_buffer.rd_data_valid``), which the flow had already dropped from the base, so the stage leaves it out.
By synthesis alone ``make eco-count ECO=2`` counts 264 added and 221 removed, the same before and after the tie
cell change to ``count_cells.py``. We did not trace the difference to the 303 logic cells and flops that the stage
adds. The 198 removed cells are logic and four ``buf_1``, with no hold delay cell among them.

Time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis, base and ECO 2 (one thread each, side by side)
     - 84, 87
   * - read database, antenna count, netlist out
     - 22
   * - patch (``eco_patch.py``)
     - 35
   * - edits, then the check of the edited netlist
     - 37
   * - incremental global route, start and end
     - 23
   * - detailed placement
     - 2.5
   * - detailed route
     - 2,110
   * - antenna round 1 (3 diodes, route again)
     - 1,330
   * - antenna round 2 (1 diode, route again)
     - 1,795
   * - fill, write
     - 5
   * - whole ``eco-apply``
     - 5,471
   * - ``eco-final`` (final report and GDS)
     - 454
   * - sign-off ``equiv``, ``routing``, ``frozen``
     - 74, 815, 144
   * - ``make check-scan``
     - 203
   * - ``make eco-bench ECO=2`` (Verilator build and 13 runs)
     - 1,161

Each detailed route spends about ten minutes on pin access of the whole block and then sweeps every tile, however few
nets changed.

Equivalence fails
-----------------

Sign-off proves the final netlist against the ECO 2 synthesis register by register, and 35 next states differ::

    FAIL  equiv        5 of 6 items passed, 71 s
            fail registers: 35 of 10220 registers' next states differ from the synthesised netlist:
            u_mask_align.u_parser.ah_offset[0], u_mask_align.u_parser.ah_offset[1], ... and 30 more

They are parser registers (``ah_offset``, ``need_q``, ``outcome_q``, ``read_offset``, ``state_q``), the new
``u_reg_port.options_to_cpu`` and ``u_reg_port.reg_rdata[0]``. The first counterexample that ABC writes has every
input at 0. The cause is in the method. ``eco_patch.py`` matches functions on 4,096 random patterns, as
``count_cells.py`` does, and a decode of the 14-bit register word or of an 8-bit option type is true on almost none
of them. Two different decodes then look equal and one is reused for the other, and a next state that differs only
while such a decode is true (``reg_rdata[0]`` reads ``CONTROL`` bit 0 only at its address) looks unchanged and is
not rewired. The check of the edited netlist inside the stage has the same blind spot, so it passed.

The fix is an exact test where the patterns cannot decide: every reused net and every register input of the changed
units proved equal (SAT on the two cones, with the register outputs as free inputs) before it is taken, and the
register inputs that fail it rewired. Both scripts now do that, and ECO 2 made so on the third pass's base passes
sign-off's equivalence (``runs/eco_equivalence.rst``). The database of this trial was made before, so it is not a
valid ECO 2.

What failed or was not checked
------------------------------

* The first ``eco-final`` stopped at once because the run-time SRAM Liberty copies were not in this build folder.
  ``eco-final`` now makes them first.
* A first ``eco-apply`` was stopped in detailed routing, since its antenna step would have run ``repair_antennas``,
  which works on all 973 violating nets of the base. The step now checks only the routed nets.
* Setup at the final report is 0.63 ns worse than the base's. The new parser logic keeps the sizes of synthesis and
  has no repair buffers, since no timing repair ran. The worst path was not looked at.
* The two synchronizer stages are placed independently, each at the centre of its own connections, so they can stand
  apart. They should be placed as a pair.
* The bench ran on the patched RTL only, not on the ECO database's netlist, so it does not cover the equivalence
  failure above.
* Not run: the timing checks of sign-off, ``crossings`` (which needs an entry for the new ``CONTROL`` synchronizer),
  drc and lvs on the new GDS, and ECO 1 and ECO 1 plus 2.
