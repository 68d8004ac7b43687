ECO revision, twelfth pass: the rtl check's cause, hold at ECO 1's port, and ECO 2 routed again
==============================================================================================

The eleventh pass's revision (ECO 1 of 385 cells on the release ``eco_cap``, ECO 2 of 184 on it) failed sign-off on
slack (setup -0.293 ns at slow, hold -0.030 ns at fast from ECO 1's port ``in_seq_high``), electrical and rtl
(``runs/eco_revision_eleventh.rst``). This pass finds the cause of the rtl failure, changes the ECO stage for it and
for the hold, routes ECO 2 again and signs the revision off again.

The rtl check's cause
---------------------

Sign-off's ``rtl`` check on the eleventh pass's revision found 402 registers unproved, all of them in or behind the
parser (``u_mask_align.u_parser``), and 7 of the parser's 11 state registers (``state_q[4]`` to ``[10]``) without a
partner. Synthesis recodes the parser's 4-bit state as 11 one-hot registers (Yosys's fsm pass; run here with the
reading steps that sign-off's check logs, it gives the same eleven codes for the base and for the patched RTL).
Each run below is ``signoff run signoff/ah_transform_eco.toml --only rtl`` with an output folder of its own (no
sign-off):

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl
     - time
   * - ECO 1 alone (``eco_1``, ``-D eco=1``)
     - pass: 10,264 of 10,390 registers proved, 0 differences in 64 random runs
     - 174 s
   * - the revision (``eco_both``, signoff_eco_eleventh)
     - fail: 402 registers, 7 without a partner
     - 4,849 s
   * - the revision with its one buffer on ``u_mask_align/u_parser.state_q[0]`` taken out, its two loads on the
       register again (a database edit for this run only, ``eco_bothx1``)
     - pass: 10,267 of 10,393 proved, 0 differences in 64 random runs
     - 189 s
   * - the revision with all 17 of ECO 2's new-load buffers taken out (``eco_bothx2``)
     - pass, as above
     - 189 s

The eleventh pass's stage had put new loads of near-failing start nets behind a buffer of their own (NEW LOADS ON
START NETS in ``flow/scripts/eco_apply.tcl``), and on ECO 2 one of the 17 such nets was the parser's state register
``state_q[0]``: two of its five pins went behind ``u_mask_align/eco_both_isolate_buffer_1524943``. With that buffer,
the check paired none of the recoded state register; without it, it passed. The function is the same either way: the
same run's ``equiv`` check (the final netlist against the synthesis of the patched copy) and ``gatesim`` passed. The
check's pairing of a recoded state register whose output goes through a buffer is the check's own matter, which this
project does not test; the stage now leaves such outputs alone, which costs the design nothing.

Change: ``eco/fsm_registers.py`` lists the state registers that Yosys's ``fsm_detect`` finds in the patched RTL
(``make eco-state-registers``, run by ``eco-apply``, ``eco-placed`` and ``eco-guides``: ``u_dispatch.key_state``,
``u_mask_align.u_parser.state_q``, ``u_reg_cdc.state_q`` and ``u_reg_port.state_q``), and ``eco_apply.tcl`` puts no
buffer of the new-load and weak-driver steps on their outputs. ``make test-fsm-registers`` (in CI) runs it on a small
machine (its register listed), on a counter (no machine: the script fails) and on a missing file (fails). ECO 1's
own run had buffered none of these registers, so it is unchanged.

ECO 2 routed again
------------------

``make eco-apply eco-reroute eco-final eco-report ECO=both`` on the eleventh pass's ECO 1 (8 threads, the scripts of
ce2d322)::

    State registers kept free of buffers: u_dispatch.key_state, u_mask_align.u_parser.state_q, u_reg_cdc.state_q, u_reg_port.state_q
    cells added 157 (3 ties), removed 15, register pins rewired 55
    Start nets whose new loads went behind a buffer: 16
    Weak new drivers buffered: 10
    ECO cells: 183 added, 0 moved, 15 removed, 183 added or moved
    Nets to route again: 801, of which 337 still had a wire
    STEP detailed route                   1801.3 s
    Antenna diodes added: 3

