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

**Release 1.0 is not signed off.** `make signoff` on a clean clone of 9130d44 (run release_1_0,
`runs/release_1_0.rst`) exited with an error. The base block passed: SIGNOFF PASS with all 30 checks that apply
(setup +0.0097 ns at slow, hold +0.090 ns at fast), `make own-checks` and the views check. The revision with both
ECOs failed: SIGNOFF FAIL, 27 checks passed, with setup (-0.294 ns at slow, 49 endpoints) and electrical (29 slew,
17 capacitance, 1 fanout pins over) open and antenna (one net at a ratio of 206.8 against 200) and record (the ECO
cell figure 601 against the 569 that the command recorded before) failed. Each ECO is within its 400 cells (385 and
216 added, none moved) and the revision's views pass their check. Release 1.0's RTL also misses the specified rate for
back-to-back short packets and for packets with options ahead of AH (`runs/rate_first.rst`). The present RTL (the
two-context front end of 09d3aab, the one-cycle parser step of 49d4836 and the parser's read buffer of 846985a, at
fe91254) meets it for every header layout of the unit bench and the `rate` run, with three engines and with four, and
passes sign-off's lock, design, bench, mutants and coverage checks (run rtl_fe91254, `runs/rate_third.rst`). After
the repair at global placement its worst path is an engine's at -0.237 ns and the parser's is at -0.030 ns (run
layout_fe91254), against -1.515 ns in the parser on 49d4836. The same run routed the block with no overflow and no
DRC violation and reads -1.60 ns at slow in the flow's final report (`runs/6_final_fe91254.png`), before the closing
sessions, and its eco_cap block ends them at -0.057 ns of setup at slow (TNS -0.099 ns) and +0.101 ns of hold at
fast on the sessions' own extraction. Sign-off, the views and both ECOs have not been run on it. The last layout that
finished is of 09d3aab's parser (`make layout` at aba9e1f, `runs/route_tenth_front.rst`): it ends the closing sessions
at -0.205 ns of setup at slow on eco_cap, and sign-off of its eco_skew block fails on slack (-0.166 ns, three engine
key-schedule endpoints), electrical (one net at 300.2 fF, one SRAM address slew) and record, and that RTL misses the
rate for dense header layouts. Every other layout and sign-off figure below, and everything closed below from
synthesis on, is of release 1.0's RTL. Figures below are from the runs named, at the
commit given; the release's own come from release_1_0 at 9130d44.

## RTL freeze and outline

The RTL was frozen at commit 1833063. The frozen netlist had 1,051,755 um2 of synthesized cells besides 1,304,527 um2
of SRAM, so 48% starting utilization at 1.5:1 gave a core of 2,713.44 x 1,810.62 um and a die of 2,732.64 x 1,833.30 um
(5.010 mm2). The locked limits carry that outline as a goal on the die area, and the floorplan script sets it as it
stands. The netlist of the third pass gives 47.87% inside it by the floorplan script's count and
47.82% by the utilization check's. The ECOs stand as patches in `eco/` and leave `rtl/` as it
is.

Three RTL changes followed freeze, each for a failing check. For the `long_short` run that missed 3,990, the packet
buffer splits its 512 addresses into a raw ring of 448 beats and 64 record slots instead of 384 and 128, and at most 64
packets are in flight instead of 127 (`runs/long_short_trace.rst`). The SRAMs, the engines and the tags are unchanged.
For the sign-off `rtl` check's unmatched registers, mask and align no longer keeps a flag flop for lane 0 of the carry
that only ever loaded 1. Synthesis removed it, and with that flop unpaired the check could not prove the 64 window
flops of lane 0. Lane 0 now takes the carry without a flag.

