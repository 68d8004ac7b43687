ECO patches: cell count against the base netlist
================================================

Both ECOs are written as RTL patches, ``eco/eco1.patch`` (extended sequence numbers) and ``eco/eco2.patch`` (the
``CONTROL`` bit for unlisted IPv4 options), on the sources of commit 32c2dd1. Each applies on its own to a copy of
``rtl/``, ``tb/`` and ``doc/``, and ECO 2 also applies on top of ECO 1. We synthesized every revision with the base
flow and counted the cells that each ECO adds or reconnects. The first ECO 1 patch, which placed the ESN bytes with
lane multiplexers at the aligner's tail, counted 828 cells, about twice the limit of 400. The second, which writes
them through the copy buffer's SRAM BIST port, counts 376 and replaces it. ECO 2 counts 285 against the base and 261
on top of ECO 1.

What the patches do
-------------------

ECO 1. The input stage takes ``in_seq_high`` at ``in_sop`` into one 32-bit register and carries ``in_esn`` with the
beat. While that register holds the bits of a packet that the aligner has not yet released, the next ``in_sop`` beat
waits at the port. These parts are the same in both patches. After the packet's last copy block, the aligner makes one
more copy write, and a second one when the four bytes spill past the last block (IP length modulo 16 is 0 or above
12). Both carry no data from the aligner's datapath. The copy buffer writes them through the BIST port of the written
bank's two macros (``A_BIST_EN``, ``A_BIST_DIN``, ``A_BIST_BM``), which brings its own data and bit mask:

* the first write goes back to the block written last, keeps the write pointer, and writes only the lanes from the
  IP length on;
* the second is an ordinary write at the pointer and writes every lane.

The data is the ESN word rotated right by the IP length modulo 4 bytes and repeated in all four words, so the lane
that follows the IP packet's last byte holds the ESN's first byte. ``A_BIST_CLK`` is tied to the same ``clk`` as
``A_CLK`` on those four macros, and the other ten macros keep their BIST inputs tied off. The descriptor carries the
MAC's own block count and last-block length, so the engine's final-block padding and its K2 or K3 choice follow from
them, and the engine itself is unchanged. The patch also updates the plan's copy-buffer and memory paragraphs and the
integration notes' test bullet.

ECO 2. ``CONTROL`` bit 0 is a register of the register port, taken into the core through ``ah_sync``. When it is set,
an IPv4 option that is neither kept nor listed in RFC 4302, Appendix A joins the malformed options in the parser's
check and gives status 4.

Method
------

``eco/count_cells.py`` reads both netlists with Yosys against the kit's Liberty and flattens them, keeping the unit
instance paths. Flops, clock gates and macros are matched by name. Logic is matched by function, from a bitwise
simulation of 4,096 patterns seeded by the name of each flop output and input port, because synthesis restructures
logic that the patch does not touch. We first matched logic by structure (fan-in cone hashes), and that found about
34,000 added cells for ECO 1, most of them in the engines, whose RTL the patch leaves alone.

A cell counts as added when no base net computes its function and it lies in the fan-in of a flop or port whose
input function changed, or of a new flop. A cell counts as changed when it stays in place but one of its inputs comes
from another source. The script prints its full rules with every count. It fails on a netlist that it cannot read
(``tests/cases/eco_count/bad.v``, and a missing file), gives 0 on base against itself, and gives the expected
2 added and 1 changed on a small hand-made pair that also renames cells, swaps NAND inputs and adds a buffer::

    $ make test-eco-count
    pass bad.v refused: count_cells: ERROR Yosys cannot read the patched netlist .../eco_count/bad.v (exit 1, ...)
    pass missing.v refused
    pass same: total 0 0 0 0
    pass patched: total 2 0 1 3

The base netlist of the same target (``make eco-synth ECO=base``) equals the netlist of the placed-timing run
(``build/flow_final3``) apart from the source-path attributes, and the script gives 0 added, 0 removed and 0 changed
between the two.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Added
     - Removed
     - Changed
     - Added plus changed
   * - ECO 1, first patch (lane multiplexers)
     - 692
     - 33
     - 136
     - 828
   * - ECO 1, second patch (BIST port), now ``eco1.patch``
     - 361
     - 71
     - 15
     - 376
   * - ECO 2
     - 273
     - 220
     - 12
     - 285
   * - ECO 2 on top of ECO 1 (second patch)
     - 260
     - 242
     - 1
     - 261
   * - ECO 1 and ECO 2, first patch
     - 976
     - 270
     - 140
     - 1,116
   * - ECO 1 and ECO 2, second patch
     - 632
     - 306
     - 16
     - 648

