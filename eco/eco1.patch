diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -102,10 +102,11 @@
      - Bytes of the stream packet ahead of the IP header (0 to 63). Valid with ``in_sop``.
    * - ``in_esn``
      - 1
-     - Reserved: this packet's SA uses extended sequence numbers. Valid with ``in_sop``. Ignored by this revision.
+     - 1 when this packet's SA uses extended sequence numbers (ESN). Valid with ``in_sop``.
    * - ``in_seq_high``
      - 32
-     - Reserved: high-order 32 bits of the extended sequence number. Valid with ``in_sop``. Ignored by this revision.
+     - High-order 32 bits of the packet's extended sequence number. Valid with ``in_sop``, and read only when
+       ``in_esn`` is 1.
 
 ``in_valid`` may not depend on ``in_ready``, and once ``in_valid`` is high the beat and its flags stay unchanged until they
 are taken. Every packet ends with an ``in_eop`` beat before the next ``in_sop``. Beats outside a packet are taken and
@@ -113,6 +114,10 @@
 byte ``in_l3_offset`` of the stream packet. Bytes after the IP packet's length (link padding, for example) may follow it in
 the stream and are carried through to the output unchanged.
 
+The block holds the ESN bits of one packet at a time. Once the ``in_sop`` beat of a packet with ``in_esn`` set has been
+taken, the next ``in_sop`` beat is not taken until that packet has been parsed and the copy of the packet before it
+has been written, so ``in_ready`` can stay low between packets. Beats inside a packet are never held back for this.
+
 Packet output
 -------------
 
@@ -236,9 +241,13 @@
 Extension headers after AH and the payload are taken as they are. The mutable fields are zeroed, not predicted, so the
 IPv4 and IPv6 destination address is always taken as received.
 
-The MAC is AES-XCBC-MAC-96 (RFC 3566, section 2) with the SA's K1, K2 and K3 as stored, over the IP packet in 16-byte
-blocks. The ICV is the first 96 bits of the last MAC block. On egress it is written into ICV bytes 0 to 11 at AH bytes
-12 to 23. On ingress it is compared with those bytes as received.
+For a packet with ``in_esn`` set, the four bytes of ``in_seq_high`` follow the IP packet's last byte in the MAC, bits
+31:24 first (RFC 4302, section 3.3.3.2.2). They are not sent, and the packet leaves with the same bytes as without ESN.
+``in_esn`` has no effect on a packet with status 3, 4 or 5.
+
+The MAC is AES-XCBC-MAC-96 (RFC 3566, section 2) with the SA's K1, K2 and K3 as stored, over the IP packet (with the ESN
+bytes, if any) in 16-byte blocks. The ICV is the first 96 bits of the last MAC block. On egress it is written into ICV
+bytes 0 to 11 at AH bytes 12 to 23. On ingress it is compared with those bytes as received.
 
 Register port
 -------------
@@ -380,6 +389,10 @@
      - 94
      - 4.35
 
+With ESN the engines cover L + 4 bytes, so the rate is 3L / (11 ceil((L + 4) / 16) + 1). It reaches 3.99 bytes per cycle
+from 207 bytes on, and 94 of the lengths from 44 to 206 fall short. For example, 45 bytes give 3.00, 64 bytes 3.43 and
+160 bytes 3.93.
+
 The last block costs as much as a full one, so the rate follows the number of blocks rather than the length. The
 sustained workload of the testbench, a 7:4:1 mix of 64, 600 and 1,500-byte packets, must reach 3,990 IP bytes per 1,000
 core cycles.
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -133,11 +133,13 @@
      input  logic         in_valid,  output logic in_ready,
      input  logic [127:0] in_data,   input logic in_sop, in_eop, input logic [3:0] in_last_bytes,
      input  logic [7:0]   in_sa_index, input logic in_egress, input logic [5:0] in_l3_offset,
+     input  logic         in_esn,      input logic [31:0] in_seq_high,
      output logic         raw_write,   output logic [127:0] raw_data,  input logic raw_full,
      output logic         beat_valid,  input  logic beat_ready,
      output logic [127:0] beat_data,   output logic beat_sop, beat_eop, output logic [3:0] beat_last_bytes,
      output logic [7:0]   beat_sa_index, output logic beat_egress, output logic [5:0] beat_l3_offset,
      output logic [6:0]   beat_tag,
+     output logic         beat_esn,    output logic [31:0] beat_seq_high, input logic esn_release,
      input  logic         release_valid,
      output logic         event_rx
    );
@@ -147,6 +149,9 @@
 sideband is captured at ``in_sop`` and held on every beat of the packet. The tag counts packets from 0 and wraps at 128.
 A new packet (a ``beat_sop`` beat) waits while 64 packets are in flight, a count that rises at each ``beat_sop``
 transfer and falls at each ``release_valid`` pulse. ``event_rx`` pulses the cycle after each ``in_sop`` beat is taken at the port.
