Design plan
===========

``ah_transform`` is the IPsec AH transform engine of the line card. It takes a 128-bit packet stream from the classifier,
computes the AES-XCBC-MAC-96 ICV of each AH packet and releases the packets in order to the traffic manager, inserting
the ICV on egress and checking it on ingress. The chip carries two instances of this netlist, one per direction, so
every figure here is for one instance. The ports and registers are specified in ``interface.rst``. This document covers
the inside: the units and how they talk, the memories, the floorplan, the clocks and the budgets.

We close one flat level in IHP SG13G2 at 141 MHz with OpenROAD-flow-scripts and our own Tcl hooks. The fourteen SRAMs
are placed flat at that level.

Data flow
---------

A packet goes through the block like this:

#. The input stage takes the beat, numbers the packet with a 7-bit tag at ``in_sop`` and hands every beat both to the
   packet buffer, which keeps the raw packet, and to the aligner.
#. The mask-and-align unit rotates the stream so that the IP header starts on a 16-byte block boundary and collects the
   first 128 bytes of the IP packet in a window of eight block slots. The parser walks the headers in that window and
   sets the mask register: one bit for every byte of the window that must be zeroed. A step takes one cycle. It reads
   five bytes from a buffer of four words, and takes one of these:

   * one option, or up to three pads and the option after them, or four pads;
   * a two- or three-byte option and the option after it, or a pad, a two-byte option and the option after it;
   * an options header with its first option, or with a pad and the option after it.

   A pad is an IPv4 no-operation option or an IPv6 Pad1. An IPv6 pair is taken only when at most one of its options
   is zeroed, since the mask takes one range a cycle. The buffer is loaded in every cycle from the window at the
   word of the step being taken, so that the window read stays out of the step's loop. A step whose offset has moved
   more than two words past the buffer therefore waits a cycle, and a step judges whether its bytes have arrived by
   the blocks that were in the window when its buffer was loaded.
#. Once the walk is done, the packet's mask, lengths and outcome move to the unit's back context, which drains the
   window through the mask into the copy buffer, lets the rest of the IP packet follow without masking, drops bytes past
   the IP length and hands a descriptor to the dispatch. Meanwhile the next packet is taken and walked, and its blocks
   fill the slots behind the drain.
#. The dispatch reads the SA's keys and gives the packet to a free ICV engine. The engine reads the packet's blocks from
   the copy buffer, computes the MAC and hands a 128-bit release record (ICV, status, lengths) back to the dispatch, which
   writes it into the packet buffer and sets the packet's done bit.
#. The splice waits for the done bit of the oldest packet, reads its record and then its raw beats, writes the ICV into
   egress packets and sends the packet out with its status.

Packets that the parser sends to the CPU path, and packets with a length error, skip the engines. The dispatch writes
their record directly.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input stage
     - ``ah_input_stage``
     - skid register, sideband capture, packet tags
   * - header parser
     - ``ah_parser``
     - header walk, mask register, AH and ICV offsets, CPU-path and length status
   * - mask and align
     - ``ah_mask_align``
     - byte rotator, 128-byte window, masking, tail trimming, descriptors
   * - copy buffer
     - ``ah_copy_buffer``
     - four macros, two banks of 256 x 128 bits, ring of 512 blocks, engine read arbitration
   * - packet buffer
     - ``ah_packet_buffer``
     - four macros, two banks, raw ring of 448 beats and 64 record slots
   * - dispatch
     - ``ah_dispatch``
     - descriptor queue, key reads, engine assignment, record writes, done bits
   * - SA key store
     - ``ah_key_store``
     - six macros (K1, K2, K3, each low and high half), 384-bit read and commit
   * - ICV engine
     - ``ah_icv_engine``
     - one AES round per cycle, on-the-fly key schedule, CBC loop, K2/K3 on the last block
   * - splice
     - ``ah_splice``
     - in-order release, ICV insertion, output skid register
   * - register port
     - ``ah_reg_port``
     - register decode, key staging, access sequencing
   * - crossing
     - ``ah_reg_cdc``
     - request and acknowledge handshake, key capture, packet counters
   * - wrappers
     - ``ah_sram_256x64``, ``ah_clock_gate``, ``ah_sync``, ``ah_reset_sync``
     - SRAM macro with its capture register, ``sg13g2_slgcp_1`` clock gate, two-flop synchronizer, reset synchronizer

Conventions
-----------

* All core units run on ``core_clk`` with ``rst_n``, the output of ``ah_reset_sync``. Every flop that needs a reset has a
  synchronous, active-low one. Datapath registers that are always written before they are read have none.
* Streams use valid and ready. A transfer happens at an edge where both are high. Valid never depends on ready in the same
  cycle, and the payload is stable while valid waits.
