# ah_transform

`ah_transform` is the IPsec AH transform engine of a line-card ASIC. It takes a 128-bit packet stream from the
classifier, computes the AES-XCBC-MAC-96 ICV of each AH packet with three one-round-per-cycle AES engines, and releases
the packets in arrival order to the traffic manager: egress packets with the ICV written into the AH header, ingress
packets with the result of the check in their status. It is one flat block in IHP SG13G2 at 141 MHz, with fourteen
256x64 SRAMs placed in seven rows, closed with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed block, cells coloured by unit](runs/3_3_place_gp.png)

The picture is the CI placement of commit 5fc78fe (`make picture`): SRAMs in dark grey, engines in greens and
purple, mask and align in cyan, input stage in blue, dispatch in pink, splice in red, register port in orange.
Combinational cells lose their unit's name in flat synthesis and are grey.

**This design is not signed off.** It has been carried through global placement; the clock tree, routing, GDS and the
full `signoff` run are not done yet, and setup timing at placement is far from met.

## Targets and results

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| core clock 7.09 ns at slow, 1.08 V, 125 C, OCV 5%, 0.21 ns uncertainty | not met: worst setup slack -6.07 ns after setup repair at placement, ideal clocks | `runs/flow_global_place.rst`, placed repair trial, 5fc78fe |
| single engine's AES round loop in one cycle at slow | met alone: +0.135 ns at global route | `runs/engine_trial.rst`, 09977d4 |
| hold at fast, 50 ps uncertainty | not measured (no clock tree yet) | |
| 4.5 Gb/s per direction: 3,990 IP bytes per 1,000 cycles on the 7:4:1 workload | 4,291 | bench run `workload`, 87b16b6 |
| 1,500-byte packet followed by twenty 64-byte packets | 3,938 (below 3,990; see open items) | bench run `long_short`, 87b16b6 |
| worst short lengths against the stated guarantee | 3,803 against 3,766 | bench run `short`, 87b16b6 |
| about 33,000 cells, 3 to 4 engines | 51,770 logic cells with 3 engines (59,708 with 4) | `runs/synth_engine_count.rst`, 3a6430f |
| 48% starting utilization, 1.5:1, long side east-west | 48.00%, core 2,659.20 x 1,772.82 um | CI floorplan check, 5fc78fe |
| pins: in_ west, out_ east, reg_/scan_/clocks south | held by the floorplan check | CI, 5fc78fe |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | held by the floorplan check at placement | CI, 5fc78fe |
| mask-and-align latency at most 5 cycles | 2 cycles by design, RTL assertion holds in every bench run | bench, 87b16b6 |
| static IR drop 3% per rail | not measured | |
| full scan, 8 chains, shift at 25 MHz | scan flops in place, chains not stitched | CI floorplan check |
| both revisions, base and base plus ECOs, signed off | not started | |

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the full RTL at full size, the
reference model and the top-level bench (ten runs, all passing), mutants (passing the bars), the constraints for the
functional and shift modes, and the flow through global placement with the floorplan, pin, macro and grid scripts.

Open, with their figures, in `signoff/pending`:

- Setup timing at placement. The worst paths are structural: the parser's window read in mask and align, the done-bit
  select between the dispatch and the splice, the job bus from the dispatch queue to the engines. The RTL is being pipelined on those paths.
- The 1,500 + 20 x 64-byte run reaches 3,938 bytes per 1,000 cycles, 1.3% under 3,990.
- Clock tree (with the early SRAM branch), routing, antennas, fill, GDS, scan stitching, the full `signoff` run in both
  modes, IR drop, DRC and LVS, gate-level simulation and coverage.
- The locked planned size of 66,000 cells is twice the requirements' 33,000 per netlist; the netlist has 51,770 logic
  cells.
- The block is a single flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, KLayout with its Python
module, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Running

The test command, which `.ci/run` calls:

    signoff run signoff/ah_transform.toml --only lock,design,bench,mutants

`.ci/run` then takes the block through global placement (`make place`), checks the constraints and the placed design
(`checks/flow_check.tcl`, `signoff run --early`, `checks/floorplan_check.tcl` and its failing cases).

| Command | Does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | the flow to synthesis, floorplan, global placement (`FLOW_RUN=name` picks the build folder) |
| `make place-timing` | repair_design, detailed placement and setup repair at placement, with a report by register group |
| `make picture` | the layout picture in `runs/` |
| `make check-floorplan`, `make test-floorplan-check` | the floorplan check and its failing cases |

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
