Flow through global placement
=============================

We took the whole block (``NUM_ENGINES`` = 3, flat) through OpenROAD-flow-scripts to global placement with our own
hooks, on 8 threads, as CI runs it::

    make place FLOW_RUN=ci NUM_CORES=8

Synthesis gave 109,539 cells, of which 57,753 are ABC buffers that the floorplan stage removes again. The outline
script counts the rest as the floorplan stage does, one tie cell for each tie load, and sized the core to
2,659.20 x 1,772.82 um. The floorplan stage then reported::

    Outline: cells 958544 um2, macros 1304527 um2, core 2659.20 x 1772.82 um, utilization 48.00%
    Design area 2263071 um^2 48% utilization.

Scan replacement takes that to 51% before placement.

Global placement and its regions
--------------------------------

The first layout gave each wrapper's capture register a fenced strip at its pin edge, each engine, the dispatch, the
two crossbars and the input stage a region, and the spine channel a soft blockage, with partial blockages at 45 and
50% over the crossbars and the input stage. Global placement diverged::

    [INFO GPL-0017] Fixed instances area:       544817.146 um^2     (in every region)
    [INFO GPL-0019] Utilization:                    -1.061 %        (a capture strip)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every placement blockage against every region, wherever the blockage lies. With the channel alone
the mask-and-align region read 247% and stopped with GPL-0301. We changed three things:

- The capture flops are no longer fenced. Each is fixed at its own ``A_DOUT`` pin, alternating between the two rows
  that run the full width of the macro beside its pin edge.
- The crossbars and the input stage get their low density from the size of their regions alone, since other cells
  stay out of a region during global placement.
- Fixed fill cells hold the spine channel during global placement, and a hook swaps them for the soft blockage
  afterwards. The placer counts fixed cells correctly.

Global placement then took 70 s. The regions are removed after it, because detailed placement holds members
strictly inside their regions and failed on 267 of them once ``repair_design`` had grown the engines and crossbars.

Other faults found on the way
-----------------------------

- ``buffer_ports`` left 748 port buffers with no supply. The hook after global placement runs ``global_connect``.
- ``cut_rows`` removes the rows that touch or nearly touch a macro, so the capture flops first landed on rows that
  were not there (``PSM-0039`` on 192 flops). The script now picks the nearest full rows by query.
- ``set_dont_touch`` on the clock gates stopped ``repair_design`` (``RSZ-3006``, no buffer at a gate's input). It is
  gone. No other cell of the kit has the function of ``sg13g2_slgcp_1``, and the floorplan check counts the gates.
- The SRAM's Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 pF, which stopped ``repair_design``
  (``RSZ-0169``). The flow reads run-time copies with 0.064 pF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fenced strips and blockages
     - Regions only
     - Final
   * - global placement
     - diverged (GPL-0305)
     - 68 s
     - 70 s
   * - cells centred in the spine channel
     -
     - 7,488
     - 243
   * - port buffers without supply
     -
     - 748
     - 0
   * - routability overflow estimate (tiles)
     -
     - 31.4%
     - 32.5%
   * - engines, middle 90% of cells
     -
     -
     - 0.100 to 0.106 mm2 each

At global placement the worst setup slack at the slow corner is -353.8 ns (TNS -3,264,050 ns) and hold -0.75 ns.
These figures are not a timing result. Before ``repair_design`` the synchronized resets and ``scan_en`` drive
thousands of pins unbuffered.

Outside CI we ran ``repair_design`` and detailed placement on the same database (``do-3_4_place_resized
do-3_5_place_dp``, 3 and 1 minutes). Repair inserted 7,846 buffers and resized 634 cells. The placement is legal
(``check_placement``), the mean displacement is 2.7 um and the largest 137.8 um. With ideal clocks and no timing
repair yet, the slow corner reads::

    detailedplace__timing__setup__ws  -11.1361
    detailedplace__timing__setup__tns -25506
    detailedplace__timing__hold__ws   -0.739628

The worst path runs inside mask and align, from ``u_mask_align.drain_q`` to the parser's window register
``u_mask_align.u_parser.read_q``, with an arrival of 17.5 ns through 23 cells and several long, weakly driven nets.
The hold figure is on the SRAM inputs, which the plan covers with an early SRAM clock branch at clock tree synthesis.

Open
----

- ``signoff run --early`` fails only in ``sdc``, because no ``[[timing.port]]`` gives a driver and load for the clock
  and reset pins, or budgets, driver and load for the functional ports in shift mode. With those entries added in a
  trial configuration it gave SIGNOFF PARTIAL with ``constrained``, ``exceptions`` and ``sdc`` passing.
- The routability estimate overflows in about a third of the tiles with the global-route layer adjustments that this
  flow sets (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Global routing has not been run.
- Scan chains are not stitched. Every scan flop takes ``scan_en``, and the scan inputs are open.
- Nothing past detailed placement was run.