* SRAM reads take two cycles: a request granted in cycle t reads the macro at the end of t, and the data sits in the
  wrapper's capture register from cycle t+2 until the next read of that macro.
* Byte 0 of a beat or block is bits [127:120].

Shared numbers
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - packet tag
     - 7 bits, at most 64 packets in flight
     - indexes the done bits, and its low six bits the record slots
   * - raw ring
     - 448 beats (packet buffer addresses 0 to 447)
     - keeps every engine busy on a 1,500-byte packet followed by twenty 64-byte packets, repeated (derived under
       Packet buffer)
   * - record slots
     - 64 (packet buffer address 448 + tag[5:0])
     - one per packet in flight
   * - copy ring
     - 512 blocks
     - holds the same case (about 280 blocks)
   * - parse window
     - the first 128 bytes of the IP packet (8 blocks)
     - IPv4 with 40 bytes of options and AH needs 84
   * - descriptor queue
     - 4 entries
     - covers the key read and an engine hand-over

Unit interfaces
---------------

Each block below is the unit's port list, which the top level ``ah_transform`` wires. Buses that carry one field per
engine are packed, engine 0 in the low bits.

Input stage
~~~~~~~~~~~

.. code-block:: systemverilog

   module ah_input_stage (
     input  logic         clk, rst_n,
     input  logic         in_valid,  output logic in_ready,
     input  logic [127:0] in_data,   input logic in_sop, in_eop, input logic [3:0] in_last_bytes,
     input  logic [7:0]   in_sa_index, input logic in_egress, input logic [5:0] in_l3_offset,
     output logic         raw_write,   output logic [127:0] raw_data,  input logic raw_full,
     output logic         beat_valid,  input  logic beat_ready,
     output logic [127:0] beat_data,   output logic beat_sop, beat_eop, output logic [3:0] beat_last_bytes,
     output logic [7:0]   beat_sa_index, output logic beat_egress, output logic [5:0] beat_l3_offset,
     output logic [6:0]   beat_tag,
     input  logic         release_valid,
     output logic         event_rx
   );

``in_ready`` comes from a flop (a two-entry skid buffer). A beat goes out on ``beat_`` only while ``raw_full`` is low, and
``raw_write`` is exactly ``beat_valid & beat_ready``, so the raw ring and the aligner always see the same beats. The
sideband is captured at ``in_sop`` and held on every beat of the packet. The tag counts packets from 0 and wraps at 128.
A new packet (a ``beat_sop`` beat) waits while 64 packets are in flight, a count that rises at each ``beat_sop``
transfer and falls at each ``release_valid`` pulse. ``event_rx`` pulses the cycle after each ``in_sop`` beat is taken at the port.

Parser and mask-and-align
~~~~~~~~~~~~~~~~~~~~~~~~~

The two modules share an internal interface of their own (the window read port and the mask register). Towards the rest
of the block, ``ah_mask_align`` has these ports:

.. code-block:: systemverilog

   // inside ah_mask_align
     input  logic         clk, rst_n,
     input  logic         beat_valid, output logic beat_ready, ... (all beat_ fields of the input stage)
     output logic         copy_wr_valid, input logic copy_wr_ready, output logic [127:0] copy_wr_data,
     input  logic [8:0]   copy_wr_ptr,
     output logic         copy_live,     output logic [8:0] copy_ptr,
     output logic         desc_valid,    input  logic desc_ready,
     output logic [6:0]   desc_tag,      output logic [7:0] desc_sa_index, output logic desc_egress,
     output logic         desc_mac,      output logic [3:0] desc_status,
     output logic [8:0]   desc_copy_base, output logic [6:0] desc_blocks, output logic [4:0] desc_last_bytes,
     output logic [95:0]  desc_icv_rx,   output logic [27:0] desc_info

* The copy of a packet is written block by block at ``copy_wr_ptr``, which the copy buffer advances by one at each
  write. ``desc_copy_base`` is its value at the packet's first block.
* A packet that ends early (status 5 found at ``in_eop``) leaves the blocks it has written behind the write pointer.
  No engine reads them, so the unit stops holding them when the descriptor goes out, and they count as free once no
  holder points at them. A CPU-path packet writes no blocks.
* ``copy_live`` and ``copy_ptr`` name the oldest copy block that the unit still holds (the base of a packet that is
  being written or whose descriptor waits), so that the copy buffer does not overwrite it.
* The descriptor goes out only after the packet's last input beat. ``desc_mac`` is 1 when the packet needs an engine,
  and ``desc_status`` is the status of a packet that does not (3, 4 or 5). ``desc_blocks`` and ``desc_last_bytes``
  (1 to 16) give the MAC's length. ``desc_icv_rx`` is the received ICV, byte 0 in bits [95:88].
