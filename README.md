# ah_transform

`ah_transform` is the IPsec AH transform engine of a line-card ASIC. It takes a 128-bit packet stream from the
classifier, computes the AES-XCBC-MAC-96 ICV of each AH packet with three one-round-per-cycle AES engines, and releases
the packets in arrival order to the traffic manager: egress packets with the ICV written into the AH header, ingress
packets with the result of the check in their status. It is one flat block in IHP SG13G2 at 141 MHz, with fourteen
256x64 SRAMs placed in seven rows, closed with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed block, cells coloured by unit](runs/6_final.png)

The picture is the routed block of the second pass, flow of commit 52db1df (`make picture PICTURE_STAGE=6_final`,
`runs/route_second.rst`): SRAMs in dark grey, the three engines in greens and purple, mask and align in cyan, input
stage in blue, dispatch in pink, splice in red, register port in orange, other logic in light grey. The register
port's cells lie over the dispatch region, where the worst paths are. `runs/congestion_5_1_grt_second.png` is the
congestion map of its global route (`make check-density`): no GCell over capacity, the hottest ground in the dispatch
region at the south-west of the spine. `runs/6_final_congestion.png` is the first pass's.

**This design is not signed off.** The second pass routes the full block clean: no global-route overflow, no
detailed-routing violation, and sign-off's routing, LVS and DRC checks pass. The full `signoff` run on it, in both
modes at every corner, ends in SIGNOFF OPEN: 24 checks pass, and the five that fail are all listed open in
`signoff/pending`: slack (setup -5.39 ns at slow, in the dispatch region; hold -0.45 ns), electrical limits on the
same nets, clock slew at typical and port skew, 973 antenna nets with antenna repair off, and 64 registers of mask and
align that do not pair with the RTL (`runs/signoff_second.rst`). Only SIGNOFF PASS would be signed off.
The timing ECO stage repairs hold but makes setup worse once its changes are routed, so the released layout is the
database before it. Figures below are from the runs named, at the commit given.

## RTL freeze

The RTL is frozen at commit 1833063. From here an RTL change needs a reason from a report,
a review or a failing test, and CI runs coverage on every landing. The frozen netlist has 1,051,755 um2 of synthesized
cells besides 1,304,527 um2 of SRAM, so 48% starting utilization at 1.5:1 gives a core of 2,713.44 x 1,810.62 um and a
die of 2,732.64 x 1,833.30 um (5.010 mm2). The locked limits do not carry the outline yet, so
`signoff/ah_transform.toml` holds the die area as a goal of its own. The ECOs stand as patches in `eco/` and leave
`rtl/` as it is.

Since freeze, synthesis maps register arrays word by word (d5a0230), so that sign-off's `rtl` check pairs the flops
with their RTL bits. The RTL did not change, but the netlist has 1,047,264 um2 of cells, and the floorplan script, which
still sizes the core from the netlist, gives 2,711.04 x 1,806.84 um (48.01%) and a die of 2,730.24 x 1,829.52 um
(4.995 mm2), inside the frozen outline but not equal to it. Holding the script to the frozen outline is open.

Two RTL changes followed freeze, each for a failing check. For the `long_short` run that missed 3,990, the packet
buffer splits its 512 addresses into a raw ring of 448 beats and 64 record slots instead of 384 and 128, and at most 64
packets are in flight instead of 127 (`runs/long_short_trace.rst`). The SRAMs, the engines and the tags are unchanged.
For the sign-off `rtl` check's unmatched registers, mask and align no longer keeps a flag flop for lane 0 of the carry
that only ever loaded 1. Synthesis removed it, and with that flop unpaired the check could not prove the 64 window
flops of lane 0. Lane 0 now takes the carry without a flag.

