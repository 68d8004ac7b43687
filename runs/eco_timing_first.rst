First timing ECO on the routed block
====================================

We ran the timing ECO stage once on the routed database of commit f46cd16, the one that the first full sign-off run
judged, with sign-off's extracted parasitics at both corners and 4 threads::

    make eco-timing WORK_HOME=... NUM_CORES=4 ECO_PARASITICS=.../signoff/ah_transform/parasitics ECO_ROUTE_ITERATIONS=0

``flow/scripts/eco_timing.tcl`` reads the database with the flow's constraints (``scan_en`` free, so that shift paths
are repaired too), repairs setup and then hold with a margin of 0.05 ns, legalizes only the new and resized cells,
routes the changed nets again and writes ``6_1_fill.odb`` and its SDC in the flow variant ``eco_timing``.
``make eco-timing-final`` then runs the flow's final report and GDS on it.

Cause and fix
-------------

The first three tries stopped inside setup repair. With the incremental global route open, rebuffering builds its
trees along the saved global routes, and on this overflowed database many of them do not reach every pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_mask_align/fanout18771/X' and net
    'u_mask_align/net18770' at grid (1054800, 687600): found route to 1 pins, expected 5

``-skip_buffering`` did not avoid it. Opening the incremental route only after a repair with every move crashed the
tool in ``grt::GlobalRouter::getPinGridPositions`` (signal 11). Setup repair is therefore limited to sizing and pin
swaps (``-sequence "sizeup,swap"``), while hold repair inserts delay cells as usual.

Each of the three stopped runs ended with a non-zero exit from make (``Error 1``), as did a fourth that we stopped in
detailed routing to start again with fewer router rounds.

Results
-------

Worst slack and TNS in ns. The first two columns use sign-off's parasitics, with estimates on the changed nets after
repair. The last is from the platform's extraction rules on the new routing, in the same session.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After repair
     - After routing
   * - setup, slow
     - -2.585 / -1331.2
     - -1.419 / -42.2
     - -1.282 / -97.6
   * - hold, slow
     - -0.404 / -4.04
     - 0.088 / 0
     - 0.084 / 0
   * - setup, fast
     - 1.732 / 0
     - 1.957 / 0
     - 1.717 / 0
   * - hold, fast
     - -0.466 / -20.16
     - 0.050 / 0
     - -0.001 / -0.001

The stage added 415 cells (all ``sg13g2_dlygate4sd3_1``, from 373 hold endpoints) and resized 1,004. No unchanged
cell moved, and none was removed. The repair had already taken the wires off the 4,855 changed nets. Detailed
placement moved the changed cells by 0.2 um on average and at most 123.7 um.

Time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - read database, constraints
     - 13.5
   * - read parasitics, two corners
     - 32.5
   * - timing before
     - 8.0
   * - remove fillers, start incremental global route
     - 4.5
   * - setup repair (5 passes)
     - 89.8
   * - hold repair
     - 211.1
   * - detailed placement
     - 1.6
   * - end incremental global route
     - 1.0
   * - detailed route (pin access and round 0)
     - 1,674.1
   * - fill, write database
     - 4.5
   * - extraction, timing after
     - 82.9

The whole stage took 35.5 minutes. ``make eco-timing-final WORK_HOME=... NUM_CORES=4`` then wrote the final
database, DEF, netlist, SPEF and GDS of the variant in 4.5 minutes. Its report agrees with the stage at slow::

    tns max -97.63
    wns max -1.28
    Design area 2758232 um^2 56% utilization.

What is open
------------

- Detailed routing ran only its first round (``ECO_ROUTE_ITERATIONS=0``), to keep the run short. The router redoes
  that round over the whole block even for a few thousand changed nets, and left 90,462 violations, against 44,331
  after the flow's four rounds. The slack after routing therefore rests on a layout with more shorts than the base.
- Setup misses by 1.28 ns at slow. After repair the worst endpoint was ``u_mask_align/u_parser.read_q[6]``. Sizing
  alone cannot close it, and buffering waits for a global route without overflow.
- The stage times the flow's constraints only. Functional and shift modes were not timed apart, and ``signoff`` has
  not been run on the result.
- 415 added and 1,004 resized cells are more than the 400 that the specification allows each functional ECO. This
  repair is meant for the base, before the functional ECOs.
