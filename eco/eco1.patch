diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -56,7 +56,8 @@
 
 * Eight scan chains, seven on ``core_clk`` and one on ``ctrl_clk``. ``scan_mode`` = 1 takes the reset pins straight to
   the flops, and ``scan_en`` = 1 shifts and opens the clock gates. Shift at 25 MHz.
-* The SRAM BIST pins are tied off inside the block. The SRAMs are tested through their functional ports.
+* The SRAM BIST pins are tied off inside the block, except on the copy buffer's four macros, where the ESN writes use
+  them. The SRAMs are tested through their functional ports.
 
 Sideband reserved for later revisions
 -------------------------------------
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,10 +96,11 @@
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
@@ -107,6 +108,10 @@
 byte ``in_l3_offset`` of the stream packet. Bytes after the IP packet's length (link padding, for example) may follow it in
 the stream and are carried through to the output unchanged.
 
+The block holds the ESN bits of one packet at a time. Once the ``in_sop`` beat of a packet with ``in_esn`` set has been
+taken, the next ``in_sop`` beat is not taken until that packet has been parsed and its copy written, so ``in_ready`` can
+stay low between packets. Beats inside a packet are never held back for this.
+
 Packet output
 -------------
 
@@ -227,9 +232,13 @@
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
@@ -370,6 +379,10 @@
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
@@ -205,6 +205,20 @@
 that bank wait for it. A write has its bank to itself. One engine read is granted per cycle, round robin, to a request
 whose bank is not being written. ``rd_data_valid`` marks the engine granted two cycles before.
 
+For a packet with ``in_esn`` set, mask and align makes one or two more writes after the packet's last block, with
+``copy_wr_esn`` high. Their data is ``copy_esn_word`` in every word of the block, which goes in through the BIST port
+of the written bank's two macros, and ``copy_wr_data`` is not used. ``copy_esn_word`` is ``in_seq_high`` rotated right by
+L mod 4 bytes, L being the IP length, so that lane l holds ESN byte (l - L) mod 4.
+
+* The first write has ``copy_wr_back`` high. It goes to the block written last, keeps ``copy_wr_ptr`` where it is, and
+  writes only the lanes in ``copy_esn_lanes`` (lane L mod 16 on).
+* The second write comes only when the four bytes do not fit (L mod 16 is 0 or above 12). It is an ordinary write at
+  ``copy_wr_ptr`` and writes every lane.
+
+``A_BIST_EN`` switches the macro's address, data, mask, enables and clock to the BIST pins, and ``A_BIST_CLK`` is
+``clk`` on these four macros, so the macro sees the same clock either way. The Liberty gives ``A_BIST_EN`` no timing
+arc, so STA does not check its switching in the cycle before a write.
+
 Packet buffer
 ~~~~~~~~~~~~~
 
@@ -346,7 +360,8 @@
 --------
 
 All fourteen macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) behind ``ah_sram_256x64``. The
-wrapper ties ``A_DLY`` to 1 as the datasheet asks, ties the BIST inputs off and writes all 64 bits. The pins lie on one
+wrapper ties ``A_DLY`` to 1 as the datasheet asks and writes all 64 bits at its functional port. It ties the BIST
+inputs off, except in the copy buffer, whose ESN writes use them. The pins lie on one
 long edge on Metal2, and the macro blocks Metal1 to Metal4, so only Metal5 crosses it.
 
 .. list-table::
diff -ruN a/rtl/ah_copy_buffer.sv b/rtl/ah_copy_buffer.sv
--- a/rtl/ah_copy_buffer.sv
+++ b/rtl/ah_copy_buffer.sv
@@ -8,6 +8,10 @@
   input  logic                         copy_wr_valid,
   output logic                         copy_wr_ready,
   input  logic [127:0]                 copy_wr_data,
