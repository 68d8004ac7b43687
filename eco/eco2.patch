diff -u a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -190,6 +190,8 @@ first 128 bytes of the IP packet. A packet gets status 4 when any of the followi
 * an IPv4 option's length is below 2 or runs past the header, or an IPv6 option runs past its extension header;
 * the protocol or next-header chain reaches neither AH (51) nor one of hop-by-hop options (0), destination options (60),
   routing (43) or fragment (44);
+* ``CONTROL`` bit 0 is set and an IPv4 option is neither kept (see Authenticated data) nor listed in RFC 4302,
+  Appendix A as mutable or experimental (types 7, 10, 11, 12, 15, 68, 82, 136, 142, 144, 145, 147 and 205);
 * the AH header's payload length field is not 4 (an ICV of other than 96 bits);
 * the AH header does not end within the first 128 bytes of the IP packet.
 
@@ -288,9 +290,9 @@ six ``ctrl_clk`` cycles, and waits while the core is in reset.
      - 0x4148_0001.
    * - 0x0004
      - ``CONTROL``
-     - RO
-     - Reserved. Reads 0, writes are ignored. Bit 0 is reserved for sending packets with unrecognized IPv4 options to the
-       exception path.
+     - RW
+     - Bit 0: IPv4 options that RFC 4302 does not list send the packet to the CPU path with status 4, instead of being
+       zeroed (see Header parsing). Other bits read 0 and ignore writes. Cleared by ``ctrl_rst_n`` only.
    * - 0x0008
      - ``STATUS``
      - RO
@@ -326,6 +328,9 @@ six ``ctrl_clk`` cycles, and waits while the core is in reset.
      - RO
      - Packets sent with status 5.
 
+A packet whose ``in_sop`` beat is taken after the ``reg_ack`` cycle of a ``CONTROL`` write is parsed with the new bit 0.
+A packet taken before may be parsed with the old or the new value.
+
 Other addresses read 0 and ignore writes. The counters are 32 bits, wrap at 2^32 and are cleared only by the core reset.
 A counter read returns the value at the ``core_clk`` edge at which the core serves the request.
 
diff -u a/rtl/ah_mask_align.sv b/rtl/ah_mask_align.sv
--- a/rtl/ah_mask_align.sv
+++ b/rtl/ah_mask_align.sv
@@ -32,7 +32,9 @@ module ah_mask_align (
   output logic [6:0]   desc_blocks,
   output logic [4:0]   desc_last_bytes,
   output logic [95:0]  desc_icv_rx,
-  output logic [27:0]  desc_info
+  output logic [27:0]  desc_info,
+
+  input  logic         options_to_cpu
 );
 
   function automatic logic [7:0] lane_byte(input logic [127:0] block, input int lane);
