# ah_transform

`ah_transform` is the IPsec AH transform engine of a line-card ASIC. It takes a 128-bit packet stream from the
classifier, computes the AES-XCBC-MAC-96 ICV of each AH packet with three one-round-per-cycle AES engines, and releases
the packets in arrival order to the traffic manager: egress packets with the ICV written into the AH header, ingress
packets with the result of the check in their status. It is one flat block in IHP SG13G2 at 141 MHz, with fourteen
256x64 SRAMs placed in seven rows, closed with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed block, cells coloured by unit](runs/6_final.png)

The picture is the routed block of the third pass, flow of commit 55cd364 (`make picture PICTURE_STAGE=6_final`,
`runs/route_third.rst`): SRAMs in dark grey, the three engines in greens and purple, mask and align in cyan, input
stage in blue, dispatch in pink (in band B east), splice in red, register port and crossing in orange, other logic in
light grey. `runs/congestion_5_1_grt_third.png` is the congestion map of
its global route (`make check-density`): no GCell over capacity.

**This design is not signed off.** The third pass routes the full block in the frozen outline clean: no
global-route overflow, no detailed-routing violation, and sign-off's routing, LVS, DRC and rtl checks pass. The full
`signoff` run on it, in both modes at every corner, ends in SIGNOFF OPEN: 25 checks pass, and the four that fail are
listed open in `signoff/pending`: slack (setup -2.85 ns at slow, met at typical and fast; hold -0.83 ns), electrical
limits on long nets, clocks (port skew 0.971 ns against 0.5), and 737 antenna nets with antenna repair not run
(`runs/signoff_third.rst`). Only SIGNOFF PASS would be signed off. Figures below are from the runs named, at the commit
given.

## RTL freeze and outline

The RTL was frozen at commit 1833063. The frozen netlist had 1,051,755 um2 of synthesized cells besides 1,304,527 um2
of SRAM, so 48% starting utilization at 1.5:1 gave a core of 2,713.44 x 1,810.62 um and a die of 2,732.64 x 1,833.30 um
(5.010 mm2). The locked limits carry that outline as a goal on the die area, and the floorplan script sets it as it
stands. The netlist of the third pass gives 47.87% inside it by the floorplan script's count and
47.82% by the utilization check's. The ECOs stand as patches in `eco/` and leave `rtl/` as it
is.

Two RTL changes followed freeze, each for a failing check. For the `long_short` run that missed 3,990, the packet
buffer splits its 512 addresses into a raw ring of 448 beats and 64 record slots instead of 384 and 128, and at most 64
packets are in flight instead of 127 (`runs/long_short_trace.rst`). The SRAMs, the engines and the tags are unchanged.
For the sign-off `rtl` check's unmatched registers, mask and align no longer keeps a flag flop for lane 0 of the carry
that only ever loaded 1. Synthesis removed it, and with that flop unpaired the check could not prove the 64 window
flops of lane 0. Lane 0 now takes the carry without a flag.

