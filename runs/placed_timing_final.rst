Placed timing of the pipelined block
====================================

The last placed-timing run is ``make place-timing FLOW_RUN=final3 NUM_CORES=8`` on commit 6111eb2 (the RTL of
1833063 with the current flow): synthesis with the five placed units kept as modules, floorplan at 48%, global placement
in the unit regions, ``repair_design``, detailed placement, and ``flow/scripts/placed_timing.tcl`` at the slow corner
with placement parasitics and ideal clocks. Utilization after ``repair_design`` is 53% (``Design area 2581221 um^2``).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - after detailed placement
     - -4.21
     - -2,160
   * - setup repair, every move
     - -0.45
     - -48.1
   * - 166 chained rebuffer cells removed, repair again by sizing, detailed placement
     - -0.13
     - -0.81

Hold at the slow corner reads -0.74 ns, on the SRAM input pins, which the clock tree's early SRAM branch is to cover.

After the first repair the worst paths ran from ``in_valid`` into the input stage's skid control, through a dozen
``rebuffer`` cells in series, each driving one pin::

     1    0.004    0.044    0.193    5.285 v u_input_stage/rebuffer21701/X (sg13g2_buf_1)
     1    0.003    0.031    0.103    5.388 v u_input_stage/rebuffer21696/X (sg13g2_buf_1)
     ...
     1    0.010    0.075    0.146    6.747 ^ u_input_stage/rebuffer21366/X (sg13g2_buf_1)

The script now removes every rebuffer cell that drives exactly one pin and repairs again without rebuffering. The
remaining misses lie inside the engines::

  inside units:    22 violating endpoints, worst -0.126
  across units:     4 violating endpoints, worst -0.012
    -0.126  gen_engine[*].u_engine/state_q -> gen_engine[*].u_engine/state_q
    -0.037  gen_engine[*].u_engine/round_key_q -> gen_engine[*].u_engine/round_key_q
    -0.012  in_data[*] -> u_input_stage/beat_data[*]$_DFFE_PP_
    -0.006  u_splice/out_data[*]$_SDFFE_PN0P_ -> out_data[*]

The worst slack is 1.8% of the period. The engine loops met with 0.2 ns to spare when the engine was placed alone, so
the clock tree's repair with its margin is expected to close them; that is not yet run.

How it came here
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS after repair (ns)
     - TNS (ns)
     - Change
   * - ``placed_timing_first``
     - 5aa7c7c
     - -6.09
     - -7,516
     - first placed timing
   * - ``flow_place_regions``
     - 845234d
     - -2.36
     - -508
     - units kept whole in their regions
   * - ``flow_place_regions_pipelined``
     - 26e9d5a
     - -0.62
     - -40
     - front end, release side and engine pipelined
   * - ``final2``
     - 1833063
     - -0.55
     - -60
     - copy rewind removed, splice output selected by ``out_ready`` alone
   * - ``final3``
     - 6111eb2
     - -0.13
     - -0.81
     - chained rebuffer cells removed before a second repair

Not run: global and detailed routing, the clock tree, the fast corner, extraction. Run-to-run differences of a few
tenths of a nanosecond come from placement.
