ECO revision, eleventh pass: ECO 1 routed with the new timing step, and what it showed
=====================================================================================

The tenth pass changed the ECO stage's timing step (the start's extraction for unchanged nets, a buffer after weak
and slow new drivers, sizing again after legalization; ``runs/eco_revision_tenth.rst``) and had it on the placed
estimate only. This pass reads it routed, finds the causes of what is left, changes the stage and ECO 1's patch, and
routes ECO 1 again.

The tenth pass's revision, routed again
---------------------------------------

After the tenth pass's landing, ``make eco-reroute ECO=both`` ran on its revision (ECO 1 of the ninth pass and ECO 2
of 366af2c on the release, 6 threads): the router's 8 leftover violations and 117 nets around them routed again in
2,969 s, 0 violations after. ``make eco-final`` and ``make eco-report`` followed: setup -1.576 ns at slow (TNS -51.1
ns), hold +0.023 ns at slow and +0.020 ns at fast. ``signoff run signoff/ah_transform_eco.toml --only
routing,lvs,antenna`` on it (build folder ``signoff_eco_tenth_reroute``, not a sign-off): routing and LVS passed, so
the short is gone; antenna stayed open with 7 nets, among them ``net17855`` at ``gen_engine[0].u_engine/k1_q[31]`` and
``net17835`` at ``gen_engine[2].u_engine/k1_q[4]``, nets far from both ECOs. The ECO's router routes the whole block
again from its guides (730,396 guides, 12,796 violations after its first round on ECO 1), so that nets which the ECO
did not touch come out of it with new wires; the stage had checked antennas only on the nets that it had touched.

ECO 1 with the tenth pass's step, routed
----------------------------------------

ECO 1 on the release with the scripts of 6806b0f (weak drivers over 0.6 ns on failing paths buffered, no slew bar;
``make eco-apply eco-final eco-report ECO=1``, 4 threads): 352 cells added, detailed route 7,256 s with 45 violations
left after 15 rounds, one antenna round. ``make eco-report``: setup -0.835 ns at slow (TNS -22.3 ns, 161 endpoints),
hold +0.026 ns at slow and +0.021 ns at fast. Against the ninth pass's ECO 1 (-1.569 ns) the step gained 0.73 ns; the
placed estimate had read -0.296 ns.

The worst endpoints, read on its final extraction at sign-off's slow scale, and the same endpoints on the release:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ECO 1 routed
     - release
     - cause
   * - ``u_mask_align/desc_blocks[6]``
     - -0.83 ns
     - (new function)
     - ``desc_blocks_q <= ip_blocks + esn_spill``: the spill decision (a compare of ``ip_last_bytes``) entered the
       carry chain of the 7-bit sum at its first bit, so the path ran through a dozen new NOR2, inverter and NAND2 stages
   * - ``u_mask_align/desc_icv_offset_q[5]``
     - -0.58 ns
     - +0.16 ns
     - ECO 1's new NAND2 ``eco_1_cell_390`` and its buffer tree (0.24 to 0.33 pF per stage) on the path from
       ``clear_q``
   * - ``u_mask_align/stream_last_bytes_q[1]``
     - -0.45 ns
     - +0.19 ns
     - no ECO cell on the path: ``u_mask_align/skid_valid_q`` took one new load far away, and its net went from 0.02
       to 0.17 pF (0.40 to 0.74 ns on the register)
   * - ``gen_engine[2].u_engine/load_select_q[1]``
     - -0.39 ns
     - +0.20 ns
     - no ECO cell on the path: the reset buffers ``fanout15721`` and ``gen_engine[2].u_engine/fanout15075`` took
       loads of new aligner registers (0.03 to 0.09 pF on the second)

Changes
-------

* ECO 1's patch (``eco/eco1.patch``): the count with the spill block, ``ip_blocks + 1``, is formed beside the spill
  decision, which only selects it (``esn_spill ? ip_blocks_spill : ip_blocks``). The function is the same; the patch
  adds 351 cells instead of 352.
