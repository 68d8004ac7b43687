Hand-off views of the ninth pass's release
==========================================

``make views VIEWS_VARIANT=eco_cap NUM_CORES=1`` and ``make check-views VIEWS_VARIANT=eco_cap`` on the released
layout (``runs/route_ninth.rst``), with the scripts of 8e6f319, beside other jobs. Each timing session loads one
corner, and each SPEF carries sign-off's capacitance scale for its corner in ``C_UNIT`` (1.12 at slow, 1 at typical,
0.88 at fast). The views take 462 MB; ``make check-views`` passes on them (24 of 24 views present, LEF, Liberty,
netlists, SPEF, SDC, timing, IR-drop and congestion reports read back).

Timing from the views' own sessions::

    FIGURE  func slow_1p08V_125C setup worst 0.009 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func slow_1p08V_125C hold worst 0.106 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C setup worst 1.389 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C hold worst 0.114 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C setup worst 2.143 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C hold worst 0.090 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  shift slow_1p08V_125C setup worst 27.243 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  slow_1p08V_125C core_clk insertion min 1.533 max 2.869 ns
    FIGURE  fast_1p32V_m40C core_clk insertion min 0.632 max 1.227 ns
    FIGURE  global route of the final netlist: 32.24% of the tracks, overflow 0

These equal the setup and hold of the recorded sign-off run on the same layout (signoff_ninth, SIGNOFF PASS). The
vectorless IR-drop report reads 7.63% on VDD and 7.62% on VSS with the flow's own sources, an upper figure and not the
judged one (sign-off's 0.139% is fed at the block's TopMetal1 pins on the workload's activity).

Not done: the views of the revision with both ECOs, a simulation of the netlists, and any chip-level timing on the
models.