For the back-to-back rate that release 1.0 misses, mask and align keeps two packets at 09d3aab: a front context takes
and walks the next packet while a back context drains the last one and issues its descriptor, and the parser's step
reads four bytes and can take two short options or a run of no-operation options (`runs/rate_first.rst`). At 22f93bf
the parser casts its three conditional choices between state and action values to their types, which Icarus needs to
build the four-state reset check. Synthesis gives the same netlist as before the casts (`1_2_yosys.v`, sha256
0734b08f..., compared on the two layout runs' synthesis). At 49d4836 the parser's step reads five bytes and checks
them in the same cycle, and takes up to three pads and an option, four pads, two options where the first is two or
three bytes long, or an options header with its first option (`runs/rate_second.rst`). That step read the window in
its own loop and missed setup by 1.5 ns at placement. At 846985a the parser registers 13 bytes of the window in
every cycle, from the word of the step being taken, and the next step reads its bytes from that buffer, so that the
window read leaves the loop (`runs/rate_third.rst`). A step whose offset has moved too far for the buffer waits a
cycle. The block starts at 48.40% in the frozen outline (floorplan of run layout_fe91254), 0.10 points under the
floorplan check's limit. The synthesized area of the three engines, whose RTL is unchanged, moved by up to 0.2 points
between syntheses of different parser RTL, so a later RTL change can cross that limit whatever its own size. The layout, both
ECOs and sign-off must be made again from this RTL, within the frozen outline, and have not been.

## Targets and results

Each cell gives the figure, then the run and the commit that made it. release_1_0 is `make signoff` on a clean clone
of 9130d44 (`runs/release_1_0.rst`); the base column is the released layout `eco_cap`, the revision column is
`eco_both` (ECO 1 on `eco_cap`, ECO 2 on ECO 1).

| Target (specification) | Base (`eco_cap`) | Base plus both ECOs (`eco_both`) |
| --- | --- | --- |
| core clock 7.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | met: +0.0097 ns at slow, +1.389 at typical, +2.143 at fast; release_1_0, 9130d44 | **missed**: -0.294 ns at slow (`u_copy_buffer.copy_wr_ready` to `u_mask_align/drain_last_q`, 49 endpoints, TNS -3.602 ns), +1.387 at typical, +2.142 at fast; release_1_0, 9130d44 |
| hold at every corner, 50 ps uncertainty | met: +0.106, +0.114, +0.090 ns at slow, typical, fast; release_1_0, 9130d44 | met: +0.108, +0.115, +0.062 ns; release_1_0, 9130d44 |
| slew, capacitance and fanout limits | met; release_1_0, 9130d44 | **missed**: 29 slew, 17 capacitance and 1 fanout (9 against 8) pins over; release_1_0, 9130d44 |
| antenna rule | met; release_1_0, 9130d44 | **missed**: net17759, ratio 206.8 against 200; release_1_0, 9130d44 |
| port registers within 0.5 ns of the mean clock arrival | met at every corner in both modes; release_1_0, 9130d44 | met; release_1_0, 9130d44 |
| clock budgets of the plan | `core_clk` spread 0.677 ns at slow and 0.267 ns at fast (budgets 0.71 and 0.40), `ctrl_clk` 0.381 and 0.149 ns (0.50 and 0.30), SRAM clocks 0.174 ns (0.20), mean insertion 2.632 ns (3.5); `make check-clocks` in release_1_0, 9130d44 | not run on the revision (no new clock tree; new flops join existing leaves) |
| SRAM clocks 0.8 to 1.0 ns ahead of the flops at slow | 0.892 ns (0.444 ns at fast); `make check-clocks` in release_1_0, 9130d44 | not run on the revision |
| clock pins at most 150 ps of slew at typical | met; release_1_0, 9130d44 | met; release_1_0, 9130d44 |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,231; release_1_0, 9130d44 | 4,396; release_1_0, 9130d44 |
| 1,500-byte packet followed by twenty 64-byte packets | 4,380; release_1_0, 9130d44 (3,938 before the packet buffer's new split, `runs/long_short_trace.rst`, e5f6f9b) | 4,380; release_1_0, 9130d44 |
| worst short lengths against the stated guarantee (within 3%) | 3,803 against 3,766; release_1_0, 9130d44 | 3,797; ESN short 3,282 against 3,237; release_1_0, 9130d44 |
| back-to-back packets at 3L / (11 ceil(L/16) + 1) bytes per cycle, whatever the header layout | **missed** on release 1.0's RTL: 12 of 15 streams of the `rate` run under it (44-byte IPv4 3.667 against 3.882, 40 bytes of NOP options at 84 bytes 0.875 against 3.761); rate_first, 607bfc4. On the present RTL (not laid out) all 32 streams pass with three engines (twelve 2-byte IPv4 options at 68 bytes 3.709 against 3.643) and with four (IPv4 options and five headers at 124 bytes 4.769 against 4.180), and every layout of the unit bench is within its limit (worst generated 0.930); rtl_fe91254 and rate_four_846985a (`runs/rate_third.rst`) | **missed** on release 1.0's RTL: 10 of 15 with ESN (44-byte 3.385 against 3.882); rate_first, 607bfc4. With both ECO patches on the present RTL (not laid out) all 32 streams pass with ESN (44-byte 4.000 against 3.882, 40 bytes of NOP options at 256 bytes 4.110 against 4.085 the closest); rate_esn_846985a |
| about 33,000 cells, 3 to 4 engines | 3 engines; 64,247 synthesized cells, 57,878 logic cells besides buffers and ties (`runs/synth_engine_count.rst`, 3a6430f); release_1_0, 9130d44 | 65,011 synthesized cells; release_1_0, 9130d44 |
| ECOs at most 400 cells added or moved each | not applicable | ECO 1 385 added, 0 moved; ECO 2 216 added, 0 moved (`make check-eco-counts` in release_1_0, 9130d44) |
| frozen outline: die at most 5,009,750 um2 | 2,732.64 x 1,833.30 um (5,009,749 um2); goals in release_1_0, 9130d44 | the same outline; frozen and goals pass in release_1_0, 9130d44 |
| 48% starting utilization, 1.5:1, long side east-west | 47.82% at the floorplan, 57.10% final; `make check-utilization` in release_1_0, 9130d44 | not run on the revision |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check; CI | unchanged (frozen check, release_1_0, 9130d44) |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | `make check-topmetal2` in release_1_0, 9130d44 | routing check passes; release_1_0, 9130d44 |
| mask-and-align latency at most 5 cycles | 2 cycles by design; the RTL assertion holds in every bench run of release_1_0, 9130d44 | the same, on the patched bench; release_1_0, 9130d44 |
| static IR drop 3% per rail | 0.139% at 135.25 mW on the workload; release_1_0, 9130d44 | passes at 135.97 mW; release_1_0, 9130d44 |
| full scan with clock gating, 8 chains, shift at 25 MHz | 8 chains, 10,216 flops, shift through; `make check-scan` in release_1_0, 9130d44 | not run on the revision |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.8%; mutants pass; release_1_0, 9130d44 | 100% and 99.8%; mutants pass; release_1_0, 9130d44 |
| views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, reports | VIEWS CHECK PASS; release_1_0, 9130d44 | VIEWS CHECK PASS; release_1_0, 9130d44 |
| signed off | **SIGNOFF PASS**, 30 checks; release_1_0, 9130d44 | **SIGNOFF FAIL**, 27 passed; failed antenna, record; open slack, electrical; release_1_0, 9130d44 |

Flat timing across a hierarchy does not apply: the block is a single flat level.

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the whole RTL at full size with
`NUM_ENGINES` = 3, the reference model and the top-level bench (all of sign-off's runs pass on the RTL, the synthesized and the
routed netlist), coverage and mutants above their bars, equivalence, the `rtl` pairing of every register, crossings,
IR drop and power, the scan chains with a buffer on every scan port, the constraints for the functional and shift
modes, the frozen outline, global routing without overflow, detailed routing without violations, sign-off's routing,
LVS and DRC checks, antennas, clock slew and port skew, setup and hold at every corner, every slew and capacitance
limit, and with them SIGNOFF PASS for the base block (signoff_ninth, e047f7c); the plan's clock budgets (`core_clk`,
`ctrl_clk`, the SRAM clock spread and lead), every SRAM input's setup and hold in `make report-sram`, and the hand-off
views of the released layout (`make views`, `runs/views_ninth.rst`). CI holds the sources, constraints and placed design to these on every
landing.

Open, each with its figure in `signoff/pending`:

- Back-to-back rate: on release 1.0's RTL the `rate` run misses 12 of its 15 streams, and 10 of 15 with ESN on both
  ECOs, among them 44 and 48-byte IPv4 packets with no options, 8 and 40 bytes of NOP options and IPv6 options headers
  (`runs/rate_first.rst`). The RTL of 09d3aab overlaps packets in mask and align, that of 49d4836 walks a header
  step a cycle, and that of 846985a (fe91254 at present) takes the window read out of the step's loop through a
  13-byte read buffer. The
  present RTL passes all 32 streams of the `rate` run, with three engines and with four and with ESN on both ECO
  patches, and every layout of the unit bench, 200 generated ones among them (`runs/rate_third.rst`). After the
  flow's repair at global placement the block reads -0.237 ns at slow (an engine's loop; the parser's worst -0.030 ns,
  65 endpoints, TNS -2.63 ns), run layout_fe91254, against -1.515 ns in the parser on 49d4836. The layout of this
  RTL, both ECOs made again on it, and sign-off and views of both revisions stay open: none has been run to its end.
  ECO 1's patch counts 510 cells added or changed against the netlist of 846985a (`make eco-count ECO=1`, 360 added
  and 150 changed, 545 on 49d4836), over the 400 allowed. That is the patch's netlist count, not the count of the ECO
  stage on a routed base, which reused freed cells on release 1.0 and has not been made on this RTL.

