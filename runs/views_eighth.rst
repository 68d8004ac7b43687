Hand-off views of the eighth pass's release
===========================================

``make views VIEWS_VARIANT=eco_skew NUM_CORES=2`` on the released layout, the seventh pass's release after the driver
sizing and useful-skew sessions (``runs/route_eighth.rst``), with the scripts of c4a0ae8. Each timing session loads one
corner, and each SPEF carries sign-off's capacitance scale for its corner in ``C_UNIT`` (1.12 at slow, 1 at typical,
0.88 at fast). The views take 462 MB and 645 s of sessions, run beside other jobs; ``make check-views`` passes on
them. The same command on the seventh pass's release (``eco_last``) also passed, and its figures equal that pass's
sign-off run (-0.147 ns of setup at slow).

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

These equal the setup and hold of the recorded sign-off run on the same layout (signoff_eighth). The vectorless IR-drop
report reads 7.63% on VDD and 7.62% on VSS with the flow's own sources, an upper figure and not the judged one, and
the global route of the final netlist uses 32.24% of the tracks without overflow.

Not done: the views of the revision with both ECOs, a simulation of the netlists, and any chip-level timing on the
models.