+  input  logic                         copy_wr_esn,     // write the ESN bytes instead of copy_wr_data
+  input  logic                         copy_wr_back,    // that ESN write goes to the block written last
+  input  logic [31:0]                  copy_esn_word,
+  input  logic [15:0]                  copy_esn_lanes,  // lanes of the last block that take ESN bytes
   output logic [8:0]                   copy_wr_ptr,
   input  logic [NUM_ENGINES+1:0]       hold_live,
   input  logic [9*(NUM_ENGINES+2)-1:0] hold_ptr,
@@ -22,13 +26,15 @@
 
   // WRITE POINTER
   logic write_now;
+  logic write_ahead;
 
-  assign write_now = copy_wr_valid & copy_wr_ready;
+  assign write_now   = copy_wr_valid & copy_wr_ready;
+  assign write_ahead = write_now & ~copy_wr_back;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       copy_wr_ptr <= '0;
-    end else if (write_now) begin
+    end else if (write_ahead) begin
       copy_wr_ptr <= copy_wr_ptr + 9'd1;
     end
   end
@@ -38,20 +44,28 @@
   // controls and the read grants start from flops here. A read of that bank
   // waits for the write, so no read returns a block before it is written.
   logic         write_q;
+  logic         write_esn_q;
+  logic         write_back_q;
   logic [8:0]   write_addr_q;
   logic [127:0] write_data_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_q <= 1'b0;
+      write_q      <= 1'b0;
+      write_esn_q  <= 1'b0;
+      write_back_q <= 1'b0;
     end else begin
-      write_q <= write_now;
+      write_q      <= write_now;
+      write_esn_q  <= write_now & copy_wr_esn;
+      write_back_q <= write_now & copy_wr_back;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (write_now) begin
+    if (write_ahead) begin
       write_addr_q <= copy_wr_ptr;
+    end
+    if (write_now) begin
       write_data_q <= copy_wr_data;
     end
   end
@@ -128,6 +142,23 @@
     end
   end
 
+  // ESN WRITE
+  // An ESN write goes through the BIST port of the bank's macros, which
+  // brings its own data and bit mask. A write back to the block written last
+  // keeps write_addr_q and the pointer, and takes the lanes from the IP length
+  // on. A write ahead takes every lane.
+  logic [1:0]   esn_write;
+  logic [127:0] esn_mask;
+
+  always_comb begin
+    for (int b = 0; b < 2; b++) begin
+      esn_write[b] = write_esn_q & bank_write[b];
+    end
+    for (int lane = 0; lane < 16; lane++) begin
+      esn_mask[127 - 8*lane -: 8] = {8{~write_back_q | copy_esn_lanes[lane]}};
+    end
+  end
+
   // READ RETURN
   logic [NUM_ENGINES-1:0] grant_q;
   logic                   read_q;
@@ -162,6 +193,11 @@
     .write      (bank_write[0]),
     .address    (bank_address[0]),
     .write_data (write_data_q[63:0]),
+    .esn_clock  (clk),
+    .esn_write  (esn_write[0]),
+    .esn_address (bank_address[0]),
+    .esn_data   ({2{copy_esn_word}}),
+    .esn_mask   (esn_mask[63:0]),
     .read_data  (bank_data[0][63:0])
   );
 
@@ -172,6 +208,11 @@
     .write      (bank_write[0]),
     .address    (bank_address[0]),
     .write_data (write_data_q[127:64]),
+    .esn_clock  (clk),
+    .esn_write  (esn_write[0]),
+    .esn_address (bank_address[0]),
+    .esn_data   ({2{copy_esn_word}}),
+    .esn_mask   (esn_mask[127:64]),
     .read_data  (bank_data[0][127:64])
   );
 
@@ -182,6 +223,11 @@
     .write      (bank_write[1]),
     .address    (bank_address[1]),
     .write_data (write_data_q[63:0]),
+    .esn_clock  (clk),
+    .esn_write  (esn_write[1]),
+    .esn_address (bank_address[1]),
+    .esn_data   ({2{copy_esn_word}}),
+    .esn_mask   (esn_mask[63:0]),
     .read_data  (bank_data[1][63:0])
   );
 
@@ -192,6 +238,11 @@
     .write      (bank_write[1]),
     .address    (bank_address[1]),
     .write_data (write_data_q[127:64]),
