// Self-checking top-level testbench of ah_transform against the reference model.
module ah_transform_tb;
  import ah_ref_model_pkg::*;

  // CLOCKS
  real  core_period = 7.09;
  real  ctrl_period = 20.0;
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The control clock starts at an odd offset so that the two clocks drift against each other.
  initial begin
    #3.3;
    forever #(ctrl_period / 2.0) ctrl_clk = ~ctrl_clk;
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_last_bytes = '0;
  logic [7:0]   in_sa_index = '0;
  logic         in_egress = 1'b0;
  logic [5:0]   in_l3_offset = '0;
  logic         in_esn = 1'b0;
  logic [31:0]  in_seq_high = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_last_bytes;
  logic [3:0]   out_status;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ah_transform dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_last_bytes  (in_last_bytes),
    .in_sa_index    (in_sa_index),
    .in_egress      (in_egress),
    .in_l3_offset   (in_l3_offset),
    .in_esn         (in_esn),
    .in_seq_high    (in_seq_high),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_last_bytes (out_last_bytes),
    .out_status     (out_status),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_KEY_STAGE  = 16'h0010;
  localparam logic [15:0] ADDRESS_KEY_COMMIT = 16'h0040;
  localparam logic [15:0] ADDRESS_COUNTERS   = 16'h0100;
  localparam logic [31:0] ID_VALUE           = 32'h4148_0001;

  localparam int COUNTER_RX           = 0;
  localparam int COUNTER_TX           = 1;
  localparam int COUNTER_ICV_FAILURES = 2;
  localparam int COUNTER_CPU          = 3;
  localparam int COUNTER_LENGTH       = 4;
  localparam string COUNTER_NAMES[5] = '{"RX_PACKETS", "TX_PACKETS", "ICV_FAILURES", "CPU_PACKETS", "LENGTH_ERRORS"};

  // A port register answers with reg_ack in the second cycle after the one in which reg_req rises.
  localparam int LOCAL_ACK_CYCLES = 2;

  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;
  localparam int     STALL_LIMIT = 6000;
  localparam int     COPY_NEAR_FULL = 509;  // three blocks short of the 512-block copy ring

  // BENCH STATE
  class bench_packet;
    int          id;
    string       kind;
    byte_queue_t bytes;
    int          l3_offset;
    bit          egress;
    int          sa;
    int          ip_length;
    int          version_low;  // oldest key version of the SA that the packet may meet
    longint      sop_edge;
    longint      release_edge;  // core edge at which its out_sop beat was taken
    int          copy_blocks;  // copy blocks that its beats taken so far can fill
    int          mutable_positions[$];
    bit          mutable_nibble;
    bit          mutable_df;

    function void dump();
      string line;
      $display("  packet %0d (%s): sa %0d, %s, l3 offset %0d, IP length %0d, %0d stream bytes, accepted at core edge %0d",
               id, kind, sa, egress ? "egress" : "ingress", l3_offset, ip_length, bytes.size(), sop_edge);
      for (int row = 0; row < (bytes.size() + 15) / 16; row++) begin
        line = "";
        for (int i = 16 * row; i < 16 * row + 16 && i < bytes.size(); i++) line = {line, $sformatf(" %02x", bytes[i])};
        $display("  %04x:%s", 16 * row, line);
      end
    endfunction
  endclass

  typedef enum {SIGN_GOOD, SIGN_BAD_ICV, SIGN_BAD_PAYLOAD, SIGN_NONE} sign_t;

  string  test_name = "egress";
  int     seed = 1;
  int     errors = 0;
  bit     finished = 0;
  string  first_error = "";
  bit     checks_on = 0;
  longint core_edges = 0;
  longint ctrl_edges = 0;
  real    core_edge_time = 0.0;
  real    ctrl_edge_time = 0.0;

  // every key set committed to an SA, and the oldest one that the store may still hold
  key_set_t key_history[256][$];
  int       key_floor[256] = '{default: 0};
  int       key_matched[256] = '{default: 0};

  // resets
  longint core_assert_edge = 0;
  longint core_release_edge = NEVER;
  longint ctrl_assert_edge = 0;
  longint ctrl_release_edge = NEVER;
  bit     core_abort = 1;
  bit     ctrl_abort = 1;

  // input driver
  bench_packet send_queue[$];
  bench_packet sending;
  int          send_beat = 0;
  int          gap_percent = 20;
  bit          in_offered = 0;
  int          input_waiting = 0;   // cycles that the current beat has waited for in_ready
  bit          seen_in_ready = 0;

  // scoreboard
  bench_packet expected[$];
  bench_packet receiving;
  ah_outcome   candidates[$];
  int          candidate_versions[$];
  int          receive_beat = 0;
  int          ready_percent = 70;
  bit          out_ready_driven = 0;
  bit          seen_out_valid = 0;
  logic [127:0] seen_out_data = '0;
  logic        seen_out_sop = 1'b0;
  logic        seen_out_eop = 1'b0;
  logic [3:0]  seen_out_last_bytes = '0;
  logic [3:0]  seen_out_status = '0;
  int          stall_cycles = 0;

  // model counters, and the released AH bytes for throughput
  longint model_counts[5] = '{default: 0};
  longint ah_bytes_released = 0;
  longint beats_accepted = 0;
  longint packets_released = 0;
  int     copy_blocks_held = 0;
  int     copy_blocks_peak = 0;
  int     status_seen[16] = '{default: 0};
  longint last_sop_edge = 0;
  int     core_reset_count = 0;
  int     ctrl_reset_count = 0;
  int     commits_cut = 0;
  int     commits_cut_written = 0;
  int     met_old_keys = 0;
  int     met_new_keys = 0;

  // register port
  bit     previous_ack = 0;
  int     last_latency = 0;

  // traffic
  bit     traffic_on = 0;
  int     traffic_mode = 0;
  int     traffic_sas[$];
  int     traffic_egress_percent = 60;
  int     traffic_error_percent = 0;
  int     pattern_step = 0;
  int     workload_bag[$];

  // TASKS AND FUNCTIONS
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("checked %0d packets (status 0 to 5: %0d %0d %0d %0d %0d %0d), %0d core and %0d ctrl resets, %0d commits cut (%0d written)",
             packets_released, status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
             core_reset_count, ctrl_reset_count, commits_cut, commits_cut_written);
    $display("copy ring: at most %0d blocks of waiting packets, near full at %0d", copy_blocks_peak, COPY_NEAR_FULL);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = message;
    $display("%0.1f ns: ERROR %s", $realtime, message);
    if (errors >= 3) finish_run();
  endfunction

  function automatic int beats_of(bench_packet packet);
    return (packet.bytes.size() + 15) / 16;
  endfunction

  // Only a packet that has not begun to leave can hold copy blocks, since its MAC is done once it leaves. Each block it
  // writes holds IP bytes of beats already taken, so this bounds the blocks it holds.
  function automatic int copy_blocks_of(bench_packet packet, int beats);
    int stream_bytes = (16 * beats < packet.bytes.size()) ? 16 * beats : packet.bytes.size();
    int ip_bytes = stream_bytes - packet.l3_offset;
    return (ip_bytes > 0) ? (ip_bytes + 15) / 16 : 0;
  endfunction

  // A reset acts at the third edge after its pin falls and ends at the third edge after it rises, and the ports are quiet
  // from the one edge up to the other. The reset tasks keep both pin changes clear of edges, which makes both edges exact.
  // In scan mode the pin reaches the flops directly, so both edges are the first after the pin changes.
  function automatic longint reset_acts(longint pin_edge);
    return pin_edge + ((scan_mode === 1'b1) ? 1 : 3);
  endfunction

  function automatic bit core_quiet();
    return core_edges >= reset_acts(core_assert_edge) && core_edges < reset_acts(core_release_edge);
  endfunction

  function automatic bit core_settling();
    return core_rst_n !== 1'b1 || core_edges < core_release_edge + 3;
  endfunction

  function automatic bit ctrl_quiet();
    return ctrl_edges >= reset_acts(ctrl_assert_edge) && ctrl_edges < reset_acts(ctrl_release_edge);
  endfunction

  function automatic bit ctrl_settling();
    return ctrl_rst_n !== 1'b1 || ctrl_edges < ctrl_release_edge + 3;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // Keeps a pin change at least 0.4 ns away from the edges of the clocks named, so that the edge it lands after is known.
  task automatic wait_clear_of_edges(bit core, bit ctrl);
    real now;
    forever begin
      now = $realtime;
      if (core && (now - core_edge_time < 0.4 || core_edge_time + core_period - now < 0.4)) #0.5;
      else if (ctrl && (now - ctrl_edge_time < 0.4 || ctrl_edge_time + ctrl_period - now < 0.4)) #0.5;
      else break;
    end
  endtask

  // PACKET BUILDERS
  // The builders live in a class so that Verilator calls them rather than copying them into every test.
  class packet_builder;
    int mutable_positions[$];  // IP bytes that may change in transit without changing the ICV
    bit mutable_nibble;        // the traffic-class nibble of an IPv6 header
    bit mutable_df;            // the don't-fragment flag of an IPv4 header
    int packet_count = 0;

    function automatic byte_queue_t random_bytes(int count);
      byte_queue_t bytes;
      for (int i = 0; i < count; i++) bytes.push_back(8'($urandom));
      return bytes;
    endfunction

    function automatic byte_queue_t ah_header(int next_header, int payload_length = 4);
      byte_queue_t bytes = {8'(next_header), 8'(payload_length), 8'h00, 8'h00};
      return {bytes, random_bytes(4 * (payload_length + 2) - 4)};
    endfunction

    function automatic void clear_marks();
      mutable_positions = {};
      mutable_nibble = 0;
      mutable_df = 0;
    endfunction

    function automatic byte_queue_t ipv4_option(int option_type, int length);
      byte_queue_t bytes = {8'(option_type), 8'(length)};
      return {bytes, random_bytes(length - 2)};
    endfunction

    function automatic int unknown_ipv4_option_type();
      int option_type;
      do option_type = $urandom_range(2, 255);
      while (option_type inside {130, 131, 133, 134, 137, 148, 149});
      return option_type;
    endfunction

    // Options start at IP byte 20. Kept ones are copied into the MAC, all others are zeroed as a whole.
    function automatic byte_queue_t random_ipv4_options(int budget);
      byte_queue_t options;
      int          option_type;
      int          length;
      int          count = $urandom_range(1, 5);
      for (int n = 0; n < count; n++) begin
        case ($urandom_range(0, 6))
          0: begin
            option_type = 1;
            length = 1;
          end
          1: begin
            option_type = 148;
            length = 4;
          end
          2: begin
            case ($urandom_range(0, 3))
              0: option_type = 130;
              1: option_type = 133;
              2: option_type = 134;
              default: option_type = 149;
            endcase
            length = $urandom_range(3, 11);
          end
          3: begin
            option_type = 7;
            length = 4 * $urandom_range(1, 3) + 3;
          end
          4: begin
            option_type = 68;
            length = 4 * $urandom_range(1, 3) + 4;
          end
          default: begin
            option_type = unknown_ipv4_option_type();
            length = $urandom_range(2, 8);
          end
        endcase
        if (options.size() + length > budget) break;
        if (option_type == 1) begin
          options.push_back(8'd1);
        end else begin
          if (!ah_model::ipv4_option_kept(8'(option_type)))
            for (int i = 2; i < length; i++) mutable_positions.push_back(20 + options.size() + i);
          options = {options, ipv4_option(option_type, length)};
        end
      end
      if (options.size() % 4 != 0 || $urandom_range(0, 3) == 0) begin
        if ($urandom_range(0, 1)) begin
          options.push_back(8'd0);
          while (options.size() % 4 != 0) options.push_back(8'($urandom));
        end else begin
          while (options.size() % 4 != 0) options.push_back(8'd1);
        end
      end
      return options;
    endfunction

    function automatic byte_queue_t ipv4_packet(int ip_length, byte_queue_t options, int protocol, logic [15:0] fragment,
                                                byte_queue_t rest);
      byte_queue_t bytes;
      int          header_length = 20 + options.size();
      bytes = {8'(8'h40 | header_length / 4), 8'($urandom), 8'(ip_length >> 8), 8'(ip_length), 8'($urandom), 8'($urandom),
               fragment[15:8], fragment[7:0], 8'($urandom), 8'(protocol), 8'($urandom), 8'($urandom)};
      bytes = {bytes, random_bytes(8), options, rest};
      while (bytes.size() < ip_length) bytes.push_back(8'($urandom));
      mutable_positions = {mutable_positions, 1, 8, 10, 11};
      mutable_df = 1;
      return bytes;
    endfunction

    function automatic logic [15:0] ipv4_flags();
      return {1'b0, 1'($urandom), 14'd0};
    endfunction

    function automatic byte_queue_t ipv6_packet(int ip_length, logic [7:0] traffic_class, logic [19:0] flow_label,
                                                int next_header, byte_queue_t rest);
      byte_queue_t bytes;
      int          payload_length = ip_length - 40;
      bytes = {8'({4'h6, traffic_class[7:4]}), 8'({traffic_class[3:0], flow_label[19:16]}), flow_label[15:8], flow_label[7:0],
               8'(payload_length >> 8), 8'(payload_length), 8'(next_header), 8'($urandom)};
      bytes = {bytes, random_bytes(32), rest};
      while (bytes.size() < ip_length) bytes.push_back(8'($urandom));
      mutable_positions = {mutable_positions, 1, 2, 3, 7};
      mutable_nibble = 1;
      return bytes;
    endfunction

    // Hop-by-hop or destination options header at IP byte position. Options with the change-en-route bit (0x20) have
    // their data zeroed in the MAC, when the header lies ahead of AH.
    function automatic byte_queue_t ipv6_options_header(int next_header, int position, int option_bytes, bit ahead_of_ah,
                                                        int change_percent = 50);
      byte_queue_t options;
      byte_queue_t header;
      int          option_type;
      int          length;
      int          total;
      int          padding;
      while (options.size() + 4 <= option_bytes) begin
        length = $urandom_range(0, 10);
        if (options.size() + 2 + length > option_bytes) length = option_bytes - options.size() - 2;
        case ($urandom_range(0, 9))
          0: option_type = 0;
          1: option_type = 1;
          default: begin
            option_type = {2'($urandom), 1'($urandom_range(0, 99) < change_percent), 5'($urandom_range(2, 31))};
          end
        endcase
        if (option_type == 0) begin
          options.push_back(8'd0);
          continue;
        end
        if (option_type[5] && ahead_of_ah)
          for (int i = 0; i < length; i++) mutable_positions.push_back(position + 2 + options.size() + 2 + i);
        options = {options, 8'(option_type), 8'(length), random_bytes(length)};
      end
      total = 2 + options.size();
      padding = (8 - total % 8) % 8;
      if (padding == 1) options.push_back(8'd0);
      else if (padding > 1) begin
        options = {options, 8'd1, 8'(padding - 2)};
        repeat (padding - 2) options.push_back(8'd0);
      end
      header = {8'(next_header), 8'((total + padding) / 8 - 1)};
      return {header, options};
    endfunction

    function automatic byte_queue_t ipv6_routing_header(int next_header);
      byte_queue_t header = {8'(next_header), 8'd2, 8'd0, 8'd1};
      return {header, random_bytes(20)};
    endfunction

    function automatic byte_queue_t ipv6_fragment_header(int next_header);
      byte_queue_t header = {8'(next_header), 8'd0};
      return {header, random_bytes(6)};
    endfunction

    function automatic int random_ip_length(int minimum);
      int pick = $urandom_range(0, 99);
      if (pick < 55) return $urandom_range(minimum, minimum + 160);
      if (pick < 90) return $urandom_range(minimum, 700);
      return $urandom_range(minimum, MAX_IP_LENGTH);
    endfunction

    function automatic bench_packet wrap_packet(string kind, byte_queue_t ip, int ip_length, int sa, bit egress,
                                                int l3_offset = -1, int padding = -1);
      bench_packet packet = new();
      if (l3_offset < 0) l3_offset = $urandom_range(0, 63);
      if (padding < 0) padding = $urandom_range(0, 1) ? 0 : $urandom_range(1, 40);
      if (l3_offset + ip.size() + padding > 1600) padding = 1600 - l3_offset - ip.size();
      if (padding < 0) padding = 0;
      packet.id = packet_count++;
      packet.kind = kind;
      packet.bytes = {random_bytes(l3_offset), ip, random_bytes(padding)};
      packet.l3_offset = l3_offset;
      packet.egress = egress;
      packet.sa = sa;
      packet.ip_length = ip_length;
      packet.mutable_positions = mutable_positions;
      packet.mutable_nibble = mutable_nibble;
      packet.mutable_df = mutable_df;
      clear_marks();
      return packet;
    endfunction

    // A packet that reaches AH with a valid length. Kinds: IPv4 with or without options, IPv6 with or without
    // hop-by-hop and destination options ahead of AH, and IPv6 with destination options behind AH.
    function automatic bench_packet normal_packet(int sa, bit egress, int ip_length = 0, int kind = -1);
      byte_queue_t ip;
      byte_queue_t options;
      byte_queue_t first;
      byte_queue_t second;
      string       name;
      int          header_end;
      int          ah_position;
      clear_marks();
      if (kind < 0) kind = $urandom_range(0, 6);
      case (kind)
        0: begin
          name = "IPv4";
          if (ip_length == 0) ip_length = random_ip_length(44);
          ip = ipv4_packet(ip_length, options, 51, ipv4_flags(), ah_header($urandom_range(0, 1) ? 6 : 17));
        end
        1: begin
          name = "IPv4 options";
          options = random_ipv4_options(37);
          header_end = 20 + options.size() + AH_LENGTH;
          if (ip_length == 0) ip_length = random_ip_length(header_end);
          ip = ipv4_packet(ip_length, options, 51, ipv4_flags(), ah_header(6));
        end
        2: begin
          name = "IPv6";
          if (ip_length == 0) ip_length = random_ip_length(64);
          ip = ipv6_packet(ip_length, 8'($urandom), 20'($urandom), 51, ah_header($urandom_range(0, 1) ? 6 : 59));
        end
        3, 4: begin
          name = (kind == 3) ? "IPv6 hop-by-hop" : "IPv6 destination options";
          first = ipv6_options_header(51, 40, $urandom_range(4, 40), 1);
          ah_position = 40 + first.size();
          if (ip_length == 0) ip_length = random_ip_length(ah_position + AH_LENGTH);
          ip = ipv6_packet(ip_length, 8'($urandom), 20'($urandom), (kind == 3) ? 0 : 60, {first, ah_header(6)});
        end
        5: begin
          name = "IPv6 hop-by-hop and destination options";
          first = ipv6_options_header(60, 40, $urandom_range(4, 24), 1);
          second = ipv6_options_header(51, 40 + first.size(), $urandom_range(4, 24), 1);
          ah_position = 40 + first.size() + second.size();
          if (ip_length == 0) ip_length = random_ip_length(ah_position + AH_LENGTH);
          ip = ipv6_packet(ip_length, 8'($urandom), 20'($urandom), 0, {first, second, ah_header(6)});
        end
        default: begin
          name = "IPv6 destination options behind AH";
          second = ipv6_options_header(6, 64, $urandom_range(4, 24), 0, 100);
          if (ip_length == 0) ip_length = random_ip_length(64 + second.size());
          if (ip_length < 64 + second.size()) ip_length = 64 + second.size();
          ip = ipv6_packet(ip_length, 8'($urandom), 20'($urandom), 51, {ah_header(60), second});
        end
      endcase
      return wrap_packet(name, ip, ip_length, sa, egress);
    endfunction

    // Ingress packets carry the ICV of the given key set. Mutable bytes are then changed, which must not matter.
    function automatic void sign(bench_packet packet, key_set_t keys, sign_t how);
      ah_outcome outcome;
      int        position;
      int        base = packet.l3_offset;
      outcome = ah_model::ah_process(packet.bytes, base, 1'b1, keys);
      if (!outcome.mac) return;
      packet.bytes = outcome.packet;
      foreach (packet.mutable_positions[i])
        if (base + packet.mutable_positions[i] < packet.bytes.size())
          packet.bytes[base + packet.mutable_positions[i]] = 8'($urandom);
      if (packet.mutable_nibble) packet.bytes[base][3:0] = 4'($urandom);
      if (packet.mutable_df) packet.bytes[base + 6][6] = 1'($urandom);
      case (how)
        SIGN_BAD_ICV: begin
          position = base + outcome.ah_offset + 12 + $urandom_range(0, 11);
          packet.bytes[position] ^= 8'(1 << $urandom_range(0, 7));
        end
        SIGN_BAD_PAYLOAD: begin
          if (outcome.ah_offset + AH_LENGTH < outcome.ip_length)
            position = base + $urandom_range(outcome.ah_offset + AH_LENGTH, outcome.ip_length - 1);
          else
            position = base + (packet.bytes[base][7:4] == 6 ? 24 : 16);
          packet.bytes[position] ^= 8'(1 << $urandom_range(0, 7));
        end
        default: ;
      endcase
    endfunction

  endclass

  packet_builder build = new();

  function automatic void sign_packet(bench_packet packet, sign_t how);
    if (packet.egress || how == SIGN_NONE) return;
    if (key_history[packet.sa].size() == 0) fail($sformatf("bench: SA %0d has no keys", packet.sa));
    else build.sign(packet, key_history[packet.sa][$], how);
  endfunction

  // The bench states what each directed case is meant to give, and the model must agree before the case is sent.
  function automatic void check_intent(bench_packet packet, int wanted);
    ah_outcome outcome;
    if (key_history[packet.sa].size() == 0) return;
    outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][$]);
    if (outcome.status != wanted) begin
      fail($sformatf("bench: the model gives status %0d for case '%s', meant to give %0d", outcome.status, packet.kind,
                     wanted));
      packet.dump();
    end
  endfunction

  function automatic void send(bench_packet packet);
    send_queue.push_back(packet);
  endfunction

  function automatic void send_normal(int sa, bit egress, sign_t how = SIGN_GOOD);
    bench_packet packet = build.normal_packet(sa, egress);
    sign_packet(packet, how);
    check_intent(packet, egress ? STATUS_EGRESS : (how == SIGN_GOOD) ? STATUS_MATCH : STATUS_MISMATCH);
    send(packet);
  endfunction

  // INPUT DRIVER
  function automatic void drive_idle_input();
    in_valid = 1'b0;
    in_data = {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
    in_sop = 1'($urandom);
    in_eop = 1'($urandom);
    in_last_bytes = 4'($urandom);
    in_sa_index = 8'($urandom);
    in_egress = 1'($urandom);
    in_l3_offset = 6'($urandom);
    in_esn = 1'($urandom);
    in_seq_high = 32'($urandom);
    in_offered = 0;
  endfunction

  function automatic void drive_beat();
    logic [127:0] data;
    int           index;
    int           beats = beats_of(sending);
    bit           last = (send_beat == beats - 1);
    for (int i = 0; i < 16; i++) begin
      index = 16 * send_beat + i;
      data[127 - 8*i -: 8] = (index < sending.bytes.size()) ? sending.bytes[index] : 8'($urandom);
    end
    in_valid = 1'b1;
    in_data = data;
    in_sop = (send_beat == 0);
    in_eop = last;
    in_last_bytes = last ? 4'(sending.bytes.size() % 16) : 4'($urandom);
    in_sa_index = (send_beat == 0) ? 8'(sending.sa) : 8'($urandom);
    in_egress = (send_beat == 0) ? sending.egress : 1'($urandom);
    in_l3_offset = (send_beat == 0) ? 6'(sending.l3_offset) : 6'($urandom);
    in_esn = 1'($urandom);
    in_seq_high = 32'($urandom);
    in_offered = 1;
  endfunction

  function automatic void input_taken();
    int blocks;
    beats_accepted++;
    if (send_beat == 0) begin
      sending.sop_edge = core_edges;
      sending.version_low = key_floor[sending.sa];
      expected.push_back(sending);
      model_counts[COUNTER_RX]++;
      last_sop_edge = core_edges;
    end
    send_beat++;

    // copy ring bound
    blocks = copy_blocks_of(sending, send_beat);
    copy_blocks_held += blocks - sending.copy_blocks;
    sending.copy_blocks = blocks;
    if (copy_blocks_held > copy_blocks_peak) copy_blocks_peak = copy_blocks_held;
    if (copy_blocks_held >= COPY_NEAR_FULL)
      fail($sformatf("the waiting packets can fill %0d copy blocks, near full at %0d", copy_blocks_held, COPY_NEAR_FULL));

    if (send_beat == beats_of(sending)) sending = null;
  endfunction

  function automatic void drive_input(bit taken);
    if (core_abort) begin
      sending = null;
      drive_idle_input();
      if (core_rst_n === 1'b1 && core_edges > core_release_edge) core_abort = 0;
      else return;
    end
    if (in_offered && !taken) return;
    drive_idle_input();
    if (sending == null && send_queue.size() == 0) return;
    if ($urandom_range(0, 99) < gap_percent) return;
    if (sending == null) begin
      sending = send_queue.pop_front();
      send_beat = 0;
    end
    drive_beat();
  endfunction

  // SCOREBOARD
  function automatic void build_candidates(bench_packet packet);
    ah_outcome outcome;
    candidates = {};
    candidate_versions = {};
    if (key_history[packet.sa].size() == 0) begin
      fail($sformatf("bench: packet %0d on SA %0d, which has no keys", packet.id, packet.sa));
      return;
    end
    for (int version = packet.version_low; version < key_history[packet.sa].size(); version++) begin
      outcome = ah_model::ah_process(packet.bytes, packet.l3_offset, packet.egress, key_history[packet.sa][version]);
      candidates.push_back(outcome);
      candidate_versions.push_back(version);
      if (!outcome.mac) break;
    end
  endfunction

  function automatic string beat_difference(ah_outcome outcome, int beat);
    int           size = outcome.packet.size();
    int           beats = (size + 15) / 16;
    logic [127:0] data = '0;
    bit           sop = (beat == 0);
    bit           eop = (beat == beats - 1);
    logic [3:0]   last_bytes = eop ? 4'(size % 16) : 4'd0;
    if (beat >= beats) return $sformatf("beat %0d of a packet of %0d beats", beat, beats);
    for (int i = 0; i < 16; i++)
      if (16 * beat + i < size) data[127 - 8*i -: 8] = outcome.packet[16 * beat + i];
    if (seen_out_sop !== sop || seen_out_eop !== eop)
      return $sformatf("beat %0d: sop %b eop %b, expected sop %b eop %b", beat, seen_out_sop, seen_out_eop, sop, eop);
    if (seen_out_last_bytes !== last_bytes)
      return $sformatf("beat %0d: last_bytes %0d, expected %0d", beat, seen_out_last_bytes, last_bytes);
    if (seen_out_status !== 4'(outcome.status))
      return $sformatf("beat %0d: status %0d, expected %0d", beat, seen_out_status, outcome.status);
    if (seen_out_data !== data)
      return $sformatf("beat %0d: data %032h, expected %032h", beat, seen_out_data, data);
    return "";
  endfunction

  function automatic void packet_released();
    ah_outcome outcome = candidates[0];
    int        status = outcome.status;
    model_counts[COUNTER_TX]++;
    status_seen[status]++;
    if (status == STATUS_MISMATCH) model_counts[COUNTER_ICV_FAILURES]++;
    if (status == STATUS_SOURCE_ROUTE || status == STATUS_NOT_HANDLED) model_counts[COUNTER_CPU]++;
    if (status == STATUS_LENGTH) model_counts[COUNTER_LENGTH]++;
    if (outcome.mac) begin
      ah_bytes_released += outcome.ip_length;
      key_matched[receiving.sa] = candidate_versions[0];
      if (candidate_versions.size() == 1 && receiving.version_low < key_history[receiving.sa].size() - 1) begin
        if (candidate_versions[0] == receiving.version_low) met_old_keys++;
        else met_new_keys++;
      end
    end
    packets_released++;
    receiving = null;
  endfunction

  function automatic void output_taken();
    string       difference;
    string       first_difference;
    ah_outcome   kept[$];
    int          kept_versions[$];
    if (seen_out_sop === 1'b1) begin
      if (receiving != null) begin
        fail($sformatf("out_sop inside packet %0d, at its beat %0d", receiving.id, receive_beat));
        receiving.dump();
      end
      if (expected.size() == 0) begin
        fail("a packet left that was never accepted");
        receiving = null;
        return;
      end
      receiving = expected.pop_front();
      receiving.release_edge = core_edges;
      receive_beat = 0;
      copy_blocks_held -= receiving.copy_blocks;
      build_candidates(receiving);
    end else if (receiving == null) begin
      fail("an output beat without out_sop");
      return;
    end

    first_difference = "";
    foreach (candidates[i]) begin
      difference = beat_difference(candidates[i], receive_beat);
      if (difference == "") begin
        kept.push_back(candidates[i]);
        kept_versions.push_back(candidate_versions[i]);
      end else if (first_difference == "") begin
        first_difference = difference;
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("packet %0d (%s): %s", receiving.id, receiving.kind, first_difference));
      $display("  expected status %0d, IP length %0d, AH at IP byte %0d, key versions %0d to %0d", candidates[0].status,
               candidates[0].ip_length, candidates[0].ah_offset, candidate_versions[0], candidate_versions[$]);
      receiving.dump();
      receiving = null;
      return;
    end
    candidates = kept;
    candidate_versions = kept_versions;
    receive_beat++;
    if (seen_out_eop === 1'b1) packet_released();
  endfunction

  function automatic void flush_core();
    expected = {};
    receiving = null;
    candidates = {};
    copy_blocks_held = 0;
    foreach (model_counts[i]) model_counts[i] = 0;
  endfunction

  function automatic void check_core_quiet();
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b, out_valid %b in core reset", in_ready, out_valid));
    else if (out_sop !== 1'b0 || out_eop !== 1'b0 || out_data !== '0 || out_last_bytes !== '0 || out_status !== '0)
      fail("out_ outputs not zero in core reset");
  endfunction

  // The output must hold a beat that was not taken.
  function automatic void check_output_held();
    if (out_valid !== 1'b1) fail("out_valid dropped before the beat was taken");
    else if (out_data !== seen_out_data || out_sop !== seen_out_sop || out_eop !== seen_out_eop
             || out_last_bytes !== seen_out_last_bytes || out_status !== seen_out_status)
      fail("the output beat changed while out_valid waited");
  endfunction

  function automatic void core_cycle();
    bit in_taken = in_offered && seen_in_ready && checks_on;
    bit out_taken = seen_out_valid && out_ready_driven && checks_on;

    if (in_taken) input_taken();
    if (out_taken) output_taken();
    if (core_edges == core_assert_edge + 3) flush_core();

    if (checks_on && core_quiet()) check_core_quiet();
    // a waiting beat is held until a reset acts
    if (checks_on && !core_quiet() && seen_out_valid && !out_ready_driven) check_output_held();
    if (checks_on && core_edges == reset_acts(core_release_edge) && in_ready !== 1'b1)
      fail("in_ready did not rise at the edge at which the core reset ends");

    if (in_offered && in_ready !== 1'b1) input_waiting++;
    else input_waiting = 0;
    seen_in_ready = (in_ready === 1'b1);
    seen_out_valid = (out_valid === 1'b1);
    seen_out_data = out_data;
    seen_out_sop = out_sop;
    seen_out_eop = out_eop;
    seen_out_last_bytes = out_last_bytes;
    seen_out_status = out_status;

    if (out_taken || expected.size() == 0 && receiving == null || core_settling()) stall_cycles = 0;
    else if (out_ready_driven) stall_cycles++;
    if (checks_on && stall_cycles > STALL_LIMIT) begin
      fail($sformatf("no output for %0d ready cycles with %0d packets expected", STALL_LIMIT, expected.size()));
      if (expected.size() > 0) expected[0].dump();
      stall_cycles = 0;
    end

    drive_input(in_taken);
    out_ready_driven = ($urandom_range(0, 99) < ready_percent);
    out_ready = out_ready_driven;
  endfunction

  always begin
    @(posedge core_clk);
    core_edges++;
    core_edge_time = $realtime;
    #0.5;
    core_cycle();
  end

  // REGISTER PORT MONITOR
  function automatic void ctrl_cycle();
    bit ack = (reg_ack === 1'b1);
    if (!checks_on) begin
      previous_ack = ack;
      return;
    end
    if (ctrl_quiet()) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0) fail($sformatf("reg_ack %b, reg_rdata %h in ctrl reset", reg_ack, reg_rdata));
    end else begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
      if (ack && previous_ack) fail("reg_ack high for two cycles");
      if (ack && reg_req !== 1'b1 && !ctrl_settling()) fail("reg_ack without a request");
      if (!ack && reg_rdata !== '0) fail($sformatf("reg_rdata %h outside the reg_ack cycle", reg_rdata));
    end
    previous_ack = ack;
  endfunction

  always begin
    @(posedge ctrl_clk);
    ctrl_edges++;
    ctrl_edge_time = $realtime;
    #2;
    ctrl_cycle();
  end

  // Port outputs change only at their own clock edges, so a reset pin that falls between edges must not move them.
  always begin
    logic [1:0] early;
    @(posedge core_clk);
    #0.3;
    early = {in_ready, out_valid};
    #(core_period - 0.6);
    if (checks_on && {in_ready, out_valid} !== early) fail("in_ready or out_valid changed between core_clk edges");
  end

  always begin
    logic [32:0] early;
    @(posedge ctrl_clk);
    #0.3;
    early = {reg_ack, reg_rdata};
    #(ctrl_period - 0.6);
    if (checks_on && {reg_ack, reg_rdata} !== early) fail("reg_ack or reg_rdata changed between ctrl_clk edges");
  end

  // REGISTER ACCESS
  function automatic void drive_idle_register_port();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = 32'($urandom);
  endfunction

  // One process drives the port, so that the protocol exists once. A chained access leaves reg_req high so that the next
  // one starts in the cycle after reg_ack. An access cut by a ctrl reset ends with acked low, and one raised after the
  // reset has acted is held until it is answered.
  bit          request_pending = 0;
  bit          request_done = 0;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit          request_chained;
  bit          request_acked;
  logic [31:0] request_read_data;

  function automatic bit port_register(logic [15:0] address);
    logic [15:0] word = address & 16'hfffc;
    return word inside {ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS} ||
           (word >= ADDRESS_KEY_STAGE && word < ADDRESS_KEY_STAGE + 16'd48);
  endfunction

  // reg_req is first sampled at the edge at which a ctrl reset ends, so a port register then answers one edge later.
  function automatic void check_port_latency(longint request_edge);
    longint sampled = request_edge + 1;
    if (!checks_on || !port_register(request_address)) return;
    if (sampled >= reset_acts(ctrl_assert_edge) && sampled < reset_acts(ctrl_release_edge))
      sampled = reset_acts(ctrl_release_edge);
    if (ctrl_edges != sampled + LOCAL_ACK_CYCLES - 1)
      fail($sformatf("reg_ack for %04h at ctrl edge %0d, expected %0d (request from edge %0d, ctrl reset ended at %0d)",
                     request_address, ctrl_edges, sampled + LOCAL_ACK_CYCLES - 1, request_edge,
                     reset_acts(ctrl_release_edge)));
  endfunction

  always begin
    int     cycles;
    longint request_edge;
    @(posedge ctrl_clk);
    #1;
    if (request_pending) begin
      if (ctrl_rst_n === 1'b1) ctrl_abort = 0;
      request_edge = ctrl_edges;
      reg_req = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_write ? request_data : 32'($urandom);
      request_acked = 0;
      cycles = 0;
      forever begin
        @(posedge ctrl_clk);
        #1;
        cycles++;
        if (reg_ack === 1'b1) begin
          request_acked = 1;
          request_read_data = reg_rdata;
          check_port_latency(request_edge);
          break;
        end
        if (ctrl_abort && request_edge < reset_acts(ctrl_assert_edge)) break;
        if (cycles > 2000) begin
          fail($sformatf("no reg_ack for the access to %04h", request_address));
          break;
        end
      end
      last_latency = cycles;
      if (request_acked && !request_chained) begin
        @(posedge ctrl_clk);
        #1;
      end
      if (!request_acked || !request_chained) drive_idle_register_port();
      request_pending = 0;
      request_done = 1;
    end else if (reg_req === 1'b1) begin
      drive_idle_register_port();
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, input bit chained = 0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_chained = chained;
    request_done = 0;
    request_pending = 1;
    wait (request_done);
    read_data = request_read_data;
    acked = request_acked;
  endtask

  task automatic reg_write_checked(logic [15:0] address, logic [31:0] data, input bit chained = 0);
    logic [31:0] unused;
    bit          acked;
    reg_access(1'b1, address, data, unused, acked, chained);
    if (!acked) fail($sformatf("write to %04h not acknowledged", address));
  endtask

  task automatic reg_read_checked(logic [15:0] address, output logic [31:0] data, input bit chained = 0);
    bit acked;
    reg_access(1'b0, address, 32'd0, data, acked, chained);
    if (!acked) fail($sformatf("read of %04h not acknowledged", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string name);
    logic [31:0] data;
    reg_read_checked(address, data);
    if (data !== wanted) fail($sformatf("%s at %04h reads %h, expected %h", name, address, data, wanted));
  endtask

  // KEYS
  function automatic key_set_t random_keys();
    key_set_t keys;
    for (int word = 0; word < 12; word++) keys[32*word +: 32] = 32'($urandom);
    return keys;
  endfunction

  function automatic logic [31:0] key_word(key_set_t keys, int word);
    logic [383:0] flat = {keys.k1, keys.k2, keys.k3};
    return flat[383 - 32*word -: 32];
  endfunction

  task automatic stage_keys(key_set_t keys);
    for (int word = 0; word < 12; word++) reg_write_checked(ADDRESS_KEY_STAGE + 16'(4 * word), key_word(keys, word));
  endtask

  // The new version counts from the commit request on. Packets accepted after the acknowledge must use it.
  task automatic commit_keys(int sa, key_set_t keys, output bit acked);
    logic [31:0] unused;
    key_history[sa].push_back(keys);
    reg_access(1'b1, ADDRESS_KEY_COMMIT, {24'($urandom), 8'(sa)}, unused, acked);
    if (acked) key_floor[sa] = key_history[sa].size() - 1;
  endtask

  task automatic load_keys(int sa, key_set_t keys);
    bit acked;
    stage_keys(keys);
    commit_keys(sa, keys, acked);
    if (!acked) fail($sformatf("key commit of SA %0d not acknowledged", sa));
  endtask

  // COUNTERS
  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      reg_read_checked(ADDRESS_COUNTERS + 16'(4 * i), value);
      if (value !== 32'(model_counts[i])) fail($sformatf("%s reads %0d, expected %0d", COUNTER_NAMES[i], value, model_counts[i]));
      else $display("counter %s = %0d", COUNTER_NAMES[i], value);
    end
  endtask

  // During traffic a counter read must return a value between the counts at the request and at the acknowledge.
  task automatic check_counter_in_traffic(int index);
    logic [31:0] value;
    longint      count_before = model_counts[index];
    longint      start_edge = core_edges;
    longint      sop_edge = last_sop_edge;
    reg_read_checked(ADDRESS_COUNTERS + 16'(4 * index), value);
    if (value < 32'(count_before) || value > 32'(model_counts[index]))
      fail($sformatf("%s reads %0d during traffic, outside %0d to %0d (read from core edge %0d to %0d, last in_sop taken at %0d)",
                     COUNTER_NAMES[index], value, count_before, model_counts[index], start_edge, core_edges, sop_edge));
  endtask

  // RESETS
  task automatic core_reset(real low_ns);
    wait_clear_of_edges(1, 0);
    core_reset_count++;
    core_abort = 1;
    core_rst_n = 1'b0;
    core_assert_edge = core_edges;
    core_release_edge = NEVER;
    #(low_ns);
    wait_clear_of_edges(1, 0);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  task automatic ctrl_reset(real low_ns);
    wait_clear_of_edges(0, 1);
    ctrl_reset_count++;
    ctrl_abort = 1;
    ctrl_rst_n = 1'b0;
    ctrl_assert_edge = ctrl_edges;
    ctrl_release_edge = NEVER;
    #(low_ns);
    wait_clear_of_edges(0, 1);
    ctrl_rst_n = 1'b1;
    ctrl_release_edge = ctrl_edges;
  endtask

  function automatic real reset_length(real period, int cycles);
    return period * cycles + period * $urandom_range(10, 90) / 100.0;
  endfunction

  task automatic random_phase(real period);
    #(period * $urandom_range(0, 999) / 1000.0);
  endtask

  task automatic start_up();
    core_assert_edge = 0;
    ctrl_assert_edge = 0;
    drive_idle_input();
    drive_idle_register_port();
    #(150.0 + $urandom_range(0, 100));
    wait_clear_of_edges(1, 0);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    #($urandom_range(1, 30));
    wait_clear_of_edges(0, 1);
    ctrl_rst_n = 1'b1;
    ctrl_release_edge = ctrl_edges;
    ctrl_cycles(4);
    checks_on = 1;
    ctrl_abort = 0;
  endtask

  // TRAFFIC
  localparam int MODE_MIXED      = 0;
  localparam int MODE_WORKLOAD   = 1;
  localparam int MODE_LONG_SHORT = 2;
  localparam int MODE_SHORT_MIX  = 3;
  localparam int MODE_SHORT_147  = 4;

  function automatic bench_packet random_error_packet(int sa, bit egress);
    bench_packet packet;
    byte_queue_t ip;
    byte_queue_t options;
    int          ip_length;
    build.clear_marks();
    case ($urandom_range(0, 4))
      0: begin
        options = {build.ipv4_option(131, 7), 8'd0};
        ip = build.ipv4_packet(80, options, 51, build.ipv4_flags(), build.ah_header(6));
        packet = build.wrap_packet("IPv4 loose source route", ip, 80, sa, egress);
      end
      1: begin
        ip = build.ipv6_packet(120, 8'($urandom), 20'($urandom), 43, {build.ipv6_routing_header(51), build.ah_header(6)});
        packet = build.wrap_packet("IPv6 routing header", ip, 120, sa, egress);
      end
      2: begin
        ip = build.ipv4_packet(90, options, 51, 16'h2000, build.ah_header(6));
        packet = build.wrap_packet("IPv4 fragment", ip, 90, sa, egress);
      end
      3: begin
        ip_length = $urandom_range(100, 300);
        ip = build.ipv6_packet(ip_length, 8'($urandom), 20'($urandom), 51, build.ah_header(6));
        packet = build.wrap_packet("IPv6 cut short", ip, ip_length, sa, egress, -1, 0);
        packet.bytes = packet.bytes[0 : packet.l3_offset + $urandom_range(48, ip_length - 2)];
      end
      default: begin
        ip = build.ipv4_packet(1520, options, 51, build.ipv4_flags(), build.ah_header(6));
        packet = build.wrap_packet("IPv4 over 1,500 bytes", ip, 1520, sa, egress, $urandom_range(0, 63), 0);
      end
    endcase
    return packet;
  endfunction

  function automatic bench_packet throughput_packet(int length);
    bench_packet packet;
    int          sa = traffic_sas[$urandom_range(0, traffic_sas.size() - 1)];
    bit          egress = ($urandom_range(0, 99) < traffic_egress_percent);
    int          kind = (length < 64 || $urandom_range(0, 1)) ? 0 : 2;
    packet = build.normal_packet(sa, egress, length, kind);
    packet.kind = $sformatf("%s, %0d bytes", packet.kind, length);
    sign_packet(packet, SIGN_GOOD);
    return packet;
  endfunction

  function automatic void add_traffic();
    int          sa = traffic_sas[$urandom_range(0, traffic_sas.size() - 1)];
    bit          egress = ($urandom_range(0, 99) < traffic_egress_percent);
    bench_packet packet;
    case (traffic_mode)
      MODE_WORKLOAD: begin
        if (workload_bag.size() == 0) begin
          workload_bag = '{64, 64, 64, 64, 64, 64, 64, 600, 600, 600, 600, 1500};
          workload_bag.shuffle();
        end
        send(throughput_packet(workload_bag.pop_front()));
      end
      MODE_LONG_SHORT: send(throughput_packet(pattern_step % 21 == 0 ? 1500 : 64));
      MODE_SHORT_MIX: send(throughput_packet(pattern_step % 2 == 0 ? 49 : 84));
      MODE_SHORT_147: send(throughput_packet(147));
      default: begin
        if ($urandom_range(0, 99) < traffic_error_percent) begin
          send(random_error_packet(sa, egress));
        end else begin
          packet = build.normal_packet(sa, egress);
          sign_packet(packet, $urandom_range(0, 9) == 0 ? SIGN_BAD_ICV : SIGN_GOOD);
          send(packet);
        end
      end
    endcase
    pattern_step++;
  endfunction

  always begin
    @(posedge core_clk);
    while (traffic_on && send_queue.size() < 4) add_traffic();
  end

  task automatic wait_drained(int limit = 200000);
    int cycles = 0;
    while (send_queue.size() > 0 || sending != null || expected.size() > 0 || receiving != null) begin
      @(posedge core_clk);
      if (++cycles > limit) begin
        fail($sformatf("traffic did not drain, %0d packets expected", expected.size()));
        break;
      end
    end
    core_cycles(8);
  endtask

  // An egress probe on the SA tells which complete key set the store holds. Versions past it were never written.
  task automatic resolve_keys(int sa);
    bench_packet packet;
    bit          was_on = traffic_on;
    traffic_on = 0;
    wait_drained();
    packet = build.normal_packet(sa, 1'b1, $urandom_range(44, 120), 0);
    packet.kind = "key probe";
    send(packet);
    wait_drained();
    if (key_matched[sa] < key_floor[sa]) fail($sformatf("SA %0d went back to an older key set", sa));
    if (key_floor[sa] < key_history[sa].size() - 1) begin
      commits_cut++;
      if (key_matched[sa] == key_history[sa].size() - 1) commits_cut_written++;
    end
    while (key_history[sa].size() - 1 > key_matched[sa]) void'(key_history[sa].pop_back());
    key_floor[sa] = key_matched[sa];
    traffic_on = was_on;
  endtask

  // THROUGHPUT
  task automatic measure(int warm_packets, int window_cycles, output longint bytes, output longint cycles);
    longint start_edge;
    longint start_bytes;
    wait (packets_released >= warm_packets);
    @(posedge core_clk);
    start_edge = core_edges;
    start_bytes = ah_bytes_released;
    core_cycles(window_cycles);
    bytes = ah_bytes_released - start_bytes;
    cycles = core_edges - start_edge;
  endtask

  function automatic real guaranteed_rate(int length);
    return 3.0 * length / (11.0 * ((length + 15) / 16) + 1.0);
  endfunction

  // TESTS
  task automatic load_sas(int sas[$]);
    foreach (sas[i]) load_keys(sas[i], random_keys());
  endtask

  task automatic test_model();
    int failures = ah_model::self_test();
    if (failures != 0) fail($sformatf("the model fails %0d published vectors", failures));
  endtask

  task automatic test_egress();
    load_sas('{0, 1, 7, 128, 255});
    gap_percent = 25;
    ready_percent = 70;
    traffic_sas = '{0, 1, 7, 128, 255};
    for (int n = 0; n < 200; n++) send_normal(traffic_sas[$urandom_range(0, 4)], $urandom_range(0, 99) < 60);
    wait_drained();
    check_counters();

    // the output held back until the buffers fill and in_ready falls, then released
    ready_percent = 0;
    gap_percent = 0;
    for (int n = 0; n < 160; n++) begin
      bench_packet packet = build.normal_packet(traffic_sas[$urandom_range(0, 4)], 1'b1, $urandom_range(44, 90), 0);
      send(packet);
    end
    for (int n = 0; n < 6; n++) send_normal(0, 1'b1);
    core_cycles(3000);
    ready_percent = 90;
    wait_drained();
    check_counters();
  endtask

  // Directed cases, each followed by an ordinary packet that must still come out right.
  task automatic send_case(bench_packet packet, int wanted, sign_t how = SIGN_NONE);
    sign_packet(packet, how);
    check_intent(packet, wanted);
    send(packet);
    send_normal(3, $urandom_range(0, 1));
  endtask

  // Headers that give each status, the edges of the parsing rules, and length errors
  task automatic directed_cases();
    byte_queue_t ip;
    byte_queue_t options;
    byte_queue_t first;
    byte_queue_t second;
    bench_packet packet;
    int          length;
    int          other_versions[7] = '{5, 0, 15, 7, 1, 9, 14};

    // ICVs right and wrong
    for (int n = 0; n < 6; n++) begin
      packet = build.normal_packet(4, 1'b0);
      send_case(packet, STATUS_MATCH, SIGN_GOOD);
      packet = build.normal_packet(200, 1'b0);
      send_case(packet, STATUS_MISMATCH, SIGN_BAD_ICV);
      packet = build.normal_packet(4, 1'b0);
      send_case(packet, STATUS_MISMATCH, SIGN_BAD_PAYLOAD);
    end

    // source routes
    build.clear_marks();
    options = {build.ipv4_option(131, 11), 8'd0};
    send_case(build.wrap_packet("IPv4 loose source route", build.ipv4_packet(120, options, 51, 16'h0000, build.ah_header(6)), 120, 4, 0),
              STATUS_SOURCE_ROUTE);
    options = {8'd1, build.ipv4_option(148, 4), build.ipv4_option(137, 7)};
    send_case(build.wrap_packet("IPv4 strict source route", build.ipv4_packet(100, options, 51, 16'h4000, build.ah_header(6)), 100, 4, 1),
              STATUS_SOURCE_ROUTE);
    options = {build.ipv4_option(7, 7), build.ipv4_option(131, 7), 8'd0, 8'd0};
    send_case(build.wrap_packet("IPv4 record route, then source route",
                          build.ipv4_packet(200, options, 51, 16'h0000, build.ah_header(6)), 200, 4, 0), STATUS_SOURCE_ROUTE);
    send_case(build.wrap_packet("IPv6 routing header", build.ipv6_packet(150, 8'h12, 20'h3, 43, {build.ipv6_routing_header(51), build.ah_header(6)}),
                          150, 4, 0), STATUS_SOURCE_ROUTE);
    first = build.ipv6_options_header(43, 40, 6, 1);
    send_case(build.wrap_packet("IPv6 hop-by-hop, then routing header",
                          build.ipv6_packet(160, 8'h0, 20'h0, 0, {first, build.ipv6_routing_header(51), build.ah_header(6)}), 160, 4, 1),
              STATUS_SOURCE_ROUTE);
    send_case(build.wrap_packet("IPv6 routing, then fragment header",
                          build.ipv6_packet(160, 8'h0, 20'h0, 43, {build.ipv6_routing_header(44), build.ipv6_fragment_header(51),
                                                             build.ah_header(6)}), 160, 4, 0), STATUS_SOURCE_ROUTE);

    // not handled here
    options = {};
    send_case(build.wrap_packet("IPv4 more fragments", build.ipv4_packet(120, options, 51, 16'h2000, build.ah_header(6)), 120, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("IPv4 fragment offset", build.ipv4_packet(120, options, 51, 16'h0001, build.ah_header(6)), 120, 4, 1),
              STATUS_NOT_HANDLED);
    options = {build.ipv4_option(131, 7), 8'd0};
    send_case(build.wrap_packet("IPv4 fragment with source route", build.ipv4_packet(120, options, 51, 16'h0100, build.ah_header(6)), 120, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("IPv6 fragment header",
                          build.ipv6_packet(130, 8'h0, 20'h0, 44, {build.ipv6_fragment_header(51), build.ah_header(6)}), 130, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("IPv6 fragment, then routing header",
                          build.ipv6_packet(160, 8'h0, 20'h0, 44, {build.ipv6_fragment_header(43), build.ipv6_routing_header(51),
                                                             build.ah_header(6)}), 160, 4, 0), STATUS_NOT_HANDLED);
    options = {};
    send_case(build.wrap_packet("IPv4 TCP without AH", build.ipv4_packet(100, options, 6, 16'h0000, build.random_bytes(20)), 100, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("IPv6 UDP without AH", build.ipv6_packet(100, 8'h0, 20'h0, 17, build.random_bytes(8)), 100, 4, 1),
              STATUS_NOT_HANDLED);
    first = build.ipv6_options_header(59, 40, 6, 1);
    send_case(build.wrap_packet("IPv6 hop-by-hop, then no next header", build.ipv6_packet(100, 8'h0, 20'h0, 0, first), 100, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("AH payload length 5", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6, 5)), 100, 4, 0),
              STATUS_NOT_HANDLED);
    send_case(build.wrap_packet("AH payload length 3", build.ipv6_packet(100, 8'h0, 20'h0, 51, build.ah_header(6, 3)), 100, 4, 1),
              STATUS_NOT_HANDLED);
    first = build.ipv6_options_header(51, 40, 72, 1);
    send_case(build.wrap_packet("AH ending past 128 bytes", build.ipv6_packet(300, 8'h5, 20'h5, 60, {first, build.ah_header(6)}), 300, 4, 0),
              STATUS_NOT_HANDLED);
    first = build.ipv6_options_header(51, 40, 94, 1);
    send_case(build.wrap_packet("hop-by-hop header past 128 bytes", build.ipv6_packet(300, 8'h5, 20'h5, 0, {first, build.ah_header(6)}), 300, 4,
                          1), STATUS_NOT_HANDLED);
    packet = build.wrap_packet("version 5", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 0);
    packet.bytes[packet.l3_offset] = 8'h55;
    send_case(packet, STATUS_NOT_HANDLED);
    packet = build.wrap_packet("IPv4 header length 4", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 1);
    packet.bytes[packet.l3_offset] = 8'h44;
    send_case(packet, STATUS_NOT_HANDLED);
    options = {8'd1, 8'd7, 8'd1, 8'd0};
    send_case(build.wrap_packet("IPv4 option length 1", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 0),
              STATUS_NOT_HANDLED);
    options = {8'd1, 8'd1, 8'd68, 8'd12, 8'd0, 8'd0, 8'd0, 8'd0};
    send_case(build.wrap_packet("IPv4 option past the header", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 1),
              STATUS_NOT_HANDLED);
    options = {8'd7, 8'd0, 8'd131, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0};
    send_case(build.wrap_packet("bad option, then source route", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 0),
              STATUS_NOT_HANDLED);
    first = {8'd51, 8'd0, 8'h3e, 8'd7, 8'd0, 8'd0, 8'd0, 8'd0};
    send_case(build.wrap_packet("IPv6 option past its header", build.ipv6_packet(100, 8'h0, 20'h0, 60, {first, build.ah_header(6)}), 100, 4, 0),
              STATUS_NOT_HANDLED);

    // edges of the rules that must pass
    build.clear_marks();
    options = {8'd1, 8'd0, 8'd131, 8'd4, 8'd137, 8'd0, 8'd0, 8'd0};
    packet = build.wrap_packet("source route bytes behind end of list", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4,
                         0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    build.clear_marks();
    first = build.ipv6_options_header(51, 40, 62, 1);
    packet = build.wrap_packet("AH ending at byte 128", build.ipv6_packet(400, 8'hb8, 20'h12345, 60, {first, build.ah_header(6)}), 400, 4, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    build.clear_marks();
    options = build.random_ipv4_options(36);
    while (options.size() < 40) options = {options, 8'd1, 8'd1, 8'd1, 8'd1};
    packet = build.wrap_packet("IPv4 with 40 bytes of options", build.ipv4_packet(300, options, 51, 16'h0000, build.ah_header(6)), 300, 4, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    packet = build.normal_packet(4, 1'b0, 44, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    packet = build.normal_packet(4, 1'b1, 44, 0);
    send_case(packet, STATUS_EGRESS);
    packet = build.normal_packet(4, 1'b0, 64, 2);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    packet = build.normal_packet(4, 1'b1, MAX_IP_LENGTH, 2);
    send_case(packet, STATUS_EGRESS);
    packet = build.normal_packet(200, 1'b0, MAX_IP_LENGTH, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    build.clear_marks();
    packet = build.wrap_packet("IPv4 at offset 63 with padding", build.ipv4_packet(200, options, 51, 16'h0000, build.ah_header(6)), 200, 4, 0,
                         63, 30);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);

    // length errors
    options = {};
    for (int n = 0; n < 4; n++) begin
      length = $urandom_range(100, 400);
      packet = build.normal_packet(4, n % 2, length);
      packet.bytes = packet.bytes[0 : packet.l3_offset + ((n < 2) ? $urandom_range(60, length - 2) : $urandom_range(45, 50))];
      packet.kind = {packet.kind, " cut short"};
      send_case(packet, STATUS_LENGTH);
    end
    packet = build.wrap_packet("IPv4 length 1,501", build.ipv4_packet(1501, options, 51, 16'h0000, build.ah_header(6)), 1501, 4, 1, 20, 0);
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv6 length 1,580", build.ipv6_packet(1580, 8'h0, 20'h0, 51, build.ah_header(6)), 1580, 4, 0, 10, 0);
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv4 length inside AH", build.ipv4_packet(40, options, 51, 16'h0000, {build.ah_header(6), build.random_bytes(40)}), 40,
                         4, 0);
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv6 length inside AH", build.ipv6_packet(50, 8'h0, 20'h0, 51, {build.ah_header(6), build.random_bytes(40)}), 50, 4, 1);
    send_case(packet, STATUS_LENGTH);
    options = {build.ipv4_option(131, 7), 8'd0};
    packet = build.wrap_packet("source route over 1,500 bytes", build.ipv4_packet(1540, options, 51, 16'h0000, build.ah_header(6)), 1540, 4, 0,
                         0, 0);
    send_case(packet, STATUS_LENGTH);
    options = {};
    packet = build.wrap_packet("IPv4 length 1,500 cut by one byte", build.ipv4_packet(1500, options, 51, 16'h0000, build.ah_header(6)), 1500, 4,
                         1, 7, 0);
    void'(packet.bytes.pop_back());
    send_case(packet, STATUS_LENGTH);

    // one-beat and two-beat packets that end inside the IP header
    packet = build.wrap_packet("IPv4 in one beat", build.ipv4_packet(200, options, 51, 16'h0000, build.ah_header(6)), 200, 4, 0, 0, 0);
    packet.bytes = packet.bytes[0 : 15];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv6 ending at byte 8", build.ipv6_packet(200, 8'h0, 20'h0, 51, build.ah_header(6)), 200, 4, 1, 4,
                               0);
    packet.bytes = packet.bytes[0 : 11];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv4 in two beats", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 1, 9,
                               0);
    packet.bytes = packet.bytes[0 : 28];
    send_case(packet, STATUS_LENGTH);

    // streams that end before the IP length field
    packet = build.wrap_packet("stream ending before the IP header", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100,
                               4, 0, 30, 0);
    packet.bytes = packet.bytes[0 : $urandom_range(9, 28)];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("stream ending where the IP header starts", build.ipv6_packet(100, 8'h0, 20'h0, 51, build.ah_header(6)), 100,
                               4, 1, 32, 0);
    packet.bytes = packet.bytes[0 : 31];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv4 ending at IP byte 3", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 0, 5,
                               0);
    packet.bytes = packet.bytes[0 : 7];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv4 ending at IP byte 9", build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 1, 3,
                               0);
    packet.bytes = packet.bytes[0 : 11];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv6 ending at IP byte 5", build.ipv6_packet(100, 8'h0, 20'h0, 51, build.ah_header(6)), 100, 4, 0, 0, 0);
    packet.bytes = packet.bytes[0 : 4];
    send_case(packet, STATUS_LENGTH);
    packet = build.wrap_packet("IPv6 ending at IP byte 7", build.ipv6_packet(100, 8'h0, 20'h0, 51, build.ah_header(6)), 100, 4, 1, 20, 0);
    packet.bytes = packet.bytes[0 : 26];
    send_case(packet, STATUS_LENGTH);

    // other versions ending inside the first eight bytes
    for (int kept = 1; kept <= 7; kept++) begin
      packet = build.wrap_packet($sformatf("version %0d ending at IP byte %0d", other_versions[kept - 1], kept),
                                 build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, kept % 2, -1, 0);
      packet.bytes[packet.l3_offset] = {4'(other_versions[kept - 1]), 4'h5};
      packet.bytes = packet.bytes[0 : packet.l3_offset + kept - 1];
      send_case(packet, STATUS_NOT_HANDLED);
    end

    // CPU-path headers cut short
    options = {};
    repeat (40) options.push_back(8'd1);
    packet = build.wrap_packet("IPv4 fragment cut inside its options", build.ipv4_packet(200, options, 51, 16'h2000, build.ah_header(6)), 200,
                               4, 0, $urandom_range(0, 63), 0);
    packet.bytes = packet.bytes[0 : packet.l3_offset + $urandom_range(20, 50)];
    send_case(packet, STATUS_LENGTH);
    options = {};
    packet = build.wrap_packet("IPv4 header length 4, cut inside the base header",
                               build.ipv4_packet(100, options, 51, 16'h0000, build.ah_header(6)), 100, 4, 1, $urandom_range(0, 63), 0);
    packet.bytes[packet.l3_offset] = 8'h44;
    packet.bytes = packet.bytes[0 : packet.l3_offset + $urandom_range(12, 18)];
    send_case(packet, STATUS_LENGTH);

    // extension headers reached from the IPv4 protocol field
    build.clear_marks();
    first = build.ipv6_options_header(51, 20, $urandom_range(4, 40), 1);
    packet = build.wrap_packet("IPv4, hop-by-hop options, AH", build.ipv4_packet(200, options, 0, 16'h0000, {first, build.ah_header(6)}),
                               200, 4, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    build.clear_marks();
    options = build.random_ipv4_options(16);
    first = build.ipv6_options_header(51, 20 + options.size(), $urandom_range(4, 24), 1);
    packet = build.wrap_packet("IPv4 options, destination options, AH",
                               build.ipv4_packet(300, options, 60, 16'h0000, {first, build.ah_header(6)}), 300, 4, 0);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);
    build.clear_marks();
    options = {};
    first = build.ipv6_options_header(60, 20, $urandom_range(4, 24), 1);
    second = build.ipv6_options_header(51, 20 + first.size(), $urandom_range(4, 24), 1);
    packet = build.wrap_packet("IPv4, hop-by-hop and destination options, AH",
                               build.ipv4_packet(250, options, 0, 16'h0000, {first, second, build.ah_header(6)}), 250, 4, 1);
    send_case(packet, STATUS_EGRESS);
    send_case(build.wrap_packet("IPv4, routing header", build.ipv4_packet(150, options, 43, 16'h0000,
                                                                    {build.ipv6_routing_header(51), build.ah_header(6)}), 150, 4, 0),
              STATUS_SOURCE_ROUTE);
    send_case(build.wrap_packet("IPv4, fragment header", build.ipv4_packet(150, options, 44, 16'h0000,
                                                                     {build.ipv6_fragment_header(51), build.ah_header(6)}), 150, 4, 1),
              STATUS_NOT_HANDLED);

    // A hop-by-hop header from IPv4 byte 20 fills 104 bytes, so the header behind it starts at byte 124.
    first = build.ipv6_options_header(60, 20, 102, 1);
    second = build.ipv6_options_header(51, 20 + first.size(), 6, 1);
    if (first.size() != 104) fail($sformatf("bench: hop-by-hop header of %0d bytes, meant to be 104", first.size()));
    packet = build.wrap_packet("IPv4, hop-by-hop to byte 124, destination options",
                               build.ipv4_packet(300, options, 0, 16'h0000, {first, second, build.ah_header(6)}), 300, 4, 0);
    send_case(packet, STATUS_NOT_HANDLED);

    // an IPv6 options header that ends at byte 128, walked through its last bytes one Pad1 at a time
    first = {8'd60, 8'd10, 8'd1, 8'd78};
    repeat (84) first.push_back(8'd0);
    send_case(build.wrap_packet("IPv6 options to byte 128, then destination options",
                                build.ipv6_packet(300, 8'h0, 20'h0, 0, {first, build.ipv6_options_header(51, 128, 6, 0), build.ah_header(6)}),
                                300, 4, 0), STATUS_NOT_HANDLED);
    first[0] = 8'd51;
    send_case(build.wrap_packet("IPv6 options to byte 128, then AH", build.ipv6_packet(300, 8'h0, 20'h0, 60, {first, build.ah_header(6)}),
                                300, 4, 1), STATUS_NOT_HANDLED);
    first[0] = 8'd43;
    send_case(build.wrap_packet("IPv6 options to byte 128, then routing header",
                                build.ipv6_packet(300, 8'h0, 20'h0, 0, {first, build.ipv6_routing_header(51), build.ah_header(6)}), 300, 4, 0),
              STATUS_SOURCE_ROUTE);

    // the longest stream packet, 1,600 bytes
    packet = build.normal_packet(4, 1'b0, MAX_IP_LENGTH, 0);
    packet = build.wrap_packet("1,600-byte stream", packet.bytes[packet.l3_offset : packet.l3_offset + MAX_IP_LENGTH - 1],
                               MAX_IP_LENGTH, 4, 0, 63, 37);
    send_case(packet, STATUS_MATCH, SIGN_GOOD);

  endtask

  task automatic test_ingress();
    load_sas('{3, 4, 200});
    gap_percent = 30;
    ready_percent = 60;

    repeat (2) directed_cases();
    wait_drained();
    check_counters();

    // Length errors found only at in_eop, after much of the packet has been copied, and CPU-path packets, many more than
    // the buffers hold. Whatever they used must be given back, so the packets behind them still flow.
    gap_percent = 5;
    ready_percent = 90;
    for (int n = 0; n < 200; n++) begin
      bench_packet packet;
      if (n % 3 == 2) begin
        packet = random_error_packet(3, n % 2);
      end else begin
        int length = $urandom_range(300, 700);
        packet = build.normal_packet(3, n % 2, length, $urandom_range(0, 6));
        packet.bytes = packet.bytes[0 : packet.l3_offset + length - 2 - $urandom_range(0, 40)];
        packet.kind = {packet.kind, " cut short"};
      end
      send(packet);
    end
    for (int n = 0; n < 10; n++) send_normal(4, $urandom_range(0, 1));
    wait_drained();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] stage[12];
    bit          acked;
    int          latencies[$];
    byte_queue_t options;
    logic [15:0] undefined[] = '{16'h000c, 16'h0044, 16'h00fc, 16'h0114, 16'h0200, 16'h1010, 16'h1040, 16'h8100, 16'hfffc};
    key_set_t    spare_keys;
    int          commits = 0;

    load_sas('{9, 10, 11});

    // local registers and their latency
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    latencies.push_back(last_latency);
    reg_write_checked(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    reg_write_checked(ADDRESS_CONTROL, 32'hffff_ffff);
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS");
    latencies.push_back(last_latency);
    reg_write_checked(ADDRESS_STATUS, 32'hffff_ffff);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    foreach (stage[i]) begin
      stage[i] = 32'($urandom);
      reg_write_checked(ADDRESS_KEY_STAGE + 16'(4 * i) + 16'($urandom_range(0, 3)), stage[i]);
      latencies.push_back(last_latency);
    end
    foreach (stage[i]) begin
      expect_register(ADDRESS_KEY_STAGE + 16'(4 * i), stage[i], $sformatf("KEY_STAGE%0d", i));
      latencies.push_back(last_latency);
    end
    expect_register(ADDRESS_KEY_COMMIT, 32'h0, "KEY_COMMIT");
    foreach (undefined[i]) begin
      reg_write_checked(undefined[i], {24'($urandom), 8'd10});
      expect_register(undefined[i], 32'h0, "an undefined address");
      latencies.push_back(last_latency);
    end
    foreach (stage[i]) expect_register(ADDRESS_KEY_STAGE + 16'(4 * i), stage[i], $sformatf("KEY_STAGE%0d after other writes", i));
    foreach (latencies[i])
      if (latencies[i] != LOCAL_ACK_CYCLES)
        fail($sformatf("a port register answered in %0d cycles, expected %0d", latencies[i], LOCAL_ACK_CYCLES));

    // back-to-back accesses with reg_req held high
    reg_write_checked(ADDRESS_KEY_STAGE, 32'h1111_2222, 1);
    reg_write_checked(ADDRESS_KEY_STAGE + 4, 32'h3333_4444, 1);
    reg_read_checked(ADDRESS_KEY_STAGE, data, 1);
    if (data !== 32'h1111_2222) fail($sformatf("chained read of KEY_STAGE0 gives %h", data));
    reg_read_checked(ADDRESS_KEY_STAGE + 4, data, 1);
    if (data !== 32'h3333_4444) fail($sformatf("chained read of KEY_STAGE1 gives %h", data));
    expect_register(ADDRESS_ID, ID_VALUE, "ID after chained accesses");

    // counters during and after traffic, and they are read only
    traffic_sas = '{10, 11};
    traffic_error_percent = 20;
    traffic_on = 1;
    for (int n = 0; n < 6; n++) begin
      check_counter_in_traffic(n % 5);
      ctrl_cycles($urandom_range(5, 40));
    end
    traffic_on = 0;
    wait_drained();
    check_counters();
    for (int i = 0; i < 5; i++) reg_write_checked(ADDRESS_COUNTERS + 16'(4 * i), 32'($urandom));
    check_counters();

    // commits that meet egress packets of the same SA, which must carry the complete old or new key set
    for (int round = 0; round < 12; round++) begin
      key_set_t keys = random_keys();
      stage_keys(keys);
      for (int n = 0; n < 4; n++) begin
        bench_packet packet = build.normal_packet(9, 1'b1, $urandom_range(44, 300), $urandom_range(0, 6));
        send(packet);
      end
      core_cycles($urandom_range(0, 60));
      commit_keys(9, keys, acked);
      if (!acked) fail("key commit not acknowledged");
    end
    wait_drained();
    $display("packets that met a commit: %0d with the old keys, %0d with the new", met_old_keys, met_new_keys);

    // Commits to another SA while 64-byte packets load their keys at full rate. A commit that meets a key read holds it
    // off for a cycle, and the packet must still get its own SA's keys.
    spare_keys = random_keys();
    stage_keys(spare_keys);
    gap_percent = 0;
    ready_percent = 100;
    for (int n = 0; n < 240; n++) send(short_mac_packet(10 + n % 2, 64, 0));
    while (send_queue.size() > 0) begin
      commit_keys(12, spare_keys, acked);
      if (!acked) fail("key commit of SA 12 during short traffic not acknowledged");
      commits++;
      ctrl_cycles($urandom_range(0, 2));
    end
    wait_drained();
    $display("%0d commits to SA 12 during short traffic", commits);
    send_normal(12, 1'b1);
    send_normal(12, 1'b0);
    gap_percent = 20;
    ready_percent = 70;
    wait_drained();

    // the commit stores the staging words, which read back unchanged afterwards
    for (int round = 0; round < 3; round++) begin
      key_set_t keys = random_keys();
      stage_keys(keys);
      commit_keys(11, keys, acked);
      if (!acked) fail("key commit not acknowledged");
      for (int word = 0; word < 12; word++)
        expect_register(ADDRESS_KEY_STAGE + 16'(4 * word), key_word(keys, word), $sformatf("KEY_STAGE%0d after a commit", word));
      for (int n = 0; n < 3; n++) send_normal(11, $urandom_range(0, 1));
      send_normal(10, 1'b0);
    end
    wait_drained();
    check_counters();

    // With the output held back the input fills up and stops. Every in_sop taken by then is counted, also one that still
    // waits inside the block.
    ready_percent = 0;
    gap_percent = 0;
    for (int n = 0; n < 150; n++) begin
      bench_packet packet = build.wrap_packet("IPv4 in one beat", build.ipv4_packet(100, options, 51, 16'h0000,
                                                                                   build.ah_header(6)), 100, 10, 1, 0, 0);
      packet.bytes = packet.bytes[0 : 15];
      send(packet);
    end
    wait (input_waiting > 200);
    $display("input stopped after %0d packets", model_counts[COUNTER_RX]);
    check_counters();
    ready_percent = 80;
    wait_drained();
    check_counters();
  endtask

  task automatic expect_counters_zero();
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      reg_read_checked(ADDRESS_COUNTERS + 16'(4 * i), value);
      if (value !== 32'd0) fail($sformatf("%s reads %0d after a core reset", COUNTER_NAMES[i], value));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          acked;
    int          wait_cycles;
    key_set_t    keys;
    load_sas('{2, 3, 4, 5, 6});
    traffic_sas = '{2, 3, 4, 5};
    traffic_error_percent = 10;
    gap_percent = 15;
    ready_percent = 75;
    traffic_on = 1;

    // mid-traffic resets at random phases, each followed by an in_ beat and a register access in the first cycle after it
    for (int n = 0; n < 12; n++) begin
      core_cycles($urandom_range(200, 900));
      random_phase(core_period);
      wait_clear_of_edges(1, 0);
      core_reset(reset_length(core_period, $urandom_range(4, 30)));
      if (n % 2) check_counter_in_traffic($urandom_range(0, 4));
      else expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after core reset");
    end

    // STATUS shows the core reset, and the counters restart from zero
    traffic_on = 0;
    wait_drained();
    wait_clear_of_edges(1, 0);
    fork
      core_reset(reset_length(core_period, 80));
      begin
        #200;
        expect_register(ADDRESS_STATUS, 32'h1, "STATUS in core reset");
      end
    join
    expect_counters_zero();
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after core reset");

    // a core reset during a key commit: the commit completes afterwards and the other SAs keep their keys
    traffic_on = 1;
    for (int n = 0; n < 5; n++) begin
      keys = random_keys();
      stage_keys(keys);
      wait_cycles = $urandom_range(0, 10);
      fork
        commit_keys(6, keys, acked);
        begin
          ctrl_cycles(1 + wait_cycles);
          random_phase(ctrl_period);
          wait_clear_of_edges(1, 0);
          core_reset(reset_length(core_period, $urandom_range(4, 40)));
        end
      join
      if (!acked) fail("a key commit cut by a core reset was not acknowledged after it");
      for (int i = 0; i < 2; i++) begin
        bench_packet packet = build.normal_packet(6, $urandom_range(0, 1));
        sign_packet(packet, SIGN_GOOD);
        send(packet);
      end
      core_cycles($urandom_range(100, 400));
    end

    // scan mode with the chains still, where each reset pin reaches the flops without its synchronizer
    traffic_on = 0;
    wait_drained();
    wait_clear_of_edges(1, 1);
    scan_mode = 1'b1;
    traffic_on = 1;
    for (int n = 0; n < 4; n++) begin
      core_cycles($urandom_range(150, 400));
      random_phase(core_period);
      wait_clear_of_edges(1, 0);
      core_reset(reset_length(core_period, $urandom_range(4, 12)));
      check_counter_in_traffic($urandom_range(0, 4));
    end
    core_cycles($urandom_range(50, 200));
    random_phase(ctrl_period);
    wait_clear_of_edges(0, 1);
    ctrl_reset(reset_length(ctrl_period, $urandom_range(4, 8)));
    expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after a ctrl reset in scan mode");
    traffic_on = 0;
    wait_drained();
    check_counters();
    wait_clear_of_edges(1, 1);
    scan_mode = 1'b0;
    traffic_on = 1;

    // a counter read waiting while the core is in reset completes after it
    wait_clear_of_edges(1, 0);
    fork
      core_reset(reset_length(core_period, 60));
      begin
        #100;
        reg_read_checked(ADDRESS_COUNTERS, data);
        if (data > 32'(model_counts[COUNTER_RX]))
          fail($sformatf("RX_PACKETS reads %0d after a core reset, more than the %0d accepted since", data,
                         model_counts[COUNTER_RX]));
      end
    join
    traffic_on = 0;
    wait_drained();
    check_counters();
  endtask

  // A register access that a reset may cut: 0 a staging write, 1 a port read, 2 a counter read, 3 a commit of keys that
  // the caller has staged.
  task automatic register_activity(int choice, int sa, key_set_t keys, output bit acked);
    logic [31:0] data;
    case (choice)
      0: reg_access(1'b1, ADDRESS_KEY_STAGE + 16'(4 * $urandom_range(0, 11)), 32'($urandom), data, acked);
      1: reg_access(1'b0, ADDRESS_ID, 32'd0, data, acked);
      2: reg_access(1'b0, ADDRESS_COUNTERS + 16'(4 * $urandom_range(0, 4)), 32'd0, data, acked);
      default: commit_keys(sa, keys, acked);
    endcase
    if (acked && choice == 1 && data !== ID_VALUE) fail($sformatf("ID reads %h", data));
  endtask

  task automatic test_reset_ctrl();
    bit       acked;
    int       choice;
    key_set_t keys;
    load_sas('{2, 3, 6, 7});
    traffic_sas = '{2, 3};
    traffic_error_percent = 10;
    gap_percent = 20;
    ready_percent = 70;
    traffic_on = 1;

    for (int n = 0; n < 24; n++) begin
      int sa = 6 + n % 2;
      int cut = $urandom_range(0, 14);
      choice = (n % 2) ? 3 : $urandom_range(0, 3);
      keys = random_keys();
      if (choice == 3) stage_keys(keys);
      fork
        register_activity(choice, sa, keys, acked);
        begin
          ctrl_cycles(1 + cut);
          random_phase(ctrl_period);
          wait_clear_of_edges(0, 1);
          ctrl_reset(reset_length(ctrl_period, $urandom_range(4, 12)));
        end
      join

      // an access in the first ctrl cycle after the reset, which cleared the staging registers
      case (n % 3)
        0: expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after ctrl reset");
        1: expect_register(ADDRESS_KEY_STAGE + 16'(4 * $urandom_range(0, 11)), 32'h0, "KEY_STAGE after ctrl reset");
        default: check_counter_in_traffic($urandom_range(0, 4));
      endcase
      if (choice == 3 && !acked) resolve_keys(sa);
      core_cycles($urandom_range(50, 300));
    end

    // accesses raised while a ctrl reset is in effect, which are first sampled at the edge at which it ends
    for (int n = 0; n < 8; n++) begin
      int lag = $urandom_range(0, 1);
      fork
        ctrl_reset(reset_length(ctrl_period, $urandom_range(4, 8)));
        begin
          wait (ctrl_rst_n === 1'b0);
          wait (ctrl_edges >= reset_acts(ctrl_assert_edge) + lag);
          if (n % 2) expect_register(ADDRESS_ID, ID_VALUE, "ID raised in ctrl reset");
          else expect_register(ADDRESS_KEY_STAGE + 16'(4 * $urandom_range(0, 11)), 32'h0, "KEY_STAGE raised in ctrl reset");
        end
      join
      ctrl_cycles($urandom_range(2, 20));
    end

    // packets on the SAs whose commits were cut
    for (int n = 0; n < 6; n++) begin
      bench_packet packet = build.normal_packet(6 + n % 2, $urandom_range(0, 1));
      sign_packet(packet, SIGN_GOOD);
      send(packet);
    end
    traffic_on = 0;
    wait_drained();
    check_counters();
  endtask

  // Cuts a commit or a counter read with minimum-length resets asserted in its cycle 'cut': 0 core, 1 ctrl, 2 both.
  task automatic cut_transfer(bit commit, int cut, int which);
    bit          acked;
    logic [31:0] data;
    longint      count_before = model_counts[COUNTER_RX];
    key_set_t    keys = random_keys();
    bit          cut_core = (which != 1);
    bit          cut_ctrl = (which != 0);
    if (commit) stage_keys(keys);
    fork
      begin
        if (commit) commit_keys(8, keys, acked);
        else reg_access(1'b0, ADDRESS_COUNTERS + 16'(4 * COUNTER_RX), 32'd0, data, acked);
      end
      begin
        @(posedge ctrl_clk);
        ctrl_cycles(cut);
        #1.5;
        wait_clear_of_edges(cut_core, cut_ctrl);
        fork
          if (cut_core) core_reset(4.0 * core_period);
          if (cut_ctrl) ctrl_reset(4.0 * ctrl_period);
        join
      end
    join
    if (!cut_ctrl && !acked) fail($sformatf("access cut by a core reset in cycle %0d not acknowledged after it", cut));
    if (!commit && acked && data !== 32'(count_before) && !(cut_core && data === 32'd0))
      fail($sformatf("RX_PACKETS read cut in cycle %0d gives %0d, expected %0d%s", cut, data, count_before,
                     cut_core ? " or 0" : ""));

    // an access in the first ctrl cycle after the reset
    if (commit && !cut_core) begin
      expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after ctrl reset");
    end else begin
      reg_read_checked(ADDRESS_COUNTERS + 16'(4 * COUNTER_RX), data);
      if (data !== 32'(model_counts[COUNTER_RX]))
        fail($sformatf("RX_PACKETS reads %0d after the reset, expected %0d", data, model_counts[COUNTER_RX]));
    end
    if (commit) begin
      resolve_keys(8);
      resolve_keys(2);
    end
  endtask

  task automatic test_reset_both();
    bit       acked;
    int       choice;
    int       commit_cycles;
    key_set_t keys;
    load_sas('{2, 3, 8});
    traffic_sas = '{2, 3};
    traffic_error_percent = 10;
    gap_percent = 20;
    ready_percent = 70;

    // both resets in mid-traffic and mid-access, asserted and released in either order
    traffic_on = 1;
    for (int n = 0; n < 4; n++) begin
      core_cycles($urandom_range(200, 600));
      choice = $urandom_range(0, 3);
      keys = random_keys();
      if (choice == 3) stage_keys(keys);
      fork
        register_activity(choice, 8, keys, acked);
        begin
          ctrl_cycles($urandom_range(1, 8));
          random_phase(ctrl_period);
          wait_clear_of_edges(1, 1);
          fork
            core_reset(reset_length(core_period, $urandom_range(4, 40)));
            begin
              if (n % 2) #(core_period * $urandom_range(1, 6));
              wait_clear_of_edges(0, 1);
              ctrl_reset(reset_length(ctrl_period, $urandom_range(4, 10)));
            end
          join
        end
      join
      expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after both resets");
      if (choice == 3 && !acked) resolve_keys(8);
    end

    // minimum-length resets from a random state
    for (int n = 0; n < 6; n++) begin
      core_cycles($urandom_range(100, 500));
      choice = $urandom_range(0, 3);
      keys = random_keys();
      if (choice == 3) stage_keys(keys);
      fork
        register_activity(choice, 8, keys, acked);
        begin
          ctrl_cycles($urandom_range(0, 6));
          random_phase(ctrl_period);
          wait_clear_of_edges(n % 3 != 1, n % 3 != 0);
          fork
            if (n % 3 != 1) core_reset(4.0 * core_period);
            if (n % 3 != 0) ctrl_reset(4.0 * ctrl_period);
          join
        end
      join
      expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after a minimum reset");
      if (choice == 3 && !acked) resolve_keys(8);
    end
    traffic_on = 0;
    wait_drained();
    check_counters();

    // a reset in each cycle of a commit and of a counter read, alone and together
    keys = random_keys();
    stage_keys(keys);
    commit_keys(8, keys, acked);
    commit_cycles = last_latency;
    $display("a commit takes %0d ctrl cycles; a reset is placed in each of them", commit_cycles);
    for (int cut = 0; cut <= commit_cycles + 1; cut++)
      for (int which = 0; which < 3; which++) cut_transfer(1, cut, which);
    send_normal(2, 1'b0);
    wait_drained();
    for (int cut = 0; cut <= commit_cycles + 1; cut++)
      for (int which = 0; which < 3; which++) cut_transfer(0, cut, which);
    send_normal(3, 1'b0);
    wait_drained();
    check_counters();
  endtask

  task automatic throughput_setup(int mode);
    load_sas('{20, 21, 22, 23});
    traffic_sas = '{20, 21, 22, 23};
    traffic_egress_percent = 50;
    gap_percent = 0;
    ready_percent = 100;
    traffic_mode = mode;
    pattern_step = 0;
  endtask

  task automatic test_workload();
    longint bytes;
    longint cycles;
    throughput_setup(MODE_WORKLOAD);
    traffic_on = 1;
    measure(36, 15000, bytes, cycles);
    traffic_on = 0;
    $display("workload: %0d AH bytes in %0d cycles, guaranteed %0.0f per 1,000 cycles for this mix", bytes, cycles,
             1000.0 * 3.0 * 4348 / 3026.0);
    $display("FIGURE bytes_per_kcycle %0d", bytes * 1000 / cycles);
    wait_drained();
    check_counters();
  endtask

  task automatic test_long_short();
    longint bytes;
    longint cycles;
    throughput_setup(MODE_LONG_SHORT);
    traffic_on = 1;
    measure(21, 12000, bytes, cycles);
    traffic_on = 0;
    $display("long and short: %0d AH bytes in %0d cycles", bytes, cycles);
    $display("FIGURE long_short_bytes_per_kcycle %0d", bytes * 1000 / cycles);
    wait_drained();
    check_counters();
  endtask

  task automatic test_short();
    longint bytes[2];
    longint cycles[2];
    real    guaranteed[2];
    real    measured;
    guaranteed[0] = 1000.0 * 3.0 * (49 + 84) / (11.0 * 4 + 1 + 11.0 * 6 + 1);
    guaranteed[1] = 1000.0 * guaranteed_rate(147);
    for (int phase = 0; phase < 2; phase++) begin
      throughput_setup(phase == 0 ? MODE_SHORT_MIX : MODE_SHORT_147);
      traffic_on = 1;
      measure(packets_released + 24, 4000, bytes[phase], cycles[phase]);
      traffic_on = 0;
      wait_drained();
      measured = 1000.0 * bytes[phase] / cycles[phase];
      $display("%0s: %0.0f bytes per 1,000 cycles, guaranteed %0.0f", phase == 0 ? "49 and 84 bytes" : "147 bytes", measured,
               guaranteed[phase]);
      if (measured < 0.97 * guaranteed[phase])
        fail($sformatf("short packets at %0.0f bytes per 1,000 cycles, over 3%% under the guaranteed %0.0f", measured,
                       guaranteed[phase]));
    end
    $display("guaranteed short_bytes_per_kcycle %0.0f",
             1000.0 * (bytes[0] + bytes[1]) / (1000.0 * bytes[0] / guaranteed[0] + 1000.0 * bytes[1] / guaranteed[1]));
    $display("FIGURE short_bytes_per_kcycle %0d", (bytes[0] + bytes[1]) * 1000 / (cycles[0] + cycles[1]));
    check_counters();
  endtask

  // CAPACITY WITH THE OUTPUT HELD
  localparam int PACKET_LIMIT = 64;
  localparam int BEAT_LIMIT   = 446;
  localparam int QUEUE_BEATS  = 5;  // output queue: packets wholly in it are no longer held
  localparam int INPUT_BEATS  = 2;  // input register
  localparam int QUIET_CYCLES = 2500;

  // Offers the packets with out_ready low from an empty block, and counts the beats taken until in_ready stays low.
  task automatic fill_held(string name, bench_packet packets[$]);
    int     cycles = 0;
    int     limit = 0;
    int     upper = 0;
    longint start_beats;
    longint start_packets;
    longint taken;
    int     offered = 0;

    wait_drained();
    ready_percent = 0;
    gap_percent = 0;
    core_cycles(2);

    foreach (packets[i]) begin
      if (i < PACKET_LIMIT) limit += beats_of(packets[i]);
      if (i < PACKET_LIMIT + QUEUE_BEATS) upper += beats_of(packets[i]);
      offered += beats_of(packets[i]);
    end
    if (limit > BEAT_LIMIT) limit = BEAT_LIMIT;
    if (upper > BEAT_LIMIT + QUEUE_BEATS) upper = BEAT_LIMIT + QUEUE_BEATS;
    upper += INPUT_BEATS;
    if (offered < upper + 1) fail($sformatf("bench: %s offers only %0d beats", name, offered));

    start_beats = beats_accepted;
    start_packets = model_counts[COUNTER_RX];
    foreach (packets[i]) send(packets[i]);
    while (input_waiting < QUIET_CYCLES) begin
      @(posedge core_clk);
      if (send_queue.size() == 0 && sending == null) break;
      if (++cycles > 200000) break;
    end
    taken = beats_accepted - start_beats;
    $display("%s: %0d beats of %0d packets taken with out_ready low, limit %0d beats", name, taken,
             model_counts[COUNTER_RX] - start_packets, limit);
    if (input_waiting < QUIET_CYCLES) fail($sformatf("%s: in_ready did not stay low, %0d beats taken", name, taken));
    else if (taken < limit || taken > upper)
      fail($sformatf("%s: %0d beats taken with out_ready low, expected %0d to %0d", name, taken, limit, upper));
    check_counters();

    ready_percent = 70;
    wait_drained();
  endtask

  function automatic bench_packet cut_packet(string name, int sa, bit egress, int l3_offset, int stream_bytes);
    byte_queue_t options;
    bench_packet packet;
    build.clear_marks();
    packet = build.wrap_packet(name, build.ipv4_packet(200, options, 51, 16'h0000, build.ah_header(6)), 200, sa, egress,
                               l3_offset, 0);
    packet.bytes = packet.bytes[0 : stream_bytes - 1];
    return packet;
  endfunction

  function automatic bench_packet short_mac_packet(int sa, int ip_length, int l3_offset);
    bench_packet packet;
    build.clear_marks();
    packet = build.normal_packet(sa, $urandom_range(0, 1), ip_length, 0);
    packet = build.wrap_packet(packet.kind, packet.bytes[packet.l3_offset : packet.l3_offset + ip_length - 1], ip_length, sa, packet.egress,
                               l3_offset, 0);
    sign_packet(packet, SIGN_GOOD);
    return packet;
  endfunction

  task automatic test_capacity();
    bench_packet packets[$];
    byte_queue_t options;
    load_sas('{12, 13});

    // one-beat packets: the packet limit binds at 64 beats
    packets = {};
    for (int n = 0; n < 140; n++) packets.push_back(cut_packet("IPv4 in one beat", 12, n % 2, $urandom_range(0, 3), 16));
    fill_held("one-beat packets", packets);

    // two-beat packets: the packet limit binds at 128 beats
    packets = {};
    for (int n = 0; n < 140; n++) begin
      if (n % 2) begin
        packets.push_back(cut_packet("IPv4 in two beats", 13, 1, $urandom_range(0, 8), $urandom_range(20, 32)));
      end else begin
        build.clear_marks();
        packets.push_back(build.wrap_packet("IPv4 TCP without AH", build.ipv4_packet(28, options, 6, 16'h0000,
                                                                                     build.random_bytes(8)), 28, 12, 0,
                                            $urandom_range(0, 4), 0));
      end
    end
    fill_held("two-beat packets", packets);

    // three-beat MAC packets: the packet limit binds at 192 beats
    packets = {};
    for (int n = 0; n < 140; n++) packets.push_back(short_mac_packet(12 + n % 2, 44, $urandom_range(0, 4)));
    fill_held("three-beat packets", packets);

    // seven-beat MAC packets: the beat limit binds at 446, two beats before the packet limit
    packets = {};
    for (int n = 0; n < 100; n++) packets.push_back(short_mac_packet(12 + n % 2, 112, 0));
    fill_held("seven-beat packets", packets);

    // long packets
    packets = {};
    for (int n = 0; n < 6; n++) begin
      bench_packet packet = build.normal_packet(12 + n % 2, n % 2, $urandom_range(1200, MAX_IP_LENGTH), $urandom_range(0, 6));
      sign_packet(packet, SIGN_GOOD);
      packets.push_back(packet);
    end
    fill_held("long packets", packets);

    // one to three beats at random
    packets = {};
    for (int n = 0; n < 150; n++) begin
      case ($urandom_range(0, 2))
        0: packets.push_back(cut_packet("IPv4 in one beat", 13, 0, 0, $urandom_range(12, 16)));
        1: packets.push_back(cut_packet("IPv4 in two beats", 12, 1, $urandom_range(0, 8), $urandom_range(20, 32)));
        default: packets.push_back(short_mac_packet(12 + n % 2, 44, $urandom_range(0, 4)));
      endcase
    end
    fill_held("mixed short packets", packets);
    check_counters();
  endtask

  // DESCRIPTOR QUEUE AND COPY BUFFER
  function automatic bench_packet long_packet(int sa);
    bench_packet packet = build.normal_packet(sa, $urandom_range(0, 1), MAX_IP_LENGTH - $urandom_range(0, 60),
                                              $urandom_range(0, 1) ? 0 : 2);
    sign_packet(packet, SIGN_GOOD);
    return packet;
  endfunction

  // The stream ends a few bytes before the IP length, after most of the packet has been copied.
  function automatic bench_packet late_length_error(int sa);
    int          length = $urandom_range(1000, MAX_IP_LENGTH);
    bench_packet packet = build.normal_packet(sa, $urandom_range(0, 1), length, $urandom_range(0, 6));
    packet.bytes = packet.bytes[0 : packet.l3_offset + length - 2 - $urandom_range(0, 30)];
    packet.kind = {packet.kind, " cut short"};
    return packet;
  endfunction

  task automatic timed_drain(string name, longint start_edge);
    wait_drained();
    $display("%s: drained in %0d cycles", name, core_edges - start_edge);
  endtask

  task automatic test_queue();
    longint      start_edge;
    bench_packet packet;
    key_set_t    keys;
    bit          acked;
    load_sas('{14, 15});

    // staging words written back to back, with reg_req held high between the writes
    keys = random_keys();
    for (int word = 0; word < 12; word++)
      reg_write_checked(ADDRESS_KEY_STAGE + 16'(4 * word), key_word(keys, word), 1);
    for (int word = 0; word < 12; word++)
      expect_register(ADDRESS_KEY_STAGE + 16'(4 * word), key_word(keys, word), $sformatf("KEY_STAGE%0d after chained writes", word));
    commit_keys(16, keys, acked);
    if (!acked) fail("key commit of SA 16 not acknowledged");
    gap_percent = 0;

    // three long packets occupy every engine, and the short ones behind them queue
    ready_percent = 100;
    start_edge = core_edges;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 3; n++) send(long_packet(14 + n));
      for (int n = 0; n < 8; n++) send(short_mac_packet(14 + n % 3, $urandom_range(44, 100), $urandom_range(0, 63)));
      packet = build.normal_packet(15, 1'b0);
      sign_packet(packet, SIGN_BAD_ICV);
      send(packet);
      send(random_error_packet(16, 1'b1));
    end
    timed_drain("long then short", start_edge);
    check_counters();

    // the same with the output held until the input stops, so that every queue fills at once
    ready_percent = 0;
    core_cycles(2);
    for (int n = 0; n < 3; n++) send(long_packet(14 + n));
    for (int n = 0; n < 30; n++) send(short_mac_packet(14 + n % 3, $urandom_range(44, 100), $urandom_range(0, 63)));
    wait (input_waiting > QUIET_CYCLES);
    start_edge = core_edges;
    ready_percent = 100;
    timed_drain("held, then released", start_edge);
    check_counters();

    // long MAC packets between length errors found at in_eop, whose copies must be given back
    ready_percent = 100;
    start_edge = core_edges;
    for (int n = 0; n < 12; n++) begin
      send(long_packet(14 + n % 3));
      repeat (5) send(late_length_error(15));
    end
    for (int n = 0; n < 6; n++) send(short_mac_packet(16, 64, 0));
    timed_drain("length errors between long packets", start_edge);
    check_counters();
  endtask

  // BACK-TO-BACK RATE
  localparam int RATE_SA       = 30;
  localparam int RATE_WARM     = 30;
  localparam int RATE_MEASURED = 48;  // whole rounds of three engines, and of four
  localparam int RATE_TAIL     = 9;
  localparam int RATE_STREAMS  = 32;
  localparam string RATE_LAYOUTS[22] = '{
    "IPv4", "IPv4, router alert and security options", "IPv4, 8 bytes of NOP options", "IPv4, 40 bytes of NOP options",
    "IPv6, hop-by-hop and destination options", "IPv4, five router alerts", "IPv4, ten 4-byte options",
    "IPv4, twenty 2-byte options", "IPv4, NOP and thirteen 3-byte options", "IPv6, hop-by-hop of 14 Pad1",
    "IPv6, hop-by-hop of 62 Pad1", "IPv6, hop-by-hop of 31 2-byte options", "IPv6, eight headers, a PadN each",
    "IPv6, eight headers, three PadN each", "IPv4, 3- and 2-byte options alternating", "IPv4, one 40-byte option",
    "IPv6, hop-by-hop of 3-byte options", "IPv6, Pad1 runs between short options",
    "IPv6, eight headers, 3-byte option, Pad1", "IPv4, twelve 2-byte options",
    "IPv6, five headers, 3-byte option, Pad1", "IPv4, 40 option bytes, five headers"};

  // The data of an option that is zeroed in the MAC may change in transit, so ingress packets get it changed.
  function automatic void add_ipv4_option(ref byte_queue_t options, input int option_type, input int length);
    if (!ah_model::ipv4_option_kept(8'(option_type)))
      for (int i = 2; i < length; i++) build.mutable_positions.push_back(20 + options.size() + i);
    options = {options, build.ipv4_option(option_type, length)};
  endfunction

  // Pad1 for type 0, otherwise type, length and data. The header starts at IP byte position.
  function automatic void add_ipv6_option(ref byte_queue_t header, input int position, input int option_type,
                                          input int data_length);
    if (option_type == 0) begin
      header.push_back(8'd0);
      return;
    end
    if (option_type[5])
      for (int i = 0; i < data_length; i++) build.mutable_positions.push_back(position + header.size() + 2 + i);
    header = {header, 8'(option_type), 8'(data_length), build.random_bytes(data_length)};
  endfunction

  function automatic void add_pad1(ref byte_queue_t header, input int count);
    repeat (count) header.push_back(8'd0);
  endfunction

  // Runs of 1 to 7 Pad1 between 2-byte and 3-byte options, filling the header to its size
  function automatic byte_queue_t pad1_runs_header(int next_header, int position, int size, int first_run);
    byte_queue_t header = {8'(next_header), 8'(size / 8 - 1)};
    int          run = first_run;
    int          option = 0;
    while (header.size() < size) begin
      add_pad1(header, (run < size - header.size()) ? run : size - header.size());
      run = run % 7 + 1;
      if (size - header.size() >= 3 && option % 2 == 1)
        add_ipv6_option(header, position, (option % 4 == 1) ? 8'h3e : 8'h01, 1);
      else if (size - header.size() >= 2)
        add_ipv6_option(header, position, (option % 4 == 0) ? 8'h1e : 8'h01, 0);
      option++;
    end
    return header;
  endfunction

  // An 8-byte header with one 3-byte option after leading Pad1
  function automatic byte_queue_t short_option_header(int next_header, int position, int leading, int option_type);
    byte_queue_t header = {8'(next_header), 8'd0};
    add_pad1(header, leading);
    add_ipv6_option(header, position, option_type, 1);
    add_pad1(header, 3 - leading);
    return header;
  endfunction

  function automatic bench_packet rate_packet(int layout, int length, bit egress);
    byte_queue_t ip;
    byte_queue_t options;
    byte_queue_t first;
    byte_queue_t second;
    byte_queue_t chain;
    bench_packet packet;
    int          kept_types[5] = '{148, 130, 133, 134, 149};
    int          zeroed_types[5] = '{68, 7, 25, 82, 10};
    int          padn_types[3] = '{8'h01, 8'h1e, 8'h3e};
    build.clear_marks();

    // IPv4 options
    case (layout)
      1: options = {build.ipv4_option(148, 4), build.ipv4_option(130, 4)};
      2: repeat (8) options.push_back(8'd1);
      3: repeat (40) options.push_back(8'd1);
      5: repeat (5) add_ipv4_option(options, 148, 4);
      6: for (int n = 0; n < 10; n++)
        add_ipv4_option(options, (n % 2 == 0) ? kept_types[n / 2] : zeroed_types[n / 2], 4);
      7, 21: for (int n = 0; n < 20; n++) add_ipv4_option(options, (n % 2 == 0) ? 148 : 25, 2);
      8: begin
        options.push_back(8'd1);
        for (int n = 0; n < 13; n++) add_ipv4_option(options, (n % 3 == 0) ? 133 : 7, 3);
      end
      14: for (int n = 0; n < 8; n++) begin
        add_ipv4_option(options, (n % 2 == 0) ? 7 : 133, 3);
        add_ipv4_option(options, (n % 2 == 0) ? 148 : 25, 2);
      end
      15: add_ipv4_option(options, 68, 40);
      19: for (int n = 0; n < 12; n++) add_ipv4_option(options, (n % 2 == 0) ? 25 : 148, 2);
      default: ;
    endcase

    // IPv6 options headers, from IP byte 40 (60 behind the IPv4 header of layout 21)
    case (layout)
      // Pad1, PadN and the experimental type 0x1e, which is not changed en route
      4: begin
        first = {8'd60, 8'd0, 8'd0, 8'd1, 8'd0, 8'h1e, 8'd1, 8'($urandom)};
        second = {8'd51, 8'd0, 8'h1e, 8'd1, 8'($urandom), 8'd1, 8'd0, 8'd0};
        chain = {first, second};
      end
      9: begin
        chain = {8'd51, 8'd1};
        add_pad1(chain, 14);
      end
      10: begin
        chain = {8'd51, 8'd7};
        add_pad1(chain, 62);
      end
      11: begin
        chain = {8'd51, 8'd7};
        for (int n = 0; n < 31; n++) add_ipv6_option(chain, 40, padn_types[n % 3], 0);
      end
      12: for (int n = 0; n < 8; n++) chain = {chain, 8'((n == 7) ? 51 : 60), 8'd0, 8'd1, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0};
      13: for (int n = 0; n < 8; n++) chain = {chain, 8'((n == 7) ? 51 : 60), 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0};
      16: begin
        chain = {8'd51, 8'd7};
        repeat (20) add_ipv6_option(chain, 40, 8'h01, 1);
        add_ipv6_option(chain, 40, 8'h01, 0);
      end
      17: begin
        first = pad1_runs_header(60, 40, 32, 1);
        second = pad1_runs_header(51, 72, 32, 4);
        chain = {first, second};
      end
      18, 20: begin
        int headers = (layout == 18) ? 8 : 5;
        for (int n = 0; n < headers; n++)
          chain = {chain, short_option_header((n == headers - 1) ? 51 : 60, 40 + 8 * n, n % 4, padn_types[n % 3])};
      end
      21: for (int n = 0; n < 5; n++) chain = {chain, 8'((n == 4) ? 51 : 60), 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0};
      default: ;
    endcase

    if (layout == 21) begin
      ip = build.ipv4_packet(length, options, 60, build.ipv4_flags(), {chain, build.ah_header(6)});
    end else if (layout inside {4, 9, 10, 11, 12, 13, 16, 17, 18, 20}) begin
      ip = build.ipv6_packet(length, 8'($urandom), 20'($urandom), 0, {chain, build.ah_header(6)});
    end else begin
      ip = build.ipv4_packet(length, options, 51, build.ipv4_flags(), build.ah_header(6));
    end
    if (ip.size() != length)
      fail($sformatf("bench: rate layout %0d holds %0d bytes at IP length %0d", layout, ip.size(), length));
    packet = build.wrap_packet(RATE_LAYOUTS[layout], ip, length, RATE_SA, egress, 0, 0);
    sign_packet(packet, SIGN_GOOD);
    check_intent(packet, egress ? STATUS_EGRESS : STATUS_MATCH);
    return packet;
  endfunction

  // Every stream, whatever its header layout, must reach 3L / (11 ceil(L/16) + 1) bytes per cycle. Each stream starts
  // from an empty block, and is measured from the out_sop of packet RATE_WARM over RATE_MEASURED packets, which three
  // engines must release within RATE_MEASURED / 3 times 11 cycles a block plus one.
  task automatic test_rate(bit esn);
    int          layouts[RATE_STREAMS] = '{0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4,
                                           5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21};
    int          lengths[RATE_STREAMS] = '{44, 48, 64, 80, 100, 128, 64, 100, 128, 84, 100, 128, 256, 80, 128,
                                           64, 84, 84, 84, 80, 128, 128, 128, 128, 84, 84, 128, 128, 128, 68, 104, 124};
    int          blocks;
    int          misses = 0;
    longint      cycles;
    bit          met;
    bench_packet packets[$];
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL before the rate streams");
    load_keys(RATE_SA, random_keys());
    void'($value$plusargs("esn=%d", esn));
    if (esn) fail("bench: the ESN streams need the revision with ECO 1");
    gap_percent = 0;
    ready_percent = 100;
    $display("%-42s %5s %6s %9s %9s", "layout", "L", "blocks", "measured", "specified");

    foreach (lengths[i]) begin
      packets = {};
      blocks = (lengths[i] + 15) / 16;
      for (int n = 0; n < RATE_WARM + RATE_MEASURED + RATE_TAIL; n++) begin
        packets.push_back(rate_packet(layouts[i], lengths[i], n % 2 == 0));
        send(packets[n]);
      end
      wait_drained();
      cycles = packets[RATE_WARM + RATE_MEASURED].release_edge - packets[RATE_WARM].release_edge;
      met = (3 * cycles <= RATE_MEASURED * (11 * blocks + 1));
      $display("%-42s %5d %6d %9.3f %9.3f %s", RATE_LAYOUTS[layouts[i]], lengths[i], blocks,
               1.0 * RATE_MEASURED * lengths[i] / cycles, 3.0 * lengths[i] / (11 * blocks + 1), met ? "pass" : "MISS");
      if (!met) misses++;
    end
    check_counters();
    if (misses > 0) fail($sformatf("%0d of %0d back-to-back streams under the specified rate", misses, $size(lengths)));
  endtask

  // MAIN
  initial begin
    real limit_us = 3000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.1;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    if (test_name == "model") begin
      test_model();
    end else begin
      start_up();
      case (test_name)
        "egress": test_egress();
        "ingress": test_ingress();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_ctrl": test_reset_ctrl();
        "reset_both": test_reset_both();
        "workload": test_workload();
        "long_short": test_long_short();
        "rate": test_rate(0);
        "short": begin
          test_short();
          test_rate(0);
        end
        "capacity": test_capacity();
        "queue": test_queue();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