## Targets and results

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| core clock 7.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | -5.39 ns worst setup slack on the routed block (1,223 of 21,529 endpoints miss), in the dispatch region; -0.23 ns at typical; -2.58 ns on the first pass | `signoff run`, `runs/signoff_second.rst`, 52db1df; `runs/signoff_first.rst`, f46cd16 |
| hold at fast, 50 ps uncertainty | -0.39 ns at fast (305 endpoints) on packet-buffer scan-data pins; -0.45 ns at slow on the K2 SRAM data pins; no hold repair after global route | `signoff run`, `runs/signoff_second.rst`, 52db1df |
| SRAM clocks about 0.9 ns ahead of the flops at slow | 0.914 ns after the tree; 0.557 ns on the means of the routed block, SRAM arrivals within 0.157 ns | `after_clock_tree.tcl`, `make check-clocks`, 52db1df |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,231 with the packet buffer's new split; 4,204 before | bench run `workload`, `runs/long_short_trace.rst`; `signoff run`, `runs/signoff_second.rst`, 52db1df |
| 1,500-byte packet followed by twenty 64-byte packets | 4,380 on the RTL with the packet buffer's new split (3,938 before) | bench run `long_short`, `runs/long_short_trace.rst` |
| worst short lengths against the stated guarantee (within 3%) | 3,803 against 3,766 | bench run `short`, 1833063 |
| about 33,000 cells, 3 to 4 engines | 3 engines; 58,331 logic cells besides buffers and ties, 64,670 synthesized (51,770 logic cells at the first synthesis, 59,708 with 4 engines) | `signoff run`, `runs/signoff_second.rst`, 52db1df; `runs/synth_engine_count.rst`, 3a6430f |
| 48% starting utilization, 1.5:1, long side east-west | 48.01% at the floorplan, 56.94% on the routed block; core 2,711.04 x 1,806.84 um | `make check-utilization`, 52db1df |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check | CI |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or the GDS, no signal wire above Metal5 | `make check-topmetal2`, 52db1df; `signoff run`, `runs/signoff_second.rst`, 52db1df |
| mask-and-align latency at most 5 cycles | 2 cycles by design; the RTL assertion holds in every bench run | bench, 1833063 |
| static IR drop 3% per rail | 0.21% on VSS, 0.19% on VDD at 137.4 mW on the workload, fed at the block's TopMetal1 pins | `signoff run`, `runs/signoff_second.rst`, 52db1df |
| full scan with clock gating, 8 chains, shift at 25 MHz | 8 chains of 488 to 1,390 flops (10,217 in all) shift through on the routed netlist, through the clock gates, which `scan_en` opens; shift-mode setup +27.05 ns | `make check-scan`, 52db1df; `signoff run`, `runs/signoff_second.rst`, 52db1df |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.83%; 27 of 30 and 18 of 20 | `signoff run`, `runs/signoff_second.rst`, 52db1df |
| ECOs at most 400 cells added or moved each | ECO 1: 390 through the SRAM BIST port (828 with new lane multiplexers); ECO 2: 266; counted on the RTL patches, not yet on the routed database | `runs/eco_patch_count.rst`, dfff23f |
| base and base plus both ECOs signed off | not met; the base's second full run is in `runs/signoff_second.rst` | |

Flat timing across a hierarchy does not apply: the block is a single flat level.

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the whole RTL at full size with
`NUM_ENGINES` = 3 (frozen), the reference model and the twelve-run top-level bench (all pass on the RTL, the
synthesized and the routed netlist), coverage and mutants above their bars, equivalence, crossings, IR drop, the scan
chains and the constraints for the functional and shift modes. With the second pass (`runs/route_second.rst`,
`runs/signoff_second.rst`), also closed: global routing without overflow, detailed routing without violations, and
sign-off's routing, LVS and DRC checks; a clock tree with no clock net over the fanout limit of 8 and leaves of at
most six registers. CI holds the sources, constraints and placed design to these on every landing.

Open, each with its figure in `signoff/pending`:

- Setup: -5.39 ns at slow on the routed block, in the dispatch region, whose nets the global route detoured after
  the glue placement filled the region with register-port cells; and the slew and capacitance misses on the same
  nets. `runs/route_second.rst` says what the next run changes.
- Hold: -0.45 ns at slow on the K2 SRAM data pins and -0.39 ns at fast on packet-buffer scan-data pins. Global route
  repairs setup only, and the timing ECO stage, which repairs hold, makes setup worse once its changes are routed
  (its incremental global route detours them), so it is not in the release.