+    .esn_clock  (clk),
+    .esn_write  (esn_write[1]),
+    .esn_address (bank_address[1]),
+    .esn_data   ({2{copy_esn_word}}),
+    .esn_mask   (esn_mask[127:64]),
     .read_data  (bank_data[1][127:64])
   );
 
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
diff -ruN a/rtl/ah_key_store.sv b/rtl/ah_key_store.sv
--- a/rtl/ah_key_store.sv
+++ b/rtl/ah_key_store.sv
@@ -64,6 +64,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k1_write[63:0]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k1[63:0])
   );
 
@@ -74,6 +79,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k1_write[127:64]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k1[127:64])
   );
 
@@ -84,6 +94,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k2_write[63:0]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k2[63:0])
   );
 
@@ -94,6 +109,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k2_write[127:64]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k2[127:64])
   );
 
@@ -104,6 +124,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k3_write[63:0]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k3[63:0])
   );
 
@@ -114,6 +139,11 @@
     .write      (commit_write),
     .address    (ram_address),
     .write_data (k3_write[127:64]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (k3[127:64])
   );
 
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
+  output logic         copy_wr_esn,
+  output logic         copy_wr_back,
+  output logic [31:0]  copy_esn_word,
+  output logic [15:0]  copy_esn_lanes,
   input  logic [8:0]   copy_wr_ptr,
   output logic         copy_live,
   output logic [8:0]   copy_ptr,