* ``desc_info`` is ``{icv_offset[10:0], stream_beats[6:0], stream_last_bytes[3:0], 6'd0}``: the ICV's byte offset in
  the stream packet and the stream packet's length for the splice.
* The mask register drives the copy-buffer write within 5 cycles, an assertion in ``ah_mask_align`` checks it.

Copy buffer
~~~~~~~~~~~

.. code-block:: systemverilog

   module ah_copy_buffer #(parameter int NUM_ENGINES = 3) (
     input  logic clk, rst_n, scan_en,
     input  logic copy_wr_valid, output logic copy_wr_ready, input logic [127:0] copy_wr_data,
     output logic [8:0] copy_wr_ptr,
     input  logic [NUM_ENGINES+1:0]     hold_live,   // engines, then the dispatch queue, then mask and align
     input  logic [9*(NUM_ENGINES+2)-1:0] hold_ptr,
     input  logic [NUM_ENGINES-1:0]     rd_req,
     input  logic [9*NUM_ENGINES-1:0]   rd_addr,
     output logic [NUM_ENGINES-1:0]     rd_grant,
     output logic [NUM_ENGINES-1:0]     rd_data_valid,
     output logic [127:0]               rd_data
   );

Block address a lies in bank a[0], word a[8:1]. Each bank is two macros (bits 127:64 in ``_hi``, 63:0 in ``_lo``). The
occupancy is the largest ring distance from a live holder's pointer to ``copy_wr_ptr``, and ``copy_wr_ready`` (a flop) is
low from 510 blocks on. A block is written into its macros one cycle after its handshake, from a register, and reads of
that bank wait for it. A write has its bank to itself. One engine read is granted per cycle, round robin, to a request
whose bank is not being written. ``rd_data_valid`` marks the engine granted two cycles before.

Packet buffer
~~~~~~~~~~~~~

.. code-block:: systemverilog

   module ah_packet_buffer (
     input  logic clk, rst_n, scan_en,
     input  logic raw_write, input logic [127:0] raw_data, output logic raw_full,
     input  logic rec_wr_valid, output logic rec_wr_ready, input logic [5:0] rec_wr_tag, input logic [127:0] rec_wr_data,
     input  logic rd_req, input logic rd_record, input logic [5:0] rd_tag,
     output logic rd_grant, output logic rd_data_valid, output logic [127:0] rd_data
   );

Raw beats are written in order into a ring of 448 beats and read in the same order (``rd_record`` = 0). A record read
(``rd_record`` = 1) reads slot ``rd_tag`` at address 448 + slot. The slot is the low six bits of the packet tag. Bank and word as in the copy buffer. A raw write is never
refused, so ``raw_full`` (a flop) is high while fewer than three beats are free. Per bank, a raw write comes first, then
a record write, then a read. A record waits in a one-entry register until its bank is free, and a read of a bank that
holds a pending write waits, so a record is never read ahead of its own write.

The split of the 512 addresses comes from the run of a 1,500-byte packet followed by twenty 64-byte packets. A
1,500-byte packet holds its engine for 1,034 cycles, and at full rate the next one arrives about 640 cycles later, so
the other two engines finish the twenty short packets, start the next long packet and work through most of its short
packets before the first long packet can leave. The ring then holds two long packets and up to forty short ones
besides the head of the next packet. With 384 beats the ring stayed full for 44% of the run and the engines lost 7.3%
of their cycles. At 448 beats the ring still fills for 2.4% of the run, but no engine waits. Records are needed only for
the packets in flight, which peak at 43 in that run and at 24 in the workload, so 64 slots are enough and a
packet waits at the input stage while 64 are in flight.

Key store
~~~~~~~~~

.. code-block:: systemverilog

   module ah_key_store (
     input  logic clk, rst_n, scan_en,
     input  logic rd_req, input logic [7:0] rd_sa, output logic rd_grant,
     output logic rd_data_valid,
     output logic [127:0] k1, k2, k3,          // hold until the next read
     input  logic commit_valid, output logic commit_ready,
     input  logic [7:0] commit_sa, input logic [383:0] commit_keys   // {K1, K2, K3}
   );

All six macros are read together and written together. A commit is written in the cycle of its handshake and has
priority: ``rd_grant`` is ``rd_req & ~commit_valid``.

Dispatch
~~~~~~~~

