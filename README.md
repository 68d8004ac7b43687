# ah_transform

`ah_transform` is the IPsec AH transform engine of a line-card ASIC. It takes a 128-bit packet stream from the
classifier, computes the AES-XCBC-MAC-96 ICV of each AH packet with three one-round-per-cycle AES engines, and releases
the packets in arrival order to the traffic manager: egress packets with the ICV written into the AH header, ingress
packets with the result of the check in their status. It is one flat block in IHP SG13G2 at 141 MHz, with fourteen
256x64 SRAMs placed in seven rows, closed with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed block, cells coloured by unit](runs/6_final.png)

The picture is the released layout (flow variant `eco_cap`, `make picture PICTURE_STAGE=6_final
PICTURE_VARIANT=eco_cap`). It keeps the fourth pass's placement, and its clock tree is the band tree
(`CTS_BAND_TAPS=1`), a trunk up the spine with a tap for every band and side, so that no tree net crosses an SRAM pair.
The routed block went through two rounds of the timing ECO stage and three of antenna repair (`runs/route_sixth.rst`),
the last repairs (`make eco-last`, `runs/route_seventh.rst`), the driver sizing and the useful skew (`make eco-sized`,
`make eco-skew`, `runs/route_eighth.rst`) and the limit sizing (`make eco-cap`, `runs/route_ninth.rst`). SRAMs are dark
grey, the three engines green and purple, mask and align cyan, the input stage blue, the dispatch pink (in band B
east), the splice red, the register port and crossing orange, and other logic light grey.
`runs/congestion_5_1_grt_fourth.png` is the congestion map of the fourth pass's global route (`make check-density`):
no GCell over capacity.

