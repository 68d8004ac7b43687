Interface specification
=======================

``ah_transform`` computes the AES-XCBC-MAC-96 integrity check value (ICV) of IPsec AH packets and releases every packet
in arrival order. An egress packet leaves with its ICV written into the AH header. An ingress packet leaves unchanged,
and its status tells whether the received ICV matched. One netlist serves both directions, and the direction is chosen
per packet by ``in_egress``.

This document is what the block's users see at the ports and registers, and is the basis of the testbench and the
reference model. The algorithms are those of RFC 4302 (IP Authentication Header), RFC 3566 (The AES-XCBC-MAC-96
Algorithm and Its Use With IPsec) and FIPS-197 (Advanced Encryption Standard).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Packet clock, 141 MHz (7.09 ns). All ``in_`` and ``out_`` ports are synchronous to it.
   * - ``ctrl_clk``
     - in
     - Register clock, 50 MHz (20 ns), asynchronous to ``core_clk``. All ``reg_`` ports are synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``ctrl_rst_n``
     - in
     - Register-port reset, active low, asynchronous at the pin.

Both clocks must run while their reset is asserted. ``ctrl_clk`` may stop between register accesses. Packet traffic does
not need it. Each reset is taken into its own clock domain through a two-flop synchronizer. The minimum assertion is 4
cycles of the domain's own clock (28.4 ns for ``core_rst_n``, 80 ns for ``ctrl_rst_n``). Either reset may be asserted
alone at any time, or both together in any order.

At power-up the register-port logic holds an unknown request until ``ctrl_rst_n`` has acted, and the core would
serve a request that it sees for three cycles. Both resets must therefore be asserted at power-up, and
``core_rst_n`` must be held until ``ctrl_rst_n`` has been asserted for at least 3 ``ctrl_clk`` cycles (60 ns). Later
resets of either domain alone need no such order.

Each reset takes effect, and ends, at the third edge of its own clock after the pin changes (the fourth where the pin
changes next to an edge). In the cycles between those two edges ``in_ready``, ``out_valid`` and ``reg_ack`` are low and
``out_sop``, ``out_eop``, ``out_data``, ``out_last_bytes``, ``out_status`` and ``reg_rdata`` are zero. At the edge at
which the reset ends, ``in_ready`` rises and ``reg_req`` is first sampled.

.. list-table:: What a reset clears
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n`` alone
     - Every packet accepted and not yet completely released is discarded (a packet being sent is cut without
       ``out_eop``). The packet counters return to zero. A key commit or counter read that is waiting for the core
       stays pending and completes after the reset ends.
     - The key store. The register-port state.
   * - ``ctrl_rst_n`` alone
     - The key staging registers and any register access in progress, which then gets no ``reg_ack``. A key commit
       whose keys the core had already taken is still written completely, without an acknowledge. Otherwise it is not
       written at all.
     - Packet traffic, counters and the key store.

Packet input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - A beat is offered.
   * - ``in_ready``
     - 1 (out)
     - The block takes the beat at a ``core_clk`` edge where ``in_valid`` and ``in_ready`` are both high.
   * - ``in_data``
     - 128
     - Sixteen bytes. Byte 0 of a beat, the first on the wire, is ``in_data[127:120]``.
   * - ``in_sop``
     - 1
     - First beat of a stream packet.
   * - ``in_eop``
     - 1
     - Last beat of a stream packet. A packet of one beat has both flags.
   * - ``in_last_bytes``
     - 4
     - Valid bytes in the ``in_eop`` beat, 1 to 15, or 0 for 16. Bytes 0 to n-1 are valid. Ignored on other beats.
   * - ``in_sa_index``
     - 8
     - Security association that selects K1, K2 and K3. Valid with ``in_sop``.
   * - ``in_egress``
     - 1
     - 1 for egress (insert the ICV), 0 for ingress (verify it). Valid with ``in_sop``.
   * - ``in_l3_offset``
     - 6
     - Bytes of the stream packet ahead of the IP header (0 to 63). Valid with ``in_sop``.
   * - ``in_esn``
     - 1
     - Reserved: this packet's SA uses extended sequence numbers. Valid with ``in_sop``. Ignored by this revision.
   * - ``in_seq_high``
     - 32
     - Reserved: high-order 32 bits of the extended sequence number. Valid with ``in_sop``. Ignored by this revision.

``in_valid`` may not depend on ``in_ready``, and once ``in_valid`` is high the beat and its flags stay unchanged until they
are taken. Every packet ends with an ``in_eop`` beat before the next ``in_sop``. Beats outside a packet are taken and
dropped. ``in_ready`` comes from a flop. A stream packet is at most 1,600 bytes (100 beats). The IP packet starts at
byte ``in_l3_offset`` of the stream packet. Bytes after the IP packet's length (link padding, for example) may follow it in
the stream and are carried through to the output unchanged.

