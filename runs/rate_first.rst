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

What follows
------------

The mend is an RTL change in mask and align and in the parser, in the base and in the ECO 1 patch: the next packet
must enter and be walked while the last one drains, and the walk must take several NOP or Pad1 bytes, or two short
options, in one step. A new layout, both ECOs made again on it and sign-off of both revisions follow from it. Until
then ``rate`` is not among sign-off's bench runs, and the miss stands in ``signoff/pending``.