The detailed route went from 3,769 violations to 0; the router left none, so ``make eco-reroute`` had nothing to do.
``make eco-report ECO=both``: setup -0.312 ns at slow (TNS -7.710 ns, 91 endpoints over both corners), hold +0.027 ns
at slow and +0.021 ns at fast. The eleventh pass's ECO 2 read -0.293 ns (TNS -7.726 ns); the route differs in the
aligner, where the missing buffer's loads now hang on the register. ``signoff run ... --only rtl`` on it (output
folder ``rtl_eco_twelfth``, 227 s): the registers pass (10,267 of 10,393 proved, 126 on random runs, 0 differences
in 64 of them), and the check failed only on the pending row ``ah_transform_eco:rtl``, which is taken out.

Hold at ECO 1's port
--------------------

Sign-off read hold -0.030 ns at fast from ``in_seq_high[30]`` to ``u_input_stage/beat_seq_high[30]`` (26 endpoints):
the port drives ECO 1's ``mux2`` ``eco_1_cell_85`` directly, whose output is the register's data pin. The eleventh
pass's step put a delay cell ahead of the register's data pin, which also delayed the enable path from ``in_valid``
(0.41 ns of setup at slow), so that at 21 of 33 pins no delay cell kept setup. The step (``eco/eco_size_paths.tcl``,
HOLD AT INPUT PORTS) now puts it on the port's net, in front of the port's loads, so that only the paths from the port
are delayed, and each delay cell is kept only where every load of the port keeps 0.05 ns of setup at slow and the
worst setup slack does not fall.

On the eleventh pass's revision (``make eco-size-paths ECO=both SIZE_FROM_VARIANT=eco_both
SIZE_VARIANT=eco_both_port_hold SIZE_MAX_CELLS=0 SIZE_HOLD_PORT_NS=0.15``, 6 threads): 33 ports under 0.15 ns on the
flow's reading (``in_seq_high[0..31]`` and ``in_esn``), each given a ``dlygate4sd1_1`` or ``dlygate4sd2_1`` (0.062 to
0.173 ns at ``in_seq_high[30]``); 66 nets routed again, detailed route 616 s to 0 violations, one antenna diode.
``make eco-report``: setup -0.293 ns at slow (TNS -7.715 ns against -7.726 ns before), hold +0.021 ns at fast. Of the
88,057 nets with a wire before, 57 had another wire after (the routes compared net by net in the DEF), so this route
left the aligner as it was.

The flow's session loads both corners and reads these port paths about 0.09 ns kinder than sign-off, which loads
one: ``in_seq_high[30]`` read +0.062 ns in the step and -0.030 ns at sign-off. ``SIZE_HOLD_PORT_NS`` is 0.15 ns for
that, and ``make eco-layout`` now follows ECO 2 with this step (``ECO_PORT_HOLD = both``, no sizes).

On the rebuilt ECO 2, in place (``make eco-size-paths ECO=both SIZE_VARIANT=eco_both SIZE_MAX_CELLS=0``, 8 threads,
the scripts of b49a809): 33 delay cells, 66 nets routed again, detailed route 550 s.

Fixed wires, a trial
--------------------

The detailed router rips up and routes again every net in the regions where new wires break a rule, so a route of a
few nets changes others: between ECO 1 and ECO 2 of the eleventh pass 625 nets with a wire changed it, and the path
sizing trial (89 nets routed again) changed 484. ``eco/eco_fixed_wires.tcl`` encodes the wires of the nets that a
step does not route again as FIXED for the route (the router then treats them as obstacles and runs every iteration
in its incremental rip-up mode) and as ROUTED again before fill; each wire is compared with its old entries after
each encoding, and ``make test-fixed-wires`` (in CI) shows a wire that comes out different stopping the run.

