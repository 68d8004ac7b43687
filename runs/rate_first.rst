Back-to-back rate by header layout
==================================

The interface specification (Throughput) gives 3L / (11 ceil(L/16) + 1) bytes per cycle for back-to-back AH packets of
IP length L, with no condition on the header layout, and ECO 1 gives the same with L + 4 blocks counted for an ESN
packet. The bench run ``rate`` sends fifteen streams of 87 packets each (egress and ingress alternating, one SA,
``in_l3_offset`` 0, ``out_ready`` always high, every packet checked against the model) and takes the cycles between
the ``out_sop`` of packet 30 and that of packet 78. Those 48 packets are whole rounds of three engines and of four, so
the stream passes when 3 x cycles is at most 48 (11B + 1).

We ran it at 607bfc4 with Verilator on the RTL and on the copy with both ECOs::

   make eco-bench ECO=base ECO_BENCH_JOBS=4 ECO_RUNS='+test=rate +seed=24'
   make eco-bench ECO=both ECO_BENCH_JOBS=4 ECO_RUNS='+test=rate +seed=24;+test=rate +seed=25 +esn=1'

Both fail. The base and the revision without ESN give the same figures, 12 streams of 15 under the rate. With ESN on
the revision, 10 of 15 are under it.

.. list-table:: Bytes per cycle, measured against specified (rate, 607bfc4)
   :header-rows: 1

   * - Layout ahead of AH
     - L
     - Base
     - Both ECOs, ESN
   * - IPv4, no options
     - 44
     - 3.667 / 3.882 miss
     - 3.385 / 3.882 miss
   * - IPv4, no options
     - 48
     - 4.000 / 4.235 miss
     - 3.273 / 3.200
   * - IPv4, router alert and security
     - 64
     - 3.765 / 4.267 miss
     - 3.491 / 3.429
   * - IPv4, router alert and security
     - 80, 100, 128
     - 4.374, 3.899, 4.367 (all met)
     - all met
   * - IPv4, 8 bytes of NOP options
     - 64, 100, 128
     - 2.207, 3.226, 4.000 (all miss)
     - 2.133, 3.125, 3.765 (all miss)
   * - IPv4, 40 bytes of NOP options
     - 84, 100, 128, 256
     - 0.875, 1.042, 1.320, 2.438 (all miss)
     - 0.866, 1.031, 1.293, 2.393 (all miss)
   * - IPv6, hop-by-hop and destination options
     - 80, 128
     - 2.667 / 4.286, 4.000 / 4.315 miss
     - 2.574 / 3.582, 3.765 / 3.840 miss

Cause
-----

Mask and align works on one packet at a time. It refuses the next ``in_sop`` beat until ``clear_q``, the cycle after
its descriptor is taken, and the descriptor waits for the parser's status, for every block to drain into the copy
buffer and for the ICV words. The parser spends two cycles on every header and every option (a registered window read,
then its check). So intake, walk, drain and descriptor of a packet add up, and none of them overlaps the next packet.
A 44-byte IPv4 packet takes 12 cycles against the 11.33 that three engines need, and every NOP option adds two cycles,
so 40 bytes of them hold a packet for about 290 cycles whatever its length. ECO 1 holds the next ``in_sop`` after an
ESN packet until the clear as well, which makes the 44-byte stream 13 cycles a packet.

Fix
---

At 09d3aab mask and align keeps two packets. The front context takes the beats and runs the walk, and once the walk is
done the packet's mask, lengths, outcome and ICV position move in one cycle to a back context, which drains the
blocks, captures the ICV words and issues the descriptor. The next packet's first beat can be taken in the cycle after
that hand-off. Block k of every packet still sits in slot k mod 8, and a block of the next packet waits while the back
context holds its slot, so the window read gained no adder. The parser still spends two cycles on a step, but it reads
four bytes and takes a whole run of IPv4 no-operation options, two options where the first is one or two bytes long,
or an options header with its first option. The 128-bit mask of the back context and the wider step cost about 12.6%
more area in the unit on a no-wire mapping with the flow's area script (247,175 to 278,409 um2, 2,221 to 2,516 flops), and its deepest no-wire
register-to-register path at slow went from 2.60 to 3.06 ns in OpenSTA (the parser's check step). The scripts of that
mapping were scratch work and are not kept, and nothing of it has been laid out.

The unit bench (``make -C tests/front sim``, 09d3aab) gives the interval between packets at ``in_l3_offset`` 14. The
same unit bench on the RTL of d80f399 gives the before column, and fails there (10 of 30,202 checks):

.. list-table:: Cycles per packet, unit bench (09d3aab)
   :header-rows: 1

   * - Layout
     - Before
     - After
     - (11B + 1) / 3
   * - IPv4, 44, 48 or 64 bytes
     - 12
     - 6
     - 11.33 to 15
   * - IPv4, two kept options, 64 bytes
     - 17
     - 10
     - 15
   * - IPv4, 8 NOP options, 64 bytes
     - 29
     - 8
     - 15
   * - IPv4, 40 NOP options, 84 bytes
     - 96
     - 10
     - 22.33
   * - IPv6, two options headers, 80 bytes
     - 26
     - 15
     - 18.67
   * - IPv4, twenty two-byte options, 84 bytes
     - 56
     - 28 (miss)
     - 22.33
   * - IPv4, thirteen three-byte options and a NOP, 84 bytes
     - 44
     - 34 (miss)
     - 22.33
   * - IPv6, eight 8-byte options headers of three PadN each, 128 bytes
     - 81
     - 39 (miss)
     - 29.67

The last three are dense layouts that the parser accepts, and they stayed a listed miss at 09d3aab: a step of two
cycles takes at most two options, so twenty two-byte options alone take 20 of the 22.33 cycles. They were not the
densest, and the one-cycle step that mends them is recorded in ``runs/rate_second.rst``.

The bench run ``rate`` (``make eco-bench ECO=base ECO_RUNS='+test=rate +seed=24'`` on 09d3aab) passes all fifteen
streams, from 3.822 against 3.761 bytes per cycle (40 bytes of NOP options at 84 bytes) to 4.389 against 4.235 (IPv4
at 48 bytes). The sign-off bench's ``short`` run now runs the same streams after its own, since the bench may have no
more than twelve runs.

Both ECO patches were carried to the new front end (96c92bb, 10a6d2c). ECO 1's input stage now holds the high
sequence bits only until their packet moves to the back context, which takes them there. With ESN set on every packet
(``make eco-bench ECO=both ECO_RUNS='+test=rate +seed=25 +esn=1'`` at 10a6d2c) all fifteen streams pass, from 3.495
against 3.429 (two kept options at 64 bytes) to 4.110 against 4.085 (40 bytes of NOP options at 256 bytes), and the
44-byte stream gives 4.000 against 3.882. Every sign-off bench run passes on the copy with both patches (``make eco-bench ECO=both`` at 10a6d2c).

The layout, both ECOs and sign-off have not been made from this RTL, so the release keeps the miss.