**The base block is signed off: SIGNOFF PASS, from a clean checkout.** The base part of `make signoff` ran on a clean
clone of 9f01004 (`runs/signoff_clean_eleventh.rst`): every stage of `make layout` was kept from the build folder that
`make signoff` on a clean clone of 71807a6 had made from empty (same stage key: `Makefile`, `flow/` and `rtl/` are the
same at both commits), then `signoff run -D layout=eco_cap` gave SIGNOFF PASS with all 30 checks that apply passed,
in both modes at every corner (setup +0.010 ns at slow, hold +0.090 ns at fast the least, every slew and capacitance
limit, antennas, clock slew, port skew, LVS, DRC, routing and IR drop), `make own-checks` passed, and `make views
check-views` wrote and checked the hand-off views. That layout is not byte for byte the release's (`eco_sized` onward
differ, made by newer scripts), and reads within 1 ps of it. The release's recorded run (signoff_ninth, e047f7c, on
the release's own build folder) passed the same checks. The revision part of `make signoff` (`make signoff-eco`) has
not run from a clean checkout. **The revision with both ECOs is not signed off**: its last sign-off run
(signoff_eco_twelfth, f670709, `runs/eco_revision_twelfth.rst`) passed every check but two: setup (-0.312 ns at slow,
42 endpoints in the aligner) and electrical (27 slew, 18 capacitance and 1 fanout pins over). Its `rtl` check and hold
at every corner now pass. Release 1.0 has not been made: `make signoff` on a clean clone of 9130d44 passed its base
part again (SIGNOFF PASS, 30 checks, own checks and views) and made ECO 1 from empty (385 cells, -0.245 ns at slow on
the flow's reading), and had not finished its revision part (`runs/signoff_clean_thirteenth.rst`). Figures
below are from the runs named, at the commit given.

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
| core clock 7.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | +0.009 ns worst setup slack on the released layout (engine 1, `state_q[89]` to `state_q[64]`), +1.39 ns at typical, +2.14 ns at fast; -0.147 ns on the seventh pass's release, -0.758 ns before its last repairs | `signoff run` (signoff_ninth), e047f7c, `runs/route_ninth.rst` |
| hold at every corner, 50 ps uncertainty | +0.106 ns at slow, +0.114 ns at typical, +0.090 ns at fast | `signoff run` (signoff_ninth), e047f7c |
| port registers within 0.5 ns of the mean clock arrival | met at every corner in both modes (`core_clk` 0.219 ns, `ctrl_clk` 0.155 ns at slow) | `signoff run` (signoff_ninth), e047f7c |
| clock budgets of the plan | `core_clk` spread 0.678 ns at slow and 0.267 ns at fast (budgets 0.71 and 0.40), `ctrl_clk` 0.381 and 0.149 ns (0.50 and 0.30), SRAM clocks 0.174 ns at slow (0.20) and 0.065 ns at fast (0.12); mean insertion 2.632 ns (3.5); read at sign-off's capacitance scale | `make check-clocks` in `make own-checks` on `eco_cap`, 8e6f319 |
| SRAM clocks 0.8 to 1.0 ns ahead of the flops at slow | 0.892 ns on the released layout (0.444 ns at fast) | `make check-clocks` in `make own-checks` on `eco_cap`, 8e6f319 |
| clock pins at most 150 ps of slew at typical | 86.9 ps at the worst of 10,216 register clock pins | `signoff run` (signoff_ninth), e047f7c |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,231 | bench run `workload` in `signoff run` (signoff_ninth), e047f7c |
| 1,500-byte packet followed by twenty 64-byte packets | 4,380 (3,938 before the packet buffer's new split) | bench run `long_short`, `runs/long_short_trace.rst`, e5f6f9b; `signoff run` (signoff_ninth), e047f7c |
| worst short lengths against the stated guarantee (within 3%) | 3,803 against 3,766 | bench run `short` in `signoff run` (signoff_ninth), e047f7c |
| about 33,000 cells, 3 to 4 engines | 3 engines; 57,878 logic cells besides buffers and ties, 64,247 synthesized (51,770 logic cells at the first synthesis, 59,708 with 4 engines); 88,757 instances on the released layout (`eco_cap` resized five registers of `eco_skew` and added none); the planned size in `doc/plan.rst` | final report of `eco_skew`, 4e271e7; `runs/synth_engine_count.rst`, 3a6430f |
| frozen outline: die at most 5,009,750 um2 | 2,732.64 x 1,833.30 um (5,009,749 um2), set by the floorplan script and held by the floorplan check | `signoff run` goals (signoff_ninth), e047f7c; CI |
| 48% starting utilization, 1.5:1, long side east-west | 47.82% at the floorplan (the netlist inside the frozen core), 57.10% on the released layout; core 2,713.44 x 1,810.62 um | `make check-utilization` in `make own-checks` on `eco_cap`, 8e6f319 |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check | CI |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or the GDS, no signal wire above Metal5 | `make check-topmetal2` in `make own-checks` on `eco_cap`, 8e6f319; `signoff run` (signoff_ninth), e047f7c |
| mask-and-align latency at most 5 cycles | 2 cycles by design; the RTL assertion holds in every bench run | bench in `signoff run` (signoff_ninth), e047f7c |
| static IR drop 3% per rail | 0.139% (1.67 mV) at 135.2 mW on the workload, fed at the block's TopMetal1 pins | `signoff run` (signoff_ninth), e047f7c |
| full scan with clock gating, 8 chains, shift at 25 MHz | 8 chains of 488 to 1,390 flops (10,216) shift through on the released netlist; shift-mode setup +27.24 ns | `make check-scan` in `make own-checks` on `eco_cap` (8e6f319), `signoff run` (signoff_ninth), e047f7c |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.83%; mutants 90% | `signoff run` (signoff_ninth), e047f7c |
| ECOs at most 400 cells added or moved each | ECO 1 385 added and 0 moved (351 of the patch, 10 buffers for new loads on start nets, 24 for slow new drivers; 10 antenna diodes besides), ECO 2 on it 216 added and 0 moved (157 of the patch, 16 buffers for new loads, 10 for slow new drivers, 33 delay cells after input ports), by `make check-eco-counts` from sign-off's frozen figures | `make check-eco-counts` after signoff_eco_twelfth, f670709, `runs/eco_revision_twelfth.rst` |
| base and base plus both ECOs signed off | the base: SIGNOFF PASS, 30 checks, from a clean checkout (29 on the release's own build folder). The revision with both ECOs: SIGNOFF OPEN, 28 checks passed; setup -0.312 ns at slow (42 endpoints, TNS -3.626 ns; -0.293 ns on the eleventh pass's revision), 27 slew, 18 capacitance and 1 fanout pins over; hold at every corner, `rtl`, equivalence, routing, LVS, antennas, DRC, IR drop, bench (7:4:1 workload 4,396) and gate-level runs pass; its views pass the views check | `runs/signoff_clean_eleventh.rst`, 9f01004; signoff_ninth, e047f7c; signoff_eco_twelfth, f670709, `runs/eco_revision_twelfth.rst` |

Flat timing across a hierarchy does not apply: the block is a single flat level.

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the whole RTL at full size with
`NUM_ENGINES` = 3, the reference model and the top-level bench (all runs pass on the RTL, the synthesized and the
routed netlist), coverage and mutants above their bars, equivalence, the `rtl` pairing of every register, crossings,
IR drop and power, the scan chains with a buffer on every scan port, the constraints for the functional and shift
modes, the frozen outline, global routing without overflow, detailed routing without violations, sign-off's routing,
LVS and DRC checks, antennas, clock slew and port skew, setup and hold at every corner, every slew and capacitance
limit, and with them SIGNOFF PASS for the base block (signoff_ninth, e047f7c); the plan's clock budgets (`core_clk`,
`ctrl_clk`, the SRAM clock spread and lead), every SRAM input's setup and hold in `make report-sram`, and the hand-off
views of the released layout (`make views`, `runs/views_ninth.rst`). CI holds the sources, constraints and placed design to these on every
landing.

Open, each with its figure in `signoff/pending`:

- Density: the regions stand at 67.4 to 75.6% on the released layout against their 55 to 60% targets, with no GCell
  over capacity at global route (`make check-density`).
- SRAM pins: no input is launched from a register beside its pin; `make report-sram` finds every input met (A_REN setup
  +0.065 ns and A_DIN hold +0.106 ns at slow, the smallest, on `eco_cap`).
- The register port has no placement region: every inclusive region for it made global placement diverge.
- The ECO revision is not signed off. Sign-off's run on the revision (signoff_eco_twelfth, f670709: ECO 1 of the
  eleventh pass's stage, ECO 2 and its port hold step of the twelfth's) fails on two checks. Setup misses by 0.312 ns
  at slow (42 endpoints) on aligner paths whose nets the ECOs loaded or whose wires their routes laid again: the
  detailed router rips up and routes again every net where new wires break a rule. Electrical finds 27 slew, 18
  capacitance and one fanout pins over, on base drivers of long nets that ECO 1's route laid longer and on base
  registers that ECO 1 gave new loads. Everything else passes, hold at every corner and the `rtl` check among them
  (the stage no longer puts a buffer on a recoded state register's output, which had kept the check from pairing the
  parser's state). The path sizing step took setup to -0.122 ns on its estimate but read -4.184 ns routed, a route
  with the untouched nets' wires fixed left 35 violations, and routing again the 58 nets that ECO 1 laid longer read
  -0.320 ns and left 46 of them over; none is part of the stage. The revision's views
  are written and checked; release 1.0 is not made (`runs/eco_revision_twelfth.rst`).
- `make signoff` from a clean checkout: its base part passed twice (9f01004 and 9130d44: SIGNOFF PASS, own checks,
  views) with the layout's stages kept from an earlier clean-checkout run of the same stage key; its revision part
  (`make signoff-eco`) has not ended from a clean checkout: the run of 9130d44 made ECO 1 in 3 hours 44 minutes
  (`runs/signoff_clean_thirteenth.rst`).
- The revision's two worst paths are understood but not mended: ECO 1 left two new loads on the base nand2_2
  `u_mask_align/_15519_` (its net from 0.066 to 0.126 pF), because the new-load step judged their distance before
  legalization moved one of them; a second pass on legal places (`ECO_ISOLATE_LEGAL`, off by default) catches it at
  placement but has not been routed; and `ended_q`'s register could take the next size with no wire changed, which
  alone would lift setup only to -0.279 ns (`runs/eco_revision_twelfth.rst`).

## Design review findings

| Finding (`doc/design_review.rst`) | Where it stands |
| --- | --- |
| R1 short packets | covered: workload 4,231 against 3,990, short lengths 3,803 against the stated 3,766 |
| R2 release records | covered: the `long_short` run checks order and ICVs and reaches 4,380 with the 448/64 split |
| R3 IPv6 first-byte nibble | covered by the `egress` and `ingress` runs against the reference model |
| R4 engine loop | setup is met at slow by 0.009 ns on the released layout; the worst path is engine 1's round (`state_q[89]` to `state_q[64]`), whose capture flops the useful-skew step clocks about 0.09 ns later (`runs/route_eighth.rst`) |
| R5 SRAM hold | the SRAM branch leads by 0.892 ns at slow on the released layout, inside the plan's window, and `make report-sram` finds every SRAM input met at slow and fast at sign-off's capacitance scale (A_DIN hold +0.106 ns at slow, +0.118 ns at fast) |
| R6 engines in the spine | the third floorplan routes without overflow or violations; the dispatch moved to band B east; 143 nets detoured at global route on the fourth pass, 94 of them the dispatch's and 9 of them clock nets |
| R7 ECO 1 size | 452 cells against the third pass's netlist (`runs/eco_equivalence.rst`); on the seventh pass's release the stage adds 354 and reuses 492 freed base cells in place, and sign-off's frozen check counts 354 added and 0 moved (`runs/eco_revision_eighth.rst`) |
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
ECO-patch, exact-matching and ECO-limit checks, of the ECO stage's SPEF copy (`make test-spef-without`), antenna report reader, resume and path sizing guards (`make test-eco-antennas`), fixed wires (`make test-fixed-wires`), state register list (`make test-fsm-registers`) and of the
stage stamps (`make test-stages`); it also applies both ECO patches to the present sources and documents (`make eco-source ECO=both`). It took 14 to 25 minutes on 8 threads (12669a5, 238ef39, 4b5aacb, 76cd890, ae2282c, 10dd1e4, 94eaba0, 8ac3bc3, bdb49a4), beside other runs in all but the first two.

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with the worst slack by register group |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, each from a clean build; `make do-cts` and the other `do-` targets rerun one stage from the saved database before it; `CTS_BAND_TAPS=1` builds the band tree (`runs/clock_bands_trial.rst`) |
| `make do-antenna` | diodes and detailed routing again on the routed block, `ANTENNA_ROUNDS` rounds (0 by default in this pass) under `ANTENNA_TIME_LIMIT`; `make do-route` runs it between routing and fill |
| `make layout` | the released layout: the flow's GDS with the band tree, then the timing ECO stage (`make eco-timing`: `ECO_TIMING_ROUNDS` rounds of buffering, sizing, pin swaps and hold delay cells on the routed block with the final extraction scaled per corner as sign-off scales it, each round in a session of its own), antenna repair on its block (`make eco-antenna`, `ECO_ANTENNA_ROUNDS` under `ECO_ANTENNA_TIME_LIMIT`) and its final report and GDS (`make eco-timing-final`), the `eco_timing` flow variant; then five more sessions of the stage, each followed by antennas and the final report: the last repairs (`make eco-last`: placement estimates for the nets it changes, a buffer after each weak driver on a failing path, the `ctrl_clk` balance, a buffer beside each clock pin over its slew, sizing and hold, `eco_last`), the driver sizing (`make eco-sized`: a larger size for each driver over its slew or capacitance limit, old routes kept for the nets of resized cells, the SRAM clock step, `eco_sized`), useful skew (`make eco-skew`: a clock buffer ahead of each failing register endpoint, `eco_skew`) near-limit sizing (`make eco-near`, `eco_near`, not released) and limit sizing (`make eco-cap`: every driver at 99.5% of its capacitance limit or over, `eco_cap`, the release); `FINAL_VARIANT` names an earlier variant to stop there |
| `make signoff` | the whole level from a clean build folder to the released layout, then `signoff run -D layout=$(FINAL_VARIANT)`, `make own-checks`, the released revision's views and the ECO revision with its own sign-off run; fails where any of them fails (hours, outside CI). The layout and the ECO revision run as chains of stages (`flow/stages.mk`): each stage made leaves a stamp keyed on the content of its chain's inputs (`flow/stage_key.sh`: `Makefile`, `flow/` and `rtl/` for the layout, with `eco/`, `tb/`, the specification `doc/interface.rst` and `design.json` for the ECO revision (CI applies the patches to the other documents), the thread count and the tools' versions), and a stage whose stamp matches is kept, so that a run that stopped goes on from its first stage not made, in a new checkout too; a change of content makes the whole chain again |
| `make test-stages` | the stage stamps' cases on a chain of three small stages: kept on the same content and on a changed date, made again on changed content, another thread count or a removed stamp, no stamp after a failure, no key for a missing input |
| `make fit-layer-rc` | the wire capacitance of each routing layer fitted to the routed block's extraction; `LAYER_RC_FITTED=1` reads the fitted values (`flow/scripts/layer_parasitics.tcl`) in every stage, which the released pass does not |
| `make own-checks` | scan shift through every chain, the four-state reset check, utilization, clock insertion, skew and SRAM lead against the plan's budgets, TopMetal2, region density and congestion map, SRAM pin timing, with the failing cases |
| `make eco-synth ECO=1\|2\|both`, `make eco-count`, `make eco-bench` | the ECO patches applied to a copy, synthesized, counted against the base netlist and run on the bench |
| `make eco-patch` | the ECO's patch worked out on its start database without changing it |
| `make eco-apply`, `make eco-reroute`, `make eco-final`, `make eco-report`, `make eco-layout` | an ECO taken into a routed database, ECO 1 and ECO 2 alone on the released layout and both on ECO 1's, its new logic timed on the start's extraction for unchanged nets, new loads of start nets whose driver is near failing put behind a buffer of their own, weak and slow drivers of new and changed nets buffered and the new cells sized before and after legalization; diodes for every net of the block that breaks the antenna rule after the route and did not before; the router's leftover violations routed again; then its final report and GDS, and its setup and hold at slow and fast as sign-off reads them |
| `make eco-size-paths` | other sizes of the same function for cells on the failing setup paths at slow and for drivers over their slew or capacitance limit on an ECO's final block, each only where it fits without moving (`eco/eco_size_paths.tcl`), the resized cells' nets routed again, antennas, final report, GDS and `make eco-report`; with `SIZE_HOLD_PORT_NS`, a delay cell on the net of each input port short of that hold at fast, in front of the port's loads, kept only where every load keeps its setup; `SIZE_VARIANT` names a trial's variant. Its sizes are a trial, not part of `make eco-layout` (`ECO_SIZE_PATHS` empty): on the revision their route detoured nine nets and read -4.184 ns (`runs/eco_revision_eleventh.rst`). Its delay cells alone (`SIZE_MAX_CELLS=0`) follow ECO 2 in `make eco-layout` (`ECO_PORT_HOLD = both`, `runs/eco_revision_twelfth.rst`) |
| `make eco-resume` | an `eco-apply` run that stopped after its detailed route taken up from the routed database that it wrote: antennas, fill and the written database (`eco/eco_resume.tcl`); then `make eco-reroute eco-final eco-report` |
| `make eco-placed`, `make test-spef-without` | the ECO applied, repaired and legalized on its start database, with setup at slow on the placed estimate, nothing routed; the failing cases of the SPEF copy that the ECO's timing step reads |
| `make eco-revision`, `make signoff-eco` | ECO 1 and then both on the released layout, as a chain of two stages after the layout's, each routed with direct guides for nets that the incremental global route detours (`flow/scripts/direct_guides.tcl`); with the ECO revision's sign-off run, `make check-eco-counts` and the revision's views (`make signoff` runs it too) |
| `make eco-guides`, `make eco-revision-timing` | the patch applied and globally routed, with the detoured nets counted, without detailed routing; a timing session of the stage on the revision (`ECO_REVISION_TIMING_VARIANT` names a trial's variant; see `runs/eco_revision_ninth.rst` for what it does and does not yet do) |
| `make check-eco-counts`, `make test-eco-limit` | cells added and moved by each ECO against its own start, from sign-off's frozen figures, against 400; its failing cases |
| `make test-eco-count`, `make test-eco-patch`, `make test-eco-exact` | the failing cases of the ECO count and patch builder |
| `make picture` | the layout picture in `runs/` |
| `make views`, `make check-views`, `make test-views-check` | the hand-off views of one routed revision (`VIEWS_VARIANT`, base by default) in `VIEWS_OUT`: GDS, abstract LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF and SDC per corner, timing, IR-drop and congestion reports, then the views check; its failing cases (17.7 minutes on one thread for the base, `runs/views_base.rst`) |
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
