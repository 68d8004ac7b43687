ECO patches: cell count against the base netlist
================================================

Both ECOs are written as RTL patches, ``eco/eco1.patch`` (extended sequence numbers) and ``eco/eco2.patch`` (the
``CONTROL`` bit for unlisted IPv4 options). Each applies on its own to a copy of ``rtl/``, ``tb/`` and ``doc/``, and
ECO 2 also applies on top of ECO 1. We synthesized every revision with the base flow and counted the cells that each
ECO adds or reconnects.

The ECO 1 patch now writes the ESN bytes through the copy buffer's functional write port, so every path that it adds
is timed and the SRAM BIST inputs stay tied off as in the base. It counts 443 cells, 43 over the limit of 400 in the
statement of work (Late changes). The form it replaces wrote the bytes through the macros' BIST port and counted 390
on the same base netlist, but the Liberty gives ``A_BIST_EN`` no timing arc, so its switch between the two ports could
not be signed off. ECO 2 counts 246 on top of ECO 1.

ECO 1 as patched
----------------

The input stage takes ``in_seq_high`` at ``in_sop`` into one 32-bit register and carries ``in_esn`` with the beat.
After a packet with ``in_esn`` set, the next ``in_sop`` beat waits at the port until mask and align raises
``esn_release``, the cycle after that packet's descriptor is taken. These parts are the same as in the BIST form,
except that the release now comes from the aligner's clear flop, one cycle later.

Mask and align turns the high bits right by L mod 4 bytes, L being the IP length, so that lane l of any block takes
ESN byte (l - L) mod 4. It marks two kinds of copy writes:

* the packet's last block (``copy_wr_esn``), whose lanes from L mod 16 on take the ESN word. The aligner writes those
  lanes as zero, and ``copy_esn_lanes`` names them;
* one more block after it (``copy_wr_esn`` and ``copy_wr_spill``) when the four bytes do not fit, that is when L mod 16
  is 0 or above 12. It is an ordinary write at the pointer, and every lane takes the ESN word.

The copy buffer puts the word into ``write_data_q`` through the register's own load multiplexers. A lane that is not
loaded from ``copy_wr_data`` takes the ESN word instead of holding, so no multiplexer is added, because the register
is not read outside a write. The macros, their pins and the bank controls are as in the base. The descriptor carries the
MAC's own block count and last-block length, so the engine's final-block padding and its K2 or K3 choice follow from
them and the engine is unchanged. The engine keeps only the bytes below that length, so the word repeated past the
fourth byte does no harm. The patch also updates the interface (the ESN fields, the wait at the port, the MAC with the
ESN bytes and the rate with them), the plan's input-stage, aligner and copy-buffer parts, and the integration notes.

We did not use the bit mask (``A_BM``). With the functional port the ESN lanes need a multiplexer per bit in any form,
and once the bytes ride on the last block's own write, they need neither a second write to that block, which would
hold the write pointer, nor a mask input on the wrapper.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Against
     - Added
     - Removed
     - Changed
     - Added plus changed
   * - ECO 1, functional port (``eco1.patch``)
     - base
     - 306
     - 24
     - 137
     - 443
   * - ECO 1, BIST port (replaced)
     - base
     - 368
     - 79
     - 22
     - 390
   * - ECO 2
     - base
     - 264
     - 221
     - 2
     - 266
   * - ECO 1 and ECO 2
     - base
     - 603
     - 279
     - 149
     - 752
   * - ECO 1 and ECO 2
     - ECO 1
     - 237
     - 191
     - 9
     - 246

The last row counts the netlist of both patches against that of ECO 1 alone, as the second ECO would be made on the
database of the first. Against the BIST form it was 261.

By unit, from ``build/eco_1/count.txt``::

    unit                               added  removed  changed  added+changed
    top                                   32        0      128            160
    u_input_stage                         79        0        1             80
    u_mask_align                         195       24        8            203
    total                                306       24      137            443