- Density: the regions stand at 67.4 to 75.6% on the released layout against their 55 to 60% targets, with no GCell
  over capacity at global route (`make check-density`).
- SRAM pins: no input is launched from a register beside its pin; `make report-sram` finds every input met (A_REN setup
  +0.065 ns and A_DIN hold +0.106 ns at slow, the smallest, on `eco_cap`).
- The register port has no placement region: every inclusive region for it made global placement diverge.
- The ECO revision is not signed off. In release_1_0 (9130d44) setup misses by 0.294 ns at slow (49 endpoints) and
  29 slew, 17 capacitance and one fanout pins are over. Sign-off's run of the twelfth pass (signoff_eco_twelfth,
  f670709: ECO 1 of the eleventh pass's stage, ECO 2 and its port hold step of the twelfth's) failed on the same two
  checks. Setup missed there by 0.312 ns
  at slow (42 endpoints) on aligner paths whose nets the ECOs loaded or whose wires their routes laid again: the
  detailed router rips up and routes again every net where new wires break a rule. Electrical finds 27 slew, 18
  capacitance and one fanout pins over, on base drivers of long nets that ECO 1's route laid longer and on base
  registers that ECO 1 gave new loads. Everything else passes, hold at every corner and the `rtl` check among them
  (the stage no longer puts a buffer on a recoded state register's output, which had kept the check from pairing the
  parser's state). The path sizing step took setup to -0.122 ns on its estimate but read -4.184 ns routed, a route
  with the untouched nets' wires fixed left 35 violations, and routing again the 58 nets that ECO 1 laid longer read
  -0.320 ns and left 46 of them over; none is part of the stage. The revision's views
  are written and checked; release 1.0 is not made (`runs/eco_revision_twelfth.rst`).
- `make signoff` from a clean checkout ran to its end for release 1.0 (release_1_0, 9130d44) and failed on the
  revision: besides setup and electrical, one net breaks the antenna rule (net17759, ratio 206.8 against 200; the
  stage's own count after ECO 2 also left one net), and sign-off's record check finds the ECO cell figure at 601
  against 569 from its previous run in that folder (`runs/release_1_0.rst`). Neither was attempted again here.
- The revision's two worst paths are understood but not mended: ECO 1 left two new loads on the base nand2_2
  `u_mask_align/_15519_` (its net from 0.066 to 0.126 pF), because the new-load step judged their distance before
  legalization moved one of them; a second pass on legal places (`ECO_ISOLATE_LEGAL`, off by default) catches it at
  placement but has not been routed; and `ended_q`'s register could take the next size with no wire changed, which
  alone would lift setup only to -0.279 ns (`runs/eco_revision_twelfth.rst`).

## Release 1.0

Release 1.0 is `make signoff` on a clean clone of commit **9130d44**, run release_1_0 (09:20 to 13:13 UTC, 8 threads,
`runs/release_1_0.rst`, rows `release_1_0_*` of `runs/runs.csv`). Every figure in the targets table's two revision
columns comes from that run unless the cell names another. The layout stages and ECO 1 were kept from earlier runs of
the same stage keys in the same build folder (a44b5497005914cd and 5ceadd6cdfdf4baf), and ECO 2, both sign-off runs,
the own checks, the counts and both revisions' views ran in it. **The release is not signed off**: the base passes,
and the revision fails four of sign-off's checks (slack, electrical, antenna, record). Commits after 9130d44 change
the ECO stage's scripts (the new-load step's log and its optional second pass) and, from 09d3aab, the RTL, so `make
signoff` from them makes the layout and both ECOs again.

## Design review findings

| Finding (`doc/design_review.rst`) | Where it stands |
| --- | --- |
| R1 short packets | the workload reaches 4,231 against 3,990 and the short lengths 3,803 against the stated 3,766 on release 1.0; back-to-back short packets and packets with options miss the specified rate there, and every header layout of the benches meets it on the RTL of 49d4836, which is not laid out (`runs/rate_first.rst`, `runs/rate_second.rst`) |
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
stage stamps (`make test-stages`); it also applies both ECO patches to the present sources and documents (`make eco-source ECO=both`). It took 14 to 35 minutes on 8 threads (12669a5, 238ef39, 4b5aacb, 76cd890, ae2282c, 10dd1e4, 94eaba0, 8ac3bc3, bdb49a4, a6f2a50), beside other runs in all but the first two.

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with the worst slack by register group |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, each from a clean build; `make do-cts` and the other `do-` targets rerun one stage from the saved database before it; `CTS_BAND_TAPS=1` builds the band tree (`runs/clock_bands_trial.rst`) |
| `make do-antenna` | diodes and detailed routing again on the routed block, `ANTENNA_ROUNDS` rounds (0 by default in this pass) under `ANTENNA_TIME_LIMIT`; `make do-route` runs it between routing and fill |
| `make layout` | the released layout: the flow's GDS with the band tree, then the timing ECO stage (`make eco-timing`: `ECO_TIMING_ROUNDS` rounds of buffering, sizing, pin swaps and hold delay cells on the routed block with the final extraction scaled per corner as sign-off scales it, each round in a session of its own), antenna repair on its block (`make eco-antenna`, `ECO_ANTENNA_ROUNDS` under `ECO_ANTENNA_TIME_LIMIT`) and its final report and GDS (`make eco-timing-final`), the `eco_timing` flow variant; then five more sessions of the stage, each followed by antennas and the final report: the last repairs (`make eco-last`: placement estimates for the nets it changes, a buffer after each weak driver on a failing path, the `ctrl_clk` balance, a buffer beside each clock pin over its slew, sizing and hold, `eco_last`), the driver sizing (`make eco-sized`: a larger size for each driver over its slew or capacitance limit, old routes kept for the nets of resized cells, the SRAM clock step, `eco_sized`), useful skew (`make eco-skew`: a clock buffer ahead of each failing register endpoint, `eco_skew`) near-limit sizing (`make eco-near`, `eco_near`, not released) and limit sizing (`make eco-cap`: every driver at 99.5% of its capacitance limit or over, `eco_cap`, the release); `FINAL_VARIANT` names an earlier variant to stop there |
| `make signoff` | the whole level from a clean build folder to the released layout, then `signoff run -D layout=$(FINAL_VARIANT)`, `make own-checks`, the released revision's views and the ECO revision with its own sign-off run; fails where any of them fails (hours, outside CI). The layout and the ECO revision run as chains of stages (`flow/stages.mk`): each stage made leaves a stamp keyed on the content of its chain's inputs (`flow/stage_key.sh`: `flow/` and `rtl/` for the base layout (`flow/layout.mk`) less the closing sessions and the scripts of the ECO revision, views and reports; the same with the closing sessions (`flow/closing.mk` and their scripts) for the stages after the base's GDS; `Makefile`, `flow/`, `rtl/`, `eco/`, `tb/`, the specification `doc/interface.rst` and `design.json` for the ECO revision (CI applies the patches to the other documents); each with the thread count and the tools' versions), and a stage whose stamp matches is kept, so that a run that stopped goes on from its first stage not made, in a new checkout too; a change of content makes its chain again from its first stage, and every stage after it |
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

The back-to-back rate streams alone, which the `short` run also runs: `make eco-bench ECO=base ECO_RUNS='+test=rate
+seed=24'`, and with ESN on both ECOs `make eco-bench ECO=both ECO_RUNS='+test=rate +seed=25 +esn=1'`.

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