With ``ECO_FIX_WIRES=1`` the port hold step on the eleventh pass's revision (variant
``eco_both_port_hold_fixed``) fixed 88,022 nets; its detailed route ended after 15 iterations (938 s) with 35
violations left, against 0 in 616 s without, and after the antenna round the release found a fixed net
(``u_input_stage/_0527_``) with no wire (FLW-0982), so the run stopped. Fixed wires stay out of the stage.

The revision's sign-off run
---------------------------

``signoff run signoff/ah_transform_eco.toml -D base=eco_cap --record -j 8`` on the revision above (signoff_eco_twelfth,
from f670709, the build folder of the runs above; 21:31 to 22:48 UTC, 77 minutes)::

    SIGNOFF OPEN ah_transform_eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Failed or open:

* ``slack``: setup -0.312 ns at slow in the functional mode, ``u_mask_align/ended_q`` to
  ``u_mask_align/u_parser.mask[3]``, 42 of 21,613 endpoints, TNS -3.626 ns (the eleventh's: -0.293 ns, 45 endpoints,
  -3.654 ns). Hold passes at every corner in both modes (the eleventh's: -0.030 ns at fast at ``in_seq_high[30]``).
* ``electrical``: 27 pins over the slew limit at slow (worst 2.839 ns at ``u_mask_align/_21803_/A2``, one of the eight
  loads of the base ``o21ai_1`` ``_18863_`` on net ``_13787_``), 18 over the capacitance limit at slow and 2 at typical
  (worst 342.8 fF at ``u_mask_align/desc_copy_base[5]`` Q), and ``u_mask_align/_14374_/Y`` with a fanout of 9. Against
  the release's extraction, ``_13787_`` went from 0.117 to 0.148 pF, ``_12997_`` from 0.104 to 0.130 pF and ``_13343_``
  from 0.100 to 0.129 pF with the same pins: ECO 1's route laid these base nets longer (the same figures on the
  eleventh pass's revision).

Passed: lock, design, size, structure, equiv, crossings, antenna, lvs, placement, frozen, bench (16 runs on the patched
copy; 7:4:1 workload 4,396 bytes per 1,000 cycles), parasitics, corners, coverage, grid, clocks, constrained,
exceptions, sdc, routing, power, macros, gatesim, rtl, ir, mutants, drc (4,621 s) and goals.

``make check-eco-counts`` after it: ECO 1 385 added and 0 moved, ECO 2 216 added and 0 moved (183 of its run and the
33 delay cells), both under 400: ECO COUNT CHECK PASS. ``make views VIEWS_VARIANT=eco_both`` (4 threads) wrote the
revision's views and ``make check-views`` passed them (VIEWS CHECK PASS).

Rerouting the nets that ECO 1 laid longer, a trial
--------------------------------------------------

``eco/detoured_nets.py`` lists the nets whose pins are the same in the release's extraction and the revision's and
whose capacitance rose by over 20% and 15 fF: 58 nets. ``eco/eco_reroute_nets.tcl`` took their wires off the
revision and routed them again (a copy, variant ``eco_both_redo``, 3 threads). Its detailed
route took 3,897 s to 0 violations. ``make eco-report`` read setup -0.320 ns at slow and TNS -9.108 ns (against
-0.312 ns and -7.695 ns before it), and the capacitances hardly moved (``_13787_`` 0.1475 to 0.1453 pF, ``_13343_``
0.129 to 0.141 pF): 46 of the 58 nets were still over the threshold after it. The trial is not part of the stage.

What this pass left
-------------------

* The path sizing step stops with FLW-0974 when it has neither a size nor a delay cell to add; with
  ``ECO_PORT_HOLD = both`` a revision whose ports all keep 0.15 ns of hold on the flow's reading would stop there
  instead of going on unchanged. The present revision adds 33 delay cells, so the stage has not met it.
* ``make test-fixed-wires`` reads a small DEF, whose wires ``read_def`` writes without junctions, so the junction
  mapping of ``eco/eco_fixed_wires.tcl`` has not been exercised by a test.
* ``u_mask_align/_14374_/Y`` (fanout 9 against 8) is a base net that ECO 1 gave a load; the new-load step buffers new
  loads only of near-failing start nets, so it leaves this one.

The two worst paths, read after the sign-off run
------------------------------------------------

Read with OpenSTA on the revision and on the release, each with its final extraction scaled for slow as sign-off scales
it (the revision's worst slack reads -0.312 ns there, as at sign-off):

* ``u_copy_buffer.copy_wr_ready`` to ``u_mask_align/drain_last_q`` (-0.279 ns): the base ``nand2_2``
  ``u_mask_align/_15519_`` drives ``u_mask_align/_10705_``, to which ECO 1 added two loads (``eco_1_cell_19`` and the
  reused ``_28721_``), so that its net went from 3 to 5 pins and from 0.066 to 0.126 pF, and its delay from 0.313 to
  0.635 ns. The release reads +0.228 ns through the same cell. The new-load step put no buffer in front of the two
  loads, so its estimate at the time read 0.5 ns of slack or more there (``ECO_ISOLATE_SLACK``); the estimate's
  slack is not logged, so how far it was off is not known.
* ``u_mask_align/ended_q`` to ``u_mask_align/u_parser.mask[3]`` (-0.312 ns): the base register ``ended_q``
  (``sdfrbpq_1``) drives 0.100 pF with 0.770 ns of clock-to-output, into a base ``inv_1`` on 0.096 pF (0.792 ns).

``eco/register_swap_estimate.tcl`` (a trial, nothing written) looks for ``sdfrbpq_1`` registers that could become
``sdfrbpq_2`` with no wire changed: the kit's LEF gives both sizes the same input pin shapes, the larger is one site
wider, and its Q shapes overlap the smaller one's. On the revision (``SWAP_CAP_PF=0.28 SWAP_SLACK_NS=0.1``, the
scaled slow extraction)::

    Register swap before: setup -0.312 ns, TNS -7.695 ns, capacitance violations 18, slew violations 27
    Register swap: 86 candidates, 23 swapped in the timing graph
    Register swap after: setup -0.279 ns, TNS -6.114 ns, capacitance violations 17, slew violations 27

``ended_q`` is among the 23 (its right site holds filler and its Q via lies inside the new Q shapes); of the six
registers over the capacitance limit only ``desc_icv_rx[32]`` can be swapped, the others having a cell beside them or
their Q via outside the new shapes. The estimate keeps the old extraction and has not been through a route, DRC or
LVS. It would leave the ``copy_wr_ready`` path as the worst, so it is not made a step.

New loads judged again on legal places, a trial
-----------------------------------------------

``make eco-placed ECO=1`` (6 threads, 49a1a70, a probe added by hand for this run only) showed why the new-load step
left ``u_mask_align/_10705_`` alone: at that step the estimate read -0.066 ns of slack at ``_15519_/Y``, well under
``ECO_ISOLATE_SLACK``, but ``eco_1_cell_19`` stood 29 um from the driver, inside ``ECO_ISOLATE_MIN_UM`` (50 um);
legalization later put it 65 um away. ``flow/scripts/eco_apply.tcl`` now has the step as a procedure that runs once
more on the legal places with ``ECO_ISOLATE_LEGAL`` set (off by default). With it, ``make eco-placed ECO=1``
(92943d8) put 6 more start nets' new loads behind a buffer (``_10704_``, ``_10705_``, ``ip_last_bytes[1..3]``,
``mask_final``), and setup on the placement estimate read -0.235 ns as before with TNS -0.539 ns against -0.787 ns.
A routed trial of it (``ECO_ISOLATE_LEGAL=1 make eco-layout ECO=1``, 6 threads, its own build folder) added 391 cells
for ECO 1 and was stopped in its detailed route (44 violations left at the tenth iteration) so that CI could run at
the session's end; it gives no routed figure.
