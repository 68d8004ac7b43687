First placed timing of the whole block
======================================

We ran ``make place-timing FLOW_RUN=first NUM_CORES=3`` on the RTL of commit 5aa7c7c: synthesis, floorplan, global
placement, ``repair_design``, detailed placement, and then ``flow/scripts/placed_timing.tcl``, which repairs setup on
the legal placement with placement parasitics at the slow corner and ideal clocks. The utilization after
``repair_design`` is 53% (``Design area 2496889 um^2``).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - after detailed placement
     - -11.46
     - -23,911
     - 5,381
   * - setup repair, all moves, 5 passes
     - -6.00
     - -10,305
     - 4,720
   * - setup repair without rebuffering, 5 passes
     - -6.09
     - -7,516
     -

With all moves, ``repair_timing`` strung chains of a dozen ``rebuffer`` cells (``sg13g2_buf_8`` and ``buf_16``, 0.11 ns
each) on side branches of the worst paths::

     1    0.013    0.032    0.115    4.215 v rebuffer21217/X (sg13g2_buf_8)
     1    0.011    0.031    0.112    4.327 v rebuffer21117/X (sg13g2_buf_8)
     ...

Without the rebuffer move (``unbuffer,sizeup,swap,clone,split``) the worst slack stayed where it was and the total fell by
a quarter (``RSZ-0051 Resized 3490 instances``, ``RSZ-0059 Removed 54 buffers``). Once the units were held whole in their
regions (``flow_place_regions.rst``), rebuffering gained 0.8 to 0.9 ns instead, so the script uses every move again.

What limits the design
----------------------

The worst groups after repair, by start and end register::

  -6.093  gen_engine[*].u_engine.last_round_q -> gen_engine[*].u_engine.round_key_q
  -6.070  gen_engine[*].u_engine.mix_round_q -> gen_engine[*].u_engine.round_key_q
  -6.001  u_mask_align.ended_q -> u_mask_align.block_count_q
  -5.516  u_mask_align.ended_q -> u_mask_align.window_q
  -4.977  gen_engine[*].u_engine.state_q -> gen_engine[*].u_engine.state_q
  -3.436  u_copy_buffer.data_bank_q -> gen_engine[*].u_engine.prefetch_q
  -3.116  u_splice.event_tx -> u_reg_cdc.cpu_packets_q
  -2.261  u_reg_cdc.state_q -> u_key_store.u_ram_k3_lo.u_macro

Three causes stand out:

* Flat synthesis keeps a unit's name only on its flops. The placement regions therefore hold the flops, and the
  combinational cells spread. The engine's state loop, which closes with +0.135 ns when the engine is placed alone, has
  nets of 0.23 to 0.29 pF between two S-box gates here (-4.98 ns).
* Structural depth: the key schedule's K1 / round-key multiplexer sits in front of the key-expansion S-boxes with a
  select of fanout 128, and mask and align decides its next state from wide compares in the same cycle as the window
  read.
* Distance: the packet events cross 1.5 mm from the splice to the counters, the key commit crosses the die from band A
  to row 7, and the copy-buffer read data fan out to three engines along the spine.

Fixes that followed: the counters register the events on arrival (commit db7ebfc); the engine's key multiplexer moves
behind the expansion; mask and align, the dispatch, the splice and the copy buffer are pipelined on their groups; and the
flow keeps each unit's cells together. Each has its own record.