.. code-block:: systemverilog

   module ah_dispatch #(parameter int NUM_ENGINES = 3) (
     input  logic clk, rst_n,
     input  logic desc_valid, output logic desc_ready, ... (all desc_ fields of mask and align),
     output logic key_rd_req, output logic [7:0] key_rd_sa, input logic key_rd_grant, input logic key_rd_data_valid,
     input  logic [NUM_ENGINES-1:0] job_ready, output logic [NUM_ENGINES-1:0] job_valid,
     output logic [6:0] job_tag, output logic [8:0] job_copy_base, output logic [6:0] job_blocks,
     output logic [4:0] job_last_bytes, output logic job_egress, output logic [95:0] job_icv_rx, output logic [27:0] job_info,
     input  logic [NUM_ENGINES-1:0] done_valid, output logic [NUM_ENGINES-1:0] done_ready,
     input  logic [7*NUM_ENGINES-1:0] done_tag, input logic [128*NUM_ENGINES-1:0] done_record,
     output logic queue_live, output logic [8:0] queue_ptr,
     output logic rec_wr_valid, input logic rec_wr_ready, output logic [6:0] rec_wr_tag, output logic [127:0] rec_wr_data,
     output logic [127:0] done_bits,
     input  logic release_valid, input logic [6:0] release_tag
   );

Descriptors are served in order. For a MAC packet the dispatch reads the SA's keys, and once they are in the key store's
capture registers it raises ``job_valid`` for one engine whose ``job_ready`` is high (the lowest index) and holds the job
fields until that engine takes them. The engines take ``k1``, ``k2`` and ``k3`` straight from the key store. A packet that
needs no engine gets a record of ``{96'd0, desc_status, desc_info}``. Engine records and these are written through
``rec_wr_`` one at a time, and the done bit of the tag is set when the write is taken. ``release_valid`` clears it.
``queue_live`` and ``queue_ptr`` name the base of the oldest queued MAC packet.

ICV engine
~~~~~~~~~~

.. code-block:: systemverilog

   module ah_icv_engine (
     input  logic clk, rst_n, scan_en,
     output logic job_ready, input logic job_valid,
     input  logic [6:0] job_tag, input logic [8:0] job_copy_base, input logic [6:0] job_blocks,
     input  logic [4:0] job_last_bytes, input logic job_egress, input logic [95:0] job_icv_rx,
     input  logic [27:0] job_info, input logic [127:0] job_k1, job_k2, job_k3,
     output logic cb_rd_req, output logic [8:0] cb_rd_addr, input logic cb_rd_grant,
     input  logic cb_rd_data_valid, input logic [127:0] cb_rd_data,
     output logic copy_live, output logic [8:0] copy_ptr,
     output logic done_valid, input logic done_ready,
     output logic [6:0] done_tag, output logic [127:0] done_record   // {icv, status, job_info}
   );

``job_ready`` depends on the engine's state only, and is high while idle and during the current packet's last block
after its load cycle. The record's status is 0 on egress, and 1 or 2 on ingress as the computed ICV equals
``job_icv_rx`` or not.

Splice
~~~~~~

.. code-block:: systemverilog

   module ah_splice (
     input  logic clk, rst_n,
     input  logic [127:0] done_bits,
     output logic release_valid, output logic [6:0] release_tag,
     output logic pb_rd_req, output logic pb_rd_record, output logic [6:0] pb_rd_tag,
     input  logic pb_rd_grant, input logic pb_rd_data_valid, input logic [127:0] pb_rd_data,
     output logic out_valid, input logic out_ready, output logic [127:0] out_data,
     output logic out_sop, out_eop, output logic [3:0] out_last_bytes, output logic [3:0] out_status,
     output logic event_tx, output logic [3:0] event_status
   );

The splice keeps the tag of the oldest packet. When its done bit is set it reads the record, then reads
``stream_beats`` raw beats, with enough reads in flight to send one beat per cycle. On status 0 it replaces bytes
``icv_offset`` to ``icv_offset + 11`` of the stream packet with the ICV. ``release_valid`` pulses when the packet's last
raw beat has been granted, and ``event_tx`` with ``event_status`` when its ``out_eop`` beat is taken.

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module ah_reg_port (
     input  logic clk, rst_n, scan_en,              // ctrl_clk domain
     input  logic reg_req, reg_write, input logic [15:0] reg_addr, input logic [31:0] reg_wdata,
     output logic reg_ack, output logic [31:0] reg_rdata,
     output logic core_req, output logic [2:0] core_op, output logic [7:0] core_sa, output logic [383:0] core_keys,
     input  logic core_ack, input logic [31:0] core_rdata, input logic core_in_reset
   );

   module ah_reg_cdc (
     input  logic ctrl_clk,
     input  logic ctrl_req, input logic [2:0] ctrl_op, input logic [7:0] ctrl_sa, input logic [383:0] ctrl_keys,
     output logic ctrl_ack, output logic [31:0] ctrl_rdata, output logic ctrl_core_in_reset,
     input  logic core_clk, core_rst_n, scan_en,
     output logic key_commit_valid, input logic key_commit_ready,
     output logic [7:0] key_commit_sa, output logic [383:0] key_commit_keys,
     input  logic event_rx, event_tx, input logic [3:0] event_status
   );

``core_op`` is 0 for a key commit and 1 to 5 for the counters in register order. The crossing is a four-phase handshake.
The port raises ``core_req`` with the operation, SA and keys held stable, and only while the synchronized acknowledge is
low. The core side sees the request through ``ah_sync``, captures the SA and keys into its own registers, writes the key
store or copies the counter into a held read register, and raises its acknowledge. The port answers ``reg_ack`` when
the synchronized acknowledge rises and drops ``core_req``, and the core drops its acknowledge when it sees the request
fall. A reset on either side drops that side's half, and the other side then finishes the handshake on its own.
``ctrl_core_in_reset`` is the core reset, synchronized into ``ctrl_clk``.

Memories
--------

All fourteen macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) behind ``ah_sram_256x64``. The
wrapper ties ``A_DLY`` to 1 as the datasheet asks, ties the BIST inputs off and writes all 64 bits. The pins lie on one
long edge on Metal2, and the macro blocks Metal1 to Metal4, so only Metal5 crosses it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros
     - Organization
   * - key store
     - ``u_ram_k1_lo/hi``, ``u_ram_k2_lo/hi``, ``u_ram_k3_lo/hi``
     - one SA per word, read and written all six together
   * - copy buffer
     - ``u_ram_b0_lo/hi``, ``u_ram_b1_lo/hi``
     - two banks of 128-bit blocks, even and odd block addresses
   * - packet buffer
     - ``u_ram_b0_lo/hi``, ``u_ram_b1_lo/hi``
     - two banks of 128-bit beats, even and odd addresses