+``in_seq_high`` is held in one register from its ``in_sop`` beat. After a packet with ``in_esn`` set, the next ``in_sop``
+beat waits at the port until mask and align raises ``esn_release``, in the cycle in which that packet moves from the
+walk to the drain.
 
 Parser and mask-and-align
 ~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -160,6 +165,8 @@
      input  logic         clk, rst_n,
      input  logic         beat_valid, output logic beat_ready, ... (all beat_ fields of the input stage)
      output logic         copy_wr_valid, input logic copy_wr_ready, output logic [127:0] copy_wr_data,
+     output logic         copy_wr_esn,   output logic copy_wr_spill,
+     output logic [31:0]  copy_esn_word, output logic [15:0] copy_esn_lanes, output logic esn_release,
      input  logic [8:0]   copy_wr_ptr,
      output logic         copy_live,     output logic [8:0] copy_ptr,
      output logic         desc_valid,    input  logic desc_ready,
@@ -169,7 +176,7 @@
      output logic [95:0]  desc_icv_rx,   output logic [27:0] desc_info
 
 * The copy of a packet is written block by block at ``copy_wr_ptr``, which the copy buffer advances by one at each
-  write. ``desc_copy_base`` is its value at the packet's first block.
+  write. ``desc_copy_base`` is its value at the packet's first block. An ESN packet may add one block after its last.
 * A packet that ends early (status 5 found at ``in_eop``) leaves the blocks it has written behind the write pointer.
   No engine reads them, so the unit stops holding them when the descriptor goes out, and they count as free once no
   holder points at them. A CPU-path packet writes no blocks.
@@ -177,7 +184,7 @@
   being written or whose descriptor waits), so that the copy buffer does not overwrite it.
 * The descriptor goes out only after the packet's last input beat. ``desc_mac`` is 1 when the packet needs an engine,
   and ``desc_status`` is the status of a packet that does not (3, 4 or 5). ``desc_blocks`` and ``desc_last_bytes``
