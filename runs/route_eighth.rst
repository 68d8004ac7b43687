Eighth pass: driver sizing, kept routes and useful skew
======================================================

The seventh pass's release (``eco_last``) missed setup by 0.147 ns at slow on 9 endpoints and broke 45 slew and 144
capacitance limits at slow, and its SRAM clocks spread over 0.203 ns against 0.20 (``runs/route_seventh.rst``). This
pass adds three steps to the timing ECO stage and runs two more sessions of it on that block, ``make eco-sized`` and
``make eco-skew``. Every run used 4 threads, beside other jobs, in the release's build folder.

Electrical misses
-----------------

Sign-off's capacitance limit at slow is the kit's Liberty figure, 0.30 pF for every cell of size 1 and 0.60 pF for size
2. The misses are drivers of size 1 on nets that run round the SRAM walls::

    wire24193/X                                300.000  410.028  -110.028 (VIOLATED)   sg13g2_buf_1
    u_dispatch/done_bits[108]$_SDFFE_PN0P_/Q   300.000  398.738   -98.738 (VIOLATED)   sg13g2_sdfrbpq_1
    _4109_/Y                                   300.000  365.534   -65.534 (VIOLATED)   sg13g2_inv_1

The flow's repairs judged these nets on placement estimates, which do not see the walls, and the seventh pass kept new
buffers off them. The new driver sizing step gives each violator's driver the smallest larger size of its own family
whose limit covers 1.15 times the net's extracted capacitance at slow (or, for a slew miss, whose drive is that much
larger), in place. A driver with no larger size (o21ai_1, a21oi_2) gets a buffer beside it. On ``eco_last`` it sized
153 drivers (most of them sdfrbpq_1 to sdfrbpq_2 and buf_1 to buf_2) and buffered 8, and no violator was left on the
extraction.

Kept routes
-----------

The first routed trial of the step (D, scripts of d85a285) read +0.005 ns in the session and -0.735 ns once routed and
extracted. The 665 nets of the resized cells had been routed again by the incremental global route, which reported
congestion (GRT-0115), and came back round the walls. Comparing the two extractions, 122 nets grew by more than
20 fF::

    done_bits[70]                        0.2854 -> 0.5778 pF
    u_packet_buffer.bank_write_data[242] 0.1784 -> 0.5292 pF
    gen_engine[1].u_engine/net21958      0.065  -> 0.197  pF  (an engine net of the worst path)

A resized cell keeps its connections, so its nets' old routes are still good apart from the last few microns to the
new pin. With ``ECO_KEEP_GUIDES`` the stage keeps each such net's old guides and adds Metal1 to Metal3 guides over the
cell's old and new place and one GCell round them, and the detailed router then routes the net along its old path.
Run E (``make eco-sized``, scripts of 6162156) kept the guides of 617 of the 665 nets; 34 nets grew by more than 20 fF,
among them the three that got a driver buffer, which still went through the global route (their guides are kept from
4f54fe1 on).

Useful skew and SRAM clocks
---------------------------

After E the worst paths are engine 1's round paths, whose capture flops are clocked 0.28 ns before their launch flops::

     2.834 ^ gen_engine[1].u_engine/state_q[74]$_DFF_P_/CLK   (launch)
     2.557   clock network delay at state_q[3]$_DFF_P_/CLK     (capture)
    -0.107   slack (VIOLATED)

The useful skew step puts a buf_2 (about 0.09 ns at slow) ahead of the clock pin of each failing register endpoint
whose launched paths and hold check have 0.15 ns of slack to spare, ahead of the other repairs. It leaves scan-enable
endpoints, which fail only in the flow's constraints. A second buffer on the same pin left the timer's worst slack at
-3.2 ns with no such path reported, so each flop gets one.