Read budget. At the slow corner the macro's clock-to-output is 5.15 to 5.46 ns. With 5% derate on it, 0.21 ns of
uncertainty and about 0.15 ns of flop setup, that leaves about 1.0 ns of a 7.09 ns cycle. Every ``A_DOUT`` bit therefore
goes straight into the wrapper's capture register, which is placed at the pin, and no logic sits in between.

Input hold. The macro needs about 1.0 ns of hold on ``A_DIN`` and 0.9 ns on ``A_ADDR`` at the slow corner (0.37 and
0.42 ns at the fast one), against a flop's clock-to-output of about 0.37 ns. The SRAM clock pins hang on their own branch
of the tree that arrives about 0.9 ns ahead of the flops at the slow corner. That covers the hold and gives the read path
the same 0.9 ns, at the cost of 0.9 ns on the paths into the macro, which start at flops and have 5 ns to spare. Without
it, hold repair would need one or two delay cells on each of about 1,000 pins.

Floorplan
---------

Utilization is counted as the floorplan tool counts it: synthesized cell area plus macro area, over the core area. It
starts at 48%. The macros alone are 14 x 784.48 x 118.78 um = 1.305 mm2. With A mm2 of synthesized cells the core is
(1.305 + A) / 0.48 mm2, and at 1.5:1 its height is the square root of that over 1.5. At RTL freeze A was 1.052 mm2,
which gave a core of 2,713.44 x 1,810.62 um (5,653 sites by 479 rows) and, with 20 sites and 3 rows of margin for the
pins, a die of 2,732.64 x 1,833.30 um. That outline is frozen. The floorplan script sets it as it stands, and the
utilization is whatever the netlist gives inside it (47.87% for the netlist of the third pass).

The macros stand in seven rows of two, a west macro flush with the west core edge and an east one flush with the east
edge. The spine between them is the core width less 2 x 784.48 um, about 830 to 1,050 um. Rows stand back to back in
pairs so that their pin edges face four logic bands that run the full width. The seven rows take 831.5 um of height,
and the four bands share the rest in shares of 0.7, 1.9, 1.2 and 0.2 (bands A to D). At the frozen outline that is
about 171, 465, 294 and 42 um. Bands B and C are the tallest because they hold the two byte crossbars, whose wires
across their middles need the tracks, and band D holds only the K3 capture.

