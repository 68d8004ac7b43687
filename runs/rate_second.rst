Back-to-back rate for every header layout
=========================================

The interface specification (Throughput) gives 3L / (11 ceil(L/16) + 1) bytes per cycle for back-to-back AH packets
of IP length L, whatever their header layout, so a packet of B blocks must leave mask and align every (11B + 1) / 3
cycles or faster. On the two-context front end of 09d3aab the parser's step took two cycles (a registered four-byte
read, then the check) and at most two options. Dense layouts that the parser accepts then took longer to walk than
the packet interval, and the front context held the next packet behind the walk.

Tests
-----

The unit bench (``make -C tests/front sim``) now holds every layout to the limit, with no listed misses and no
``dense`` target. It has 33 named layouts, among them the densest that we could build for a walker of one or two
options a step, and a sweep of 200 generated IPv4 and IPv6 layouts with a fixed seed of its own (4302), each checked
to come out with a MAC outcome. The top bench's ``rate`` run, which sign-off's ``short`` run also calls, grew from 15
to 32 streams. On the RTL of 22f93bf (the parser of 09d3aab with its casts) they fail:

.. list-table:: Cycles a packet in the unit bench against (11B + 1) / 3
   :header-rows: 1

   * - Layout ahead of AH
     - L
     - 22f93bf
     - 49d4836
     - Limit
   * - IPv4, five router alerts
     - 64
     - 17
     - 10
     - 15.00
   * - IPv4, ten 4-byte options, kept and zeroed
     - 84
     - 28
     - 15
     - 22.33
   * - IPv4, twenty 2-byte options
     - 84
     - 28
     - 15
     - 22.33
   * - IPv4, a NOP and thirteen 3-byte options
     - 84
     - 34
     - 12
     - 22.33
   * - IPv6, hop-by-hop header of 14 Pad1
     - 80
     - 23
     - 10
     - 18.67
   * - IPv6, hop-by-hop header of 62 Pad1
     - 128
     - 73
     - 22
     - 29.67
   * - IPv6, hop-by-hop header of 31 two-byte options
     - 128
     - 41
     - 22
     - 29.67
   * - IPv6, hop-by-hop and seven destination options headers, a PadN each
     - 128
     - 31
     - 22
     - 29.67
   * - IPv6, eight headers, each a 3-byte option and Pad1
     - 128
     - 55
     - 22
     - 29.67
   * - IPv4, 40 option bytes, then five options headers
     - 124
     - 48
     - 25
     - 29.67

On 22f93bf 18 of the 33 named layouts and 94 of the 200 generated ones miss (worst 1.921 times the limit), and the
top bench misses 16 of its 32 streams on the base (a hop-by-hop header of 62 Pad1 at 128 bytes, 1.753 against 4.315
bytes per cycle) and 14 of 32 with ``in_esn`` set on the copy with both ECO patches.

Cause and fix
-------------

A step that reads four bytes and checks them in the next cycle can take little more than one option a cycle pair.
The parser now reads five bytes of the window and checks them in the same cycle, so a step takes one cycle:

- one option, or up to three pads and the option after them, or four pads;
- a two- or three-byte option and the option after it, or a pad, a two-byte option and the option after it;
- an options header with its first option, or with a pad and the option after it.

A pad is an IPv4 no-operation option or an IPv6 Pad1. The options at bytes 0 to 3 are checked side by side and
one-hot terms pick the result. An IPv6 pair is taken only when at most one of its options is zeroed, since the mask
register takes one range a cycle. Every step waits only for the bytes that it reads, so the walk follows the blocks
as they arrive, and the mask output shows the range of the cycle before, so that the AH check and the hand-off need no
cycle between them. The no-operation run tree and its 44 window taps went.

A first version read four bytes (dcf57a0). It met every named layout, but generated layout 12 of the sweep, an IPv4
header with three options and nine 8-byte destination options headers at L 125, took 30 cycles against 29.67: a
header whose first step took only a pad needed three steps. With five bytes an 8-byte options header takes at most
two cycles. The five-byte read then hung the top bench's ``ingress`` run (seed 12): a destination options header at
byte 124 waited for byte 129, which block 8 brings, and block 8 could not enter slot 0 while block 0 held it. Such a
header goes to the CPU path whatever it holds, so its step now waits for no byte past 128 (49d4836). The unit bench
now has 19 directed cases of options headers at bytes 120 to 128 (124 is the only start past 120 that a chain can
reach), each checked to give the specified status in the bench's own model. On 4092465 it hangs at the first case at
124 and its watchdog fails it; on the present RTL it passes (130,135 checks).

Results on 49d4836
------------------

- ``make -C tests/front sim``: 128,994 checks pass, every named layout within its limit (worst 25 cycles against 29.67,
  IPv4 options and five headers at 124 bytes), and 0 of 200 generated layouts over it (worst 0.900 of the limit).
- ``signoff run signoff/ah_transform.toml --only lock,design,bench,mutants,coverage -j 5`` (run rtl_49d4836) gives
  SIGNOFF PARTIAL with all five checks passed. The ``short`` run's rate streams pass 32 of 32 on the base, from 3.713
  against 3.643 bytes per cycle (twelve 2-byte IPv4 options at 68 bytes) to 4.373 against 4.315.