The SRAM clock step sizes the last branch cell of the latest SRAM (``u_key_store.u_ram_k2_hi``) to the size of its
family that gives its clock pin the earliest arrival, within a slew bound. buf_1 gave 1.801 ns against 1.825 ns with
buf_4, and the spread at slow fell to 0.177 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Session at slow, after repair
     - Routed and extracted at slow
     - Electrical at slow
   * - D: driver sizing and SRAM clock step on ``eco_last``, without kept routes
     - +0.005 ns
     - -0.735 ns, TNS -1.694 ns (stopped)
     - not read
   * - E: ``make eco-sized`` (the same with kept routes)
     - +0.005 ns
     - -0.107 ns, TNS -0.246 ns; hold +0.117 ns at slow, +0.090 ns at fast
     - 6 slew, 11 capacitance misses
   * - F: ``make eco-skew`` on E's final block (useful skew, sizing again)
     - +0.009 ns
     - +0.009 ns; hold +0.106 ns at slow, +0.090 ns at fast
     - 1 capacitance miss in sign-off (300.7 fF against 300)
   * - G: F's session again with near-limit sizing (nets over 95% of their limit), scripts of 48d0fe0
     - +0.009 ns
     - -0.267 ns, TNS -0.518 ns (stopped)
     - not read
   * - H: ``make eco-near`` on F's final block (near-limit sizing after hold repair, drivers with under 0.3 ns of
       input slack kept), scripts of 59e1a76
     - +0.006 ns
     - +0.008 ns in the functional constraints (-0.009 ns in the flow's, which leave scan_en free); stopped in its
       antenna round
     - 1 capacitance miss: ``u_dispatch/done_bits[68]`` at 0.32 pF

E's detailed route took 854 s with no violation left, and one antenna round took its 12 nets to none with 14 diodes.
``make check-clocks`` on E passes every budget (SRAM clocks 0.177 ns at slow, ``core_clk`` 0.678 ns, ``ctrl_clk``
0.381 ns) and ``make report-sram`` finds every SRAM input met (A_REN setup +0.065 ns and A_DIN hold +0.112 ns at slow
the smallest).

F added 6 cells (3 useful-skew buffers, 1 driver buffer and 2 hold buffers) and resized 17, and 73 nets were routed
again, 59 of them on their old guides. Its detailed route took 694 s, and one antenna round took 2 nets to none with
3 diodes. ``make check-clocks`` passes (SRAM clocks 0.174 ns at slow) and ``make report-sram`` finds every SRAM input
met (A_REN setup +0.066 ns, A_DIN hold +0.106 ns at slow).

Sign-off on F
-------------

``signoff run signoff/ah_transform.toml -D layout=eco_skew --record -j 6`` from c4a0ae8 (53 minutes, beside other
runs) ended::

    FAIL  electrical   17 of 19 items passed, 816 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dispatch/done_bits[82]$_SDFFE_PN0P_/Q 300.7 fF (at most 300)
    PASS  slack        30 of 30 items passed, 816 s
    SIGNOFF FAIL ah_transform (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met at every corner (+0.009 ns at slow), hold at every corner (+0.090 ns at fast the least), and drc, lvs,
antenna, routing, clocks, ir and power pass. The one miss is a flop of size 1 whose net the stage read at 0.3003 to
0.3007 pF and counted as met: OpenSTA's violator list leaves out a pin over its limit by so little, while its worst
capacitance slack (-0.24%) and sign-off show it. The pending list did not name electrical, since the stage's reading
had none, so the run fails rather than stays open.

Near-limit sizing
-----------------

The driver sizing now also takes every net within 5% of its driver's limit, read from the net's capacitance and not
from the violator list. In G, inside F's session, it sized 65 drivers, among them the aligner's ``desc_mac`` register.
The resized register has a larger data pin, and with its data net routed again (0.023 pF) the a21oi_1 that drives it
gave a slew of 0.526 ns and a setup time of 0.484 ns, so that path went from met to -0.267 ns. The step now keeps a register whose
data pins have under 0.3 ns of setup slack, which left ``desc_mac`` at 299.2 fF. H runs the step on F's final block,
after hold repair: in a session whose first change is a resized cell, insert_buffer and hold repair stop with EST-0104,
so the step comes last there and the SRAM clock step, whose trials resize a cell, is left out (the SRAM clocks are
already at 0.174 ns).

H sized 63 drivers and kept two (``desc_mac`` at 299.2 fF and a buf_1 at 293.7 fF, both on paths with under 0.1 ns of
slack). Its routed block read no setup miss in the functional constraints, but ``done_bits[68]``, under 95% of its
limit before, came back at 0.32 pF: one of its loads had been resized, and the net, routed again on its old guides and
the new cell's, took a longer path. We stopped H and kept F as the release.

Sign-off on F with the miss listed
----------------------------------

The same command from fc49dec, whose pending list names the miss (``signoff_eighth_b``, 57 minutes beside the
near-limit trial and CI), gave the same figures and::

    OPEN  electrical   17 of 19 items passed
    SIGNOFF OPEN ah_transform (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

What failed or was not run
--------------------------

* One capacitance limit stays open on the release, by 0.7 fF. Sizing a driver reroutes its net and its loads' nets,
  which moves other nets near their limit, and the stage cannot see a net's new route until it has routed it. The
  next step is to size the last few drivers with no change to their nets' guides (the pin of the larger cell sits
  inside the old guide), or to read the margin against the extraction after the route and repeat the session.
* ``make check-density`` (regions at 67.4 to 75.6%, as before), ``make check-scan`` (8 chains, 10,216 flops, no
  mismatch) and ``make check-topmetal2`` (no shape) were run on F at 10dd1e4 and pass.
* The released pass ran its sessions on 4 threads and E with the scripts of 6162156, so ``make layout`` from the present
  scripts (which keep the guides of the driver buffers' nets and insert them before resizing) will not repeat it
  exactly.
