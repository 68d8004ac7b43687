Hand-off views of the base
==========================

``make views`` on the third pass's routed base, read where it lies, with the views written to a folder of their own::

    make views WORK_HOME=/var/cache/milbank-ah/build_v6/flow_main VIEWS_OUT=/var/cache/milbank-ah/views/base NUM_CORES=1
    make test-views-check WORK_HOME=/var/cache/milbank-ah/build_v6/flow_main VIEWS_OUT=/var/cache/milbank-ah/views/base

The scripts are those of commit 9c00628. Every session ran on one thread. The views take 450 MB, most of it the three
SPEF copies and the GDS.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - abstract and netlists
     - 12
   * - timing, func, slow / typical / fast
     - 84 / 84 / 85
   * - timing, shift, slow / typical / fast
     - 78 / 82 / 86
   * - timing models, slow / typical / fast
     - 36 / 39 / 40
   * - abstract and models read back and linked
     - 0
   * - power and static IR drop, typical
     - 262
   * - global route of the final netlist
     - 162
   * - views check
     - 9
   * - whole target
     - 1,060 (17 min 40 s)
   * - failing cases of the check (``make test-views-check``)
     - 90

Results
-------

From the check's figures::

    FIGURE  func slow_1p08V_125C setup worst -2.089 ns, TNS -78.253 ns, 257 endpoints violating
    FIGURE  func slow_1p08V_125C hold worst -0.713 ns, TNS -23.821 ns, 129 endpoints violating
    FIGURE  func typ_1p20V_25C setup worst 1.309 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func typ_1p20V_25C hold worst -0.824 ns, TNS -39.574 ns, 255 endpoints violating
    FIGURE  func fast_1p32V_m40C setup worst 1.994 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  func fast_1p32V_m40C hold worst -0.860 ns, TNS -78.904 ns, 569 endpoints violating
    FIGURE  shift slow_1p08V_125C setup worst 26.660 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  shift slow_1p08V_125C hold worst -0.713 ns, TNS -23.819 ns, 129 endpoints violating
    FIGURE  shift typ_1p20V_25C setup worst 27.539 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  shift typ_1p20V_25C hold worst -0.824 ns, TNS -39.579 ns, 255 endpoints violating
    FIGURE  shift fast_1p32V_m40C setup worst 28.081 ns, TNS 0.000 ns, 0 endpoints violating
    FIGURE  shift fast_1p32V_m40C hold worst -0.860 ns, TNS -78.906 ns, 569 endpoints violating
    FIGURE  slow_1p08V_125C core_clk insertion min 1.491 max 3.831 ns
    FIGURE  typ_1p20V_25C core_clk insertion min 0.956 max 2.882 ns
    FIGURE  fast_1p32V_m40C core_clk insertion min 0.654 max 2.315 ns
    FIGURE  IR drop VDD 8.74%
    FIGURE  IR drop VSS 8.31%
    FIGURE  global route of the final netlist: 32.32% of the tracks, overflow 0
    VIEWS CHECK PASS

The worst setup paths at slow are those of the sign-off run, on the flow's extraction (``timing.func.slow_1p08V_125C.rpt``)::

    u_packet_buffer.raw_pending_data_q[125]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.236   12.326   -2.089 (VIOLATED)
    u_packet_buffer.raw_pending_data_q[93]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.185   12.197   -2.012 (VIOLATED)
    u_packet_buffer.u_ram_b0_hi.u_macro/A_DIN[30] (RM_IHPSG13_1P_256x64_c2_bm_bist)    9.495   11.251   -1.756 (VIOLATED)

Power and drop at typical, vectorless (``ir_drop.rpt``)::

    Net              : VDD
    Total power      : 9.47e-01 W
    Worstcase IR drop: 1.05e-01 V
    Percentage drop  : 8.74 %
    Net              : VSS
    Worstcase IR drop: 9.98e-02 V
    Percentage drop  : 8.31 %

Of the 200 worst VDD nodes, 132 belong to the three engines and most of the rest are fill cells, all of them in the
spine between x = 845 and 1,870 um. The route of the final netlist (``congestion.rpt``)::

    Metal2          537825        219286           40.77%             0 /  0 /  0
    Metal3          767526        338554           44.11%             0 /  0 /  0
    Metal4          866166        205692           23.75%             0 /  0 /  0
    Metal5         1044038        275680           26.41%             0 /  0 /  0
    Total          3215555       1039212           32.32%             0 /  0 /  0

The failing cases all fail where they should, for example::

    PASS  lef_pin_lost: FAIL  LEF: 430 pins, every netlist port and the supplies; missing in_data[5]
    PASS  liberty_fast_as_slow: FAIL  clock-to-output and insertion rise from fast to typical to slow on 183 arcs; not on core_clk, ctrl_clk, in_ready, out_data[0], out_data[100] and 178 more
    PASS  sdc_unheld: FAIL  shift slow_1p08V_125C SDC: case analysis {'scan_mode': '1'}

A copy of the views whose typical model lost one opening brace stops the read-back session::

    [ERROR STA-0164] .../ah_transform.typ_1p20V_25C.lib line 9740, syntax error

What the first runs changed
---------------------------

The clock port's driver. Written from the functional constraints as they stand, with ``sg13g2_buf_4`` driving every
input, the slow model's latest ``core_clk`` insertion was 4.130 ns, which is the clock check's latest flop. Without
``set_driving_cell`` it is 3.831 ns, so the driver added 0.30 ns to every arc. The models are written from the
functional SDC views with the driving cells taken out. In the same trial, a model written again with the uncertainty
and the 5% derate removed kept every value to five digits, so the models carry neither.

The reference registers. The first complete run read the constraints before the parasitics, so the constraints chose the
register nearest the mean arrival without wires: ``gen_engine[1].u_engine/k1_q[39]`` at every corner. Its slow TNS was
-91.26 ns against the flow's final report of -78.26 ns on the same extraction. The sessions now read the parasitics,
then the constraints, then the parasitics again for the output loads. The register then differs by corner, as it does in
sign-off, and the SDC views are written for every mode and corner instead of once at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - first run
     - this run
   * - ``core_clk`` reference register, slow / typical / fast
     - ``k1_q[39]`` of engine 1 at all three
     - ``u_mask_align/copy_raw_q[86]`` / ``u_packet_buffer.raw_pending_data_q[61]`` /
       ``gen_engine[0].u_engine/prefetch_q[48]``
   * - func setup at slow, worst / TNS / endpoints
     - -2.089 / -91.256 ns / 306
     - -2.089 / -78.253 ns / 257
   * - func setup at typical / fast
     - +1.009 / +1.823 ns
     - +1.309 / +1.994 ns
   * - SDC views
     - 2
     - 6

Sign-off's typical session chose the same two registers as this run's (``raw_pending_data_q[61]`` and
``u_reg_port.gen_stage[5].word_q[13]``), and its typical setup was +1.31 ns. At slow and fast its own extraction
chooses others.

The congestion route. A global route of the routed database routes no net, since every net already has wires. The
session takes the wires off, without writing the database back, and routes the final netlist with the flow's settings:
32.32% of the tracks and no overflow, against 32.35% from ``make check-density`` on the flow's globally routed database.

Not checked
-----------

The ECO revision has no routed database, so its views were not made. The shift SDC views are not read back by a tool,
and the netlists are neither simulated nor used in a chip-level LVS. No chip-level timing was run on the models. The
drop here rests on vectorless activity, about seven times the workload's 137.7 mW, and is not the sign-off figure.