Packet output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_valid``
     - 1
     - A beat is offered. Every ``out_`` output comes from a flop.
   * - ``out_ready``
     - 1 (in)
     - The receiver takes the beat at a ``core_clk`` edge where ``out_valid`` and ``out_ready`` are both high.
   * - ``out_data``
     - 128
     - Sixteen bytes, byte 0 in ``out_data[127:120]``.
   * - ``out_sop``, ``out_eop``
     - 1, 1
     - First and last beat of the packet.
   * - ``out_last_bytes``
     - 4
     - Valid bytes in the ``out_eop`` beat, coded as ``in_last_bytes``, and 0 on other beats.
   * - ``out_status``
     - 4
     - The packet's status (below), the same on every beat of the packet.

Besides its two-beat input register and its output queue of five beats, the block holds at most 64 packets and at
most 446 stream beats. A packet whose beats have all entered the output queue no longer counts. While ``out_ready``
stays low, the block therefore takes at least the first 64 packets or the first 446 beats, whichever ends first, and at
most the first 69 packets or the first 451 beats, whichever ends first, plus two beats. Then it keeps ``in_ready``
low.

Packets leave in exactly the order in which they arrived, with the same beats, flags and byte count. The only bytes that
change are the twelve ICV bytes of an egress packet with status 0. ``out_valid`` stays high until the beat is taken, and the
beat does not change meanwhile. Bytes past ``out_last_bytes`` in the last beat are zero.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
     - Packet bytes
   * - 0
     - Egress. The ICV was computed and written into the AH header's ICV field.
     - ICV field replaced
   * - 1
     - Ingress. The received ICV equals the computed one.
     - unchanged
   * - 2
     - Ingress. The received ICV differs from the computed one.
     - unchanged
   * - 3
     - CPU path: source routed (an IPv4 loose or strict source route option, or an IPv6 routing header ahead of AH).
     - unchanged
   * - 4
     - CPU path: not handled here (see Header parsing).
     - unchanged
   * - 5
     - Length error: the stream ended before the IP packet's length, or the IP length is too short or over 1,500 bytes.
     - unchanged
   * - 6 to 15
     - Not used.
     -

Header parsing
--------------

The parser reads the IP header, its options or extension headers, and the AH header, all of which must lie within the
first 128 bytes of the IP packet. A packet gets status 4 when any of the following holds, checked in header order:

* the version is neither 4 nor 6, or an IPv4 header length (IHL) is below 5;
* an IPv4 packet is a fragment (MF set or a nonzero fragment offset), or an IPv6 packet has a fragment header ahead of AH;
* an IPv4 option's length is below 2 or runs past the header, or an IPv6 option runs past its extension header;
* the protocol or next-header chain reaches neither AH (51) nor one of hop-by-hop options (0), destination options (60),
  routing (43) or fragment (44);
* the AH header's payload length field is not 4 (an ICV of other than 96 bits);
* the AH header does not end within the first 128 bytes of the IP packet.

The IPv4 protocol field starts the same chain of next-header values as the IPv6 base header. Reaching a routing or
fragment header gives status 3 or 4 at once. An IPv4 source route option gives status 3 even when its length is wrong.
An extension header that does not end within the first 128 bytes gives status 4.

Status 5 is given when the IP length (IPv4 total length, or 40 plus the IPv6 payload length) is over 1,500, is below the
end of the AH header (its offset plus 24), or when ``in_eop`` comes before the IP packet ends or before a header that
the walk reads (routing and fragment headers are not read). Status 5 takes precedence over 3 and 4 once the length is
known. A stream that ends before the IP length field, or holds no byte of the IP packet, gets status 5. A version other
than 4 or 6 gives status 4, since the length is then unknown. Status 3 takes precedence over 4 when the source route
comes first.

Authenticated data
------------------

The ICV covers the IP packet from its first byte to its length given in the IP header, never past it, with these bytes
zeroed (RFC 4302, section 3.3.3.1):

.. list-table::
   :header-rows: 1

   * - Header
     - Zeroed bytes
   * - IPv4 base header
     - type of service (byte 1), flags and fragment offset (bytes 6 and 7), time to live (byte 8), header checksum
       (bytes 10 and 11)
   * - IPv4 options
     - the whole option, type and length included, for every option other than end of list (0), no operation (1),
       security (130), extended security (133), commercial security (134), router alert (148) and sender-directed
       multi-destination delivery (149), which are kept (RFC 4302, Appendix A). The walk ends at an end-of-list
       option, and the bytes after it are kept and not checked. Loose (131) and strict (137) source routes give
       status 3.
   * - IPv6 base header
     - the low nibble of byte 0 (the first traffic-class bits; the version nibble is kept), bytes 1 to 3 (traffic class
       and flow label), hop limit (byte 7)
   * - IPv6 hop-by-hop and destination options
     - the option data of every option whose type has the change-en-route bit (0x20) set; type and length are kept.
       Pad1 is a single byte.
   * - AH
     - the twelve ICV bytes (AH bytes 12 to 23)

Extension headers after AH and the payload are taken as they are. The mutable fields are zeroed, not predicted, so the
IPv4 and IPv6 destination address is always taken as received.