Grouped by the nearest named net that each cell drives (a script of our own over ``cells.txt``, so the split is
approximate), the 443 are:

* the 128 load multiplexers of ``write_data_q``, counted as changed since each keeps its cell and gains a new input;
* the per-lane load selects in the copy buffer: 32;
* the turn of the ESN word by L mod 4 bytes: 99, three cells per bit;
* ``seq_high_q`` and its 32 load multiplexers: 64, and the hold, the ESN beat bit and ``in_ready``: 16;
* the lanes from the IP length on (``copy_esn_lanes``): 26;
* the descriptor's block count and last-block length: 37, and the release logic that waits for the extra write: about
  15;
* the aligner's ESN state and copy flags: about 10.

About 290 of these follow from the function whatever the form: 128 bits of the block can take an ESN byte, 32 bits
are held and turned, and 16 lanes are chosen from the IP length. The rest is control, and no part of it is large
enough to bring the total under 400.

Other forms
-----------

We measured these on the way, all on the same base netlist. Only the patch and the form with the selects sent from
the aligner ran on the bench.

.. list-table::
   :header-rows: 1

   * - Form
     - Added plus changed
   * - ESN word ORed in at the macros' data pins, after the write register, with the spill block zeroed by the aligner
       and the block count taken from the drain counter
     - 636
   * - ESN word multiplexed at the macros' data pins
     - 608
   * - Load selects of ``write_data_q`` computed in the aligner and sent as one bus
     - 578 to 597
   * - ``seq_high_q`` turned one byte per cycle until it lines up, instead of the turn logic
     - 458
   * - Block count taken from the drain counter, which then also counts the extra block
     - 463
   * - The patch
     - 443
   * - ``seq_high_q`` turned in every cycle, with each ESN write held back until the turn is right
     - 1,772

The count depends on how ABC maps the 128 load multiplexers. Where it keeps the base's MUX2 cells, they count as 128
changed. Where it maps them as two cells each (A21OI and NOR2 at the data pins, NAND2 and O21AI with the selects sent
from the aligner), they count as about 300 added. The patch keeps the form that ABC maps to MUX2. Holding
back a write changes ``drain_take``, which enables the 128 bits of ``copy_raw_q``, so synthesis maps the whole drain
path again (the last row).

ECO 2
-----

``CONTROL`` bit 0 is a register of the register port, taken into the core through ``ah_sync``. When it is set, an IPv4
option that is neither kept nor listed in RFC 4302, Appendix A joins the malformed options in the parser's check and
gives status 4. The patch is unchanged, and it still applies on top of the new ECO 1 (``make eco-source ECO=both``,
with line offsets only).

Method
------

``eco/count_cells.py`` reads both netlists with Yosys against the kit's Liberty and flattens them, keeping the unit
instance paths. Flops, clock gates and macros are matched by name. Logic is matched by function, from a bitwise
simulation of 4,096 patterns seeded by the name of each flop output and input port, because synthesis restructures
logic that the patch does not touch. A cell counts as added when no base net computes its function and it lies in
the fan-in of a flop or port whose input function changed, or of a new flop. A cell counts as changed when it stays
in place but one of its inputs comes from another source. The script prints its full rules with every count.
``make test-eco-count`` passes on this worktree: a bad netlist and a missing one are refused, base against itself
gives 0, and a small hand-made pair gives the expected 2 added and 1 changed.

The figures of this record come from matching by the patterns alone. The count now proves every match by SAT and
counts 452 for ECO 1 and 310 for ECO 2 against the third pass's netlist (``runs/eco_equivalence.rst``).

Bench on the patched sources
----------------------------

``make eco-bench`` builds the top-level bench on the patched copy with Verilator, as the sign-off command builds it,
with the kit's SRAM model and a behavioural clock-gate model in ``eco/bench_cells.sv``. The ``esn`` run that the patch
adds to the bench covers:

* six sweeps of the IP length modulo 16, egress and ingress in turn, with high bits of zero, all ones and random
  values, including every residue whose bytes spill into one more block, and one packet in seven without ESN;
* SA 5 with ESN and SA 6 without in one stream, with errors and bad ICVs on both, checked against the reference model;
* 45 and 64-byte ESN packets back to back against their guaranteed rate;
* ESN packets that wait at the port while the output is held.

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - Passed
     - ``bytes_per_kcycle``
     - ``long_short``
     - ``short``
     - ``esn_short``
   * - ECO 1
     - 12 + ``esn``
     - 13
     - 4,202
     - 3,938
     - 3,797
     - 3,298 (3,238 guaranteed)
   * - ECO 1 and ECO 2
     - 12 + ``esn`` + ``exception``
     - 14
     - 4,202
     - 3,938
     - 3,797
     - 3,298

The ECO 1 build predates a comment of two lines in ``ah_mask_align.sv``, and the build of both patches has the
sources as committed. The 7:4:1 workload on the ECO 1 revision gives 4,202 IP bytes per 1,000 cycles against the 3,990
required. The same
build passes ``esn`` with seeds 1 to 5 (3,282 to 3,309 on the short ESN packets), ``short`` with seed 6 (3,803) and
``workload`` with seed 7 (4,058). The BIST form gave 3,282 on the short ESN packets with seed 22 and the earlier
bench. The engines set that rate, not the copy writes.

The ``esn`` run fails on two changes made by hand on copies of the patched sources, built with the Verilator command
of ``make eco-bench`` and not kept:

* the ESN lanes of the last block start one lane late: packet 17 (IPv4, IP length 1 mod 16) gets status 2 where 1
  was expected. The sweep before it has high bits of zero, where the missing byte is zero anyway;
* the block after the last takes the aligner's data instead of the ESN word: packet 0 (IPv6, IP length 0 mod 16)
  leaves with a wrong ICV in beat 4.

The front-end unit bench (``tests/front``, built with ``--assert``) passes on the patched input stage, parser and
aligner with the ESN ports left open, 26,227 checks and 0 failures, so the front end behaves as before without ESN.

The ``esn`` run names each packet's residue and ESN bit, so a failure points at the case::

    45 and 64 bytes with ESN: 3298 bytes per 1,000 cycles, guaranteed 3238
    checked 587 packets (status 0 to 5: 301 250 15 10 4 7), 0 core and 0 ctrl resets, 0 commits cut (0 written)
    BENCH PASS

Weak points
-----------

* The patch is 43 cells over the limit.
* The count rests on ABC mapping the 128 load multiplexers as MUX2 cells. A later change to the top level's RTL, even
  one with no bearing on ESN, can move it to the two-cell form and add about 150 cells without any change of function.
* ``write_data_q`` no longer holds between writes. It follows the ESN word in every cycle without a handshake, and in a
  four-state run it is unknown until the first ``in_sop``. Only the macros' data pins read it.
* The first sweep of the ``esn`` run has high bits of zero, so it cannot see a misplaced or missing byte. The sweeps
  after it do.
* ``make eco-bench`` builds without ``--assert``, so the aligner's assertions do not run on the patched bench. The
  front-end unit bench runs them, but sends no ESN packets.

Not done
--------

* No timing on the patched netlist. The new paths run from ``ip_last_bytes_q`` and ``seq_high_q`` through the turn and
  the lane selects to ``write_data_q``, flop to flop in one cycle. The paths into the macros are those of the base.
* The ECO run on the routed database is not made, so ``cells_added`` and ``cells_moved`` are not measured, and the ECO's
  own sign-off configuration is not written.
* No gate-level runs, coverage or mutants on the patched sources beyond the two changes above, and no crossing check
  of the ``CONTROL`` synchronizer.
* The count matches functions by simulation and does not search for the fewest points to rewire, as an ECO tool
  would. An ECO tool could place the turn as 32 MUX4 cells rather than 99, but the count is the project's figure.
