make signoff's base part from a clean checkout, eleventh pass
=============================================================

A clean clone of 9f01004, its build folder the one that the tenth pass's ``make signoff`` on a clean clone of 71807a6
had left (every stage of ``make layout`` made there from an empty folder, 8 threads, 02:12 to 07:22 on 2026-12-28;
``runs/eco_revision_tenth.rst``). ``Makefile``, ``flow/`` less the ECO scripts, and ``rtl/`` have the same content at
both commits, so the layout's stage key is the same (a44b5497005914cd) and every stage was kept. The base part of
``make signoff`` then ran step by step as the target runs it (``make layout``, ``signoff run
signoff/ah_transform.toml -D layout=eco_cap`` with the default folder and cores, ``make own-checks``, ``make views
check-views VIEWS_VARIANT=eco_cap``), from 08:44; its revision part (``make signoff-eco``) was not run here, since the
ECO stage changed in this pass (``runs/eco_revision_eleventh.rst``).

The stages, as ``make layout`` reported them::

    STAGE synth: kept (inputs a44b5497005914cd after start)
    STAGE floorplan: kept (inputs a44b5497005914cd after e3fd49177b440e96)
    STAGE place: kept (inputs a44b5497005914cd after a15e8b0ca7645025)
    STAGE place_timing: kept (inputs a44b5497005914cd after aaecacc6c78ad47d)
    STAGE cts: kept (inputs a44b5497005914cd after 0ec6459b7dc5e20e)
    STAGE grt: kept (inputs a44b5497005914cd after c1d606fa7373b919)
    STAGE route: kept (inputs a44b5497005914cd after 789a0271dd29ce47)
    STAGE final: kept (inputs a44b5497005914cd after fc42558f22c2e538)
    STAGE gds: kept (inputs a44b5497005914cd after 02a599be73eb5216)
    STAGE eco_timing: kept (inputs a44b5497005914cd after 84910ef36520df96)
    STAGE eco_antenna: kept (inputs a44b5497005914cd after c9c2b51cd45c8224)
    STAGE eco_timing_final: kept (inputs a44b5497005914cd after 915ad05bd641a4cb)
    STAGE eco_last: kept (inputs a44b5497005914cd after 4c34171bb49bc6e2)
    STAGE eco_sized: kept (inputs a44b5497005914cd after 89b3531fcefa3059)
    STAGE eco_skew: kept (inputs a44b5497005914cd after 2b52d7cc828ccedf)
    STAGE eco_cap: kept (inputs a44b5497005914cd after 651c0a59d2f65210)

Sign-off, as the command printed it (notes left out; 1 h 20 min, most of it the ``drc`` check)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  placement    3 of 3 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  crossings    8 of 8 items passed, 217 s
    PASS  bench        16 of 16 items passed, 576 s
    PASS  grid         7 of 7 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 591 s
    PASS  electrical   19 of 19 items passed, 594 s
    PASS  slack        30 of 30 items passed, 611 s
    PASS  corners      12 of 12 items passed, 617 s
    PASS  macros       7 of 7 items passed, 690 s
    PASS  coverage     5 of 5 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 827 s
    PASS  clocks       16 of 16 items passed, 828 s
    PASS  constrained  19 of 19 items passed, 828 s
    PASS  sdc          21 of 21 items passed, 829 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  power        4 of 4 items passed, 965 s
    PASS  routing      6 of 6 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1056 s
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  lvs          10 of 10 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 4764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ah_transform: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures (``report.json``): setup +0.0097 ns at slow, +1.389 ns at typical, +2.143 ns at fast; hold +0.106 ns at
slow, +0.114 ns at typical, +0.090 ns at fast (functional mode; shift mode within 0.1 ps of these for hold, +27.24 ns
setup at slow); port skew 0.219 ns, clock slew 86.9 ps, IR drop 0.139% (1.67 mV) at 135.2 mW, 88,743 placed cells,
57.10% utilization. The release's recorded run (signoff_ninth, e047f7c, on the release's own build folder) read
setup +0.009 ns and the same hold figures.

``make own-checks`` passed every check and every failing case (scan shift through 8 chains, the four-state reset
check, utilization 47.82% at the floorplan and 57.10% routed, clock spread, insertion and SRAM lead within the plan's
budgets in both modes at slow and fast, TopMetal2, region density and the congestion map, SRAM pins: A_REN setup
+0.067 ns and A_DIN hold +0.106 ns at slow, the least).

``make views check-views VIEWS_VARIANT=eco_cap`` (8 threads, 13 min, each timing and Liberty view in a session of one
corner) wrote the base's hand-off views and passed the views check: setup +0.010 ns and hold +0.106 ns at slow, hold
+0.090 ns at fast in the timing reports, the same as sign-off; the vectorless IR-drop report 7.64% on VDD and 7.62% on
VSS with the flow's own sources (an upper figure, as ``runs/views_ninth.rst`` explains; sign-off's static drop at the
TopMetal1 pins is 0.139%); the final global route 32.24% of the tracks, no overflow.