The MAC is AES-XCBC-MAC-96 (RFC 3566, section 2) with the SA's K1, K2 and K3 as stored, over the IP packet in 16-byte
blocks. The ICV is the first 96 bits of the last MAC block. On egress it is written into ICV bytes 0 to 11 at AH bytes
12 to 23. On ingress it is compared with those bytes as received.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - An access is requested.
   * - ``reg_write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 16
     - Byte address. Bits 1 and 0 are ignored.
   * - ``reg_wdata``
     - 32
     - Write data.
   * - ``reg_ack``
     - 1 (out)
     - High for exactly one ``ctrl_clk`` cycle when the access completes.
   * - ``reg_rdata``
     - 32 (out)
     - Read data, valid in the ``reg_ack`` cycle, zero otherwise.

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until the cycle in
which ``reg_ack`` is high. The access completes in that cycle. The requester may then drop ``reg_req`` or, from the next
cycle, present a new access. ``reg_req`` is not sampled in the ``reg_ack`` cycle, so an access takes at least two cycles.
A register of the port alone raises ``reg_ack`` in the second cycle after the first cycle in which ``reg_req`` is high.
An access that needs the core (a key commit or a counter read) answers once the core has done it, which takes at least
six ``ctrl_clk`` cycles, and waits while the core is in reset.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4148_0001.
   * - 0x0004
     - ``CONTROL``
     - RO
     - Reserved. Reads 0, writes are ignored. Bit 0 is reserved for sending packets with unrecognized IPv4 options to the
       exception path.
   * - 0x0008
     - ``STATUS``
     - RO
     - Bit 0: the core is in reset (it follows ``core_rst_n`` about two ``ctrl_clk`` cycles late). Other bits 0.
   * - 0x0010 to 0x003C
     - ``KEY_STAGE0`` to ``KEY_STAGE11``
     - RW
     - Key staging words. Words 0 to 3 hold K1, 4 to 7 K2 and 8 to 11 K3, the key's first byte in bits 31:24 of its
       first word.
   * - 0x0040
     - ``KEY_COMMIT``
     - WO
     - Writing stores the twelve staging words as K1, K2 and K3 of the SA in ``reg_wdata[7:0]``, all three in one core
       cycle. ``reg_ack`` comes after the store. Reads return 0.
   * - 0x0100
     - ``RX_PACKETS``
     - RO
     - Packets accepted at the input (counted at ``in_sop``).
   * - 0x0104
     - ``TX_PACKETS``
     - RO
     - Packets whose last beat has been sent.
   * - 0x0108
     - ``ICV_FAILURES``
     - RO
     - Packets sent with status 2.
   * - 0x010C
     - ``CPU_PACKETS``
     - RO
     - Packets sent with status 3 or 4.
   * - 0x0110
     - ``LENGTH_ERRORS``
     - RO
     - Packets sent with status 5.

Other addresses read 0 and ignore writes. The counters are 32 bits, wrap at 2^32 and are cleared only by the core reset.
A counter read returns the value at the ``core_clk`` edge at which the core serves the request.

Where requests meet
-------------------

* A key commit and a packet's key load for the same SA: the order is free. The packet uses either the complete old or the
  complete new K1, K2 and K3, never a mixture, because the three keys are read together in one cycle and written together
  in one cycle.
* Staging writes while a commit is waiting: the staging registers may not be written until the commit's ``reg_ack``.
  The block does not accept a new access before that ``reg_ack`` anyway, so this cannot happen.
* A counter read and a packet event in the same core cycle: the read returns the value before that event.
* Copy-buffer and packet-buffer bank conflicts are arbitrated inside and are not visible at the ports, apart from
  ``in_ready`` and ``out_valid`` timing.
* A core reset while a register access waits for the core: the access completes after the reset. A key commit can then
  be written once or, if the reset cut the acknowledgement, twice with the same data.

Throughput
----------

Each ICV engine takes 11 core cycles per 16-byte block, and this revision has three engines. For back-to-back AH packets
of IP length L bytes, the block sustains 3L / (11 ceil(L/16) + 1) bytes per cycle (the extra cycle is the dispatch). A
build with four engines (``NUM_ENGINES`` = 4) is guaranteed the same rate. The target of 4.5 Gb/s at 141 MHz is 3.99
bytes per cycle. It holds for every length from 163 bytes on. Of the lengths from 44 to 162 bytes, 54 fall short (for
example 49, 84 and 147) because their last block is short.

.. list-table:: Guaranteed rate by IP packet length (three engines)
   :header-rows: 1

   * - IP length (bytes)
     - Blocks
     - Bytes per cycle
   * - 49
     - 4
     - 3.27
   * - 64
     - 4
     - 4.27
   * - 84
     - 6
     - 3.76
   * - 147
     - 10
     - 3.97
   * - 160
     - 10
     - 4.32
   * - 600
     - 38
     - 4.30
   * - 1,500
     - 94
     - 4.35

The last block costs as much as a full one, so the rate follows the number of blocks rather than the length. The
sustained workload of the testbench, a 7:4:1 mix of 64, 600 and 1,500-byte packets, must reach 3,990 IP bytes per 1,000
core cycles.