## Targets and results

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| core clock 7.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | -2.85 ns worst setup slack on the routed block (813 of 21,527 endpoints miss), +1.31 ns at typical, +2.11 ns at fast; -5.39 ns on the second pass | `signoff run`, `runs/signoff_third.rst`, 55cd364; `runs/signoff_second.rst`, 52db1df |
| hold at every corner, 50 ps uncertainty | -0.83 ns at slow, -0.82 ns at typical, -0.77 ns at fast (133, 254 and 507 endpoints), between clock branches about 1 ns apart; no hold repair after the tree | `signoff run`, `runs/signoff_third.rst`, 55cd364 |
| port registers within 0.5 ns of the mean clock arrival | 0.971 ns at slow (91 of 482 port registers over) | `signoff run`, `runs/signoff_third.rst`, 55cd364 |
| clock budgets of the plan | `core_clk` spread 1.797 ns at slow (budget 0.71), `ctrl_clk` 0.803 ns (0.50), SRAM clocks 0.249 ns (0.20); mean insertion 2.869 ns (3.5) | `make check-clocks`, 55cd364 |
| SRAM clocks 0.8 to 1.0 ns ahead of the flops at slow | 1.171 ns after the tree; 0.912 ns on the routed block (0.534 ns at fast) | `after_clock_tree.tcl`, `make check-clocks`, 55cd364 |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,231 | bench run `workload` in `signoff run`, `runs/signoff_third.rst`, 55cd364 |
| 1,500-byte packet followed by twenty 64-byte packets | 4,380 (3,938 before the packet buffer's new split) | bench run `long_short`, `runs/long_short_trace.rst`, e5f6f9b; `signoff run`, 55cd364 |
| worst short lengths against the stated guarantee (within 3%) | 3,803 against 3,766 | bench run `short`, 55cd364 |
| about 33,000 cells, 3 to 4 engines | 3 engines; 57,878 logic cells besides buffers and ties, 64,247 synthesized (51,770 logic cells at the first synthesis, 59,708 with 4 engines); the planned size in `doc/plan.rst` | `signoff run`, `runs/signoff_third.rst`, 55cd364; `runs/synth_engine_count.rst`, 3a6430f |
| frozen outline: die at most 5,009,750 um2 | 2,732.64 x 1,833.30 um (5,009,749 um2), set by the floorplan script and held by the floorplan check | `signoff run` goals, 55cd364; CI |
| 48% starting utilization, 1.5:1, long side east-west | 47.82% at the floorplan (the netlist inside the frozen core), 56.67% on the routed block; core 2,713.44 x 1,810.62 um | `make check-utilization`, 43e4019 on the 55cd364 run |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check | CI |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or the GDS, no signal wire above Metal5 | `make check-topmetal2`, `signoff run`, 55cd364 |
| mask-and-align latency at most 5 cycles | 2 cycles by design; the RTL assertion holds in every bench run | bench, 55cd364 |
| static IR drop 3% per rail | 0.14% (1.7 mV) at 137.7 mW on the workload, fed at the block's TopMetal1 pins | `signoff run`, `runs/signoff_third.rst`, 55cd364 |
| full scan with clock gating, 8 chains, shift at 25 MHz | 8 chains of 488 to 1,390 flops shift through on the routed netlist; shift-mode setup +26.40 ns | `make check-scan`, `signoff run`, 55cd364 |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.83%; mutants 90% | `signoff run`, `runs/signoff_third.rst`, 55cd364 |
| ECOs at most 400 cells added or moved each | counted against the third pass's netlist with every reused net proved: ECO 1 452 (over the limit; no spare pool yet), ECO 2 310; the ECO stage's ECO 2 on the third pass's routed base 376 added (3 diodes) and none moved, and sign-off's equiv passes on it (it failed on 35 registers in the second pass's trial) | `make eco-apply`, `signoff run --only equiv,frozen,routing`, `runs/eco_equivalence.rst`, 814a6c3 |
| base and base plus both ECOs signed off | not met; the base's third full run is in `runs/signoff_third.rst` | |

Flat timing across a hierarchy does not apply: the block is a single flat level.

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the whole RTL at full size with
`NUM_ENGINES` = 3, the reference model and the top-level bench (all runs pass on the RTL, the synthesized and the
routed netlist), coverage and mutants above their bars, equivalence, the `rtl` pairing of every register, crossings,
IR drop, the scan chains with a buffer on every scan port, the constraints for the functional and shift modes, the
frozen outline, global routing without overflow, detailed routing without violations, and sign-off's routing, LVS and
DRC checks. CI holds the sources, constraints and placed design to these on every landing.

Open, each with its figure in `signoff/pending`:

- Setup: -2.85 ns at slow, on nets that global route detoured and that weak fanout buffers drive; met at typical and
  fast. The slew and capacitance misses sit on the same kind of net.
- Hold: -0.83 ns, between clock branches about 1 ns apart. Hold repair on the global-route guides was too slow and is
  off; the timing ECO stage on the routed block is the next step.
- Clocks: port skew 0.971 ns, and the plan's clock budgets (spread 1.797 ns against 0.71); the tree is built without
  latency balancing and the east clusters arrive late (`runs/route_third.rst`).
- Antennas: 737 nets. Repair on the routed block works (737 to 5 nets in three rounds on a copy of this block, 973 to
  10 on the second pass's) but was left out of the released run for time.
- SRAM pins: A_DIN misses setup by 1.76 ns and hold by 0.35 ns at slow; registers beside the pins need an RTL change.
- The register port has no placement region: every inclusive region for it made global placement diverge.
- ECO 1 counts 452 cells, over the limit; the spare-gate pool is not in the base. The ECO stage now proves every net
  that it reuses, and ECO 2 on the third pass's routed base passes sign-off's equiv, frozen and routing checks with
  376 cells, but it left two new antenna nets. The stage cannot yet take ECO 1 (it reads a port that the base leaves
  unread), and neither ECO has a sign-off
  configuration.

## Design review findings

| Finding (`doc/design_review.rst`) | Where it stands |
| --- | --- |
| R1 short packets | covered: workload 4,231 against 3,990, short lengths 3,803 against the stated 3,766 |
| R2 release records | covered: the `long_short` run checks order and ICVs and reaches 4,380 with the 448/64 split |
| R3 IPv6 first-byte nibble | covered by the `egress` and `ingress` runs against the reference model |
| R4 engine loop | the engines are off the worst paths: -0.174 ns at global route on the third pass; the routed block misses by 2.85 ns on the packet buffer's input path (`runs/route_third.rst`, `runs/signoff_third.rst`) |
| R5 SRAM hold | the SRAM branch leads by 0.912 ns on the routed block, inside the plan's window, but A_DIN still misses hold by 0.35 ns at slow |
| R6 engines in the spine | the third floorplan routes without overflow or violations; the dispatch moved to band B east; 189 nets detoured at global route, 113 of them the dispatch's |
| R7 ECO 1 size | 452 cells against the third pass's netlist (`runs/eco_equivalence.rst`); the spare-gate pool is not in the base, and ECO 1 has not run on a routed database |
| R8, S1, S3 resets and lengths | covered by the reset, ingress and egress runs and `checks/reset_pins.py` |
| S2 per-SA ESN | `in_esn` is in the ports; the ECO 1 patch uses it and its `esn` bench run passes on the patched copy |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang, and `yosys-abc` for the ECO scripts' proofs), Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Running

The test command, which `.ci/run` calls first:

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants,coverage

`.ci/run` then takes the block through global placement (`make place`), checks the constraints and the placed design
(`checks/flow_check.tcl`, `signoff run --early`), checks that every flop's clear pin is tied high
(`checks/reset_pins.py`), runs the floorplan check, and runs the failing cases of the scan, four-state, ECO-count,
ECO-patch and exact-matching checks. It took about 20 minutes on 8 threads (55cd364, 12669a5).

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with the worst slack by register group |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, each from a clean build; `make do-cts` and the other `do-` targets rerun one stage from the saved database before it |
| `make do-antenna` | diodes and detailed routing again on the routed block, `ANTENNA_ROUNDS` rounds (0 by default in this pass) under `ANTENNA_TIME_LIMIT`; `make do-route` runs it between routing and fill |
| `make signoff` | the whole level from a clean build folder to GDS, then `signoff run` and `make own-checks` on the flow's routed database; fails where any of them fails (hours, outside CI) |
| `make eco-timing`, `make eco-timing-final` | setup and hold repair on the routed database, written as the `eco_timing` flow variant, then its final report and GDS; not in the release, since its incremental route detours the changed nets (`runs/route_second.rst`) |
| `make own-checks` | scan shift through every chain, the four-state reset check, utilization, clock insertion, skew and SRAM lead against the plan's budgets, TopMetal2, region density and congestion map, SRAM pin timing, with the failing cases |
| `make eco-synth ECO=1\|2\|both`, `make eco-count`, `make eco-bench` | the ECO patches applied to a copy, synthesized, counted against the base netlist and run on the bench |
| `make eco-patch` | the ECO's patch worked out on a routed database (`ECO_START_ODB`) without changing it |
| `make eco-apply`, `make eco-final`, `make eco-layout` | an ECO taken into a routed database (`ECO_START_ODB`), then its final report and GDS; ECO 2 on the third pass's base passes sign-off's equiv (`runs/eco_equivalence.rst`) |
| `make test-eco-count`, `make test-eco-patch`, `make test-eco-exact` | the failing cases of the ECO count and patch builder |
| `make picture` | the layout picture in `runs/` |
| `make check-floorplan`, `make test-floorplan-check` | the floorplan check and its failing cases |

Unit benches: `tests/engine/run.sh`, `make -C tests/front sim`, `make -C tests/back all`, `make -C tests/reg sim`.

## Layout of the repository

| Folder | Holds |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the reference model and the top-level bench |
| `tests/` | unit benches, and cases for the project's own checks |
| `flow/` | flow settings, constraints by mode, Tcl hooks, the single-engine trial |
| `checks/` | the project's own checks |
| `eco/` | the ECO patches, their cell count and the ECO stage's patch builder |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | the table of runs, run records and the layout picture |
