Second routing pass
===================

This pass takes the second floorplan (runs/floorplan_second.rst) with the new clock tree through global route,
detailed route, the final report, the timing ECO stage and GDS, on the netlist with register arrays mapped word by
word (d5a0230). It ran twice. The first attempt, on the flow of dfff23f, was cut off in detailed routing when its
machine was replaced, and its databases went with it. The second attempt rebuilt the block from synthesis and decided
the placement at global route between the flow of dfff23f and a change to the engine regions.

First attempt (dfff23f)
-----------------------

The first global route has no overflow at adjustments of 0.45, 0.35 and 0.10, after 10 extra rounds, with 9.29 m of
wire::

    Total          3207710       1050422           32.75%             0 /  0 /  0

Repair at global route then took setup from the unrepaired state to -0.552 ns (TNS -2.0 ns, 7 endpoints) with 1,491
buffers and 672 resized cells in 402 seconds, repairing setup only (hold repair had added 20 buffers in five minutes
for 424 endpoints, because it legalized the block after each one).

Two faults showed after it:

- Antenna repair inserted 1,210 diodes and then did not finish. After 52 minutes a stack trace showed it in
  FastRoute's maze routing under ``GlobalRouter::repairAntennas`` and ``updateDirtyRoutes``. Antenna repair is off
  from dfff23f on, and the antennas stay open.
- The incremental route after repair (361 seconds) routed around the new buffers. Worst setup at global route went
  from -0.552 to -6.89 ns (TNS -456.6 ns), on a net inside engine 0 (``gen_engine[0].u_engine/_00417_``). A full
  global route of the same placement, run on its own afterwards, gave -3.23 ns (TNS -100.3 ns).

Detailed routing of the incremental route's guides ran on 14 threads. Its violations after each round were 43,371,
19,376, 18,298, 2,832, 1,161, 714, 640, 507, 328, 284, 203, 102 and then about 78, when the machine was replaced.

Second attempt: placement decided at global route
-------------------------------------------------

Synthesis ran once. Two placements then ran side by side from their own floorplan stage, where the regions are
drawn, to global route, each on 6 to 7 threads:

A. the flow of dfff23f, with the full global route after repair added (aaf1a72, ``after_global_route.tcl``);
B. the same, with the engine regions sized at 60% instead of 65% and closed to the glue placement by hard placement
   blockages (52db1df).

Engine 0 has 9,784 cells against 8,981 in each other engine. A census after the glue placement (in
``after_global_place.tcl``) found 263 cells of no region, 2.5% of the area, inside engine 0's region in A, and 3 in B.

Detoured nets are those whose guides are longer than three times the half-perimeter of their pins plus 300 um
(``flow/scripts/detoured_nets.tcl``, ports counted as pins; the stage's log printed a count without ports, 148 and
151).

.. list-table::
   :header-rows: 1

   * - Figure
     - A (65%)
     - B (60%, glue kept out)
   * - setup at placement after repair (ideal clocks)
     - -0.07 ns, TNS -0.89 ns
     - -0.10 ns, TNS -1.51 ns
   * - after the tree and its repair
     - -0.73 ns, 490 hold buffers
     - -0.49 ns, 741 hold buffers
   * - SRAM clock lead at slow after the tree
     - 0.861 ns
     - 0.914 ns
   * - after repair at global route
     - -0.552 ns, 1,491 buffers
     - -0.034 ns, 1,296 buffers
   * - after the stage's incremental route
     - -6.89 ns, TNS -456.6 ns
     - -2.08 ns, TNS -31.8 ns
   * - after the full route
     - -3.23 ns, TNS -100.3 ns
     - -2.47 ns, TNS -55.2 ns
   * - detoured nets after the full route
     - 135: engine 0 89, other logic 44
     - 138: engine 0 none, dispatch 34, other logic 93
   * - global-route overflow, wire
     - 0
     - 0, 9.92 m

A repeats the first attempt to the picosecond up to the incremental route, so the runs repeat at a fixed thread
count. B takes engine 0 out of the detours, and it was carried on. The full route after repair helped A and hurt B by
0.39 ns; B's detailed routing follows the full route, since that is what the committed flow does. The next run takes
the better of the two routes, or routes only the nets that repair touched, and gives the dispatch region the same
relief as the engines.

Detailed routing
----------------

Detailed routing of B ran on 14 threads in 34.5 minutes (``make do-route``), capped at 30 rounds, and ended clean
after ten. Violations after each round::

    44,428  18,530  17,548  1,489  293  89  47  46  46  0