* New loads on start nets (``eco_apply.tcl``, NEW LOADS ON START NETS; ``ECO_ISOLATE_SLACK`` 0.5 ns,
  ``ECO_ISOLATE_MIN_UM`` 50, ``ECO_ISOLATE_BUFFER`` ``sg13g2_buf_4``): where a driver of the start has under 0.5 ns
  at slow on the estimate and the ECO gives its net a load over 50 um away, the new loads go behind a buffer of their
  own beside the driver, and the start's loads keep the net as it was. The 0.5 ns covers the 0.54 ns by which ECO 1
  read worse routed than placed. On ECO 1 it buffers 10 nets, ``skid_valid_q``, ``fanout15721`` and
  ``fanout15075`` among them.
* The estimate of new and changed nets (``ECO_ESTIMATE_CAP_FACTOR`` 1.13 on top of sign-off's 1.12): routed, ECO 1's
  own nets read about 13% over their estimate.
* The slew bar for buffering (``ECO_NEW_LIMIT_SLEW``) is 1.75 ns on that estimate, 70% of the 2.507 ns limit: at 1.5
  ns on the scaled estimate the stage buffered 95 drivers, mostly descriptor registers (``desc_icv_rx[*]``,
  ``write_data_q[*]``) read at 1.5 to 1.9 ns, and ECO 1 went to 456 cells; at 1.75 ns it buffers 24.
* Antennas (``eco_apply.tcl``, ANTENNAS): every net of the block that breaks the rule after the route, and did not
  before the ECO, gets its diodes, not only the nets that the ECO touched.
* ``make signoff-eco`` (and so ``make signoff``) writes the revision's views after its sign-off run and count.

``make eco-placed ECO=1`` with the new patch and step, before the last three changes were settled (slew bar at 1.5 ns):
10 start nets given a buffer, 95 slow drivers buffered, setup -0.066 ns on the scaled estimate. With the bar at 1.75
ns, in ``make eco-layout ECO=1`` (8 threads, the scripts of 31910b1): 351 + 10 + 24 = 385 cells added before
antennas; setup on the scaled estimate -0.066 ns placed, -0.611 ns after legalization and -0.153 ns after the second
sizing.

ECO 1 with the eleventh pass's step, routed
-------------------------------------------

``make eco-layout ECO=1`` on the release (``eco_cap``), 8 threads, with ``eco_apply.tcl`` as in 31910b1::

    ECO cells: 385 added, 0 moved, 30 removed, 385 added or moved
    Nets to route again: 1518, of which 608 still had a wire
    Direct guides: 233 nets detoured by the global route (84226 um of guides), given a tree of 43205 um
    STEP detailed route                   8194.8 s
    STEP antenna round 1                  1676.5 s

The detailed route went from 12,645 violations after its first round to 17 after its fifteenth; most of its 2 h 11 min
went to rounds 3 to 12, which ran on one thread at a time (CPU time equal to elapsed time) in a few crowded regions.
Its first antenna round added 8 diodes on the nets that it had touched and routed them again, and the run then
stopped with STA-0341 (an incomplete command): ``eco_apply.tcl`` had been replaced in the build's checkout by the
version with the whole-block antenna step while that run was still reading it. The routed database of the detailed
route (``routed.odb``, written before antennas) was kept.

``make eco-resume ECO=1`` (new here: ``eco/eco_resume.tcl``, with the antenna step and fill moved to
``eco/eco_finish.tcl`` and the report reader to ``eco/eco_antennas.tcl``, so that ``eco_apply.tcl`` and the resume run
the same code) took that database up: the start's antenna report written from ``eco_cap`` (0 nets), then::

    Antenna round 1: 10 nets break the rule at 10 pins
    STEP antenna round 1                  1046.7 s
    Antenna round 2: 0 nets break the rule at 0 pins
    Antenna diodes added: 10
    Antenna nets of the block after the ECO: 0

Among the 10 nets were copy-buffer write-data nets (``u_copy_buffer.u_ram_b0_hi.write_data[7]``, Metal4). The antenna
round's detailed route began at 262 violations and ended at 0, so ``make eco-reroute`` had nothing to do. ``make
eco-final`` and ``make eco-report ECO=1``::

    slow setup worst slack   -0.387 ns   TNS     -7.892 ns
    slow hold  worst slack    0.027 ns   TNS      0.000 ns
    fast setup worst slack    2.041 ns   TNS      0.000 ns
    fast hold  worst slack    0.021 ns   TNS      0.000 ns
    violating endpoints, setup, both corners: 95

Against the tenth pass's routed ECO 1 (-0.835 ns, TNS -22.3 ns, 161 endpoints) the changes gained 0.45 ns. The placed
estimate had read -0.153 ns, so routing still takes 0.23 ns away. The worst path runs from ``u_mask_align/clear_q``
through the base's reset-enable buffers (``fanout18877``, ``fanout18876``, ``fanout17431``, ``fanout17428``, all
``buf_1`` at 0.43 to 0.45 ns of slew), the reused base ``_25204_`` (``nand2_1``) into ECO 1's two ``buf_8`` of the
descriptor-write enable, then the reused base ``fanout14303`` (``buf_1`` driving 0.11 pF at 0.55 ns of slew, 0.65 ns)
and ECO 1's ``inv_8``, ``buf_4``, ``nor2_1`` and ``a21oi_2`` to ``desc_icv_offset_q[2]`` (-0.39 ns). The next are
``desc_status[3]`` (-0.24 ns), ``drain_last_q`` (-0.23 ns), ``u_splice/queue_count[0]`` (-0.23 ns) and
``desc_blocks[0]`` (-0.22 ns). The ``buf_1`` cells on the path are base cells that the patch reuses in place at their
base size.