.. code-block:: text

   north   band D   K3 capture                                        engine in the spine
   row 7   MX  K3 lo            | spine |  K3 hi
   row 6   R0  packet bank 1 lo |       |  packet bank 1 hi
           band C   packet buffer, splice, output stage -> out_ on the east edge
   row 5   MX  packet bank 0 lo |       |  packet bank 0 hi              engine in the spine
   row 4   R0  copy bank 1 lo   |       |  copy bank 1 hi
           band B   in_ from the west edge -> input stage, parser, mask and align, copy writes; dispatch east
   row 3   MX  copy bank 0 lo   |       |  copy bank 0 hi              engine in the spine
   row 2   R0  K2 lo            |       |  K2 hi
           band A   K1 and K2 capture, register port
   row 1   MX  K1 lo            |       |  K1 hi
   south   register port; clocks, resets, reg_, scan_ enter under the spine

R0 puts a macro's pins on its south edge and MX on its north edge, so each band sees the pins of the rows above and
below it. The engines are spread along the spine from band A to band D, each in a compact region of about 0.12 mm2,
because three engines and the dispatch would fill the spine section between bands B and C twice over, and a spread-out
engine lengthens its own loop. A north-south channel along the spine is kept free of cells, since it is the only passage
between the bands for the packet-buffer write data, the records and the key buses. The mask-and-align network and the
splice are byte crossbars and get room at low local density. Input pins are spread along the band B edge and output
pins along the band C edge.

Region plan. Each region is sized from its unit's synthesized area at its own density: 60% for the engines, the
dispatch and mask and align, 55% for the input stage and the splice, whose byte crossbars need the tracks. Five rows
along every SRAM pin edge stay outside the regions: two for the capture flops, each at its ``A_DOUT`` pin, and three
for the ties of the other SRAM inputs and the pin escape. The input stage and mask and align fill band B west and run
into the spine, the splice fills band C east, and the three engines stack along the spine. The dispatch stands in band
B east at the spine, beside engines 0 and 1 and below the splice, which takes its done bits. In the spine or there,
placement repair gave the same setup (-0.21 and -0.24 ns), and the band was taken because the second pass's
congestion was hottest in the spine while the band stood empty.

The register port and its crossing have no region. An inclusive region for them, under the spine at the ``reg_`` pins
or in the spine above the K1 row, made global placement diverge (GPL-0305) in six placements of different sizes and
positions (``runs/route_third.rst``), so they are placed as glue, with the engine and dispatch regions closed to them.
They land at the south end of the spine and in band A, and the K3 key-commit bits beside the K3 macros. Fixing the
key-commit flops at their SRAM pins was tried and dropped: it pulled the register port's staging and counters across
the die, and setup after placement fell from -0.24 to -2.48 ns.