It laid 8.19 m of wire and 640,853 vias, none on TopMetal2. The final report (``make do-final``) then read setup at
-4.37 ns (TNS -613.2 ns) at slow, and hold -0.46 ns at slow and -0.45 ns at fast (TNS -32.0 ns, timing ECO stage's
reading). The worst setup path runs inside the dispatch region, from ``u_dispatch/entry[149]`` to
``u_dispatch/entry[429]``, through two single-fanout gates that drive 0.16 and 0.25 pF with 2.4 and 2.6 ns of slew
(``_7581_``, an o21ai_1, and ``_7582_``, a nand2_1): detoured nets of the dispatch region, where the global route left
34 of its 138 detours.

Timing ECO stage
----------------

The timing ECO stage (``make eco-timing``, ``flow/scripts/eco_timing.tcl``) ran twice on B's routed database, with
the final report's parasitics for both corners. Before it, the stage read setup -4.375 ns (TNS -678.0 ns) at slow,
and hold -0.459 ns at slow and -0.448 ns at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - first try (8dab358, 5 router rounds)
     - second try (15 router rounds, see below)
   * - design-rule repair
     - 58 slew and 272 capacitance misses; 40 cells resized, every buffering move failed (RSZ-0075)
     - the same
   * - after setup and hold repair, estimated
     - setup -1.518 ns (TNS -3.8 ns), hold +0.050 ns at fast
     - setup -2.228 ns (TNS -4.7 ns), hold +0.050 ns at fast
   * - cells
     - 967 added (753 delay cells, 214 buffers), 317 resized
     - 717 added (503 delay cells, 214 buffers), 322 resized
   * - nets routed again
     - 2,669; incremental global route 523 s
     - 2,309; 458 s
   * - detailed routing, violations after each round
     - 28,349, 4,265, 3,879, 650, 241, 159
     - 29,182, 4,074, 3,557, 471, 125, 47, 43, 41, 28, 28, 27, 27, 27, 27
   * - extracted after the ECO, slow
     - setup -10.048 ns (TNS -1,974.5 ns), hold -0.022 ns
     - setup -15.872 ns (TNS -1,855.2 ns), hold -0.056 ns
   * - extracted after the ECO, fast
     - setup -1.034 ns, hold -0.107 ns
     - setup -3.327 ns, hold -0.189 ns

Hold repair worked, but setup got much worse once the changed nets were routed and extracted. The first try's
database has 368 detoured nets against 138 before it, the longest ``job_icv_rx[10]`` with 7.8 mm of guides for pins
1.2 mm apart: the incremental global route took the 2,669 changed nets around the routes already there. The second
try gave the incremental route more capacity (adjustments 0.20, 0.15 and 0.05 in place of 0.45, 0.35 and 0.10) and
also took the wires off the 138 nets detoured by the flow, after marking each for the incremental route by
disconnecting and connecting again one of its pins. A test on the routed database showed that neither that marking
nor ``grt::add_net_to_route`` changes those nets' guides (200,944 um before and after for all 138), so they were only
routed again in detail along the same guides. The second try was worse. The marking is not kept; the capacity
setting is kept as ``ECO_LAYER_ADJUSTMENTS``, empty by default (3d2dd66).

The released layout is therefore B's routed database before the ECO (``base``), and ``make signoff`` no longer runs
the ECO stage.

What limits the design now
--------------------------

The layout picture (``runs/6_final.png``) shows the register port's cells (orange) spread over the dispatch region
(pink) in the south-west of the spine: the glue placement closes only the engine regions, and the dispatch region
takes the register port and key-store glue at the 70% target: ``make check-density`` reads the dispatch region at
85.4% after placement and 94.4% on the routed block, against its 60% target, and the engines at 62.5 to 63.1% and
71.7 to 73.8%. The congestion map of the global route (``runs/congestion_5_1_grt_second.png``) is hottest there,
with no GCell over capacity. The dispatch region holds 34 of the 138 detoured nets,
and sign-off's worst setup path (-5.39 ns) and the worst capacitance misses (``u_dispatch/job_icv_rx[75]`` at
579.5 fF against 300) lie on its nets. The next run:

- closes every unit region, the dispatch's included, to the glue placement, as B did for the engines;
- keeps the incremental route after repair where it reads better than the full route (B: -2.08 against -2.47 ns), or
  routes only the nets that repair touched;
- replaces the ECO stage's incremental global route: its changed nets are detoured however much capacity it is
  given, so the ECO's nets need guides of their own (for example from a full global route of the block with the
  other nets' guides kept) before detailed routing;
- tries antenna repair after detailed routing (``SKIP_ANTENNA_REPAIR_POST_DRT`` = 0), which has not run on this
  block, with a limit on its time, since the repair at global route stalled.