- Clocks: 19 clock pins over 150 ps of slew at typical, and port skew 0.540 ns against 0.5 on one copy-buffer port
  register; the SRAM lead is 0.557 ns on the routed block against about 0.9.
- Antennas: 973 nets; antenna repair at global route stalled and is off.
- 64 registers of mask and align do not pair with the RTL by name in the `rtl` check (320 on the first pass);
  equivalence of the netlists passes.
- ECO 1 fits the limit only through the SRAM BIST port, whose timing the SRAM's Liberty does not give, and counts 390
  cells on the current netlist, 10 under the limit. No spare-gate pool is placed. Neither ECO has been applied to a
  routed database.
- The locked planned size of 66,000 cells is twice the requirements' 33,000 per netlist.
- The floorplan script sizes the core from the netlist instead of holding the frozen outline.

## Design review findings

| Finding (`doc/design_review.rst`) | Where it stands |
| --- | --- |
| R1 short packets | covered: workload 4,231 against 3,990, short lengths 3,803 against the stated 3,766 |
| R2 release records | covered: the `long_short` run checks order and ICVs and reaches 4,380 once the raw ring has 448 beats and the records 64 slots (`runs/long_short_trace.rst`) |
| R3 IPv6 first-byte nibble | covered by the `egress` and `ingress` runs against the reference model |
| R4 engine loop | single-engine trial met (+0.217 ns at global route); on the second pass the engines are off the worst paths after their regions went to 60% and closed to the glue (global route -2.08 ns after repair against -6.89 ns); the routed block misses by 5.39 ns in the dispatch region (`runs/route_second.rst`, `runs/signoff_second.rst`) |
| R5 SRAM hold | the SRAM branch leads by 0.914 ns after the tree and 0.557 ns on the routed block, but hold misses by 0.45 ns at slow on the K2 SRAM data pins, with no hold repair after global route (`runs/signoff_second.rst`) |
| R6 engines in the spine | the second floorplan routes without overflow and without detailed-routing violations; 138 nets detoured at global route, 34 of them in the dispatch region (`runs/route_second.rst`) |
| R7 ECO 1 size | 390 cells on the current netlist through the BIST port (376 on the first), 828 without it (`runs/eco_patch_count.rst`); no spare-gate pool, and the routed ECO run is not done |
| R8, S1, S3 resets and lengths | covered by the reset, ingress and egress runs and `checks/reset_pins.py` |
| S2 per-SA ESN | `in_esn` is in the ports; the ECO 1 patch uses it and its `esn` bench run passes on the patched copy |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Running

The test command, which `.ci/run` calls first:

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants,coverage

`.ci/run` then takes the block through global placement (`make place`), checks the constraints and the placed design
(`checks/flow_check.tcl`, `signoff run --early`), checks that every flop's clear pin is tied high
(`checks/reset_pins.py`), runs the floorplan check, and runs the failing cases of the scan, four-state and ECO-count
checks. It took 13 to 17 minutes on 8 threads of an otherwise idle machine (02b2d91, 257aece).

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with the worst slack by register group |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, each from a clean build; `make do-cts` and the other `do-` targets rerun one stage from the saved database before it |
| `make signoff` | the whole level from a clean build folder to GDS, then `signoff run` and `make own-checks` on the flow's routed database; fails where any of them fails (hours, outside CI) |
| `make eco-timing`, `make eco-timing-final` | setup and hold repair on the routed database, written as the `eco_timing` flow variant, then its final report and GDS; not in the release, since its incremental route detours the changed nets (`runs/route_second.rst`) |
| `make own-checks` | scan shift through every chain, the four-state reset check, utilization, clock insertion and skew, TopMetal2, region density and congestion map, SRAM pin timing, with the failing cases |
| `make eco-synth ECO=1\|2\|both`, `make eco-count`, `make eco-bench` | the ECO patches applied to a copy, synthesized, counted against the base netlist and run on the bench |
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
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | the table of runs, run records and the layout picture |