ECO 2 on it
-----------

``make eco-apply eco-reroute eco-final eco-report ECO=both`` on that ECO 1 (8 threads, the scripts of 94eaba0, the
ECO 2 copy synthesized by ``make eco-synth ECO=both`` beforehand)::

    cells added 157 (3 ties), removed 15, register pins rewired 55
    Start nets whose new loads went behind a buffer: 17
    Weak new drivers buffered: 10
    ECO cells: 184 added, 0 moved, 15 removed, 184 added or moved
    Nets to route again: 802, of which 337 still had a wire
    Direct guides: 464 nets detoured by the global route (279943 um of guides), given a tree of 50716 um
    STEP detailed route                   1851.0 s
    Antenna round 1: 1 nets break the rule at 1 pins
    STEP antenna round 1                   490.4 s
    Antenna nets of the block after the ECO: 0

The detailed route went from 3,784 violations to 0 in nine rounds, in 31 minutes against ECO 1's 137, so that
``make eco-reroute`` had nothing to do. ``make eco-report ECO=both``::

    slow setup worst slack   -0.293 ns   TNS     -7.726 ns
    slow hold  worst slack    0.027 ns   TNS      0.000 ns
    fast setup worst slack    2.041 ns   TNS      0.000 ns
    fast hold  worst slack    0.021 ns   TNS      0.000 ns
    violating endpoints, setup, both corners: 95

The worst path of the revision has no ECO cell on it: ``u_copy_buffer.copy_wr_ready`` through the base's
``_15519_`` (``nand2_2`` driving 0.13 pF), two chains of ``buf_1`` fanout buffers (``fanout16138`` to
``fanout16133`` and ``fanout15690`` to ``fanout15687``) and ``_15995_`` (``inv_4``, 0.17 pF) to
``u_mask_align/drain_last_q`` (-0.29 ns); then ``u_parser.range_start_q[7]`` (-0.28 ns), ``copy_raw_q[28]``
(-0.25 ns), ``u_parser.mask[3]`` (-0.24 ns) and ``u_splice/queue_count[0]`` (-0.23 ns). These are aligner nets that
the ECOs gave new loads or whose wires the routes of both ECOs laid again. ECO 1's own worst endpoint of the
step before (``desc_icv_offset_q[2]``) is not among the five.

The revision's sign-off run
---------------------------

``signoff run signoff/ah_transform_eco.toml -D base=eco_cap --record -j 6`` on that revision (signoff_eco_eleventh,
from 94eaba0, the build folder of the runs above; 1 h 35 min): SIGNOFF FAIL, 26 checks passed, against 23 on the
tenth pass's revision. Failed or open:

* ``slack``: setup -0.293 ns at slow (the path above), 45 endpoints, TNS -3.654 ns (the tenth's: -1.564 ns, 171
  endpoints); hold -0.030 ns at fast in both modes, ``in_seq_high[30]`` to ``u_input_stage/beat_seq_high[30]``, 26
  endpoints, as on the tenth's revision.