The last two rows count both patches at once against the base. ECO 2 on top of ECO 1 counts the netlist of both
patches against that of ECO 1 alone, as the second ECO would be made on the database of the first.

ECO 2 is within the limit either way. Its cells are the parser's next-state logic, which synthesis maps again once the
check condition changes (268 new and 220 removed against the base), the decode of the listed option types, the
synchronizer and the register bit. By hand it is about 40 cells.

Second ECO 1 patch
------------------

By unit, from ``build/eco_1/count.txt``::

    unit                               added  removed  changed  added+changed
    top                                   73       38        7             80
    u_input_stage                         79        0        1             80
    u_mask_align                         209       33        7            216
    total                                361       71       15            376

Grouped by the nearest named net that each cell drives (a script of our own over ``cells.txt``, so the split is
approximate), the 376 are:

* the ESN word rotated by the IP length modulo 4: 96 cells, three per bit (two A22OI and a NAND2), since that is
  smaller in area than two MUX2;
* ``seq_high_q`` and its 32 enable multiplexers: 64, and the hold, the ESN beat bit and ``in_ready``: 16;
* the descriptor's block count and last-block length, and the release that now waits for the ESN writes: about 63;
* the copy-write pointer and ``write_addr_q``, which keep still on a write back: 52. Their enables change, so the
  count sees the incrementer and the load multiplexers as new logic. An ECO tool would gate the enable with one cell;
* the lanes from the IP length on (``copy_esn_lanes``): 25, and the bit mask that picks them or every lane: 16;
* the aligner's ESN state and copy flags, the copy buffer's two write flags and the per-bank BIST enables: about 40;
* the four copy-buffer macros, changed because their BIST pins are now connected.

We measured two other forms of the same patch on the way, with all else equal:

.. list-table::
   :header-rows: 1

   * - Form
     - Added plus changed
   * - Both banks written in one cycle (last block through the other bank's BIST port at a decremented address),
       with reads held off in that cycle and ``A_BIST_CLK`` tied to ``clk`` on all fourteen macros
     - 434
   * - As above with ``A_BIST_CLK`` on the copy buffer's macros only, and the rotation made by turning
       ``seq_high_q`` one byte per cycle
     - 452
   * - Write back, then write ahead, each in its own bank's cycle (the patch)
     - 376

Holding off reads in the ESN cycle changes the read arbiter's request, so its grant, the granted address and the bank
addresses all count as new (about 65 cells). The stepped rotation maps to four or five cells per bit of
``seq_high_q``, more than the three of the combinational rotation. Both forms pass the same 13 bench runs as the
patch.

We first looked at placing the bytes with the aligner's own rotator, by sending them as one more short beat after the
packet's last beat. We did not write it, for reasons read from ``ah_mask_align.sv``. The rotator turns every beat of a
packet by the same amount (the L3 offset modulo 16), and a window block is built from ``carry_q`` and the current beat
with a lane split fixed per packet. An injected beat therefore lands after the stream's last byte, which is the IP
packet's end only when no link padding follows. When the last block spans two beats, its first lanes are no longer in
``carry_q`` when the injected beat arrives, so a rewrite of that window slot would need them from the window itself.
Placing the bytes at the IP length this way needs a per-beat rotation override, a second lane split and a per-lane
write of a window slot, on top of a 32-bit source on the input stage's beat register and the handling of the extra
beat in both units. The raw ring could tell the beat apart by one more beat flag, but the window cannot without new
lane logic. That is an estimate by reading, not a run.

The BIST port needs care:

* The Liberty gives ``A_BIST_EN`` no timing arc, and the macro switches its clock, address, data, mask and enables on
  it. The patch drives it from a flop, one cycle before the write, and ties ``A_BIST_CLK`` to the same net as
  ``A_CLK``, so the macro's clock is the same on either side of the switch. STA does not check that path, so the ECO's
  constraints need a maximum delay on it, or the vendor's word that the pin may switch in operation.
* The BIST data, mask and address pins have setup and hold arcs to ``A_BIST_CLK`` and are timed like the functional
  pins, from the early SRAM clock branch.
* The copy buffer's macros can no longer be tested through their BIST port, which no tester uses.

First ECO 1 patch
-----------------

The first patch put the ESN bytes into the copy block with lane multiplexers, in a module of their own,
``ah_esn_insert``, kept as a module in synthesis, so that synthesis did not fold them into the base masking. It was
replaced by the second patch, and its module and keep rule went with it. By unit::

    unit                               added  removed  changed  added+changed
    top                                    0        0      128            128
    u_input_stage                         79        0        1             80
    u_mask_align                         613       33        7            620
    total                                692       33      136            828

It was more than twice the limit. Its cells were:

* the lane multiplexers in ``ah_esn_insert``: 400 cells. Synthesis mapped each of the 128 bits as three NAND2 gates
  rather than one MUX2, and added 16 select inverters;
* the rotation of the ESN word and the lane selects in the aligner: about 131 cells;
* the copy buffer's 128 write-register multiplexers, reconnected to the new lane outputs (the 128 changed cells);
* 40 new flops (32 ``seq_high_q``, the ESN bit in three beat registers, the hold, the packet's ESN bit, the ESN
  block's state and the two copy-stage flags) and the 32 enable multiplexers of ``seq_high_q``;
* about 50 cells for the block count and last-block length of the descriptor and the release.

By hand, the same logic needs at least 128 lane multiplexers, 128 reconnections, 32 rotation multiplexers, 16 lane
selects, 40 flops with about 35 enable multiplexers and some 30 control cells, about 400 in all. That is an estimate,
not a run. With lane multiplexers the datapath part scales with the 128-bit block, so spare gates near the aligner's
tail would not have brought that patch under 400.

Before the lane multiplexers were a kept module, synthesis merged them with the base masking, which then also counted
as new (an inverter on every masked byte). One of those runs flipped the polarity of the aligner's release signal and
so remapped the enable multiplexers of every descriptor register, 311 cells that the count cannot tell from a real
change.

Bench on the patched sources
----------------------------

The bench ran on each patched copy, built by ``make eco-bench`` with Verilator as the sign-off command builds it
(the kit's SRAM model, which switches to the BIST pins on ``A_BIST_EN`` as the macro does, and a behavioural
clock-gate model in ``eco/bench_cells.sv``). The patched bench adds two runs, ``esn`` and ``exception``. The base's
twelve runs stay, and pass on every revision. ECO 2 changes only the ``CONTROL`` lines of the ``registers`` run, which
now expects bit 0 to read back. The bench and the reference model are the same for both ECO 1 patches:

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - Passed
     - ``bytes_per_kcycle``
     - ``long_short``
     - ``short``
     - ``esn_short``
   * - ECO 1, first patch
     - 12 + ``esn``
     - 13
     - 4,202
     - 3,938
     - 3,797
     - 3,282 (3,238 guaranteed)
   * - ECO 1, second patch
     - 12 + ``esn``
     - 13
     - 4,202
     - 3,938
     - 3,797
     - 3,282
   * - ECO 2
     - 12 + ``exception``
     - 13
     - 4,204
     - 3,938
     - 3,803
     -
   * - ECO 1 and ECO 2, first patch
     - 12 + both
     - 14
     - 4,202
     - 3,938
     - 3,797
     - 3,282
   * - ECO 1 and ECO 2, second patch
     - 12 + both
     - 14
     - 4,202
     - 3,938
     - 3,797
     - 3,282

The ``esn`` run sends every IP length modulo 16 with and without ESN in both directions, mixed traffic with half the
packets on ESN, short ESN packets back to back against their stated rate, and ESN packets that queue at the port with
the output held. The ``exception`` run checks ``CONTROL`` read-back, listed and unlisted options with the bit clear and
set, precedence against source routes and length errors, random options, and the bit cleared by a ctrl reset. Each
run fails on the base RTL with the patched bench (first error of ``esn``: packet 0, an IPv6 packet whose length is 0
modulo 16, wrong ICV in beat 7; of ``exception``: ``CONTROL`` reads 0 after a write of 1).

The ``esn`` run also fails on the second patch with the write back given every lane, so that it overwrites the last
block's IP bytes (packet 0, wrong data in beat 4), and with ``A_BIST_EN`` raised on both banks at every ESN write
(the same packet and beat). These two changes were made by hand on copies of the patched sources, built as
``make eco-bench`` builds them, and are not kept.

The second patch gives the same figures as the first, since the ESN writes take one or two copy-buffer cycles while
the engines, which bound the rate, take 11 cycles per block. The workload and short figures of ECO 1 differ by a few
bytes from the base because the same seed gives other packets with the patched RTL, as the first packet of the
workload run shows. The packets and their checks are unchanged.

On the base sources of this worktree, ``signoff run signoff/ah_transform.toml --only design,bench`` passes all 16
bench items with 4,204, 3,938 and 3,803. That run was made before the second patch, on the same base sources.

Commands
--------

All ran on two cores (``taskset -c 11-12``)::

    make eco-synth ECO=base NUM_CORES=1     # and ECO=1, ECO=2, ECO=both
    make eco-count ECO=1                    # and ECO=2, ECO=both
    $PYTHON_EXE eco/count_cells.py --liberty ... --base build/eco_1/.../1_2_yosys.v \
        --patched build/eco_both/.../1_2_yosys.v --work ...      # ECO 2 on top of ECO 1
    make test-eco-count
    make eco-bench ECO=1 ECO_RUNS='+test=model;+test=egress +seed=11;...;+test=esn +seed=22'
    make eco-bench ECO=both ECO_RUNS='+test=model;+test=egress +seed=11;...;+test=esn +seed=22;+test=exception +seed=23'

The base netlist rebuilt without the first patch's keep rule gives 0 added, 0 removed and 0 changed against the one
built with it.

Not done
--------

* No timing on the patched netlists. ECO 1 adds a path from the aligner's release logic to the input stage's
  ``in_ready`` flop, the rotation from ``seq_high_q`` to the copy buffer's BIST data pins, and the unchecked path to
  ``A_BIST_EN``.
* The ECO run on the routed database is not made, so ``cells_added`` and ``cells_moved`` are not measured. Connecting
  ``A_BIST_CLK`` of the four copy-buffer macros to their clock leaf is part of it.
* No gate-level runs, coverage or mutants beyond the ones above on the patched sources, and no crossing check of the
  ``CONTROL`` synchronizer. The ECO's sign-off configuration is not written. It needs a crossing entry for
  ``u_reg_port.options_to_cpu`` into ``u_options_sync``, no unread-input allowance for ``in_esn`` and
  ``in_seq_high``, the ``esn`` and ``exception`` runs, and the reason for the maximum delay on ``A_BIST_EN``.
* A ``CONTROL`` write with packets in the parser is not tested. The bench changes the bit only with the block empty.
* The front-end unit bench (``tests/front``) was not run on the patched sources. The integration notes still call
  ``in_esn``, ``in_seq_high`` and ``CONTROL`` bit 0 reserved, and the plan's unit port lists do not show the ECO ports.
* The count matches functions by simulation, so two functions that agree on all 4,096 patterns count as one, and it
  does not search for the fewest points to rewire as an ECO tool would, so it overcounts where synthesis restructures
  the changed logic (the write pointer above).

Both patches still apply to the sources of commit b436834, whose bench gained the coverage cases, with line offsets
only. There ``make eco-bench ECO=both`` passes its twelve runs (4,202, 3,938 and 3,797 bytes per 1,000 cycles), and the
``esn`` and ``exception`` runs pass on the same build (``eco/run_bench.sh build/eco_both/bench '+test=esn +seed=22;+test=exception +seed=23'``,
3,282 bytes per 1,000 cycles on the short ESN run).

With the register arrays mapped word by word in synthesis (commit d5a0230), ``make eco-count`` gives 390 cells for
ECO 1 and 266 for ECO 2 against the new base netlist. The patches' RTL did not change. The base netlist did, by 784
fewer cells, mostly in the engines, whose RTLIL before synthesis is byte for byte the same, so we take the 14 more
cells of ECO 1 for synthesis variation rather than a change of the patch. That leaves ECO 1 10 cells under the limit.
Both patches still apply (``git apply --check``).