.. list-table:: Sign-off's RTL checks (rtl_49d4836)
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - 2 of 2 and 14 of 14 items
   * - bench
     - 16 of 16 items, all twelve runs pass (416 s on 5 threads)
   * - coverage
     - 5 of 5 items
   * - mutants
     - 26 of 30 caught over all modules and 16 of 20 in control logic (1,089 s). The survivors are 1 (``!pad[0]``
       stuck at 1 in the parser's ``pair_two``, a redundant term, listed in ``runs/bench_mutants.rst``), 6, 13 and 16
       over all modules, and 91, 95, 108 and 111 in control logic
- The same run with four engines, in a scratch copy of the bench whose ``dut`` takes ``NUM_ENGINES`` = 4: 32 of 32 (62
  Pad1 at 128 bytes 5.818 against 4.315).
- ``make eco-bench ECO=both ECO_BENCH_JOBS=2 ECO_RUNS='+test=rate +seed=25 +esn=1;+test=exception +seed=23;+test=esn
  +seed=22;+test=rate +seed=25;+test=ingress +seed=12'`` (run rate_esn_49d4836): all five runs pass. With ``in_esn``
  set on every packet the 32 streams pass, from 3.709 against 3.643 bytes per cycle (twelve 2-byte IPv4 options at 68
  bytes) to 4.227 against 4.180 (IPv4 options and five headers at 124 bytes); the 44-byte stream gives 4.000 against
  3.882 and the 62 Pad1 stream 3.881 against 3.840. The ``esn`` run prints 3,298 bytes per 1,000 cycles for short ESN
  packets.

The pair of options that ECO 2 judges moved with the steps: its patch now ends the walk in status 4 through FINISH at a
step that takes an unlisted IPv4 option, as a source route does, so a stream that ends inside the IPv4 header still
gets status 5.

Size and timing
---------------

Mask and align maps to 252,762 um2 at the slow corner against 259,607 um2 before, by a mapping of the unit alone
(Yosys ``synth -flatten``, ``dfflibmap`` and ``abc -D 7090`` against the kit's slow Liberty). After OpenROAD's
``repair_design`` and ``repair_timing -setup_margin 1.5`` on that netlist, with no placement and Metal2 wire values,
its worst register path takes 5.37 ns (window read address, the read, the checks of the step and the state's next
value), against 4.41 ns before. Both figures are estimates without wires.

Layout
------

``make layout NUM_CORES=8`` at 49d4836 (run layout_49d4836) synthesized the block to 48.36% starting utilization in
the frozen outline (floorplan log). After the flow's setup repair at global placement, its report
(``placed_timing.log``) reads:

.. code-block:: text

   AFTER REPAIR
   worst slack max -1.51
   tns max -63.76
   violating endpoints: 115
   inside units:   110 violating endpoints, worst -1.515
     -1.515  u_mask_align/u_parser.read_offset[*]$_SDFF_PP0_ -> u_mask_align/u_parser.range_end_q
     -1.410  u_mask_align/u_parser.read_offset[*]$_SDFF_PP0_ -> u_mask_align/u_parser.state_q
     -1.106  u_mask_align/u_parser.read_offset[*]$_SDFF_PP0_ -> u_mask_align/u_parser.read_offset[*]$_SDFF_PP0_

The same report on the RTL of aba9e1f read -0.38 ns and a TNS of -3.63 ns (``runs/route_tenth_front.rst``). The worst
path leaves ``read_offset[6]`` through 1.5 ns of buffers that spread the block select over the window, then takes
1.5 ns in the read and 4.5 ns in the step's checks and select. The estimate without wires had not shown this, so the
one-cycle step misses setup at placement by 1.5 ns and cannot close as it stands. The select of the block pair must
leave the loop, or the step must go back to two cycles with more work a step. The run went on past placement and was
stopped there.

A trial that registered the read address as one-hot slot and lane selects (8 and 16 flops, decoded from the next
offset) and read the window by AND-OR read -1.750 ns at the same stage (``make place-timing NUM_CORES=6``, TNS -83.65
ns, 128 parser endpoints), so it was not kept. Its worst path takes 1.4 ns from the select register to the read data
and 5.5 ns from there to the next select, most of it in the carry chains of the option-end and room tests and in the
select of the eight step kinds. The read's select tree is therefore not the main cost: the checks of one step do not
fit a cycle beside the read, with wires, at the slow corner.

With ``repair_timing -setup_margin 3.0`` on the same mapping without wires, the unit's worst register path comes to
5.08 ns at 49d4836 and 3.80 ns at 22f93bf, and both read about 3 ns longer after placement. A step that closes must
therefore come to about 3.8 ns without wires, as the registered read of 22f93bf does. That points back to a read
registered a cycle ahead of the check, with a step of two cycles that takes about twice what the present step takes,
for example from ten bytes instead of five. The frozen outline leaves 0.14 points of utilization (about 6,900 um2) for
it, which such a read does not fit without savings elsewhere in the unit.

ECO 1's patch counts 545 cells added or changed against the base netlist at 49d4836 (396 added, 149 changed, ``make
eco-synth`` for the base and ECO 1, then ``make eco-count ECO=1``), against 452 for the same count on the third
pass's netlist. That is the patch's netlist count, not the count of the ECO stage on a routed base, which has not
been made.

Not run
-------

A layout of this RTL to its end, its sign-off, ECO 1 and ECO 2 made again on it and their cell counts, and the
hand-off views. Gate-level runs of the new parser. The four-engine figures come from a scratch copy of the bench,
which no make target builds.
