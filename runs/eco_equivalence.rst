ECO patches: exact matching of reused nets
==========================================

The ECO count (``eco/count_cells.py``) and the patch builder of the ECO stage (``eco/eco_patch.py``) take a net of
the base as the same signal as a net of the patched synthesis whenever the two compute the same function, and they
take a register input as unchanged on the same rule. Until now the function was the net's value on 4,096 random
patterns. The trial of the ECO stage (``runs/eco_stage_trial.rst``) showed where that breaks. A decode of a wide
register word is false on nearly every pattern, so two different decodes look equal, and sign-off's equivalence
failed on 35 registers of ECO 2.

Both scripts now prove every such match. The patterns only pick the candidates, and a pair counts as equal only when
a SAT proof says so.

Method
------

After both netlists are simulated, every net whose word the other netlist also computes is written into one BLIF
network together with its fan-in from both netlists:

* anchor outputs (flops, latches, clock gates, macros) and input ports are free inputs, shared by name, so the proof
  is combinational and register by register, as in sign-off's ``equiv``;
* an anchor or port present in one netlist only is a free input of its own;
* every logic cell is the cover of its Liberty function, buffers pass through, tie cells and undriven nets are
  constants, as in the simulation.

ABC (``yosys-abc``) reads the network, hashes it and runs its SAT sweep, ``&fraig -C 10000``, which merges every pair
of nodes that it proves equal. Two outputs that end on the same literal are equal, and the scripts then compare nets,
register inputs and output ports by that literal instead of the word. A node that the sweep cannot decide within
10,000 conflicts stays apart. A run that passes its time limit (1,800 s, ``--proof-seconds``), fails or leaves no
result proves nothing, and every net then counts as different. Either way an undecided pair gets new cells.

Both scripts refuse to go on if the sweep joins two nets whose words differ, since that could only come from a
mismatch between the network and the simulation. The builder proves its edited netlist against the patched one
the same way before it writes any edit, and the stage runs the builder once more on the database after the edits,
which must then find nothing to add, remove or rewire.

``make eco-patch`` is new. It runs ``flow/scripts/eco_apply.tcl`` on the start database as far as the patch and
stops there, so the builder's figures on the full block take two minutes instead of the hours of routing in
``make eco-apply``.

Results
-------

The base netlist is the third pass's synthesis (``build_v6/flow_main/.../base/1_2_yosys.v``), whose RTL is that of
this branch. The ECO netlists come from ``make eco-synth ECO=1|2|both NUM_CORES=1`` on this branch. The figures
before are from the scripts of commit 165e722 on the same netlists.

.. list-table:: ``make eco-count`` (added plus changed, limit 400)
   :header-rows: 1

   * - Revision
     - Against
     - Before: added, removed, changed, total
     - After: added, removed, changed, total
     - Register inputs that only the proof tells apart
   * - ECO 1
     - base
     - 311, 26, 138, 449
     - 314, 29, 138, 452
     - 34
   * - ECO 2
     - base
     - 225, 177, 1, 226
     - 309, 241, 1, 310
     - 18
   * - ECO 1 and ECO 2
     - base
     - 547, 196, 139, 686
     - 607, 243, 139, 746
     - 52
   * - ECO 1 and ECO 2
     - ECO 1
     - 242, 183, 8, 250
     - 325, 270, 9, 334
     - 18

.. list-table:: ``make eco-patch ECO=2`` on the third pass's routed database (``6_final.odb``, read only)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells added (ties)
     - 269 (3)
     - 373 (3)
   * - cells removed
     - 187
     - 276
   * - register pins rewired
     - 37
     - 55
   * - new flops
     - 3
     - 3

The builder adds more cells than the count, as it did in the trial, because it copies cells one for one and pairs
no old cell with a new one. Its 373 cells stay under 400 before the diodes that the stage may add.