The units with a region are placed first. The cells of no region (ties, port buffers, the register port, the memory
wrappers' logic and the glue between units) are then placed again on their own, with every region member legalized and
fixed and the engine and dispatch regions closed to them. Placed together with the regions, they stood against the
members' starting positions near the core's centre, up to 2 mm from their loads, and their nets crossed the macro rows
where only Metal5 is free. With that pass and the present
band heights, global routing has no overflow, against about 17,900 tracks in the first floorplan
(``runs/floorplan_second.rst``).

Power grid
----------

The grid uses Metal1 rails and TopMetal1 stripes running north to south (2.2 um every 75.6 um), with the block's VDD
and VSS pins on TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip. Over the macros, Metal5 stripes
running east to west cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 stripes.
They take a quarter of Metal5 there (2 um of each supply in every 16 um), since Metal5 is the only signal layer over a
macro. In the bands the TopMetal1 stripes reach the Metal1 rails through via stacks, and Metal5 is left to the signals.
That departs from a full Metal5 mesh and must be confirmed by the IR-drop run: static drop is at most 3% on each rail
at the workload's power.

Clocks, resets and test
-----------------------

``core_clk`` enters at the south under the spine, with a trunk up the spine and branches along the bands to the flops.
The kit's fanout limit of 8 binds the tree, and leaves are built with at most six sinks so that ECO flops can join them.
The tree builder places a buffer every 200 um at most and at every branch point, which keeps the upper levels within the
fanout limit. Its own latency balancing is switched off, because it strung delay buffers (1.3 ns) ahead of the free
registers to match the clock gates. Instead the hook after the tree moves each clock gate, through a buffer of its own,
to the tap on the register tree that lands the gate's registers nearest the free registers' mean arrival, and removes
the tree that fed the gates. ``ctrl_clk`` has a small tree in band A, built the same way.

The SRAM pairs stand back to back, so each side of the spine has walls 238 um tall that no routing layer crosses north
to south. A tree net with its driver on one side of a wall and loads on the other is routed round the wall's spine
end, and on the fourth pass eleven such nets set the latest branches. With ``CTS_BAND_TAPS`` set, the trunk is built
first as planned above: ``buf_16`` stages up the middle of the spine, a tap at the spine end of every band and side,
and taps of their own for the clock gates. Every sink joins the tap of its region, the tree builder works below the
taps only, and delay cells ahead of the early taps line them up. No tree net then crosses a wall
(``runs/clock_bands_trial.rst``).

The fourteen SRAM clock pins are taken off ``core_clk`` before the tree is built and get a branch of their own: a root
buffer at the clock pin, a trunk to each macro column and a chain to every clock pin, with the same number of buffers on
every path and at most 400 um of wire between two of them. Cell delay rather than wire then sets the branch's delay, so
its lead over the flops scales with the corner. The earlier of the two columns and the earliest leaves get weaker
buffers until the SRAM clocks lie within about 0.2 ns of each other, and delay cells at the branch root bring them to
between 0.8 and 1.0 ns ahead of the mean flop arrival at slow on the routed block. That lead covers the SRAM input hold
and adds to every read path, and it comes off every path into an SRAM. The lead is set on estimated wires after the
tree, where the second pass read 0.357 ns more than on its routed block, so the branch aims at 1.2 ns there.

Clock budgets. The tree is held on the routed block, at each corner and in both modes, to the budgets below, and
``checks/clock_check.tcl`` fails where one is exceeded.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - ``core_clk`` flop arrivals, latest less earliest
     - 0.71 ns
     - 0.40 ns
   * - ``ctrl_clk`` flop arrivals, latest less earliest
     - 0.50 ns
     - 0.30 ns
   * - mean insertion of either clock
     - 3.5 ns
     - 2.0 ns
   * - SRAM clock pins, latest less earliest
     - 0.20 ns
     - 0.12 ns
   * - SRAM lead on the flops' mean
     - 0.8 to 1.0 ns
     - 0.35 to 0.65 ns

The port budgets count from the mean arrival at the registers, and sign-off allows a port register 0.5 ns from it. A
spread of 0.71 ns, a tenth of the period, keeps a register within 0.36 ns of the mean and leaves the rest for the
difference between corners. Every register-to-register path loses up to the spread, so it is also the most that the
engine loop can give away. Hold on the scan chains is the other bound: neighbours in a chain lie within one 40 um band,
and at the fast corner a flop's clock-to-output of about 0.14 ns covers only about 0.1 ns of skew, so any larger
difference between neighbouring leaves is paid for with hold buffers on the shift path. The fast budgets scale the slow
ones by the ratio of the tree's delays at the two corners, about 0.55. The 5% derate costs a tenth of the insertion
that two registers do not share, which is why the insertion is bounded too. The ``ctrl_clk`` domain is small and sits
in band A and under the spine, so it gets a tighter spread.

Clock gates are ``sg13g2_slgcp_1`` behind ``ah_clock_gate``, with ``scan_en`` as the test enable. They gate the engine
state and round-key registers, the key staging and capture registers and every SRAM capture register.

Each reset is asserted and released at an edge of its own clock through ``ah_reset_sync``, and every flop takes it
through its D input. An asynchronous assertion would change ``out_valid``, ``in_ready`` or ``reg_ack`` inside the
neighbour's input window and could cut a key-store write inside the SRAM's setup and hold window. With the reset in the
D path, ordinary setup and hold checks cover every reset path, and no clear-to-output arc goes unchecked. The minimum
reset of 4 cycles covers the two synchronizer stages and one cycle of reset in the domain, with a cycle to spare for a
pin that changes next to an edge.

Crossings use ``ah_sync``. The register handshake crosses both ways through synchronizers, and the key and counter data
cross as held data under it. The core reset state crosses to ``ctrl_clk`` for the ``STATUS`` register.

Full scan has eight chains, seven on ``core_clk`` and one on ``ctrl_clk``, none crossing clocks and none ending on a
synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens the clock gates. Shift
runs at 25 MHz and is timed at 40 ns. The chains are stitched after placement, before the tree, by
``flow/scripts/scan_stitch.tcl``. It walks the flops of each clock in bands of 40 um, west to east and back, cuts the
``core_clk`` walk into seven equal chains and links every synchronizer's first stage straight to its second. It first
clears every scan input, so an ECO can run it again on the routed database. Each chain ends in a buffer at its
``scan_out`` pin.

Engine loop budget
------------------

The CBC loop is the state register, SubBytes, ShiftRows, MixColumns, AddRoundKey and one state multiplexer. It cannot
be pipelined, since each round needs the last one's result. At the slow corner an XOR2 level costs 0.25 to 0.34 ns with
its load. Of 7.09 ns, the flop's clock-to-output (0.4 ns), setup (0.15 ns), uncertainty (0.21 ns) and 5% derate
(0.33 ns) leave about 6.0 ns. MixColumns and AddRoundKey take three to four XOR levels and the multiplexer one more,
about 1.5 ns, so the S-box gets about 4.4 ns including wire. The S-box is chosen by depth: the depth-16 circuit of Boyar
and Peralta fits, while the compact composite-field constructions, about 25 levels deep, do not. The key schedule is a
second loop through four more S-boxes with its word XORs flattened. The round-key register takes K1 again in the last
round of every block, so the expansion always starts from the register and its only multiplexer sits at the register's
input, behind the S-boxes. Every multiplexer select in the two loops is a flop, one copy per 32-bit column.

Throughput
----------

Each engine takes 16 bytes in 11 cycles, 1.4545 bytes per cycle. The requirement of 4.5 Gb/s is 3.99 bytes per cycle at
141 MHz, so three engines must be busy 91.5% of the time. An engine spends 11 cycles on every block, the short last one
included, so the rate depends on the number of blocks. ``interface.rst`` gives the guarantee by packet length.
``NUM_ENGINES`` is 3 or 4 and is set from the first synthesis of the whole block to come nearest 33,000 cells.

Size as built. The first synthesis gave 51,770 logic cells with three engines and 59,708 with four, and the netlist of
the present RTL has 58,331 logic cells besides buffers and ties, so ``NUM_ENGINES`` stays 3. An engine is about 8,000
of them. The count is well above the 33,000 of the requirements because the kit has no flop with an enable, so every
register that holds its value carries a multiplexer of its own, and scan replaces every flop.

ECO readiness
-------------

ECO 1 appends the 32 bits of ``in_seq_high`` after the packet in the copy stream for packets with ``in_esn`` set, and
changes the engine's final-block padding and K2/K3 selection. ``in_esn`` tells per packet whether its SA uses extended
sequence numbers, since zero high-order bits cannot mean "no ESN". ECO 2 adds a ``CONTROL`` bit that sends packets with
unrecognized IPv4 options to the exception path. The base ignores both sideband fields and reserves the register bit. We
keep placement headroom near the input stage, the parser, the aligner's tail and each engine's loop input, and spare
sinks on the clock leaves there.

ECO 1 is kept as an RTL patch and writes the ESN bytes through the copy buffer's functional port. The copy buffer's
write register takes the turned ESN word in the lanes of the packet's last block past the IP length, and in every lane
of one more block when the bytes spill over. The padding and K2/K3 choice follow from the descriptor's block count and
last-block length, so the engine itself is unchanged. Every path that the patch adds is timed, and the SRAM BIST
inputs stay tied off. The patch counts 443 cells added or changed against the base netlist, which is 43 over the limit
of 400. About 290 of them are set by the function: 128 write-register bits that can take an ESN byte, and 32 bits that
are held and turned. An earlier form wrote the bytes through the BIST port and counted 390, but the Liberty gives
``A_BIST_EN`` no timing arc, so that switch could not be signed off. ECO 2 counts 266 against the base and 246 on top of
ECO 1.

On the routed database the stage reuses the base cells that a change frees. Where the patch removes a base cell and
needs a new cell of the same master, or failing that of the same function and at least its drive, the freed cell is
connected again where it stands, as a spare cell would be. It is neither added nor moved, so sign-off's ``[frozen]``
figures do not count it, and the record lists it beside the count. New registers close together share a tie cell.
Every net that an ECO drives or loads anew is held to the kit's fanout of 8 and to its driver's Liberty capacitance
by buffers placed at its loads, which count as added cells, and the new cells are then sized for setup with the base
held. On the sixth pass's final block ECO 1 adds 354 cells (55 buffers and 11 ties among them) and reuses 492, and
ECO 2 on it would add 155 and reuse 242 (``runs/eco_revision_seventh.rst``). With the stage's later steps (new loads
of near-failing start nets behind a buffer of their own, a buffer after slow new drivers), on the present release ECO
1 adds 385 cells and ECO 2 on it 184, none moved (``runs/eco_revision_eleventh.rst``). The stage puts no such buffer
on the output of a state register that synthesis recodes (sign-off's ``rtl`` check did not pair the parser's state
once a buffer split it), and follows ECO 2 with a delay cell after each input port short of hold; ECO 2 then adds 216,
33 of them delay cells (``runs/eco_revision_twelfth.rst``).

The revision is made on the released layout: ECO 1 on the base, then ECO 2 on ECO 1 (``make eco-revision``). Each new
register joins an existing clock leaf and chain, and no base cell moves. Its sign-off configuration includes the same
locked limits, holds the layout to the base in a ``[frozen]`` table with the removed cells and new registers as its
only exceptions, and adds the crossing of the ``CONTROL`` synchronizer and the revision's own targets.