* ``electrical``: 29 pins over the slew limit at slow (worst 2.839 ns at ``u_mask_align/_21803_/A2``; the tenth's:
  41, worst 4.04 ns), 17 over the capacitance limit at slow and 2 at typical (worst 343.1 fF at
  ``u_mask_align/desc_copy_base[5]`` Q; the tenth's: 24, worst 350.1 fF) and ``u_mask_align/_14374_/Y`` with a
  fanout of 9.
* ``rtl``: 402 of 10,396 registers' next states differ from the patched RTL (``u_mask_align.u_parser.ah_offset[0]``
  and on), and 7 registers of the final netlist have no partner (``u_mask_align.u_parser.state_q[4]`` to ``[10]`` among
  them). The base netlist holds the parser state in the same 11 registers, the base's rtl check passes, and this check
  passed on the tenth's revision; the difference is ECO 1's patch and the stage's new steps. ``points.txt`` lists
  205 registers that differ (all in ``u_mask_align.u_parser``: ``ah_offset``, ``header_end_q``, ``ip_blocks`` and
  more), 197 unmatched (``u_mask_align.clear_q`` and the descriptor registers ``desc_blocks``, ``desc_copy_base``,
  ``desc_icv_offset_q``, ``desc_icv_rx`` and more) and 127 undecided. The same run's ``equiv`` check (the final netlist
  against the synthesis of the patched copy) and ``gatesim`` (the bench on the final netlist) pass, which points at
  the pairing of these registers with the RTL rather than at their function; that is a reading, not a proof. The
  cause is not found yet, and the row ``ah_transform_eco:rtl`` lists it.
* ``antenna``: failed only on its pending row, which nothing fails under any more (no antenna net on the revision):
  the row is taken out.

Passed besides: lock, design, size, structure, crossings, frozen, equiv, lvs, routing (no short), parasitics,
corners, bench (16 runs on the patched copy; 7:4:1 workload 4,396 bytes per 1,000 cycles), coverage, exceptions,
constrained, clocks, sdc, power (135.95 mW), placement, grid, macros, gatesim, ir, mutants, drc and goals.

``make check-eco-counts`` on it::

    PASS  ECO 1: 385 added + 0 moved = 385 (at most 400)
    PASS  ECO 2: 184 added + 0 moved = 184 (at most 400)

``make views check-views VIEWS_VARIANT=eco_both`` (2 threads, 17 minutes): VIEWS CHECK PASS; 87,336 instances in the
netlist, the flow's IR-drop report 7.47% worst case on VDD (the base's views: 7.64%), the congestion report 32.92%
of the routing resource used with no overflow.

Path sizing, a trial
--------------------

``make eco-size-paths`` (new here, ``eco/eco_size_paths.tcl``) gives cells on the failing setup paths at slow, and
drivers over their slew or capacitance limit, another size of the same function, each only where the cell fits
beside its place without moving, so that the ECO's count of cells added or moved stays as it was (sign-off's frozen
check reports sizes as ``cells_resized``). It judges each size on the block's own final extraction, scaled per corner
as sign-off scales it, takes the best size where the worst setup slack at slow rises, or TNS rises with the worst
slack kept, and routes the resized cells' nets again.

On ECO 1 (``SIZE_VARIANT=eco_1_sized_trial``, 4 threads; the first form of the step, larger sizes of path drivers
only and no TNS guard)::

    Path sizing: 13 cells resized; on the estimate setup -0.387 -> -0.387 ns (TNS -7.892 -> -3.751 ns) at slow, hold
      0.021 -> 0.021 ns at fast, slew violations 27 -> 27, capacitance violations 17 -> 11
    Nets to route again: 28