For ECO 2 the 18 inputs are ``u_mask_align.u_parser.need_q[0]`` to ``[11]``, ``state_q[0]``, ``[4]``, ``[8]``,
``[9]`` and ``[10]``, and ``u_reg_port.reg_rdata[0]``, which the trial's failure list names too. The proof line of
the count::

    proof: 120713 nets equal on the patterns, 120590 proved equal to a net of the other netlist, 123 not (11362 free inputs)
    proof: register inputs and ports equal on the patterns but not proved: 18 (u_mask_align.u_parser.need_q[0]/D, ...

The other registers of that list (``ah_offset``, ``outcome_q``, ``read_offset``, ``options_to_cpu``) were rewired in
the trial as well, but through nets that the patterns had joined to a different decode. The builder now reuses only
proved nets, so those cones get new cells where needed.

For ECO 1 the 34 are descriptor registers of the aligner (``desc_icv_rx``, 27 bits of it, ``desc_copy_base[1]`` and
``[2]``, ``desc_icv_offset_q[0]``, ``desc_mac``, ``desc_sa_index[2]``, ``desc_status[0]``,
``desc_stream_beats_q[3]``, ``desc_tag[1]``). Their load now also waits for the ESN spill block
(``spill_pending_q`` is 1 in the counterexample of ``desc_tag[1]``), and the rest of the load condition holds on
almost no pattern. The count rises by only 3 cells, since most of their cones are new in ECO 1 anyway. ECO 1 stays 52 over the limit, and the spare-gate pool is still the way under it.

The sweep left no node undecided in any run (``F = 0`` in every ABC log), so the conflict limit did not change a
figure. We checked each of the 18 and 34 differences with a script that asks ABC (``sat``) for a counterexample of
the pair and evaluates both nets under it with the count's own Liberty evaluation. Every one differs. That script is
not kept.

ECO 2 on the routed base
------------------------

With the rest in place we ran the stage once, ``make eco-apply ECO=2 NUM_CORES=2`` on a copy of the third pass's
``6_final.odb`` (its ``6_1_fill.sdc`` as the start SDC), and then sign-off on the result through a scratch
configuration, ``signoff/ah_transform.toml`` with ``[files]`` on the ECO 2 synthesis and ``6_1_fill.odb`` of the
variant ``eco_2``, and a ``[frozen]`` table against the copy. Sign-off's ``equiv`` now passes::

    PASS  equiv        6 of 6 items passed, 38 s
            note: compared only with scan_en = 0
    PASS  frozen       4 of 4 items passed, 139 s
    PASS  routing      6 of 6 items passed, 743 s

The check of the edited database inside the stage found nothing more to add, remove or rewire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial on the second pass's base
     - This run on the third pass's base
   * - cells added by the stage (diodes among them)
     - 310 (4)
     - 376 (3)
   * - sign-off ``frozen``: added, removed, resized, moved, nets rerouted
     - 306, 198, 0, 0, 1,112
     - 373, 276, 0, 0, 1,141
   * - added plus moved, limit 400
     - 310
     - 376
   * - register pins rewired
     - 37
     - 55
   * - sign-off ``equiv`` against the ECO 2 synthesis
     - FAIL, 35 of 10,220 registers
     - pass
   * - sign-off ``routing``
     - pass, 8.24 m of wire
     - pass, 7.63 m of wire
   * - ``make check-scan`` on the ECO database
     - pass, 10,220 flops
     - pass, 10,219 flops on 8 chains (489 to 1,391)
   * - antenna nets in the block, start and end
     - 973, 972
     - 737, 739

The two new antenna nets (``core_keys[199]`` and ``net15857``) are not among the nets that the edits touch. The
router moved them while it routed the ECO's nets or the diodes' nets, and the stage checks only the nets that it
sent back to the router, so it did not see them. The second round's diode was not checked again, since the stage
stops after two rounds.

Times of this run on 2 threads, in seconds: patch 64, check of the edited database 65, incremental global route 6
and 67, detailed placement 3, detailed route 2,291, antenna rounds 1,856 (2 diodes) and 2,168 (1 diode), fill 5,
whole stage 6,714. Sign-off took 38 s for ``equiv``, 139 s for ``frozen`` and 743 s for ``routing``, and
``make check-scan`` 198 s.

We did not run ``make eco-final`` (final report and GDS), sign-off's timing, ``crossings``, ``drc`` or ``lvs``, or
the bench on the ECO database's netlist.

Times
-----

Every run used one thread.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``make eco-synth``, ECO 1, ECO 2, both
     - 79, 82, 94
   * - ``make eco-count`` ECO 1, ECO 2, both, before (each reads two netlists of about 64,000 cells)
     - 36, 37, 38
   * - the same after
     - 42, 37, 35
   * - the ABC sweep inside each count after (about 120,000 outputs, 190,000 AND nodes)
     - 4.2, 3.4, 5.3
   * - ``eco_patch.py`` on the database of 64,261 cells and the ECO 2 synthesis, before and after
     - 38, 67
   * - the two ABC sweeps inside it after (the match, and the check of the edited netlist)
     - 4.4, 4.5
   * - whole ``make eco-patch ECO=2`` (its antenna count at the start takes 50 to 68 s)
     - 140

Most of the builder's added time is Python writing the two networks.

Tests
-----

``make test-eco-exact`` (``tests/cases/eco_exact``) runs on a register ``hit_q`` that loads ``addr_q == 0xA5C3``
in the base and ``addr_q == 0xA5C2`` in the patched netlist, and a parity of ``addr_q`` built as a chain in one and
as a tree in another order in the other:

* the count takes ``hit_q`` as changed, names it as equal on the patterns but not proved, and takes ``parity_q`` as
  unchanged;
* with one conflict a node (``--proof-conflicts 1``) the parity is undecided and ``parity_q`` counts as changed;
* with no time (``--proof-seconds 0``) the proof does not finish and no net counts as equal;
* the builder rewires ``hit_q`` with three new cells. With the scripts of 165e722 it found nothing to do, which is
  the check of the edited database that the stage relies on passing a wrong netlist;
* a netlist with the new decode built as a NOR4 needs no edits.

The same case run with the scripts of 165e722 fails 11 of its 13 checks, among them ``FAIL base.v: the old decode
of hit_q was taken as the patched one``. ``make test-eco-count`` and ``make test-eco-patch`` pass unchanged, and CI
runs the new case after them.

What is not proved
------------------

* The proof is combinational. Register outputs are free, so two cones that differ only in states that the design
  never reaches count as different. That can only add cells.
* A pair is proved only between nets that also agree on the patterns. Two equal functions always agree on them, so
  this loses nothing.
* Scan outputs are not compared, and new flops take their scan enable from the neighbour whose chain they join,
  as before.
* The ECO stage's antenna step checks only the nets that it routes again, and this run left two other nets over the
  ratio.
* ``make eco-patch ECO=1`` stops at once with ``no database net carries input port in_seq_high``. The base reads
  nothing from that port, and the builder finds a port only through a net that the base computes. The scripts of
  165e722 stop the same way. ECO 1 and both ECOs therefore have counts but no patch on the routed database yet.
* Sign-off has judged only ECO 2 on the third pass's base, and only its ``equiv``, ``frozen`` and ``routing`` checks.