@@ -46,6 +53,7 @@
   // beat_ready comes from a flop. A beat that arrives while the unit cannot
   // take it waits here, already rotated, and is taken ahead of the input.
   typedef struct packed {
+    logic         esn;
     logic [127:0] data;                  // rotated so that IP byte 0 lands in lane 0
     logic         sop;
     logic         eop;
@@ -92,6 +100,7 @@
     in_head.eop_excess  = {1'b0, in_eop_bytes} - {2'b00, beat_l3_offset[3:0]};
     in_head.eop_spills  = (in_eop_bytes > {1'b0, beat_l3_offset[3:0]});
     in_head.first_block = (beat_l3_offset[5:4] == 2'd0);
+    in_head.esn         = beat_esn;
   end
 
   assign head       = skid_valid_q ? skid_q : in_head;
@@ -136,6 +145,7 @@
   logic [7:0]  sa_index_q;
   logic        egress_q;
   logic [5:0]  l3_offset_q;
+  logic        esn_q;
   logic [15:1] carry_lanes_q;            // lanes of a block taken from the previous beat
   logic        packet_start;
   logic        beat_kept;
@@ -157,6 +167,7 @@
       sa_index_q  <= head.sa_index;
       egress_q    <= head.egress;
       l3_offset_q <= head.l3_offset;
+      esn_q       <= head.esn;
       for (int lane = 1; lane < 16; lane++) begin
         carry_lanes_q[lane] <= (5'(lane) + {1'b0, head.l3_offset[3:0]}) < 5'd16;
       end
@@ -418,9 +429,16 @@
   logic [15:0]  drain_zero;
   logic [8:0]   base_q;
   logic         live_q;
+  logic         esn_back_q;              // ESN write into the last block to come
+  logic         esn_ahead_q;             // ESN write into a block of its own to come
+  logic         esn_take;
+  logic         copy_esn_q;
+  logic         copy_back_q;
+  logic         esn_spill;               // the ESN bytes need one more MAC block
 
   assign copy_free  = ~copy_valid_q | copy_wr_ready;
   assign drain_take = mask_final & behind_any_q & drain_more_q & copy_free;
+  assign esn_take   = mask_final & (esn_back_q | esn_ahead_q) & copy_free;
 
   always_comb begin
     drain_block = '0;
@@ -446,7 +464,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       copy_valid_q <= 1'b0;
-    end else if (drain_take) begin
+    end else if (drain_take || esn_take) begin
       copy_valid_q <= 1'b1;
     end else if (copy_wr_ready) begin
       copy_valid_q <= 1'b0;
@@ -489,8 +507,50 @@
       copy_nibble_q <= drain_first_q & mask_nibble;
       copy_first_q  <= drain_first_q;
     end
+    if (drain_take || esn_take) begin
+      copy_esn_q  <= esn_take;
+      copy_back_q <= esn_back_q;
+    end
+  end
+
+  // EXTENDED SEQUENCE NUMBER
+  // An ESN packet makes one or two more copy writes after its last block. The
+  // copy buffer writes the four bytes into the last block again, from the IP
+  // length on, and then into a block of its own when they spill past it. Lane
+  // l takes ESN byte (l - L) mod 4, L being the IP length. The buffer writes
+  // in the cycle after the handshake, which can be the clear, and
+  // ip_last_bytes and beat_seq_high still hold then.
+  assign esn_spill = esn_q & (ip_last_bytes > 5'd12);
+
+  always_ff @(posedge clk) begin
+    if (clear_q) begin
+      esn_back_q  <= 1'b0;
+      esn_ahead_q <= 1'b0;
+    end else if (drain_take && drain_last_q) begin
+      esn_back_q  <= esn_q;
+      esn_ahead_q <= esn_spill;
+    end else if (esn_take && esn_back_q) begin
+      esn_back_q <= 1'b0;
+    end else if (esn_take) begin
+      esn_ahead_q <= 1'b0;
+    end
   end
 
+  always_comb begin
+    case (ip_last_bytes[1:0])
+      2'd1:    copy_esn_word = {beat_seq_high[7:0], beat_seq_high[31:8]};
+      2'd2:    copy_esn_word = {beat_seq_high[15:0], beat_seq_high[31:16]};
+      2'd3:    copy_esn_word = {beat_seq_high[23:0], beat_seq_high[31:24]};
+      default: copy_esn_word = beat_seq_high;
+    endcase
+    for (int lane = 0; lane < 16; lane++) begin
+      copy_esn_lanes[lane] = (5'(lane) >= ip_last_bytes);
+    end
+  end
+
+  assign copy_wr_esn  = copy_esn_q;
+  assign copy_wr_back = copy_back_q;
+
   // The copy buffer moves its write pointer only for this unit's writes, so
   // the pointer seen at block 0's drain is the packet's base.
   always_ff @(posedge clk) begin
@@ -546,13 +606,14 @@
   logic desc_free;
   logic packet_mac;
 
-  assign drain_finished = ~drain_more_q | (ended_q & ~behind_any_q);
+  assign drain_finished = (~drain_more_q | (ended_q & ~behind_any_q)) & ~esn_back_q & ~esn_ahead_q;
   // A packet waits one cycle when its last drained block still has an ICV word
   // to give up.
   assign packet_done    = status_valid & ~clear_q & (icv_hit_q == 3'd0) &
                           (~mask_final | (drain_finished & copy_free));
   assign desc_free      = ~desc_valid | desc_ready;
   assign release_packet = packet_done & desc_free;
+  assign esn_release    = release_packet & esn_q;
 
   // The clear of the packet's state reaches most registers of the unit, so
   // it comes from one flop, set in reset and in the cycle after the
@@ -603,8 +664,8 @@
       desc_sa_index_q     <= sa_index_q;
       desc_egress_q       <= egress_q;
       desc_copy_base_q    <= base_q;
-      desc_blocks_q       <= ip_blocks;
-      desc_last_bytes_q   <= ip_last_bytes;
+      desc_blocks_q       <= ip_blocks + {6'd0, esn_spill};
+      desc_last_bytes_q   <= ~esn_q ? ip_last_bytes : esn_spill ? ip_last_bytes - 5'd12 : ip_last_bytes + 5'd4;
       desc_icv_rx_q       <= {icv_q[0], icv_q[1], icv_q[2]};
       desc_icv_offset_q   <= {5'd0, l3_offset_q} + {4'd0, ah_offset} + 11'd12;
       desc_stream_beats_q <= stream_beats_q;
diff -ruN a/rtl/ah_packet_buffer.sv b/rtl/ah_packet_buffer.sv
--- a/rtl/ah_packet_buffer.sv
+++ b/rtl/ah_packet_buffer.sv
@@ -205,6 +205,11 @@
     .write      (bank_write[0]),
     .address    (bank_address[0]),
     .write_data (bank_write_data[0][63:0]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (bank_data[0][63:0])
   );
 
@@ -215,6 +220,11 @@
     .write      (bank_write[0]),
     .address    (bank_address[0]),
     .write_data (bank_write_data[0][127:64]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (bank_data[0][127:64])
   );
 
@@ -225,6 +235,11 @@
     .write      (bank_write[1]),
     .address    (bank_address[1]),
     .write_data (bank_write_data[1][63:0]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (bank_data[1][63:0])
   );
 
@@ -235,6 +250,11 @@
     .write      (bank_write[1]),
     .address    (bank_address[1]),
     .write_data (bank_write_data[1][127:64]),
+    .esn_clock  (1'b0),
+    .esn_write  (1'b0),
+    .esn_address (8'd0),
+    .esn_data   (64'd0),
+    .esn_mask   (64'd0),
     .read_data  (bank_data[1][127:64])
   );
 
diff -ruN a/rtl/ah_sram_256x64.sv b/rtl/ah_sram_256x64.sv
--- a/rtl/ah_sram_256x64.sv
+++ b/rtl/ah_sram_256x64.sv
@@ -6,6 +6,11 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [63:0] write_data,
+  input  logic        esn_clock,             // clk where the BIST port is used
+  input  logic        esn_write,             // write through the BIST port
+  input  logic [7:0]  esn_address,
+  input  logic [63:0] esn_data,
+  input  logic [63:0] esn_mask,
   output logic [63:0] read_data
 );
 
@@ -23,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_dout),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
+    .A_BIST_CLK  (esn_clock),
+    .A_BIST_EN   (esn_write),
+    .A_BIST_MEN  (esn_write),
+    .A_BIST_WEN  (esn_write),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_ADDR (esn_address),
+    .A_BIST_DIN  (esn_data),
+    .A_BIST_BM   (esn_mask)
   );
 
   // READ CAPTURE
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
+  logic         copy_wr_back;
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
+    .copy_wr_back    (copy_wr_back),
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
+    .copy_wr_back    (copy_wr_back),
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
@@ -303,7 +303,10 @@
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
@@ -321,6 +324,8 @@
         else if (zero[i]) value = 0;
         outcome.authenticated.push_back(value);
       end
+      if (esn)
+        for (int i = 0; i < 4; i++) outcome.authenticated.push_back(seq_high[31 - 8*i -: 8]);
       for (int i = 0; i < ICV_BYTES; i++)
         outcome.icv_received[95 - 8*i -: 8] = stream[l3_offset + outcome.ah_offset + 12 + i];
       outcome.icv = xcbc_mac_96(keys, outcome.authenticated);
@@ -396,6 +401,15 @@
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
@@ -122,11 +122,14 @@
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
@@ -281,6 +284,7 @@
     bit mutable_nibble;        // the traffic-class nibble of an IPv6 header
     bit mutable_df;            // the don't-fragment flag of an IPv4 header
     int packet_count = 0;
+    int esn_percent = 0;       // packets sent with in_esn set
 
     function automatic byte_queue_t random_bytes(int count);
       byte_queue_t bytes;
@@ -472,6 +476,10 @@
       packet.mutable_positions = mutable_positions;
       packet.mutable_nibble = mutable_nibble;
       packet.mutable_df = mutable_df;
+      if (esn_percent > 0 && $urandom_range(0, 99) < esn_percent) begin
+        packet.esn = 1;
+        packet.seq_high = 32'($urandom);
+      end
       clear_marks();
       return packet;
     endfunction
@@ -537,7 +545,7 @@
       ah_outcome outcome;
       int        position;
       int        base = packet.l3_offset;
-      outcome = ah_model::ah_process(packet.bytes, base, 1'b1, keys);
+      outcome = ah_model::ah_process(packet.bytes, base, 1'b1, keys, packet.esn, packet.seq_high);
       if (!outcome.mac) return;
       packet.bytes = outcome.packet;
       foreach (packet.mutable_positions[i])
@@ -575,7 +583,8 @@
   function automatic void check_intent(bench_packet packet, int wanted);
     ah_outcome outcome;
     if (key_history[packet.sa].size() == 0) return;
-    outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][$]);
+    outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][$], packet.esn,
+                                   packet.seq_high);
     if (outcome.status != wanted) begin
       fail($sformatf("bench: the model gives status %0d for case '%s', meant to give %0d", outcome.status, packet.kind,
                      wanted));
@@ -628,6 +637,10 @@
     in_l3_offset = (send_beat == 0) ? 6'(sending.l3_offset) : 6'($urandom);
     in_esn = 1'($urandom);
     in_seq_high = 32'($urandom);
+    if (send_beat == 0) begin
+      in_esn = sending.esn;
+      in_seq_high = sending.seq_high;
+    end
     in_offered = 1;
   endfunction
 
@@ -672,7 +685,8 @@
       return;
     end
     for (int version = packet.version_low; version < key_history[packet.sa].size(); version++) begin
-      outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][version]);
+      outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][version],
+                                     packet.esn, packet.seq_high);
       candidates.push_back(outcome);
       candidate_versions.push_back(version);
       if (!outcome.mac) break;
@@ -1076,6 +1090,7 @@
   localparam int MODE_LONG_SHORT = 2;
   localparam int MODE_SHORT_MIX  = 3;
   localparam int MODE_SHORT_147  = 4;
+  localparam int MODE_ESN_SHORT  = 5;
 
   function automatic bench_packet random_error_packet(int sa, bit egress);
     bench_packet packet;
@@ -1137,6 +1152,7 @@
       MODE_LONG_SHORT: send(throughput_packet(pattern_step % 21 == 0 ? 1500 : 64));
       MODE_SHORT_MIX: send(throughput_packet(pattern_step % 2 == 0 ? 49 : 84));
       MODE_SHORT_147: send(throughput_packet(147));
+      MODE_ESN_SHORT: send(throughput_packet(pattern_step % 2 == 0 ? 45 : 64));
       default: begin
         if ($urandom_range(0, 99) < traffic_error_percent) begin
           send(random_error_packet(sa, egress));
@@ -1891,6 +1907,69 @@
     check_counters();
   endtask
 
+  // EXTENDED SEQUENCE NUMBERS
+  // Every residue of the IP length modulo 16 with and without the ESN bytes, then mixed traffic, short ESN packets back
+  // to back against their guaranteed rate, and ESN packets that wait at the port while the output is held.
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
+      bit egress = (n % 4 < 2);
+      packet = build.normal_packet(n % 2 ? 5 : 250, egress, 64 + n % 16 + 16 * $urandom_range(0, 6), n % 3 == 0 ? 2 : 0);
+      packet.esn = (n % 8 != 7);
+      packet.seq_high = 32'($urandom);
+      packet.kind = $sformatf("%s, IP length %0d mod 16, ESN %0d", packet.kind, packet.ip_length % 16, packet.esn);
+      sign_packet(packet, (n % 5 == 4) ? SIGN_BAD_ICV : SIGN_GOOD);
+      check_intent(packet, egress ? STATUS_EGRESS : (n % 5 == 4) ? STATUS_MISMATCH : STATUS_MATCH);
+      send(packet);
+    end
+    wait_drained();
+    check_counters();
+
+    build.esn_percent = 50;
+    for (int n = 0; n < 150; n++) begin
+      if (n % 7 == 6) send(random_error_packet(6, n % 2));
+      else send_normal(n % 3 ? 5 : 6, $urandom_range(0, 1), $urandom_range(0, 9) == 0 ? SIGN_BAD_ICV : SIGN_GOOD);
+    end
+    wait_drained();
+    check_counters();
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
@@ -2125,6 +2204,7 @@
         "short": test_short();
         "capacity": test_capacity();
         "queue": test_queue();
+        "esn": test_esn();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