-  (1 to 16) give the MAC's length. ``desc_icv_rx`` is the received ICV, byte 0 in bits [95:88].
+  (1 to 16) give the MAC's length, with the ESN bytes if any. ``desc_icv_rx`` is the received ICV, byte 0 in bits [95:88].
 * ``desc_info`` is ``{icv_offset[10:0], stream_beats[6:0], stream_last_bytes[3:0], 6'd0}``: the ICV's byte offset in
   the stream packet and the stream packet's length for the splice.
 * The mask register drives the copy-buffer write within 5 cycles, an assertion in ``ah_mask_align`` checks it.
@@ -190,6 +197,7 @@
    module ah_copy_buffer #(parameter int NUM_ENGINES = 3) (
      input  logic clk, rst_n, scan_en,
      input  logic copy_wr_valid, output logic copy_wr_ready, input logic [127:0] copy_wr_data,
+     input  logic copy_wr_esn, copy_wr_spill, input logic [31:0] copy_esn_word, input logic [15:0] copy_esn_lanes,
      output logic [8:0] copy_wr_ptr,
      input  logic [NUM_ENGINES+1:0]     hold_live,   // engines, then the dispatch queue, then mask and align
      input  logic [9*(NUM_ENGINES+2)-1:0] hold_ptr,
@@ -206,6 +214,21 @@
 that bank wait for it. A write has its bank to itself. One engine read is granted per cycle, round robin, to a request
 whose bank is not being written. ``rd_data_valid`` marks the engine granted two cycles before.
 
+For a packet with ``in_esn`` set, the four ESN bytes go into the copy at IP offsets L to L + 3, L being the IP
+length. ``copy_esn_word`` is ``in_seq_high`` turned right by L mod 4 bytes, so that lane l of any block takes ESN byte
+(l - L) mod 4. The bytes are placed in ``write_data_q`` through its own load multiplexers. A lane that is not loaded
+from ``copy_wr_data`` takes ``copy_esn_word`` instead of holding, since the register is not read outside a write.
+
+* The packet's last block has ``copy_wr_esn`` high. Its lanes from L mod 16 on (``copy_esn_lanes``) take the ESN word,
+  and the aligner writes them as zero in any case.
+* When the four bytes do not fit (L mod 16 is 0 or above 12), mask and align makes one more write with
+  ``copy_wr_esn`` and ``copy_wr_spill`` high. It is an ordinary write at ``copy_wr_ptr``, and every lane takes the ESN
+  word.
+
+Both are written through the functional port like any other block, so every path to the macros is timed. The engine
+keeps only the bytes below the descriptor's last-block length, so the ESN word repeated past the fourth byte does no
+harm.
+
 Packet buffer
 ~~~~~~~~~~~~~
 
diff -ruN a/rtl/ah_copy_buffer.sv b/rtl/ah_copy_buffer.sv
--- a/rtl/ah_copy_buffer.sv
+++ b/rtl/ah_copy_buffer.sv
@@ -8,6 +8,10 @@
   input  logic                         copy_wr_valid,
   output logic                         copy_wr_ready,
   input  logic [127:0]                 copy_wr_data,
+  input  logic                         copy_wr_esn,
+  input  logic                         copy_wr_spill,
+  input  logic [31:0]                  copy_esn_word,
+  input  logic [15:0]                  copy_esn_lanes,
   output logic [8:0]                   copy_wr_ptr,
   input  logic [NUM_ENGINES+1:0]       hold_live,
   input  logic [9*(NUM_ENGINES+2)-1:0] hold_ptr,
@@ -52,7 +56,30 @@
   always_ff @(posedge clk) begin
     if (write_now) begin
       write_addr_q <= copy_wr_ptr;
-      write_data_q <= copy_wr_data;
+    end
+  end
+
+  // ESN LANES
+  // A lane of write_data_q that does not load from copy_wr_data takes the
+  // ESN word instead of holding, since the register is not used outside a
+  // write. The aligner marks the writes with ESN bytes: the last block, where
+  // they go into the lanes past the IP length, and the block after it, where
+  // every lane takes them.
+  logic [15:0] load_lane;
+
+  always_comb begin
+    for (int lane = 0; lane < 16; lane++) begin
+      load_lane[lane] = write_now & ~(copy_wr_esn & (copy_wr_spill | copy_esn_lanes[lane]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 16; lane++) begin
+      if (load_lane[lane]) begin
+        write_data_q[127 - 8*lane -: 8] <= copy_wr_data[127 - 8*lane -: 8];
+      end else begin
+        write_data_q[127 - 8*lane -: 8] <= copy_esn_word[31 - 8*(lane % 4) -: 8];
+      end
     end
   end
 
diff -ruN a/rtl/ah_input_stage.sv b/rtl/ah_input_stage.sv
--- a/rtl/ah_input_stage.sv
+++ b/rtl/ah_input_stage.sv
@@ -12,6 +12,8 @@
   input  logic [7:0]   in_sa_index,
   input  logic         in_egress,
   input  logic [5:0]   in_l3_offset,
+  input  logic         in_esn,
+  input  logic [31:0]  in_seq_high,
 
   output logic         raw_write,
   output logic [127:0] raw_data,
@@ -27,12 +29,16 @@
   output logic         beat_egress,
   output logic [5:0]   beat_l3_offset,
   output logic [6:0]   beat_tag,
+  output logic         beat_esn,
+  output logic [31:0]  beat_seq_high,
+  input  logic         esn_release,
 
   input  logic         release_valid,
   output logic         event_rx
 );
 
   typedef struct packed {
+    logic         esn;                   // meaningful on the sop beat only
     logic [127:0] data;
     logic         sop;
     logic         eop;
@@ -48,6 +54,7 @@
   logic [7:0] sa_index_q;
   logic       egress_q;
   logic [5:0] l3_offset_q;
+  logic [31:0] seq_high_q;
   logic       take_in;
   logic       keep_in;
   beat_t      in_beat;
@@ -71,6 +78,7 @@
       sa_index_q  <= in_sa_index;
       egress_q    <= in_egress;
       l3_offset_q <= in_l3_offset;
+      seq_high_q  <= in_seq_high;
     end
   end
 
@@ -82,6 +90,25 @@
     in_beat.sa_index   = in_sop ? in_sa_index : sa_index_q;
     in_beat.egress     = in_sop ? in_egress : egress_q;
     in_beat.l3_offset  = in_sop ? in_l3_offset : l3_offset_q;
+    in_beat.esn        = in_esn;
+  end
+
+  // ESN HOLD
+  // The high sequence bits wait in seq_high_q until the aligner releases their
+  // packet, so the first beat of the next packet is not taken before then.
+  logic esn_hold_q;
+  logic esn_hold_next;
+  logic in_packet_next;
+
+  assign esn_hold_next  = (keep_in & in_sop & in_esn) | (esn_hold_q & ~esn_release);
+  assign in_packet_next = keep_in ? ~in_eop : in_packet_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      esn_hold_q <= 1'b0;
+    end else begin
+      esn_hold_q <= esn_hold_next;
+    end
   end
 
   // SKID REGISTER
@@ -114,7 +141,7 @@
         main_valid_q <= skid_valid_q | keep_in;
       end
       skid_valid_q <= skid_valid_next;
-      in_ready_q   <= ~skid_valid_next;
+      in_ready_q   <= ~skid_valid_next & ~(esn_hold_next & ~in_packet_next);
     end
   end
 
@@ -175,6 +202,8 @@
   assign beat_egress     = main_q.egress;
   assign beat_l3_offset  = main_q.l3_offset;
   assign beat_tag        = tag_q;
+  assign beat_esn        = main_q.esn;
+  assign beat_seq_high   = seq_high_q;
 
   assign raw_write = take_out;
   assign raw_data  = main_q.data;
diff -ruN a/rtl/ah_mask_align.sv b/rtl/ah_mask_align.sv
--- a/rtl/ah_mask_align.sv
+++ b/rtl/ah_mask_align.sv
@@ -13,10 +13,17 @@
   input  logic         beat_egress,
   input  logic [5:0]   beat_l3_offset,
   input  logic [6:0]   beat_tag,
+  input  logic         beat_esn,
+  input  logic [31:0]  beat_seq_high,         // held by the input stage until esn_release
+  output logic         esn_release,
 
   output logic         copy_wr_valid,
   input  logic         copy_wr_ready,
   output logic [127:0] copy_wr_data,
+  output logic         copy_wr_esn,           // this write carries ESN bytes
+  output logic         copy_wr_spill,         // the block of its own after the last one
+  output logic [31:0]  copy_esn_word,
+  output logic [15:0]  copy_esn_lanes,        // lanes past the IP length in the last block
   input  logic [8:0]   copy_wr_ptr,
   output logic         copy_live,
   output logic [8:0]   copy_ptr,
@@ -51,6 +58,7 @@
   // beat_ready comes from a flop. A beat that arrives while the unit cannot
   // take it waits here, already rotated, and is taken ahead of the input.
   typedef struct packed {
+    logic         esn;
     logic [127:0] data;                  // rotated so that IP byte 0 lands in lane 0
     logic         sop;
     logic         eop;
@@ -97,6 +105,7 @@
     in_head.eop_excess  = {1'b0, in_eop_bytes} - {2'b00, beat_l3_offset[3:0]};
     in_head.eop_spills  = (in_eop_bytes > {1'b0, beat_l3_offset[3:0]});
     in_head.first_block = (beat_l3_offset[5:4] == 2'd0);
+    in_head.esn         = beat_esn;
   end
 
   assign head       = skid_valid_q ? skid_q : in_head;
@@ -195,6 +204,7 @@
   logic [7:0]  sa_index_q;
   logic        egress_q;
   logic [5:0]  l3_offset_q;
+  logic        esn_q;
   logic [15:1] carry_lanes_q;            // lanes of a block taken from the previous beat
 
   always_ff @(posedge clk) begin
@@ -224,6 +234,7 @@
       sa_index_q    <= head.sa_index;
       egress_q      <= head.egress;
       l3_offset_q   <= head.l3_offset;
+      esn_q         <= head.esn;
       for (int lane = 1; lane < 16; lane++) begin
         carry_lanes_q[lane] <= (5'(lane) + {1'b0, head.l3_offset[3:0]}) < 5'd16;
       end
@@ -592,6 +603,8 @@
   logic [6:0]   back_stream_beats_q;
   logic [3:0]   back_stream_last_q;
   logic [3:0]   back_status;
+  logic         back_esn_q;
+  logic [31:0]  back_seq_high_q;
 
   assign handoff     = front_active_q & walk_done & ~back_active_q;
   assign handoff_mac = (outcome == STATUS_MAC);
@@ -624,9 +637,14 @@
       back_sa_index_q      <= sa_index_q;
       back_egress_q        <= egress_q;
       back_icv_offset_q    <= {5'd0, l3_offset_q} + {4'd0, ah_offset} + 11'd12;
+      back_esn_q           <= esn_q;
     end
   end
 
+  // The input stage holds the high sequence bits only until their packet
+  // moves here, so that the next packet can enter the walk meanwhile.
+  assign esn_release = handoff & esn_q;
+
   // The stream's end reaches the back context in the cycle after it is
   // registered, and the next packet cannot start before that cycle.
   always_ff @(posedge clk) begin
@@ -669,9 +687,15 @@
   logic [15:0]  drain_zero;
   logic [8:0]   base_q;
   logic         live_q;
+  logic         spill_pending_q;         // the ESN block is still to be written
+  logic         spill_take;
+  logic         copy_esn_q;
+  logic         copy_spill_q;
+  logic         esn_spill;               // the ESN bytes need one more MAC block
 
   assign copy_free  = ~copy_valid_q | copy_wr_ready;
   assign drain_take = drain_live_q & drain_ready_q & drain_more_q & copy_free;
+  assign spill_take = spill_pending_q & copy_free;
 
   always_comb begin
     drain_block = '0;
@@ -701,7 +725,7 @@
       copy_valid_q <= 1'b0;
       drain_live_q <= 1'b0;
     end else begin
-      if (drain_take) begin
+      if (drain_take || spill_take) begin
         copy_valid_q <= 1'b1;
       end else if (copy_wr_ready) begin
         copy_valid_q <= 1'b0;
@@ -723,6 +747,8 @@
       drain_q       <= drain_q + 7'd1;
       drain_first_q <= 1'b0;
       drain_low_q   <= drain_low_q & ~drain_slot_q[7];
+    end else if (spill_take) begin
+      drain_q       <= drain_q + 7'd1;
     end
   end
 
@@ -746,8 +772,53 @@
       copy_nibble_q <= drain_first_q & back_nibble_q;
       copy_first_q  <= drain_first_q;
     end
+    if (drain_take || spill_take) begin
+      copy_esn_q   <= spill_take | (drain_last_q & back_esn_q);
+      copy_spill_q <= spill_take;
+    end
+  end
+
+  // EXTENDED SEQUENCE NUMBER
+  // The copy buffer puts the four bytes into the lanes of the last block past
+  // the IP length, and into one more block when they spill past it. Lane l
+  // takes ESN byte (l - L) mod 4, L being the IP length, so the word is turned
+  // right by L mod 4 bytes, one byte at each of the first drained blocks. A
+  // MAC packet has at least three blocks, so the turn is done before the last
+  // block's write, where the copy buffer takes the word and the lanes.
+  logic esn_turn;
+
+  assign esn_turn = drain_take & (drain_q < {5'd0, back_ip_last_bytes_q[1:0]});
+
+  always_ff @(posedge clk) begin
+    if (handoff) begin
+      back_seq_high_q <= beat_seq_high;
+    end else if (esn_turn) begin
+      back_seq_high_q <= {back_seq_high_q[7:0], back_seq_high_q[31:8]};
+    end
   end
 
+  assign esn_spill = back_esn_q & (back_ip_last_bytes_q > 5'd12);
+
+  always_ff @(posedge clk) begin
+    if (back_clear_q) begin
+      spill_pending_q <= 1'b0;
+    end else if (drain_take && drain_last_q) begin
+      spill_pending_q <= esn_spill;
+    end else if (spill_take) begin
+      spill_pending_q <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < 16; lane++) begin
+      copy_esn_lanes[lane] = (5'(lane) >= back_ip_last_bytes_q);
+    end
+  end
+
+  assign copy_esn_word = back_seq_high_q;
+  assign copy_wr_esn   = copy_esn_q;
+  assign copy_wr_spill = copy_spill_q;
+
   // The copy buffer moves its write pointer only for this unit's writes, so
   // the pointer seen at block 0's drain is the packet's base.
   always_ff @(posedge clk) begin
@@ -810,8 +881,9 @@
   logic drain_finished;
   logic packet_done;
   logic desc_free;
+  logic [4:0] esn_last_bytes;
 
-  assign drain_finished = ~drain_more_q | (back_ended_q & ~drain_ready_q);
+  assign drain_finished = (~drain_more_q | (back_ended_q & ~drain_ready_q)) & ~spill_pending_q;
   // A packet waits one cycle when its last drained block still has an ICV word
   // to give up.
   assign packet_done    = back_active_q & back_ended_q & (icv_hit_q == 3'd0) &
@@ -819,6 +891,9 @@
   assign desc_free      = ~desc_valid | desc_ready;
   assign release_packet = packet_done & desc_free;
 
+  // L + 4 wraps to 1 to 4 in the spill block.
+  assign esn_last_bytes = {back_ip_last_bytes_q == 5'd12, back_ip_last_bytes_q[3:0] + 4'd4};
+
   // DESCRIPTOR
   logic        desc_valid_q;
   logic        desc_mac_q;
@@ -848,6 +923,9 @@
     end
   end
 
+  // A MAC packet has drained every block and its spill block when it is
+  // released, so the drain count is its MAC length. Other packets' count is
+  // not read.
   always_ff @(posedge clk) begin
     if (release_packet) begin
       desc_status_q       <= back_status;
@@ -855,8 +933,8 @@
       desc_sa_index_q     <= back_sa_index_q;
       desc_egress_q       <= back_egress_q;
       desc_copy_base_q    <= base_q;
-      desc_blocks_q       <= back_ip_blocks_q;
-      desc_last_bytes_q   <= back_ip_last_bytes_q;
+      desc_blocks_q       <= drain_q;
+      desc_last_bytes_q   <= back_esn_q ? esn_last_bytes : back_ip_last_bytes_q;
       desc_icv_rx_q       <= {icv_q[0], icv_q[1], icv_q[2]};
       desc_icv_offset_q   <= back_icv_offset_q;
       desc_stream_beats_q <= back_stream_beats_q;
diff -ruN a/rtl/ah_transform.sv b/rtl/ah_transform.sv
--- a/rtl/ah_transform.sv
+++ b/rtl/ah_transform.sv
@@ -17,8 +17,8 @@
   input  logic [7:0]   in_sa_index,
   input  logic         in_egress,
   input  logic [5:0]   in_l3_offset,
-  input  logic         in_esn,        // reserved for extended sequence numbers
-  input  logic [31:0]  in_seq_high,   // reserved for extended sequence numbers
+  input  logic         in_esn,
+  input  logic [31:0]  in_seq_high,
 
   // PACKET OUTPUT
   output logic         out_valid,
@@ -79,6 +79,9 @@
   logic         beat_egress;
   logic [5:0]   beat_l3_offset;
   logic [6:0]   beat_tag;
+  logic         beat_esn;
+  logic [31:0]  beat_seq_high;
+  logic         esn_release;
   logic         release_valid;
   logic [6:0]   release_tag;
   logic         event_rx;
@@ -95,6 +98,8 @@
     .in_sa_index     (in_sa_index),
     .in_egress       (in_egress),
     .in_l3_offset    (in_l3_offset),
+    .in_esn          (in_esn),
+    .in_seq_high     (in_seq_high),
     .raw_write       (raw_write),
     .raw_data        (raw_data),
     .raw_full        (raw_full),
@@ -108,6 +113,9 @@
     .beat_egress     (beat_egress),
     .beat_l3_offset  (beat_l3_offset),
     .beat_tag        (beat_tag),
+    .beat_esn        (beat_esn),
+    .beat_seq_high   (beat_seq_high),
+    .esn_release     (esn_release),
     .release_valid   (release_valid),
     .event_rx        (event_rx)
   );
@@ -116,6 +124,10 @@
   logic         copy_wr_valid;
   logic         copy_wr_ready;
   logic [127:0] copy_wr_data;
+  logic         copy_wr_esn;
+  logic         copy_wr_spill;
+  logic [31:0]  copy_esn_word;
+  logic [15:0]  copy_esn_lanes;
   logic [8:0]   copy_wr_ptr;
   logic         align_copy_live;
   logic [8:0]   align_copy_ptr;
@@ -145,9 +157,16 @@
     .beat_egress     (beat_egress),
     .beat_l3_offset  (beat_l3_offset),
     .beat_tag        (beat_tag),
+    .beat_esn        (beat_esn),
+    .beat_seq_high   (beat_seq_high),
+    .esn_release     (esn_release),
     .copy_wr_valid   (copy_wr_valid),
     .copy_wr_ready   (copy_wr_ready),
     .copy_wr_data    (copy_wr_data),
+    .copy_wr_esn     (copy_wr_esn),
+    .copy_wr_spill   (copy_wr_spill),
+    .copy_esn_word   (copy_esn_word),
+    .copy_esn_lanes  (copy_esn_lanes),
     .copy_wr_ptr     (copy_wr_ptr),
     .copy_live       (align_copy_live),
     .copy_ptr        (align_copy_ptr),
@@ -312,6 +331,10 @@
     .copy_wr_valid   (copy_wr_valid),
     .copy_wr_ready   (copy_wr_ready),
     .copy_wr_data    (copy_wr_data),
+    .copy_wr_esn     (copy_wr_esn),
+    .copy_wr_spill   (copy_wr_spill),
+    .copy_esn_word   (copy_esn_word),
+    .copy_esn_lanes  (copy_esn_lanes),
     .copy_wr_ptr     (copy_wr_ptr),
     .hold_live       ({align_copy_live, queue_live, engine_copy_live}),
     .hold_ptr        ({align_copy_ptr, queue_ptr, engine_copy_ptr}),
diff -ruN a/tb/ah_ref_model_pkg.sv b/tb/ah_ref_model_pkg.sv
--- a/tb/ah_ref_model_pkg.sv
+++ b/tb/ah_ref_model_pkg.sv
@@ -30,7 +30,7 @@
     bit          mac;            // the packet needs an ICV computation
     int          ip_length;
     int          ah_offset;      // from the first IP byte, -1 when AH is not reached
-    byte_queue_t authenticated;  // the masked bytes that the MAC covers
+    byte_queue_t authenticated;  // the masked bytes that the MAC covers, with the ESN bytes after them
     logic [95:0] icv;
     logic [95:0] icv_received;
     byte_queue_t packet;         // the stream packet as it must leave
@@ -314,7 +314,10 @@
       end
     endfunction
 
-    static function automatic ah_outcome ah_process(byte_queue_t stream, int l3_offset, bit egress, key_set_t keys);
+    // With extended sequence numbers the high-order 32 bits follow the IP packet in the MAC, in network byte order
+    // (RFC 4302, section 3.3.3.2.2), and are not sent.
+    static function automatic ah_outcome ah_process(byte_queue_t stream, int l3_offset, bit egress, key_set_t keys,
+                                                    bit esn = 0, logic [31:0] seq_high = '0);
       ah_outcome outcome = new();
       bit        zero[2048];
       byte unsigned value;
@@ -332,6 +335,8 @@
         else if (zero[i]) value = 0;
         outcome.authenticated.push_back(value);
       end
+      if (esn)
+        for (int i = 0; i < 4; i++) outcome.authenticated.push_back(seq_high[31 - 8*i -: 8]);
       for (int i = 0; i < ICV_BYTES; i++)
         outcome.icv_received[95 - 8*i -: 8] = stream[l3_offset + outcome.ah_offset + 12 + i];
       outcome.icv = xcbc_mac_96(keys, outcome.authenticated);
@@ -407,6 +412,15 @@
       failures += check_block("IPv6 ICV bytes zeroed", {outcome.authenticated[51], outcome.authenticated[52],
                                                         outcome.authenticated[63], 32'(outcome.authenticated.size()), 72'd0},
                               {8'hf3, 8'h00, 8'h00, 32'd64, 72'd0});
+
+      // The same packet with extended sequence numbers: four more bytes, high byte first, and another ICV
+      outcome = ah_process(packet, 0, 1, keys, 1, 32'h0a0b0c0d);
+      failures += check_block("ESN bytes after the packet", {outcome.authenticated[63], outcome.authenticated[64],
+                                                            outcome.authenticated[67], 32'(outcome.authenticated.size()),
+                                                            72'd0},
+                              {8'h00, 8'h0a, 8'h0d, 32'd68, 72'd0});
+      message = outcome.authenticated;
+      failures += check_block("ESN ICV", {outcome.icv, 32'd0}, {xcbc_mac_96(keys, message), 32'd0});
       return failures;
     endfunction
 
diff -ruN a/tb/ah_transform_tb.sv b/tb/ah_transform_tb.sv
--- a/tb/ah_transform_tb.sv
+++ b/tb/ah_transform_tb.sv
@@ -125,11 +125,14 @@
     int          mutable_positions[$];
     bit          mutable_nibble;
     bit          mutable_df;
+    bit          esn;
+    logic [31:0] seq_high;
 
     function void dump();
       string line;
       $display("  packet %0d (%s): sa %0d, %s, l3 offset %0d, IP length %0d, %0d stream bytes, accepted at core edge %0d",
                id, kind, sa, egress ? "egress" : "ingress", l3_offset, ip_length, bytes.size(), sop_edge);
+      if (esn) $display("  extended sequence number, high bits %08h", seq_high);
       for (int row = 0; row < (bytes.size() + 15) / 16; row++) begin
         line = "";
         for (int i = 16 * row; i < 16 * row + 16 && i < bytes.size(); i++) line = {line, $sformatf(" %02x", bytes[i])};
@@ -299,6 +302,8 @@
     bit mutable_nibble;        // the traffic-class nibble of an IPv6 header
     bit mutable_df;            // the don't-fragment flag of an IPv4 header
     int packet_count = 0;
+    int esn_percent = 0;       // packets sent with in_esn set
+    bit esn_sa[256];           // SAs whose every packet has in_esn set
 
     function automatic byte_queue_t random_bytes(int count);
       byte_queue_t bytes;
@@ -490,6 +495,14 @@
       packet.mutable_positions = mutable_positions;
       packet.mutable_nibble = mutable_nibble;
       packet.mutable_df = mutable_df;
+      if (esn_sa[sa] || (esn_percent > 0 && $urandom_range(0, 99) < esn_percent)) begin
+        packet.esn = 1;
+        case ($urandom_range(0, 3))
+          0: packet.seq_high = 32'h0000_0000;
+          1: packet.seq_high = 32'hffff_ffff;
+          default: packet.seq_high = 32'($urandom);
+        endcase
+      end
       clear_marks();
       return packet;
     endfunction
@@ -555,7 +568,7 @@
       ah_outcome outcome;
       int        position;
       int        base = packet.l3_offset;
-      outcome = ah_model::ah_process(packet.bytes, base, 1'b1, keys);
+      outcome = ah_model::ah_process(packet.bytes, base, 1'b1, keys, packet.esn, packet.seq_high);
       if (!outcome.mac) return;
       packet.bytes = outcome.packet;
       foreach (packet.mutable_positions[i])
@@ -593,7 +606,8 @@
   function automatic void check_intent(bench_packet packet, int wanted);
     ah_outcome outcome;
     if (key_history[packet.sa].size() == 0) return;
-    outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][$]);
+    outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][$], packet.esn,
+                                   packet.seq_high);
     if (outcome.status != wanted) begin
       fail($sformatf("bench: the model gives status %0d for case '%s', meant to give %0d", outcome.status, packet.kind,
                      wanted));
@@ -646,6 +660,10 @@
     in_l3_offset = (send_beat == 0) ? 6'(sending.l3_offset) : 6'($urandom);
     in_esn = 1'($urandom);
     in_seq_high = 32'($urandom);
+    if (send_beat == 0) begin
+      in_esn = sending.esn;
+      in_seq_high = sending.seq_high;
+    end
     in_offered = 1;
   endfunction
 
@@ -700,7 +718,8 @@
       return;
     end
     for (int version = packet.version_low; version < key_history[packet.sa].size(); version++) begin
-      outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][version]);
+      outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][version],
+                                     packet.esn, packet.seq_high);
       candidates.push_back(outcome);
       candidate_versions.push_back(version);
       if (!outcome.mac) break;
@@ -1107,6 +1126,7 @@
   localparam int MODE_LONG_SHORT = 2;
   localparam int MODE_SHORT_MIX  = 3;
   localparam int MODE_SHORT_147  = 4;
+  localparam int MODE_ESN_SHORT  = 5;
 
   function automatic bench_packet random_error_packet(int sa, bit egress);
     bench_packet packet;
@@ -1168,6 +1188,7 @@
       MODE_LONG_SHORT: send(throughput_packet(pattern_step % 21 == 0 ? 1500 : 64));
       MODE_SHORT_MIX: send(throughput_packet(pattern_step % 2 == 0 ? 49 : 84));
       MODE_SHORT_147: send(throughput_packet(147));
+      MODE_ESN_SHORT: send(throughput_packet(pattern_step % 2 == 0 ? 45 : 64));
       default: begin
         if ($urandom_range(0, 99) < traffic_error_percent) begin
           send(random_error_packet(sa, egress));
@@ -2057,6 +2078,76 @@
     check_counters();
   endtask
 
+  // EXTENDED SEQUENCE NUMBERS
+  // Six sweeps of the IP length modulo 16, in both directions and with high bits of zero, all ones and random, then an
+  // ESN SA and a non-ESN SA in one stream, short ESN packets back to back against their guaranteed rate, and ESN packets
+  // that wait at the port while the output is held.
+  task automatic test_esn();
+    bench_packet packet;
+    longint      bytes;
+    longint      cycles;
+    real         guaranteed;
+    real         measured;
+    load_sas('{5, 6, 250});
+    gap_percent = 10;
+    ready_percent = 80;
+
+    for (int n = 0; n < 96; n++) begin
+      int sweep = n / 16;
+      bit egress = (sweep % 2 == 0);
+      packet = build.normal_packet(n % 2 ? 5 : 250, egress, 64 + n % 16 + 16 * $urandom_range(0, 6), n % 3 == 0 ? 2 : 0);
+      packet.esn = (n % 7 != 6);
+      case (sweep % 3)
+        0: packet.seq_high = 32'h0000_0000;
+        1: packet.seq_high = 32'hffff_ffff;
+        default: packet.seq_high = 32'($urandom);
+      endcase
+      packet.kind = $sformatf("%s, IP length %0d mod 16, ESN %0d", packet.kind, packet.ip_length % 16, packet.esn);
+      sign_packet(packet, (n % 5 == 4) ? SIGN_BAD_ICV : SIGN_GOOD);
+      check_intent(packet, egress ? STATUS_EGRESS : (n % 5 == 4) ? STATUS_MISMATCH : STATUS_MATCH);
+      send(packet);
+    end
+    wait_drained();
+    check_counters();
+
+    build.esn_sa[5] = 1;
+    for (int n = 0; n < 150; n++) begin
+      if (n % 7 == 6) send(random_error_packet(n % 2 ? 5 : 6, n % 3 == 0));
+      else send_normal(n % 3 ? 5 : 6, $urandom_range(0, 1), $urandom_range(0, 9) == 0 ? SIGN_BAD_ICV : SIGN_GOOD);
+    end
+    wait_drained();
+    check_counters();
+    build.esn_sa[5] = 0;
+
+    // 45 and 64-byte packets take 4 and 5 blocks with the ESN bytes
+    build.esn_percent = 100;
+    throughput_setup(MODE_ESN_SHORT);
+    traffic_on = 1;
+    measure(packets_released + 24, 4000, bytes, cycles);
+    traffic_on = 0;
+    wait_drained();
+    guaranteed = 1000.0 * 3.0 * (45 + 64) / (11.0 * 4 + 1 + 11.0 * 5 + 1);
+    measured = 1000.0 * bytes / cycles;
+    $display("45 and 64 bytes with ESN: %0.0f bytes per 1,000 cycles, guaranteed %0.0f", measured, guaranteed);
+    $display("FIGURE esn_short_bytes_per_kcycle %0d", bytes * 1000 / cycles);
+    if (measured < 0.97 * guaranteed)
+      fail($sformatf("short ESN packets at %0.0f bytes per 1,000 cycles, over 3%% under the guaranteed %0.0f", measured,
+                     guaranteed));
+    check_counters();
+
+    ready_percent = 0;
+    for (int n = 0; n < 60; n++) begin
+      packet = build.normal_packet(5, n % 2, $urandom_range(44, 120), 0);
+      sign_packet(packet, SIGN_GOOD);
+      send(packet);
+    end
+    core_cycles(3000);
+    ready_percent = 90;
+    wait_drained();
+    check_counters();
+    build.esn_percent = 0;
+  endtask
+
   // CAPACITY WITH THE OUTPUT HELD
   localparam int PACKET_LIMIT = 64;
   localparam int BEAT_LIMIT   = 446;
@@ -2309,14 +2400,15 @@
     expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL before the rate streams");
     load_keys(RATE_SA, random_keys());
     void'($value$plusargs("esn=%d", esn));
-    if (esn) fail("bench: the ESN streams need the revision with ECO 1");
+    build.esn_sa[RATE_SA] = esn;
+    if (esn) $display("every packet with in_esn set");
     gap_percent = 0;
     ready_percent = 100;
     $display("%-42s %5s %6s %9s %9s", "layout", "L", "blocks", "measured", "specified");
 
     foreach (lengths[i]) begin
       packets = {};
-      blocks = (lengths[i] + 15) / 16;
+      blocks = (lengths[i] + 4 * esn + 15) / 16;
       for (int n = 0; n < RATE_WARM + RATE_MEASURED + RATE_TAIL; n++) begin
         packets.push_back(rate_packet(layouts[i], lengths[i], n % 2 == 0));
         send(packets[n]);
@@ -2363,6 +2455,7 @@
         end
         "capacity": test_capacity();
         "queue": test_queue();
+        "esn": test_esn();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
