First synthesis of the whole block: engine count
=================================================

We synthesized the full ``ah_transform`` twice with the project's flow settings (``flow/config.mk``: slang front end,
``ABC_AREA = 1``, slow-corner Liberty), once with ``NUM_ENGINES`` at 3 and once at 4, from the RTL of commit 3a6430f. The count of 4 came from the
command below, and the count of 3 from the same command without the parameter (CI's own synthesis gives the same
109,539 cells)::

    make synth FLOW_RUN=engines4 NUM_CORES=2 'VERILOG_TOP_PARAMS=NUM_ENGINES 4'

Logic cells are the cells of ``synth_stat.txt`` without the buffers that ABC adds (the flow removes them at the
floorplan, ``REMOVE_ABC_BUFFERS = 1``), the tie cells and the macros.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Logic cells
     - Logic area (um2)
     - Flops
     - ABC buffers
     - All cells
   * - 3
     - 51,770
     - 869,098
     - 9,396
     - 57,753
     - 109,539
   * - 4
     - 59,708
     - 988,727
     - 10,326
     - 65,989
     - 125,713

Both counts lie well above the planned 33,000, so three engines come nearest and ``NUM_ENGINES`` stays at 3. The
plan's unit estimates were low for three reasons, each seen in the unit runs:

* an engine maps to about 8,000 cells, not 4,500, because each depth-16 S-box becomes about 267 cells;
* the kit has no flop with an enable, so every held register adds a multiplexer per bit;
* the parse window, the descriptor queue and the splice's output queue hold wide words in flops.

At 0.87 mm2 of logic the core comes to (1.305 + 0.869) / 0.48 = 4.53 mm2, inside the plan's range of 3.86 to
4.59 mm2, so the floorplan derivation stands. The count is recorded against the locked planned size in
``signoff/pending``.
