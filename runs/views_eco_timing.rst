Hand-off views of the released layout
=====================================

``make views VIEWS_VARIANT=eco_timing NUM_CORES=2`` on the fourth pass's routed block after the timing ECO stage
(``runs/route_fourth.rst``, flow of 99ac9a3). The SPEF of each corner now carries sign-off's capacitance scale in its
``C_UNIT`` (1.12 at slow, 1 at typical, 0.88 at fast), so the views' timing reads as sign-off does. The views take
455 MB and 21 minutes; ``make check-views`` passes on them.

Timing from the views' own sessions, one corner each::

    FIGURE  func slow_1p08V_125C setup worst -0.971 ns, TNS -33.316 ns, 137 endpoints violating
    FIGURE  func slow_1p08V_125C hold worst 0.107 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C setup worst 1.353 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C hold worst 0.104 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C setup worst 2.148 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C hold worst -0.018 ns, TNS -0.026 ns, 2 endpoints violating
    FIGURE  shift slow_1p08V_125C setup worst 26.581 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  slow_1p08V_125C core_clk insertion min 1.493 max 3.823 ns
    FIGURE  fast_1p32V_m40C core_clk insertion min 0.612 max 2.026 ns

The vectorless IR-drop report reads 5.96% on VDD and 12.4% on VSS at 0.958 W, with the flow's own sources. It is an
upper figure and not the judged one: sign-off, fed at the TopMetal1 pins with the workload's activity, judges the drop.
The global route of the final netlist uses 32.47% of the tracks without overflow.

Not done: the views of the revision with both ECOs, a simulation of the netlists, and any chip-level timing on the
models.