Routed (the session stopped after writing its database, since its script had been replaced under it; ``make
eco-final eco-report ECO=1 ECO_VARIANT=eco_1_sized_trial`` finished it): setup -0.382 ns at slow, TNS -3.623 ns, 54
endpoints (from 95), hold +0.021 ns at fast; the route of the 28 nets took about 12 minutes and left no violation and
no antenna net. The routed figures followed the estimate. The worst path did not move: ``u_mask_align/fanout14303``
at ``buf_4`` alone takes it to -0.232 ns on the estimate, but the cell has no room beside it, and a ``buf_8`` after
it reads 0.056 ns worse (the long net stays as long). Closing that path needs the driver nearer its loads or a new
driver placed among them, which the ECO stage's placement step has to do: the patch reuses freed base buffers in
place at their base size (here a ``buf_1`` of the base driving ECO 1's new enable net), and a new buffer placed near
the loads would count one cell.

The second form of the step (all sizes of the path's drivers, smaller sizes of the other loads on its nets, and the
TNS guard) on the same ECO 1 (``eco_1_sized_trial2``): 15
sizes, -0.384 ns on the estimate; routed -0.336 ns, TNS -3.044 ns, 53 endpoints.

On the revision (``make eco-size-paths ECO=both SIZE_VARIANT=eco_both_sized``, 4 threads, the second form with hold
and the limit counts read only for gaining sizes, which took the sizing from about 3.5 minutes a size to seconds)::

    Path sizing: 41 cells resized; on the estimate setup -0.293 -> -0.122 ns (TNS -7.726 -> -0.494 ns) at slow, hold
      0.021 -> 0.021 ns at fast, slew violations 29 -> 29, capacitance violations 17 -> 12
    Nets to route again: 89
    Direct guides: 27 nets detoured by the global route (19109 um of guides), given a tree of 4686 um
    STEP detailed route                   1070.9 s

Routed, after two antenna rounds: setup -4.184 ns at slow, TNS -633.6 ns, 266 endpoints; hold +0.021 ns at fast. The
extraction against the revision's: 10,235 of 88,055 nets changed at all, 19 gained over 0.02 pF and 9 over 0.05 pF,
all in the aligner: ``u_mask_align/eco_both_isolate_net_1224939`` 0.039 to 0.377 pF, ``eco_both_net_19`` 0.066 to
0.320 pF, ``u_mask_align/ended_q`` 0.073 to 0.301 pF, ``eco_both_net_252`` 0.024 to 0.174 pF. None of their drivers
was resized; they are nets on the resized cells' inputs and the antenna rounds' nets, which the detailed router laid
again round the crowded aligner. The worst path now runs through ``_14754_`` (``nor2_2`` on ``eco_both_net_19``,
1.73 ns) and ``_25387_`` (``nor2b_1`` on ``eco_both_net_252``, 1.97 ns). The step's estimate keeps every wire, so it
cannot see this; the step is left out of ``make eco-layout`` (``ECO_SIZE_PATHS`` empty) until a resized cell's nets
keep their routes, for instance sizes that keep the pin shapes' places, or the router held to the old wires.
In the first form ``path_candidates`` also skipped every cell whose name has brackets (``findInst`` on the timing
name); the script now maps cells through ``sta::sta_to_db_inst``.

With the hold step for input ports (``SIZE_HOLD_PORT_NS`` 0.12) and cells mapped through ``sta_to_db_inst``, on the
revision (``make eco-size-paths ECO=both SIZE_VARIANT=eco_both_hold``, 4 threads, the scripts of 8ac3bc3)::

    Path sizing: 42 cells resized; on the estimate setup -0.293 -> -0.122 ns (TNS -7.726 -> -0.473 ns) at slow
    Register pins under 0.12 ns of hold at fast from an input port: 33
    Hold at u_input_stage/beat_seq_high[30]$_DFFE_PP_/D: 0.062 ns, no delay cell kept setup
    Hold at u_input_stage/beat_seq_high[29]$_DFFE_PP_/D: 0.066 -> 0.136 ns with sg13g2_dlygate4sd1_1
    Path sizing: 12 delay cells added for hold at input ports
    Nets to route again: 116

The flow reads ``beat_seq_high[30]`` at +0.062 ns of hold at fast where sign-off reads -0.030 ns, 0.092 ns apart. At
21 of the 33 pins no delay cell left the pin 0.05 ns of setup at slow with the worst slack kept, so the window at
these ports is narrow in both directions and delay cells alone cannot close it. Routed, the block read -4.368 ns at
slow (TNS -667.4 ns, 264 endpoints), the same detours as the sizing alone.
