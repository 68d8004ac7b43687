# ah_transform

`ah_transform` is the IPsec AH transform engine of a line-card ASIC. It takes a 128-bit packet stream from the
classifier, computes the AES-XCBC-MAC-96 ICV of each AH packet with three one-round-per-cycle AES engines, and releases
the packets in arrival order to the traffic manager: egress packets with the ICV written into the AH header, ingress
packets with the result of the check in their status. It is one flat block in IHP SG13G2 at 141 MHz, with fourteen
256x64 SRAMs placed in seven rows, closed with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed block, cells coloured by unit](runs/3_6_place_repaired.png)

The picture is the placed and repaired block of commit 6111eb2 (`make picture PICTURE_STAGE=3_6_place_repaired`):
SRAMs in dark grey, the three engines in greens and purple, mask and align in cyan, input stage in blue, dispatch in
pink, splice in red, register port in orange, other logic in light grey.

**This design is not signed off.** It has been carried through placement. The clock tree, routing, GDS and the full
`signoff` run are not done yet. Figures below are from the runs named, at the commit given.

## Targets and results

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| core clock 7.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | -0.13 ns worst setup slack after setup repair at placement, ideal clocks (TNS -0.81 ns) | `make place-timing`, `runs/placed_timing_final.rst`, 6111eb2 |
| hold at fast, 50 ps uncertainty | not measured (no clock tree yet; -0.74 ns at slow on the SRAM inputs, which the early SRAM clock branch is to cover) | same run |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,204 | bench run `workload`, 1833063 |
| 1,500-byte packet followed by twenty 64-byte packets | 3,938 (1.3% under 3,990, listed open) | bench run `long_short`, 1833063 |
| worst short lengths against the stated guarantee (within 3%) | 3,803 against 3,766 | bench run `short`, 1833063 |
| about 33,000 cells, 3 to 4 engines | 3 engines; 51,770 logic cells at the first synthesis (59,708 with 4) | `runs/synth_engine_count.rst`, 3a6430f |
| 48% starting utilization, 1.5:1, long side east-west | 48.00%, core 2,659.20 x 1,772.82 um at the first placement | CI floorplan check, 5fc78fe |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check | CI |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | held by the floorplan check at placement | CI |
| mask-and-align latency at most 5 cycles | 2 cycles by design; the RTL assertion holds in every bench run | bench, 1833063 |
| static IR drop 3% per rail | not measured | |
| full scan with clock gating, 8 chains, shift at 25 MHz | all flops are scan flops on `scan_en`, 40 clock gates kept; chains not stitched | CI floorplan check |
| base and base plus both ECOs signed off | not started | |

Flat timing across a hierarchy does not apply: the block is a single flat level.

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the whole RTL at full size with
`NUM_ENGINES` = 3, the reference model and the twelve-run top-level bench (all pass), mutants (27 of 30 and 18 of 20,
bars 26 and 14), the constraints for the functional and shift modes, and the flow through placement with our
floorplan, pin, macro, grid, scan-replacement and region scripts. CI holds the sources, constraints and placed design to
these on every landing.

Open, each with its figure in `signoff/pending`:

- The back end: clock tree with the early SRAM branch, routing, antennas, fill, GDS, scan stitching, the full `signoff`
  run in both modes, IR drop, DRC and LVS, gate-level simulation and coverage.
- Placed setup timing (-0.13 ns, 1.8% of the period, inside the engines) is judged with ideal clocks and placement
  parasitics only.
- The 1,500 + 20 x 64-byte run reaches 3,938 bytes per 1,000 cycles.
- The locked planned size of 66,000 cells is twice the requirements' 33,000 per netlist.
- The ECO patches and RTL freeze.

## Design review findings

| Finding (`doc/design_review.rst`) | Where it stands |
| --- | --- |
| R1 short packets | covered: workload 4,204 against 3,990, short lengths 3,803 against the stated 3,766 |
| R2 release records | covered: the `long_short` run checks order and ICVs; its figure 3,938 stays open |
| R3 IPv6 first-byte nibble | covered by the `egress` and `ingress` runs against the reference model |
| R4 engine loop | single-engine trial met (+0.217 ns at global route); full block in the placed-timing run |
| R5 SRAM hold | open: needs the clock tree's early SRAM branch |
| R6 engines in the spine | regions sized from the engines' area, held by the floorplan check; congestion at global route not run |
| R7 ECO 1 size | open: the ECO 1 patch is not written |
| R8, S1, S3 resets and lengths | covered by the reset, ingress and egress runs and `checks/reset_pins.py` |
| S2 per-SA ESN | `in_esn` is in the ports; the ECO 1 patch that uses it is not written |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Running

The test command, which `.ci/run` calls first:

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants

`.ci/run` then takes the block through global placement (`make place`), checks the constraints and the placed design
(`checks/flow_check.tcl`, `signoff run --early`), checks that every flop's clear pin is tied high
(`checks/reset_pins.py`), and runs the floorplan check with its failing cases. It takes about 8 minutes on 8 threads.

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with the worst slack by register group |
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
