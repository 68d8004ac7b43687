Hand-off views of the released layout
=====================================

``make views VIEWS_VARIANT=eco_timing NUM_CORES=2`` on the released layout: the fourth pass's routed block after the
timing ECO stage's two rounds and its antenna repair (``runs/eco_timing_rounds.rst``, scripts of 2768971). The SPEF
of each corner carries sign-off's capacitance scale in its ``C_UNIT`` (1.12 at slow, 1 at typical, 0.88 at fast), so
the views' timing reads as sign-off does, and every figure below equals that of the recorded sign-off run. The views
take 467 MB and about 17 minutes, run beside other jobs; ``make check-views`` passes on them.

Timing from the views' own sessions, one corner each::

    FIGURE  func slow_1p08V_125C setup worst -0.572 ns, TNS -3.735 ns, 38 endpoints violating
    FIGURE  func slow_1p08V_125C hold worst 0.151 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C setup worst 1.528 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C hold worst 0.133 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C setup worst 2.234 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C hold worst -0.046 ns, TNS -0.046 ns, 1 endpoints violating
    FIGURE  shift slow_1p08V_125C setup worst 26.511 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  slow_1p08V_125C core_clk insertion min 1.520 max 3.938 ns
    FIGURE  fast_1p32V_m40C core_clk insertion min 0.622 max 2.099 ns

On the fourth pass's release the same sessions read -0.971 ns of setup at slow and -0.018 ns of hold at fast, with
``core_clk`` insertion from 1.493 to 3.823 ns at slow.

The vectorless IR-drop report reads 5.98% on VDD and 12.46% on VSS at 0.960 W, with the flow's own sources. It is an
upper figure and not the judged one: sign-off, fed at the TopMetal1 pins with the workload's activity, judges the drop.
The global route of the final netlist uses 32.64% of the tracks without overflow.

Not done: the views of the revision with both ECOs, a simulation of the netlists, and any chip-level timing on the
models.