@@ -520,6 +522,7 @@ module ah_mask_align (
     .received_blocks (block_count_q),
     .stream_bytes    (stream_ip_bytes_q),
     .stream_ended    (ended_q),
+    .options_to_cpu  (options_to_cpu),
     .mask            (mask),
     .mask_nibble     (mask_nibble),
     .mask_final      (mask_final),
diff -u a/rtl/ah_parser.sv b/rtl/ah_parser.sv
--- a/rtl/ah_parser.sv
+++ b/rtl/ah_parser.sv
@@ -12,6 +12,7 @@
   input  logic [6:0]   received_blocks,   // IP blocks in the window so far
   input  logic [10:0]  stream_bytes,      // IP bytes of the stream, valid once it has ended
   input  logic         stream_ended,
+  input  logic         options_to_cpu,    // unlisted IPv4 options go to the CPU path
 
   output logic [127:0] mask,              // bit i zeroes IP byte i
   output logic         mask_nibble,       // zero the low nibble of byte 0
@@ -108,6 +109,23 @@
     endcase
   endfunction
 
+  // Options that RFC 4302, Appendix A lists as mutable or experimental, which
+  // are zeroed whatever options_to_cpu says.
+  function automatic logic option_listed(input logic [7:0] kind);
+    case (kind)
+      8'd7, 8'd10, 8'd11, 8'd12, 8'd15, 8'd68, 8'd82, 8'd136, 8'd142, 8'd144, 8'd145, 8'd147, 8'd205: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  // End of list, no operation and the source routes have outcomes of their own.
+  function automatic logic option_unlisted(input logic [7:0] kind);
+    case (kind)
+      8'd0, 8'd1, 8'd131, 8'd137: return 1'b0;
+      default:                    return ~option_kept(kind) & ~option_listed(kind);
+    endcase
+  endfunction
+
   // One option, given its type and length. An IPv4 option starts at base,
   // and an IPv6 option's data starts there. A pad (IPv4 no operation, IPv6
   // Pad1) is a single byte.
@@ -537,6 +555,18 @@
     end
   end
 
+  // UNLISTED OPTIONS
+  // With options_to_cpu set, a step that takes an unlisted IPv4 option ends
+  // the walk in status 4, as a source route does. FINISH still waits for the
+  // whole IPv4 header, so a stream that ends inside it gets status 5.
+  logic unlisted_step;
+
+  assign unlisted_step = options_to_cpu && (state_q == V4_OPTION) && step_ready &&
+                         (option_unlisted(read_byte[0]) ||
+                          ((step_select[1] || step_select[7]) && option_unlisted(read_byte[1])) ||
+                          ((step_select[2] || step_select[5]) && option_unlisted(read_byte[2])) ||
+                          ((step_select[3] || step_select[6] || step_select[7]) && option_unlisted(read_byte[3])));
+
   // WALK
   logic chain_now;
 
@@ -710,6 +740,11 @@
       end
     end
 
+    if (unlisted_step) begin
+      outcome_next = STATUS_CPU;
+      state_next   = FINISH;
+    end
+
     if (clear) begin
       state_next = BASE;
     end
diff -u a/rtl/ah_reg_port.sv b/rtl/ah_reg_port.sv
--- a/rtl/ah_reg_port.sv
+++ b/rtl/ah_reg_port.sv
@@ -15,7 +15,8 @@ module ah_reg_port (
   output logic [383:0] core_keys,
   input  logic         core_ack,
   input  logic [31:0]  core_rdata,
-  input  logic         core_in_reset
+  input  logic         core_in_reset,
+  output logic         options_to_cpu
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4148_0001;
@@ -45,6 +46,7 @@ module ah_reg_port (
 
   // ADDRESS DECODE
   logic       is_id;
+  logic       is_control;
   logic       is_status;
   logic       is_stage;
   logic       is_commit;
@@ -54,6 +56,7 @@ module ah_reg_port (
   logic [2:0] request_op;
 
   assign is_id       = request_word_q == 14'h0000;
+  assign is_control  = request_word_q == 14'h0001;
   assign is_status   = request_word_q == 14'h0002;
   assign is_stage    = request_word_q[13:4] == '0 && request_word_q[3:2] != 2'b00;
   assign is_commit   = request_word_q == 14'h0010;
@@ -102,6 +105,8 @@ module ah_reg_port (
     local_rdata = '0;
     if (is_id) begin
       local_rdata = ID_VALUE;
+    end else if (is_control) begin
+      local_rdata = {31'd0, options_to_cpu};
     end else if (is_status) begin
       local_rdata = {31'd0, core_in_reset};
     end else if (is_stage) begin
@@ -109,6 +114,15 @@ module ah_reg_port (
     end
   end
 
+  // CONTROL
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      options_to_cpu <= 1'b0;
+    end else if (state_q == PORT_ACCESS && request_write_q && is_control) begin
+      options_to_cpu <= request_wdata_q[0];
+    end
+  end
+
   // CORE REQUEST SPACING
   // A core still serving a withdrawn request can raise its acknowledge up to two core cycles after
   // the drop. The request stays low for three cycles so that such a late acknowledge shows on
diff -u a/rtl/ah_transform.sv b/rtl/ah_transform.sv
--- a/rtl/ah_transform.sv
+++ b/rtl/ah_transform.sv
@@ -131,6 +131,7 @@ module ah_transform #(
   logic [4:0]   desc_last_bytes;
   logic [95:0]  desc_icv_rx;
   logic [27:0]  desc_info;
+  logic         options_to_cpu;
 
   ah_mask_align u_mask_align (
     .clk             (core_clk),
@@ -162,7 +163,8 @@ module ah_transform #(
     .desc_blocks     (desc_blocks),
     .desc_last_bytes (desc_last_bytes),
     .desc_icv_rx     (desc_icv_rx),
-    .desc_info       (desc_info)
+    .desc_info       (desc_info),
+    .options_to_cpu  (options_to_cpu)
   );
 
   // KEY STORE
@@ -384,6 +386,7 @@ module ah_transform #(
   logic         core_ack;
   logic [31:0]  core_rdata;
   logic         core_in_reset;
+  logic         control_options;
 
   ah_reg_port u_reg_port (
     .clk           (ctrl_clk),
@@ -401,7 +404,16 @@ module ah_transform #(
     .core_keys     (core_keys),
     .core_ack      (core_ack),
     .core_rdata    (core_rdata),
-    .core_in_reset (core_in_reset)
+    .core_in_reset (core_in_reset),
+    .options_to_cpu (control_options)
+  );
+
+  // CONTROL bit 0 changes only by a register write, and the parser may see
+  // the old or the new value for a packet that is being parsed at the time.
+  ah_sync u_options_sync (
+    .clk      (core_clk),
+    .async_in (control_options),
+    .sync_out (options_to_cpu)
   );
 
   ah_reg_cdc u_reg_cdc (
diff -u a/tb/ah_ref_model_pkg.sv b/tb/ah_ref_model_pkg.sv
--- a/tb/ah_ref_model_pkg.sv
+++ b/tb/ah_ref_model_pkg.sv
@@ -170,10 +170,19 @@ package ah_ref_model_pkg;
     endfunction
 
     // AH PACKET RULES
+    // CONTROL bit 0: IPv4 options that RFC 4302, Appendix A does not list go to the CPU path with status 4.
+    static bit options_to_cpu = 0;
+
     static function automatic bit ipv4_option_kept(byte unsigned option_type);
       return option_type inside {8'd0, 8'd1, 8'd130, 8'd133, 8'd134, 8'd148, 8'd149};
     endfunction
 
+    // Listed as mutable, or as experimental or superseded, and zeroed
+    static function automatic bit ipv4_option_listed(byte unsigned option_type);
+      return option_type inside {8'd7, 8'd10, 8'd11, 8'd12, 8'd15, 8'd68, 8'd82, 8'd131, 8'd136, 8'd137, 8'd142, 8'd144,
+                                 8'd145, 8'd147, 8'd205};
+    endfunction
+
     // Walks the headers of the IP packet at stream byte l3_offset. Fills status, ip_length, ah_offset and the zero mask.
     static function automatic void ah_parse(byte_queue_t stream, int l3_offset, ah_outcome outcome, ref bit zero[2048]);
       byte unsigned ip[2048];
@@ -222,6 +231,10 @@ package ah_ref_model_pkg;
             cpu_status = STATUS_SOURCE_ROUTE;
             break;
           end
+          if (options_to_cpu && !ipv4_option_kept(option_type) && !ipv4_option_listed(option_type)) begin
+            cpu_status = STATUS_NOT_HANDLED;
+            break;
+          end
           if (!ipv4_option_kept(option_type))
             for (int i = position; i < position + option_length; i++) zero[i] = 1;
           position += option_length;
diff -u a/tb/ah_transform_tb.sv b/tb/ah_transform_tb.sv
--- a/tb/ah_transform_tb.sv
+++ b/tb/ah_transform_tb.sv
@@ -322,6 +322,8 @@ module ah_transform_tb;
       return {bytes, random_bytes(length - 2)};
     endfunction
 
+    bit unlisted_option;       // the last normal packet has an IPv4 option that RFC 4302 does not list
+
     function automatic int unknown_ipv4_option_type();
       int option_type;
       do option_type = $urandom_range(2, 255);
@@ -373,6 +375,8 @@ module ah_transform_tb;
         end else begin
           if (!ah_model::ipv4_option_kept(8'(option_type)))
             for (int i = 2; i < length; i++) mutable_positions.push_back(20 + options.size() + i);
+          if (!ah_model::ipv4_option_kept(8'(option_type)) && !ah_model::ipv4_option_listed(8'(option_type)))
+            unlisted_option = 1;
           options = {options, ipv4_option(option_type, length)};
         end
       end
@@ -505,6 +509,7 @@ module ah_transform_tb;
       int          header_end;
       int          ah_position;
       clear_marks();
+      unlisted_option = 0;
       if (kind < 0) kind = $urandom_range(0, 6);
       case (kind)
         0: begin
@@ -605,10 +610,13 @@ module ah_transform_tb;
     send_queue.push_back(packet);
   endfunction
 
+  // While CONTROL bit 0 is set, an ordinary packet with an unlisted IPv4 option goes to the CPU path.
   function automatic void send_normal(int sa, bit egress, sign_t how = SIGN_GOOD);
     bench_packet packet = build.normal_packet(sa, egress);
+    int          wanted = egress ? STATUS_EGRESS : (how == SIGN_GOOD) ? STATUS_MATCH : STATUS_MISMATCH;
+    if (ah_model::options_to_cpu && build.unlisted_option) wanted = STATUS_NOT_HANDLED;
     sign_packet(packet, how);
-    check_intent(packet, egress ? STATUS_EGRESS : (how == SIGN_GOOD) ? STATUS_MATCH : STATUS_MISMATCH);
+    check_intent(packet, wanted);
     send(packet);
   endfunction
 
@@ -1583,7 +1591,9 @@ module ah_transform_tb;
     expect_register(ADDRESS_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
     expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
     reg_write_checked(ADDRESS_CONTROL, 32'hffff_ffff);
-    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after a write");
+    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after a write");
+    reg_write_checked(ADDRESS_CONTROL, 32'hffff_fffe);
+    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL cleared");
     expect_register(ADDRESS_STATUS, 32'h0, "STATUS");
     latencies.push_back(last_latency);
     reg_write_checked(ADDRESS_STATUS, 32'hffff_ffff);
@@ -1699,6 +1709,92 @@ module ah_transform_tb;
     check_counters();
   endtask
 
+  // UNLISTED IPV4 OPTIONS
+  // CONTROL bit 0 sends IPv4 packets with an option that RFC 4302, Appendix A does not list to the CPU path, and
+  // listed options keep their treatment. The bit changes only while the block is empty, and a ctrl reset clears it.
+  task automatic set_options_to_cpu(bit on);
+    wait_drained();
+    reg_write_checked(ADDRESS_CONTROL, {31'($urandom), on});
+    expect_register(ADDRESS_CONTROL, {31'd0, on}, "CONTROL");
+    core_cycles(4);
+    ah_model::options_to_cpu = on;
+  endtask
+
+  function automatic bench_packet options_packet(string name, byte_queue_t options, int ip_length, bit egress);
+    build.clear_marks();
+    while (options.size() % 4 != 0) options.push_back(8'd1);
+    return build.wrap_packet(name, build.ipv4_packet(ip_length, options, 51, 16'h0000, build.ah_header(6)), ip_length, 8,
+                             egress);
+  endfunction
+
+  task automatic option_cases(bit on);
+    byte_queue_t options;
+    for (int n = 0; n < 2; n++) begin
+      bit egress = n;
+      int mac = egress ? STATUS_EGRESS : STATUS_MATCH;
+      int cpu = on ? STATUS_NOT_HANDLED : mac;
+      options = build.ipv4_option(25, 4);
+      send_case(options_packet("IPv4 unlisted option", options, $urandom_range(60, 200), egress), cpu, SIGN_GOOD);
+      options = {build.ipv4_option(7, 7), build.ipv4_option(68, 12), build.ipv4_option(82, 12)};
+      send_case(options_packet("IPv4 record route, time stamp, traceroute", options, 180, egress), mac, SIGN_GOOD);
+      options = {build.ipv4_option(136, 4), build.ipv4_option(205, 3), build.ipv4_option(10, 6), build.ipv4_option(147, 4)};
+      send_case(options_packet("IPv4 experimental options", options, 150, egress), mac, SIGN_GOOD);
+      options = {build.ipv4_option(148, 4), build.ipv4_option(222, 5), build.ipv4_option(130, 3)};
+      send_case(options_packet("IPv4 router alert, then an unlisted option", options, 99, egress), cpu, SIGN_GOOD);
+      options = {build.ipv4_option(30, 6), build.ipv4_option(131, 7)};
+      send_case(options_packet("IPv4 unlisted option, then source route", options, 120, egress),
+                on ? STATUS_NOT_HANDLED : STATUS_SOURCE_ROUTE, SIGN_GOOD);
+      options = {build.ipv4_option(137, 7), build.ipv4_option(30, 6)};
+      send_case(options_packet("IPv4 source route, then an unlisted option", options, 120, egress), STATUS_SOURCE_ROUTE,
+                SIGN_GOOD);
+      options = {build.ipv4_option(1, 1), 8'd0, 8'd99, 8'd4, 8'd1};
+      send_case(options_packet("IPv4 unlisted type after end of list", options, 90, egress), mac, SIGN_GOOD);
+      options = {build.ipv4_option(7, 7), build.ipv4_option(25, 5)};
+      send_case(options_packet("IPv4 record route, then an unlisted option", options, 80, egress), cpu, SIGN_GOOD);
+      options = {build.ipv4_option(25, 4), 8'd77, 8'd30};
+      send_case(options_packet("IPv4 unlisted option running past the header", options, 90, egress), STATUS_NOT_HANDLED,
+                SIGN_GOOD);
+      options = build.ipv4_option(25, 8);
+      send_case(options_packet("IPv4 unlisted option, over 1,500 bytes", options, 1520, egress), STATUS_LENGTH, SIGN_GOOD);
+      send_case(build.normal_packet(8, egress, 0, 3), mac, SIGN_GOOD);
+    end
+  endtask
+
+  task automatic test_exception();
+    load_sas('{3, 8});
+    gap_percent = 20;
+    ready_percent = 80;
+    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
+    option_cases(0);
+    set_options_to_cpu(1);
+    option_cases(1);
+
+    // random options, some unlisted, in every kind of packet
+    for (int n = 0; n < 150; n++) begin
+      bench_packet packet;
+      if (n % 10 == 9) packet = random_error_packet(8, n % 2);
+      else packet = build.normal_packet(8, $urandom_range(0, 1), 0, (n % 2) ? 1 : $urandom_range(0, 6));
+      sign_packet(packet, $urandom_range(0, 9) == 0 ? SIGN_BAD_ICV : SIGN_GOOD);
+      send(packet);
+    end
+    wait_drained();
+    check_counters();
+
+    set_options_to_cpu(0);
+    option_cases(0);
+    set_options_to_cpu(1);
+
+    // a ctrl reset clears the bit
+    wait_clear_of_edges(0, 1);
+    ctrl_reset(reset_length(ctrl_period, 4));
+    ah_model::options_to_cpu = 0;
+    ctrl_cycles(3);
+    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after a ctrl reset");
+    option_cases(0);
+    wait_drained();
+    check_counters();
+  endtask
+
   task automatic expect_counters_zero();
     logic [31:0] value;
     for (int i = 0; i < 5; i++) begin
@@ -2354,6 +2450,7 @@ module ah_transform_tb;
         "egress": test_egress();
         "ingress": test_ingress();
         "registers": test_registers();
+        "exception": test_exception();
         "reset_core": test_reset_core();
         "reset_ctrl": test_reset_ctrl();
         "reset_both": test_reset_both();
