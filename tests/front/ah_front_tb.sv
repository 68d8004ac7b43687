module ah_front_tb;

  typedef byte unsigned byte_queue_t[$];

  byte_queue_t no_bytes;

  // PACKET AND EXPECTATION
  class front_packet;
    string       name;
    byte_queue_t stream;
    int          l3_offset;
    bit [7:0]    sa_index;
    bit          egress;
    int          status;                 // 0 when the packet goes to an engine
    int          ip_length;
    int          ah_offset;
    int          last_header;            // offset of the last header that the walk reaches
    bit [95:0]   icv_rx;
    byte_queue_t copy;                   // expected copy blocks, whole blocks
    int          ip_bytes;               // IP bytes present in the stream
    int          beats;
    int          last_bytes;
  endclass

  // HEADER BUILDERS
  function automatic byte_queue_t random_bytes(int count);
    byte_queue_t result;
    for (int index = 0; index < count; index++) begin
      result.push_back(8'($urandom));
    end
    return result;
  endfunction

  function automatic byte_queue_t ah_header(int next_header, int payload_length);
    byte_queue_t result;
    result = random_bytes(24);
    result[0] = 8'(next_header);
    result[1] = 8'(payload_length);
    return result;
  endfunction

  // IPv4 header with its options. Total length and protocol are set later.
  function automatic byte_queue_t v4_header(byte_queue_t options);
    byte_queue_t result;
    int          words;
    result = random_bytes(20);
    words = (20 + options.size() + 3) / 4;
    result[0] = 8'(8'h40 | words);
    result[6] = result[6] & 8'h40;        // keep DF, clear MF and the offset
    result[7] = 8'd0;
    foreach (options[index]) result.push_back(options[index]);
    while (result.size() < words * 4) result.push_back(8'd0);
    return result;
  endfunction

  function automatic byte_queue_t v6_header();
    byte_queue_t result;
    result = random_bytes(40);
    result[0] = 8'(8'h60 | ($urandom % 16));
    return result;
  endfunction

  // Extension header padded to 8 bytes with Pad1 or PadN.
  function automatic byte_queue_t extension_header(int next_header, byte_queue_t options);
    byte_queue_t result;
    int          padding;
    result.push_back(8'(next_header));
    result.push_back(8'd0);
    foreach (options[index]) result.push_back(options[index]);
    padding = (8 - result.size() % 8) % 8;
    if (padding == 1) begin
      result.push_back(8'd0);
    end else if (padding > 1) begin
      result.push_back(8'd1);
      result.push_back(8'(padding - 2));
      repeat (padding - 2) result.push_back(8'd0);
    end
    result[1] = 8'(result.size() / 8 - 1);
    return result;
  endfunction

  function automatic byte_queue_t v6_option(int kind, int data_length);
    byte_queue_t result;
    result.push_back(8'(kind));
    result.push_back(8'(data_length));
    for (int index = 0; index < data_length; index++) result.push_back(8'($urandom));
    return result;
  endfunction

  function automatic byte_queue_t v4_option(int kind, int length);
    byte_queue_t result;
    result.push_back(8'(kind));
    result.push_back(8'(length));
    for (int index = 2; index < length; index++) result.push_back(8'($urandom));
    return result;
  endfunction

  function automatic byte_queue_t append(byte_queue_t first, byte_queue_t second);
    byte_queue_t result;
    result = first;
    foreach (second[index]) result.push_back(second[index]);
    return result;
  endfunction

  // Sets the IP length fields from the assembled packet.
  function automatic void set_length(ref byte_queue_t ip, input int length);
    if (ip[0][7:4] == 4'd4) begin
      ip[2] = 8'(length >> 8);
      ip[3] = 8'(length);
    end else begin
      ip[4] = 8'((length - 40) >> 8);
      ip[5] = 8'(length - 40);
    end
  endfunction

  // EXPECTATION MODEL
  // The specification's header rules, applied byte by byte to the stream.
  function automatic void expect_packet(front_packet packet);
    byte_queue_t ip;
    bit          zero[128];
    bit          nibble;
    int          count;
    int          version;
    int          status;
    int          length;
    bit          length_known;
    int          header_end;
    int          offset;
    int          next_header;
    int          position;
    int          kind;
    int          size;
    int          extension_end;
    bit          walking;

    for (int index = packet.l3_offset; index < packet.stream.size(); index++) ip.push_back(packet.stream[index]);
    count = ip.size();
    foreach (zero[index]) zero[index] = 0;
    nibble = 0;
    status = -1;
    length = 0;
    length_known = 0;
    packet.ah_offset = 0;
    next_header = 0;
    offset = 0;

    if (count == 0) begin
      status = 5;
    end else begin
      version = ip[0] >> 4;
      if (version != 4 && version != 6) status = 4;
    end

    // Base header
    if (status < 0 && version == 4) begin
      if (count < 20) begin
        status = 5;
      end else begin
        length = {ip[2], ip[3]};
        length_known = 1;
        header_end = (ip[0] & 15) * 4;
        zero[1] = 1;
        zero[6] = 1;
        zero[7] = 1;
        zero[8] = 1;
        zero[10] = 1;
        zero[11] = 1;
        if (length > 1500) status = 5;
        else if ((ip[0] & 15) < 5) status = 4;
        else if (count < header_end) status = 5;
        else if ((ip[6] & 8'h3f) != 0 || ip[7] != 0) status = 4;
      end
      // Options
      position = 20;
      while (status < 0 && position < header_end) begin
        kind = ip[position];
        if (kind == 0) break;
        if (kind == 1) begin
          position++;
          continue;
        end
        if (kind == 131 || kind == 137) begin
          status = 3;
          break;
        end
        if (position + 1 >= header_end) begin
          status = 4;
          break;
        end
        size = ip[position + 1];
        if (size < 2 || position + size > header_end) begin
          status = 4;
          break;
        end
        if (!(kind inside {130, 133, 134, 148, 149})) begin
          for (int index = position; index < position + size; index++) zero[index] = 1;
        end
        position += size;
      end
      next_header = ip[9];
      offset = header_end;
    end else if (status < 0 && version == 6) begin
      if (count < 40) begin
        status = 5;
      end else begin
        length = 40 + {ip[4], ip[5]};
        length_known = 1;
        nibble = 1;
        zero[1] = 1;
        zero[2] = 1;
        zero[3] = 1;
        zero[7] = 1;
        if (length > 1500) status = 5;
        next_header = ip[6];
        offset = 40;
      end
    end

    // Header chain
    walking = (status < 0);
    packet.last_header = 0;
    while (walking) begin
      packet.last_header = offset;
      if (next_header == 51) begin
        if (length < offset + 24) status = 5;
        else if (offset + 24 > 128) status = 4;
        else if (count < offset + 2) status = 5;
        else if (ip[offset + 1] != 4) status = 4;
        else begin
          status = 0;
          packet.ah_offset = offset;
          for (int index = offset + 12; index < offset + 24; index++) zero[index] = 1;
        end
        walking = 0;
      end else if (next_header == 0 || next_header == 60) begin
        if (offset >= 128) begin
          status = 4;
          walking = 0;
        end else if (count < offset + 2) begin
          status = 5;
          walking = 0;
        end else begin
          extension_end = offset + 8 * (ip[offset + 1] + 1);
          if (count < extension_end) begin
            status = 5;
            walking = 0;
          end else if (extension_end > 128) begin
            status = 4;
            walking = 0;
          end else begin
            position = offset + 2;
            while (position < extension_end) begin
              kind = ip[position];
              if (kind == 0) begin
                position++;
                continue;
              end
              if (position + 1 >= extension_end || position + 2 + ip[position + 1] > extension_end) begin
                status = 4;
                walking = 0;
                break;
              end
              size = ip[position + 1];
              if (kind & 8'h20) begin
                for (int index = position + 2; index < position + 2 + size; index++) zero[index] = 1;
              end
              position += 2 + size;
            end
            next_header = ip[offset];
            offset = extension_end;
          end
        end
      end else begin
        status = (next_header == 43) ? 3 : 4;
        walking = 0;
      end
    end

    if (length_known && length > count) status = 5;

    packet.status = status;
    packet.ip_length = length;
    packet.ip_bytes = count;
    packet.beats = (packet.stream.size() + 15) / 16;
    packet.last_bytes = packet.stream.size() % 16;
    packet.copy.delete();
    if (status == 0) begin
      for (int index = 0; index < 12; index++) begin
        packet.icv_rx[95 - 8*index -: 8] = ip[packet.ah_offset + 12 + index];
      end
      for (int index = 0; index < ((length + 15) / 16) * 16; index++) begin
        if (index >= length || (index < 128 && zero[index])) packet.copy.push_back(8'd0);
        else if (index == 0 && nibble) packet.copy.push_back(ip[0] & 8'hf0);
        else packet.copy.push_back(ip[index]);
      end
    end
  endfunction

  // PACKET ASSEMBLY
  function automatic front_packet make_packet(string name, byte_queue_t ip, int l3_offset, int padding);
    front_packet packet;
    packet = new();
    packet.name = name;
    packet.l3_offset = l3_offset;
    packet.sa_index = 8'($urandom);
    packet.egress = 1'($urandom);
    packet.stream = append(append(random_bytes(l3_offset), ip), random_bytes(padding));
    return packet;
  endfunction

  // IPv4 AH packet of the given IP length (at least 20 + options + 24).
  function automatic byte_queue_t v4_ah(byte_queue_t options, int length);
    byte_queue_t ip;
    ip = append(v4_header(options), ah_header(6, 4));
    ip[9] = 8'd51;
    ip = append(ip, random_bytes(length - ip.size()));
    set_length(ip, length);
    return ip;
  endfunction

  function automatic byte_queue_t v6_ah(byte_queue_t extensions, int first_header, int length);
    byte_queue_t ip;
    ip = append(append(v6_header(), extensions), ah_header(17, 4));
    ip[6] = 8'(first_header);
    ip = append(ip, random_bytes(length - ip.size()));
    set_length(ip, length);
    return ip;
  endfunction

  // CLOCK, DUT AND MODELS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_last_bytes = '0;
  logic [7:0]   in_sa_index = '0;
  logic         in_egress = 1'b0;
  logic [5:0]   in_l3_offset = '0;
  logic         raw_write;
  logic [127:0] raw_data;
  logic         raw_full = 1'b0;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_last_bytes;
  logic [7:0]   beat_sa_index;
  logic         beat_egress;
  logic [5:0]   beat_l3_offset;
  logic [6:0]   beat_tag;
  logic         release_valid = 1'b0;
  logic         event_rx;
  logic         copy_wr_valid;
  logic         copy_wr_ready = 1'b1;
  logic [127:0] copy_wr_data;
  logic [8:0]   copy_wr_ptr = '0;
  logic         copy_live;
  logic [8:0]   copy_ptr;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [6:0]   desc_tag;
  logic [7:0]   desc_sa_index;
  logic         desc_egress;
  logic         desc_mac;
  logic [3:0]   desc_status;
  logic [8:0]   desc_copy_base;
  logic [6:0]   desc_blocks;
  logic [4:0]   desc_last_bytes;
  logic [95:0]  desc_icv_rx;
  logic [27:0]  desc_info;

  ah_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_last_bytes   (in_last_bytes),
    .in_sa_index     (in_sa_index),
    .in_egress       (in_egress),
    .in_l3_offset    (in_l3_offset),
    .raw_write       (raw_write),
    .raw_data        (raw_data),
    .raw_full        (raw_full),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_last_bytes (beat_last_bytes),
    .beat_sa_index   (beat_sa_index),
    .beat_egress     (beat_egress),
    .beat_l3_offset  (beat_l3_offset),
    .beat_tag        (beat_tag),
    .release_valid   (release_valid),
    .event_rx        (event_rx)
  );

  ah_mask_align u_mask_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_last_bytes (beat_last_bytes),
    .beat_sa_index   (beat_sa_index),
    .beat_egress     (beat_egress),
    .beat_l3_offset  (beat_l3_offset),
    .beat_tag        (beat_tag),
    .copy_wr_valid   (copy_wr_valid),
    .copy_wr_ready   (copy_wr_ready),
    .copy_wr_data    (copy_wr_data),
    .copy_wr_ptr     (copy_wr_ptr),
    .copy_live       (copy_live),
    .copy_ptr        (copy_ptr),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_tag        (desc_tag),
    .desc_sa_index   (desc_sa_index),
    .desc_egress     (desc_egress),
    .desc_mac        (desc_mac),
    .desc_status     (desc_status),
    .desc_copy_base  (desc_copy_base),
    .desc_blocks     (desc_blocks),
    .desc_last_bytes (desc_last_bytes),
    .desc_icv_rx     (desc_icv_rx),
    .desc_info       (desc_info)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  bit random_stalls = 0;
  bit hold_release = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // RAW RING MODEL
  logic [127:0] raw_expected[$];
  int           raw_count = 0;

  always @(posedge clk) begin
    if (raw_write) begin
      raw_count <= raw_count + 1;
      if (raw_expected.size() == 0) begin
        check(0, "raw write with no beat expected");
      end else begin
        check(raw_data === raw_expected[0], $sformatf("raw beat %0d", raw_count));
        void'(raw_expected.pop_front());
      end
      check(!raw_full, "raw write while raw_full");
    end
    raw_full <= random_stalls && ($urandom % 8 == 0);
  end

  // COPY BUFFER MODEL
  // A packet's blocks are written after the previous descriptor is loaded
  // and before its own, so the writes in between are counted as its own.
  // The unit is expected to hold the oldest block still needed, which is
  // the waiting MAC descriptor's base or else the base of the packet being
  // written.
  logic [127:0] copy_memory [512];
  int           writing_base = 0;
  int           packet_writes = 0;
  int           written_blocks[$];
  bit           desc_held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_wr_ptr   <= '0;
      writing_base  = 0;
      packet_writes = 0;
      written_blocks.delete();
    end else if (desc_valid && !desc_held) begin
      written_blocks.push_back(packet_writes);
      writing_base  = int'(copy_wr_ptr);
      packet_writes = 0;
    end
    desc_held <= desc_valid && !desc_ready;
    if (copy_wr_valid && copy_wr_ready) begin
      copy_memory[copy_wr_ptr] <= copy_wr_data;
      copy_wr_ptr <= copy_wr_ptr + 9'd1;
      packet_writes++;
      check(copy_live, "copy write without copy_live");
      if (desc_valid && desc_mac) begin
        check(copy_ptr == desc_copy_base, "copy_ptr names the waiting descriptor's base");
      end else begin
        check(int'(copy_ptr) == writing_base, "copy_ptr names the base of the packet being written");
      end
    end
    copy_wr_ready <= !random_stalls || ($urandom % 4 != 0);
  end

  // DISPATCH MODEL
  front_packet expected[$];
  int          release_queue[$];
  int          running_base = 0;
  int          descriptors = 0;
  int          next_tag = 0;
  int          desc_cycle[$];
  int          desc_stall = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      descriptors <= descriptors + 1;
      if (expected.size() == 0) begin
        check(0, "descriptor with no packet expected");
      end else begin
        check_descriptor(expected[0]);
        void'(expected.pop_front());
      end
      release_queue.push_back(int'(desc_tag));
    end
    // Now and then the descriptor waits long enough for the next packet to
    // start its copy.
    if (desc_stall != 0) begin
      desc_stall--;
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !random_stalls || ($urandom % 3 != 0);
      if (random_stalls && $urandom % 64 == 0) desc_stall = 10 + $urandom % 30;
    end
    release_valid <= 1'b0;
    if (!rst_n) begin
      release_queue.delete();
    end else if (!hold_release && release_queue.size() != 0 && (!random_stalls || $urandom % 2 == 0)) begin
      release_valid <= 1'b1;
      void'(release_queue.pop_front());
    end
  end

  int status_seen[6];
  int left_behind_packets = 0;
  int left_behind_blocks = 0;

  task automatic check_descriptor(front_packet packet);
    string label;
    bit    copy_ok;
    int    writes;
    status_seen[packet.status]++;
    label = $sformatf("%s (status %0d)", packet.name, packet.status);
    if (written_blocks.size() == 0) begin
      check(0, {label, ": descriptor taken before it was loaded"});
      written_blocks.push_back(0);
    end
    writes = written_blocks.pop_front();
    check(desc_tag == 7'(next_tag), {label, ": tag"});
    next_tag = (next_tag + 1) % 128;
    check(desc_sa_index == packet.sa_index && desc_egress == packet.egress, {label, ": sideband"});
    check(desc_mac == (packet.status == 0), {label, ": mac"});
    if (packet.status != 0) begin
      check(desc_status == 4'(packet.status), $sformatf("%s: status %0d", label, desc_status));
    end
    check(desc_info[16:10] == 7'(packet.beats) && desc_info[9:6] == 4'(packet.last_bytes) &&
          desc_info[5:0] == 6'd0, {label, ": stream length"});
    if (packet.status == 0) begin
      check(int'(desc_copy_base) == running_base, $sformatf("%s: copy base %0d, expected %0d", label,
            desc_copy_base, running_base));
      check(int'(desc_blocks) == (packet.ip_length + 15) / 16 &&
            int'(desc_last_bytes) == packet.ip_length - 16 * ((packet.ip_length + 15) / 16 - 1),
            {label, ": MAC length"});
      check(desc_icv_rx == packet.icv_rx, {label, ": received ICV"});
      check(int'(desc_info[27:17]) == packet.l3_offset + packet.ah_offset + 12, {label, ": ICV offset"});
      copy_ok = 1;
      for (int block = 0; block < packet.copy.size() / 16; block++) begin
        logic [127:0] want;
        for (int lane = 0; lane < 16; lane++) want[127 - 8*lane -: 8] = packet.copy[16*block + lane];
        if (copy_memory[(int'(desc_copy_base) + block) % 512] !== want) begin
          copy_ok = 0;
          $display("  block %0d: got %h want %h", block, copy_memory[(int'(desc_copy_base) + block) % 512], want);
        end
      end
      check(copy_ok, {label, ": masked copy"});
      check(writes == packet.copy.size() / 16, $sformatf("%s: %0d blocks written, expected %0d", label, writes,
            packet.copy.size() / 16));
    end else if (packet.status == 5) begin
      // A length error leaves the blocks it wrote behind the write pointer.
      check(writes <= (packet.ip_bytes + 15) / 16, $sformatf("%s: %0d blocks written from %0d IP bytes", label,
            writes, packet.ip_bytes));
      if (writes != 0) begin
        left_behind_packets++;
        left_behind_blocks += writes;
      end
    end else begin
      check(writes == 0, $sformatf("%s: %0d blocks written", label, writes));
    end
    running_base = (running_base + writes) % 512;
  endtask

  // OCCUPANCY
  int start_cycle[$];

  always @(posedge clk) begin
    if (beat_valid && beat_ready && beat_sop) start_cycle.push_back(cycle);
    if (desc_valid && desc_ready) desc_cycle.push_back(cycle);
  end

  int rx_events = 0;
  always @(posedge clk) if (event_rx) rx_events <= rx_events + 1;

  // INPUT DRIVER
  // Inputs change at the falling edge. in_ready comes from a flop, so its
  // value there is the one the next rising edge sees.
  task automatic send_beat(logic [127:0] data, bit sop, bit eop, int last_bytes, front_packet packet);
    @(negedge clk);
    while (random_stalls && $urandom % 4 == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data = data;
    in_sop = sop;
    in_eop = eop;
    in_last_bytes = 4'(last_bytes);
    if (sop) begin
      in_sa_index = packet.sa_index;
      in_egress = packet.egress;
      in_l3_offset = 6'(packet.l3_offset);
    end else begin
      in_sa_index = 8'($urandom);
      in_egress = 1'($urandom);
      in_l3_offset = 6'($urandom);
    end
    while (!in_ready) @(negedge clk);
  endtask

  task automatic send_packet(front_packet packet);
    int beats;
    expect_packet(packet);
    expected.push_back(packet);
    beats = (packet.stream.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] data;
      for (int lane = 0; lane < 16; lane++) begin
        if (16*beat + lane < packet.stream.size()) data[127 - 8*lane -: 8] = packet.stream[16*beat + lane];
        else data[127 - 8*lane -: 8] = 8'($urandom);
      end
      raw_expected.push_back(data);
      send_beat(data, beat == 0, beat == beats - 1, packet.stream.size() % 16, packet);
    end
  endtask

  task automatic idle_input();
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((expected.size() != 0 || release_queue.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("all descriptors out (%0d missing)", expected.size()));
  endtask

  // DIRECTED AND RANDOM PACKETS
  function automatic front_packet random_packet(int number);
    byte_queue_t ip;
    byte_queue_t options;
    byte_queue_t extensions;
    int          kind;
    int          length;
    int          l3_offset;
    int          first;
    int          repeat_count;
    string       name;
    l3_offset = $urandom % 64;
    kind = $urandom % 10;
    name = $sformatf("random %0d", number);
    if (kind < 4) begin
      options.delete();
      repeat ($urandom % 6) begin
        case ($urandom % 9)
          0: options.push_back(8'd1);
          1: options = append(options, v4_option(148, 4));
          2: options = append(options, v4_option(7, 3 + 4 * ($urandom % 3)));
          3: options = append(options, v4_option(68, 4 + 4 * ($urandom % 3)));
          4: options = append(options, v4_option(130, 11));
          5: repeat (1 + $urandom % 12) options.push_back(8'd1);
          6: options = append(options, v4_option(($urandom % 2) ? 148 : 25 + $urandom % 100, 2));
          7: options = append(options, v4_option(($urandom % 2) ? 133 : 25 + $urandom % 100, 3));
          default: options = append(options, v4_option(25 + $urandom % 100, 2 + $urandom % 6));
        endcase
      end
      if (options.size() > 40) options = options[0:39];
      if ($urandom % 4 == 0) options.push_back(8'd0);
      length = 44 + options.size() + $urandom % 200;
      ip = v4_ah(options, length);
    end else if (kind < 6) begin
      // Chains of up to four options headers with runs of short options
      extensions.delete();
      first = ($urandom % 2) ? 0 : 60;
      repeat_count = 1 + $urandom % 4;
      for (int header = 0; header < repeat_count; header++) begin
        options.delete();
        repeat ($urandom % 6) begin
          case ($urandom % 5)
            0: repeat (1 + $urandom % 5) options.push_back(8'd0);
            1: options = append(options, v6_option(1, 0));
            2: options = append(options, v6_option(1, $urandom % 6));
            3: options = append(options, v6_option(8'h20 | ($urandom % 32), $urandom % 5));
            default: options = append(options, v6_option(8'h05, 2));
          endcase
        end
        extensions = append(extensions, extension_header((header == repeat_count - 1) ? 51 : 60, options));
      end
      length = 64 + extensions.size() + $urandom % 100;
      ip = v6_ah(extensions, first, length);
    end else if (kind < 8) begin
      extensions.delete();
      first = 51;
      if ($urandom % 2) begin
        options = v6_option(1, $urandom % 4);
        if ($urandom % 2) options = append(options, v6_option(8'h3e, $urandom % 6));
        if ($urandom % 2) options.push_back(8'd0);
        extensions = extension_header(($urandom % 2) ? 60 : 51, options);
        first = 0;
        if (extensions[0] == 8'd60) begin
          options = v6_option(8'hc2 ^ 8'(($urandom % 2) << 5), $urandom % 10);
          extensions = append(extensions, extension_header(51, options));
        end
      end
      length = 64 + extensions.size() + $urandom % 300;
      ip = v6_ah(extensions, first, length);
    end else if (kind == 8) begin
      ip = v4_ah(options, 44 + $urandom % 100);
      ip[9] = ($urandom % 2) ? 8'd6 : 8'd43;
    end else begin
      options = v4_option(($urandom % 2) ? 131 : 137, 7);
      ip = v4_ah(options, 80);
    end
    // Corrupted header byte or cut stream
    if ($urandom % 8 == 0) begin
      ip[$urandom % 64] = 8'($urandom);
      name = {name, ", corrupted"};
    end
    if ($urandom % 10 == 0) begin
      ip = ip[0:$urandom % ip.size()];
      name = {name, ", cut"};
    end
    return make_packet(name, ip, l3_offset, ($urandom % 3 == 0) ? $urandom % 40 : 0);
  endfunction

  // A directed case whose status the model must also give
  task automatic send_expecting(string name, byte_queue_t ip, int l3_offset, int last_header, int status);
    front_packet packet;
    packet = make_packet(name, ip, l3_offset, 0);
    send_packet(packet);
    check(packet.last_header == last_header && packet.status == status && packet.ip_bytes > 128,
          $sformatf("%s: model walks to %0d with status %0d from %0d IP bytes, expected %0d, %0d and over 128",
                    name, packet.last_header, packet.status, packet.ip_bytes, last_header, status));
  endtask

  task automatic send_directed();
    front_packet packet;
    byte_queue_t ip;
    byte_queue_t options;
    byte_queue_t extensions;
    byte_queue_t chain;
    int          kinds[3];

    // IPv4 with kept, mutable and end-of-list options
    options = append(append(append(v4_option(148, 4), {8'd1}), v4_option(7, 7)), v4_option(68, 12));
    options = append(append(options, v4_option(134, 6)), {8'd0, 8'd55, 8'd66, 8'd77});
    send_packet(make_packet("v4 options", v4_ah(options, 150), 14, 0));

    // IPv4 without options at every rotation
    for (int l3_offset = 0; l3_offset < 64; l3_offset += 5) begin
      send_packet(make_packet($sformatf("v4 l3 %0d", l3_offset), v4_ah(no_bytes, 60 + l3_offset), l3_offset, 0));
    end
    send_packet(make_packet("v4 l3 16", v4_ah(no_bytes, 64), 16, 0));
    send_packet(make_packet("v4 l3 63", v4_ah(no_bytes, 100), 63, 0));

    // Source routes and CPU cases
    send_packet(make_packet("v4 loose source route", v4_ah(v4_option(131, 11), 100), 14, 0));
    options = append(v4_option(7, 7), v4_option(137, 7));
    send_packet(make_packet("v4 strict route after record route", v4_ah(options, 100), 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[6] = 8'h20;
    send_packet(make_packet("v4 fragment MF", ip, 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[7] = 8'h08;
    send_packet(make_packet("v4 fragment offset", ip, 14, 0));
    options = append(v4_option(148, 4), {8'd68, 8'd1, 8'd0, 8'd0});
    send_packet(make_packet("v4 option length 1", v4_ah(options, 100), 14, 0));
    options = append(v4_option(148, 4), {8'd68, 8'd12, 8'd0, 8'd0});
    send_packet(make_packet("v4 option past header", v4_ah(options, 100), 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[9] = 8'd6;
    send_packet(make_packet("v4 TCP", ip, 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[0] = 8'h44;
    send_packet(make_packet("v4 IHL 4", ip, 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[0] = 8'h55;
    send_packet(make_packet("version 5", ip, 14, 0));
    ip = v4_ah(no_bytes, 100);
    ip[21] = 8'd5;
    send_packet(make_packet("AH payload length 5", ip, 14, 0));

    // Lengths
    send_packet(make_packet("v4 shortest AH", v4_ah(no_bytes, 44), 14, 0));
    send_packet(make_packet("v4 trailing padding", v4_ah(no_bytes, 70), 14, 37));
    send_packet(make_packet("v4 1500 bytes", v4_ah(no_bytes, 1500), 14, 0));
    send_packet(make_packet("v4 1500 bytes, padding", v4_ah(no_bytes, 1500), 2, 60));
    ip = v4_ah(no_bytes, 200);
    set_length(ip, 1501);
    send_packet(make_packet("v4 length over 1500", ip, 14, 0));
    ip = v4_ah(no_bytes, 100);
    set_length(ip, 40);
    send_packet(make_packet("v4 length below AH end", ip, 14, 60));
    ip = v4_ah(no_bytes, 300);
    ip = ip[0:149];
    send_packet(make_packet("v4 truncated after window", ip, 14, 0));
    ip = v4_ah(no_bytes, 300);
    ip = ip[0:61];
    send_packet(make_packet("v4 truncated in window", ip, 14, 0));
    ip = v4_ah(no_bytes, 300);
    ip = ip[0:30];
    send_packet(make_packet("v4 truncated in AH", ip, 14, 0));
    ip = v4_ah(no_bytes, 60);
    ip[9] = 8'd6;
    set_length(ip, 16);
    ip = ip[0:15];
    send_packet(make_packet("v4 TCP, IP length inside the header", ip, 14, 0));
    send_packet(make_packet("stream without IP bytes", no_bytes, 40, 0));
    ip = v4_ah(no_bytes, 60);
    ip = ip[0:9];
    send_packet(make_packet("v4 ten bytes", ip, 0, 0));

    // IPv4 protocol into the extension chain, AH at byte 108 or 100
    ip = append(v4_header(no_bytes), extension_header(51, v6_option(1, 84)));
    ip[9] = 8'd60;
    ip = append(append(ip, ah_header(6, 4)), random_bytes(40));
    set_length(ip, ip.size());
    send_packet(make_packet("v4 destination options, AH past 128 bytes", ip, 14, 0));
    ip = append(v4_header(no_bytes), extension_header(51, v6_option(1, 76)));
    ip[9] = 8'd60;
    ip = append(append(ip, ah_header(6, 4)), random_bytes(40));
    set_length(ip, ip.size());
    send_packet(make_packet("v4 destination options, AH at 100", ip, 14, 0));

    // IPv6
    send_packet(make_packet("v6 AH", v6_ah(no_bytes, 51, 84), 14, 0));
    extensions = extension_header(60, append(append(v6_option(1, 2), v6_option(8'h3e, 5)), {8'd0}));
    extensions = append(extensions, extension_header(51, append(v6_option(8'hc2, 4), v6_option(8'h25, 3))));
    send_packet(make_packet("v6 hop-by-hop and destination options", v6_ah(extensions, 0, 200), 14, 0));
    extensions = extension_header(51, append(v6_option(8'h1e, 6), v6_option(8'h3f, 0)));
    send_packet(make_packet("v6 change bit clear and empty", v6_ah(extensions, 60, 120), 7, 0));
    send_packet(make_packet("v6 routing", v6_ah(extension_header(51, no_bytes), 43, 120), 14, 0));
    send_packet(make_packet("v6 routing after hop-by-hop",
                            v6_ah(extension_header(43, v6_option(1, 4)), 0, 120), 14, 0));
    send_packet(make_packet("v6 fragment", v6_ah(extension_header(51, no_bytes), 44, 120), 14, 0));
    extensions = extension_header(51, v6_option(1, 70));
    send_packet(make_packet("v6 AH past 128 bytes", v6_ah(extensions, 60, 300), 14, 0));
    extensions = extension_header(51, v6_option(1, 100));
    send_packet(make_packet("v6 header past 128 bytes", v6_ah(extensions, 60, 300), 14, 0));
    ip = v6_ah(extensions, 60, 300);
    set_length(ip, 130);
    ip = ip[0:129];
    send_packet(make_packet("v6 IP length inside a long header", ip, 14, 0));
    extensions = extension_header(51, {8'd5, 8'd9, 8'd0, 8'd0});
    send_packet(make_packet("v6 option past header", v6_ah(extensions, 0, 120), 14, 0));
    ip = v6_ah(no_bytes, 51, 200);
    ip = ip[0:99];
    send_packet(make_packet("v6 truncated", ip, 30, 0));
    ip = v6_ah(extension_header(51, v6_option(1, 4)), 60, 200);
    ip = ip[0:45];
    send_packet(make_packet("v6 truncated in extension header", ip, 30, 0));
    send_packet(make_packet("v6 shortest AH", v6_ah(no_bytes, 51, 64), 0, 3));

    // OPTIONS HEADERS AT THE END OF THE WINDOW
    // Headers start at a multiple of 4 from byte 20 on, since the IPv4 header
    // is a multiple of 4 bytes and an options header a multiple of 8. Past
    // byte 119 only 120 and 124 can start one, and only IPv4 reaches 124.
    kinds = '{8'h01, 8'h1e, 8'h3e};

    // IPv4 hop-by-hop to byte 124
    chain = append(extension_header(60, v6_option(1, 100)), extension_header(51, no_bytes));
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 hop-by-hop to 124, destination options at 124", ip, 14, 124, 4);
    chain = append(extension_header(60, v6_option(1, 100)), extension_header(51, v6_option(8'h3e, 10)));
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 124, 16 bytes", ip, 0, 124, 4);
    chain = append(extension_header(60, v6_option(1, 100)), {8'd51, 8'd0, 8'd0, 8'd0, 8'h1e, 8'd1, 8'd9, 8'd0});
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 124, pads to 128", ip, 63, 124, 4);
    chain = append(extension_header(60, v6_option(1, 100)), {8'd51, 8'd0, 8'h1e, 8'd0, 8'd1, 8'd2, 8'd0, 8'd0});
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 124, option to 128", ip, 7, 124, 4);
    chain = append(extension_header(0, v6_option(1, 100)), extension_header(51, no_bytes));
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 hop-by-hop at 124", ip, 40, 124, 4);

    // Other IPv4 header lengths
    options = append(v4_option(148, 4), v4_option(130, 4));
    chain = append(extension_header(60, v6_option(1, 92)), extension_header(51, no_bytes));
    ip = v4_chain_ah(options, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 IHL 7, destination options at 124", ip, 14, 124, 4);
    options = append(v4_option(7, 23), {8'd1});
    chain = append(extension_header(60, v6_option(8'hc2, 74)), extension_header(51, v6_option(8'h05, 6)));
    ip = v4_chain_ah(options, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 IHL 11, destination options at 124, 16 bytes", ip, 21, 124, 4);
    options = append(v4_option(7, 39), {8'd0});
    chain.delete();
    for (int index = 0; index < 9; index++) begin
      chain = append(chain, short_option_header((index == 8) ? 51 : 60, index % 4, kinds[index % 3]));
    end
    ip = v4_chain_ah(options, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 IHL 15, nine 8-byte headers, the last at 124", ip, 14, 124, 4);
    chain.delete();
    for (int index = 0; index < 14; index++) begin
      chain = append(chain, {8'((index == 13) ? 51 : 60), 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0});
    end
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 fourteen 8-byte headers, the last at 124", ip, 3, 124, 4);

    // IPv4 options header at 120
    chain = append(extension_header(60, v6_option(1, 92)), extension_header(51, no_bytes));
    ip = v4_chain_ah(v4_option(148, 4), chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 120, AH at 128", ip, 14, 128, 4);
    chain = append(extension_header(60, v6_option(1, 92)), extension_header(51, v6_option(8'h3e, 8)));
    ip = v4_chain_ah(v4_option(148, 4), chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 120, 16 bytes", ip, 50, 120, 4);

    // Stream cut past the window
    chain = append(extension_header(60, v6_option(1, 100)), extension_header(51, no_bytes));
    ip = v4_chain_ah(no_bytes, chain, 300);
    ip[9] = 8'd0;
    send_expecting("v4 destination options at 124, stream ends at 200", ip[0:199], 14, 124, 5);
    send_expecting("v4 destination options at 124, stream ends at 130", ip[0:129], 30, 124, 5);

    // IPv6 options headers from 120 on
    chain = append(extension_header(60, v6_option(1, 76)), extension_header(51, no_bytes));
    send_expecting("v6 hop-by-hop to 120, destination options at 120, AH at 128", v6_ah(chain, 0, 300), 14, 128, 4);
    chain = append(extension_header(60, v6_option(1, 76)), extension_header(51, v6_option(8'h3e, 10)));
    send_expecting("v6 destination options at 120, 16 bytes", v6_ah(chain, 0, 300), 63, 120, 4);
    chain.delete();
    for (int index = 0; index < 11; index++) begin
      chain = append(chain, short_option_header((index == 10) ? 51 : 60, (index == 10) ? 3 : index % 4,
                                                kinds[index % 3]));
    end
    send_expecting("v6 eleven 8-byte headers, option to 128", v6_ah(chain, 0, 300), 0, 128, 4);
    chain.delete();
    for (int index = 0; index < 12; index++) begin
      chain = append(chain, {8'((index == 11) ? 51 : (index == 9) ? 0 : 60), 8'd0, 8'd1, 8'd4, 8'd0, 8'd0, 8'd0,
                             8'd0});
    end
    send_expecting("v6 hop-by-hop at 120, options header at 128", v6_ah(chain, 60, 300), 14, 128, 4);

    // Last place for AH
    ip = v4_chain_ah(v4_option(148, 4), extension_header(51, v6_option(1, 76)), 300);
    ip[9] = 8'd0;
    send_expecting("v4 hop-by-hop to 104, AH to 128", ip, 14, 104, 0);
    chain.delete();
    for (int index = 0; index < 8; index++) begin
      chain = append(chain, {8'((index == 7) ? 51 : 60), 8'd0, 8'd1, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0});
    end
    send_expecting("v6 eight 8-byte headers, AH to 128", v6_ah(chain, 0, 300), 9, 104, 0);
  endtask

  // BACK-TO-BACK INTERVALS
  // Twelve packets of one header layout go back to back with every interface ready, and the interval is taken between
  // the first beats of the second and the last packet. Three engines take 11 cycles a block and one more a packet, so
  // whatever the headers, a packet of B blocks must come every (11 B + 1) / 3 cycles or faster.
  real last_ratio;

  task automatic measure_interval(string name, byte_queue_t ip, bit quiet = 0);
    front_packet packet;
    int          count;
    int          blocks;
    int          not_mac;
    real         interval;
    real         limit;
    count = 12;
    not_mac = 0;
    start_cycle.delete();
    desc_cycle.delete();
    for (int index = 0; index < count; index++) begin
      packet = make_packet(name, ip, 14, 0);
      send_packet(packet);
      if (packet.status != 0) not_mac++;
    end
    idle_input();
    wait_drained(5000);
    check(not_mac == 0, $sformatf("%s: expected status %0d, not a MAC packet", name, packet.status));
    blocks = (ip.size() + 15) / 16;
    interval = real'(start_cycle[count - 1] - start_cycle[1]) / real'(count - 2);
    limit = real'(11 * blocks + 1) / 3.0;
    last_ratio = interval / limit;
    if (!quiet) $display("FIGURE front_interval_%s %0.2f limit %0.2f", name, interval, limit);
    check(interval <= limit, $sformatf("%s: interval %0.2f cycles, limit %0.2f", name, interval, limit));
  endtask

  // IPv4 header whose protocol field starts a chain of options headers, then AH
  function automatic byte_queue_t v4_chain_ah(byte_queue_t options, byte_queue_t chain, int length);
    byte_queue_t ip;
    ip = append(append(v4_header(options), chain), ah_header(6, 4));
    ip[9] = 8'((chain.size() == 0) ? 51 : 60);
    ip = append(ip, random_bytes(length - ip.size()));
    set_length(ip, length);
    return ip;
  endfunction

  // Options header of 8 bytes with one 3-byte option after leading Pad1
  function automatic byte_queue_t short_option_header(int next_header, int leading, int kind);
    byte_queue_t result;
    result = {8'(next_header), 8'd0};
    repeat (leading) result.push_back(8'd0);
    result = append(result, v6_option(kind, 1));
    repeat (3 - leading) result.push_back(8'd0);
    return result;
  endfunction

  // Runs of 1 to 7 Pad1 between 2-byte and 3-byte options, filling the header to its size
  function automatic byte_queue_t pad1_runs_header(int next_header, int size, int first_run);
    byte_queue_t result;
    int          run;
    int          option;
    result = {8'(next_header), 8'(size / 8 - 1)};
    run = first_run;
    option = 0;
    while (result.size() < size) begin
      repeat ((run < size - result.size()) ? run : size - result.size()) result.push_back(8'd0);
      run = run % 7 + 1;
      if (size - result.size() >= 3 && option % 2 == 1) begin
        result = append(result, v6_option((option % 4 == 1) ? 8'h3e : 8'h01, 1));
      end else if (size - result.size() >= 2) begin
        result = append(result, v6_option((option % 4 == 0) ? 8'h1e : 8'h01, 0));
      end
      option++;
    end
    return result;
  endfunction

  task automatic measure_intervals();
    byte_queue_t options;
    byte_queue_t extensions;
    byte_queue_t header;
    int          kinds[3];

    measure_interval("v4_44", v4_ah(no_bytes, 44));
    measure_interval("v4_48", v4_ah(no_bytes, 48));
    measure_interval("v4_64", v4_ah(no_bytes, 64));
    options = append(v4_option(148, 4), v4_option(130, 4));
    measure_interval("v4_64_two_kept_options", v4_ah(options, 64));
    options.delete();
    repeat (8) options.push_back(8'd1);
    measure_interval("v4_64_eight_nops", v4_ah(options, 64));
    options.delete();
    repeat (40) options.push_back(8'd1);
    measure_interval("v4_84_forty_nops", v4_ah(options, 84));
    measure_interval("v4_256_forty_nops", v4_ah(options, 256));
    options = append(append(v4_option(7, 11), {8'd1}), v4_option(68, 12));
    measure_interval("v4_84_three_options", v4_ah(options, 84));

    // Two options headers of two to four options each
    extensions = extension_header(60, v6_option(5, 2));
    extensions = append(extensions, extension_header(51, v6_option(8'hc2, 2)));
    measure_interval("v6_80_two_headers", v6_ah(extensions, 0, 80));
    extensions = extension_header(60, append(append(v6_option(1, 2), v6_option(8'h3e, 5)), {8'd0}));
    extensions = append(extensions, extension_header(51, append(v6_option(8'hc2, 4), v6_option(8'h25, 3))));
    measure_interval("v6_96_two_headers", v6_ah(extensions, 0, 96));
    measure_interval("v6_128_two_headers", v6_ah(extensions, 0, 128));

    // Dense IPv4 options
    options.delete();
    repeat (5) options = append(options, v4_option(148, 4));
    measure_interval("v4_64_five_router_alerts", v4_ah(options, 64));
    kinds = '{148, 68, 130};
    options.delete();
    for (int index = 0; index < 10; index++) begin
      options = append(options, v4_option((index % 2 == 0) ? kinds[index % 3] : 7, 4));
    end
    measure_interval("v4_84_ten_four_byte_options", v4_ah(options, 84));
    options.delete();
    repeat (20) options = append(options, v4_option(25, 2));
    measure_interval("v4_84_twenty_two_byte_options", v4_ah(options, 84));
    options = {8'd1};
    repeat (13) options = append(options, v4_option(7, 3));
    measure_interval("v4_84_thirteen_three_byte_options", v4_ah(options, 84));
    options.delete();
    for (int index = 0; index < 8; index++) begin
      options = append(options, v4_option((index % 2 == 0) ? 7 : 133, 3));
      options = append(options, v4_option((index % 2 == 0) ? 148 : 25, 2));
    end
    measure_interval("v4_84_three_and_two_byte_options", v4_ah(options, 84));
    measure_interval("v4_84_forty_byte_option_zeroed", v4_ah(v4_option(68, 40), 84));
    measure_interval("v4_84_forty_byte_option_kept", v4_ah(v4_option(130, 40), 84));

    // Dense IPv6 options headers
    extensions = {8'd51, 8'd1};
    repeat (14) extensions.push_back(8'd0);
    measure_interval("v6_80_fourteen_pad1", v6_ah(extensions, 0, 80));
    extensions = {8'd51, 8'd7};
    repeat (62) extensions.push_back(8'd0);
    measure_interval("v6_128_sixty_two_pad1", v6_ah(extensions, 0, 128));
    kinds = '{8'h01, 8'h1e, 8'h3e};
    extensions = {8'd51, 8'd7};
    for (int index = 0; index < 31; index++) extensions = append(extensions, v6_option(kinds[index % 3], 0));
    measure_interval("v6_128_thirty_one_two_byte_options", v6_ah(extensions, 0, 128));
    extensions = {8'd51, 8'd7};
    repeat (20) extensions = append(extensions, v6_option(1, 1));
    extensions = append(extensions, v6_option(1, 0));
    measure_interval("v6_128_twenty_three_byte_options", v6_ah(extensions, 0, 128));
    extensions = append(pad1_runs_header(60, 32, 1), pad1_runs_header(51, 32, 4));
    measure_interval("v6_128_pad1_runs", v6_ah(extensions, 0, 128));

    // Chains of 8-byte options headers
    extensions.delete();
    for (int index = 0; index < 8; index++) begin
      extensions = append(extensions, {8'((index == 7) ? 51 : 60), 8'd0, 8'd1, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0});
    end
    measure_interval("v6_128_eight_headers_padn", v6_ah(extensions, 0, 128));
    extensions.delete();
    for (int index = 0; index < 8; index++) begin
      header = extension_header((index == 7) ? 51 : 60, {8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0});
      extensions = append(extensions, header);
    end
    measure_interval("v6_128_eight_headers", v6_ah(extensions, 0, 128));
    extensions.delete();
    for (int index = 0; index < 8; index++) begin
      extensions = append(extensions, short_option_header((index == 7) ? 51 : 60, index % 4, kinds[index % 3]));
    end
    measure_interval("v6_128_eight_headers_three_byte_option", v6_ah(extensions, 0, 128));

    // Headers that end just past a block boundary
    options.delete();
    repeat (4) options = append(options, v4_option(25, 2));
    measure_interval("v4_52_four_two_byte_options", v4_ah(options, 52));
    options.delete();
    repeat (12) options = append(options, v4_option(148, 2));
    measure_interval("v4_68_twelve_two_byte_options", v4_ah(options, 68));
    measure_interval("v6_72_three_padn", v6_ah({8'd51, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0}, 0, 72));
    extensions.delete();
    for (int index = 0; index < 3; index++) begin
      extensions = append(extensions, short_option_header((index == 2) ? 51 : 60, index % 4, kinds[index % 3]));
    end
    measure_interval("v6_88_three_headers", v6_ah(extensions, 0, 88));
    extensions.delete();
    for (int index = 0; index < 5; index++) begin
      extensions = append(extensions, short_option_header((index == 4) ? 51 : 60, index % 4, kinds[index % 3]));
    end
    measure_interval("v6_104_five_headers", v6_ah(extensions, 0, 104));
    extensions.delete();
    for (int index = 0; index < 7; index++) begin
      extensions = append(extensions, {8'((index == 6) ? 51 : 60), 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0});
    end
    measure_interval("v6_120_seven_headers", v6_ah(extensions, 0, 120));

    // IPv4 options, then options headers up to the last place for AH
    options.delete();
    repeat (20) options = append(options, v4_option(25, 2));
    extensions.delete();
    for (int index = 0; index < 5; index++) begin
      extensions = append(extensions, {8'((index == 4) ? 51 : 60), 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0});
    end
    measure_interval("v4_124_forty_option_bytes_five_headers", v4_chain_ah(options, extensions, 124));
  endtask

  // GENERATED LAYOUTS
  // The sweep has a seed of its own, so that it is the same in every run.
  localparam int SWEEP_SEED    = 4302;
  localparam int SWEEP_LAYOUTS = 200;

  // IPv4 options filling 4 to 40 bytes
  function automatic byte_queue_t sweep_v4_options(ref string shape);
    byte_queue_t options;
    int          room;
    int          left;
    int          length;
    int          kind;
    int          kept[5];
    kept = '{130, 133, 134, 148, 149};
    room = ($urandom % 3 == 0) ? 40 : 4 * (1 + $urandom % 10);
    while (options.size() < room) begin
      left = room - options.size();
      case ($urandom % 12)
        0, 1: length = 1;
        2: length = 0;
        3, 4, 5: length = 2;
        6, 7: length = 3;
        8, 9: length = 4;
        default: length = 5 + $urandom % 36;
      endcase
      if (length == 0 && $urandom % 4 != 0) length = 1;
      if (length > left) length = left;
      if (length == 0) begin
        options.push_back(8'd0);
        options = append(options, random_bytes(left - 1));
        shape = {shape, " end"};
      end else if (length == 1) begin
        options.push_back(8'd1);
        shape = {shape, " nop"};
      end else if ($urandom % 2 == 0) begin
        options = append(options, v4_option(kept[$urandom % 5], length));
        shape = {shape, $sformatf(" k%0d", length)};
      end else begin
        do kind = 2 + $urandom % 254;
        while (kind inside {130, 131, 133, 134, 137, 148, 149});
        options = append(options, v4_option(kind, length));
        shape = {shape, $sformatf(" z%0d", length)};
      end
    end
    return options;
  endfunction

  // Options header of the given size: Pad1 runs, PadN and short options of the experimental types of RFC 4727
  function automatic byte_queue_t sweep_v6_header(int next_header, int size, ref string shape);
    byte_queue_t result;
    int          left;
    int          run;
    int          data;
    int          kinds[9];
    kinds = '{8'h01, 8'h1e, 8'h3e, 8'h5e, 8'h7e, 8'h9e, 8'hbe, 8'hde, 8'hfe};
    result = {8'(next_header), 8'(size / 8 - 1)};
    shape = {shape, $sformatf(" H%0d(", size)};
    while (result.size() < size) begin
      left = size - result.size();
      if (left == 1 || $urandom % 3 == 0) begin
        run = 1 + $urandom % 7;
        if (run > left) run = left;
        repeat (run) result.push_back(8'd0);
        shape = {shape, $sformatf("p%0d ", run)};
      end else begin
        data = ($urandom % 8 == 0) ? $urandom % 12 : $urandom % 4;
        if (2 + data > left) data = left - 2;
        result = append(result, v6_option(kinds[($urandom % 2 == 0) ? 0 : $urandom % 9], data));
        shape = {shape, $sformatf("o%0d ", 2 + data)};
      end
    end
    shape = {shape.substr(0, shape.len() - 2), ")"};
    return result;
  endfunction

  task automatic sweep_layouts();
    byte_queue_t options;
    byte_queue_t extensions;
    byte_queue_t ip;
    string       shape;
    string       worst_shape;
    real         worst_ratio;
    int          misses;
    int          saved_seed;
    int          room;
    int          size;
    int          headers;
    int          first;
    int          length;

    saved_seed = $urandom;
    void'($urandom(SWEEP_SEED));
    worst_ratio = 0.0;
    misses = 0;
    for (int number = 0; number < SWEEP_LAYOUTS; number++) begin
      options.delete();
      extensions.delete();
      shape = "";
      first = ($urandom % 2 == 0) ? 0 : 60;

      // IPv4 options, sometimes followed by destination options headers
      if (number % 2 == 0) begin
        options = sweep_v4_options(shape);
        room = (104 - 20 - options.size()) / 8;
        if ($urandom % 5 == 0 && room > 0) begin
          headers = 1 + $urandom % room;
          for (int header = 0; header < headers; header++) begin
            extensions = append(extensions, sweep_v6_header((header == headers - 1) ? 51 : 60, 8, shape));
          end
        end
        length = 20 + options.size() + extensions.size() + 24;
        shape = {$sformatf("v4%s", shape)};

      // A hop-by-hop or destination options header first, then destination options headers
      end else begin
        room = ($urandom % 4 == 0) ? 8 : 1 + $urandom % 8;
        while (room > 0) begin
          size = 1 + (($urandom % 2 == 0) ? $urandom % room : 0);
          room -= size;
          extensions = append(extensions, sweep_v6_header((room == 0) ? 51 : 60, 8 * size, shape));
        end
        length = 40 + extensions.size() + 24;
        shape = {(first == 0) ? "v6 hop-by-hop" : "v6 destination", shape};
      end

      if ($urandom % 2 == 0) length += 1 + $urandom % 8;
      if (number % 2 == 0) ip = v4_chain_ah(options, extensions, length);
      else ip = v6_ah(extensions, first, length);
      shape = $sformatf("L %0d:%s", length, shape);
      measure_interval($sformatf("sweep %0d (%s)", number, shape), ip, 1);
      if (last_ratio > 1.0) misses++;
      if (last_ratio > worst_ratio) begin
        worst_ratio = last_ratio;
        worst_shape = $sformatf("layout %0d, %s", number, shape);
      end
    end
    void'($urandom(saved_seed));

    $display("sweep: %0d of %0d generated layouts over the limit", misses, SWEEP_LAYOUTS);
    $display("FIGURE front_interval_sweep_worst_ratio %0.3f %s", worst_ratio, worst_shape);
  endtask

  // CORE RESET IN MID-PACKET
  // The packet is cut after three beats. Its remaining beats arrive after
  // the reset without a start of packet and must be dropped.
  int cut_packets = 0;

  task automatic reset_mid_packet();
    front_packet  packet;
    int           beats;
    logic [127:0] data;
    packet = make_packet("cut by reset", v4_ah(no_bytes, 400), 14, 0);
    beats = (packet.stream.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      for (int lane = 0; lane < 16; lane++) data[127 - 8*lane -: 8] = packet.stream[16*beat + lane];
      if (beat == 3) begin
        @(negedge clk);
        in_valid = 1'b0;
        rst_n = 1'b0;
        repeat (4) begin
          @(negedge clk);
          check(!in_ready && !beat_valid && !copy_wr_valid && !desc_valid && !raw_write,
                "ports quiet during reset");
        end
        raw_expected.delete();
        running_base = 0;
        next_tag = 0;
        cut_packets++;
        rst_n = 1'b1;
        check(!in_ready, "in_ready low in the cycle the reset ends");
      end
      if (beat < 3) raw_expected.push_back(data);
      send_beat(data, beat == 0, beat == beats - 1, packet.stream.size() % 16, packet);
    end
  endtask

  // SEQUENCE
  initial begin
    front_packet packet;
    byte_queue_t options;
    int          random_count;

    if (!$value$plusargs("random=%d", random_count)) random_count = 400;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // A beat outside a packet is dropped by the input stage.
    @(negedge clk);
    in_valid = 1'b1;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_data = '1;
    while (!in_ready) @(negedge clk);
    idle_input();

    // Occupancy of a 64-byte IPv4 AH packet behind a 14-byte prefix
    packet = make_packet("v4 64 bytes", v4_ah(no_bytes, 64), 14, 0);
    send_packet(packet);
    idle_input();
    wait_drained(200);
    check(desc_cycle[0] - start_cycle[0] <= 5 + 6,
          $sformatf("64-byte packet: first beat to descriptor in %0d cycles", desc_cycle[0] - start_cycle[0]));
    $display("FIGURE front_occupancy_64 %0d", desc_cycle[0] - start_cycle[0]);

    // Back to back 64-byte packets
    desc_cycle.delete();
    for (int count = 0; count < 20; count++) begin
      send_packet(make_packet("v4 64 bytes back to back", v4_ah(no_bytes, 64), 14, 0));
    end
    idle_input();
    wait_drained(1000);
    $display("FIGURE front_period_64 %0.2f", real'(desc_cycle[19] - desc_cycle[0]) / 19.0);
    check(desc_cycle[19] - desc_cycle[0] < 19 * 14, "64-byte packets faster than three engines");

    // Occupancy of a 1500-byte packet
    desc_cycle.delete();
    start_cycle.delete();
    send_packet(make_packet("v4 1500 bytes", v4_ah(no_bytes, 1500), 14, 0));
    idle_input();
    wait_drained(1000);
    check(desc_cycle[0] - start_cycle[0] <= 95 + 6,
          $sformatf("1500-byte packet: first beat to descriptor in %0d cycles", desc_cycle[0] - start_cycle[0]));
    $display("FIGURE front_occupancy_1500 %0d", desc_cycle[0] - start_cycle[0]);

    // Forty no-operation options take ten walk steps of four pads. The other
    // cycles cover the stream, the base header, the AH header and the drain.
    desc_cycle.delete();
    start_cycle.delete();
    options.delete();
    repeat (40) options.push_back(8'd1);
    send_packet(make_packet("v4 forty no-operation options", v4_ah(options, 84), 14, 0));
    idle_input();
    wait_drained(1000);
    check(desc_cycle[0] - start_cycle[0] <= 20 + 9,
          $sformatf("forty options: first beat to descriptor in %0d cycles", desc_cycle[0] - start_cycle[0]));
    $display("FIGURE front_occupancy_40_options %0d", desc_cycle[0] - start_cycle[0]);

    // Back-to-back intervals against the three engines
    measure_intervals();
    sweep_layouts();

    // Reset in mid-packet, then a packet in the first cycle after it
    reset_mid_packet();
    send_packet(make_packet("first packet after reset", v4_ah(no_bytes, 100), 14, 0));
    idle_input();
    wait_drained(1000);

    // Directed and random packets with random stalls on every interface
    random_stalls = 1;
    send_directed();
    for (int number = 0; number < random_count; number++) begin
      send_packet(random_packet(number));
    end
    idle_input();
    wait_drained(100000);

    // At most 64 packets in flight
    random_stalls = 0;
    hold_release = 1;
    repeat (20) @(posedge clk);
    begin
      int descriptors_before;
      bit sent;
      descriptors_before = descriptors;
      sent = 0;
      fork
        begin
          for (int count = 0; count < 130; count++) begin
            send_packet(make_packet("one-beat packet", {8'h00, 8'h11}, 0, 0));
          end
          sent = 1;
        end
      join_none
      repeat (1500) @(posedge clk);
      check(descriptors - descriptors_before == 64, $sformatf("64 packets in flight, %0d descriptors", descriptors - descriptors_before));
      check(u_input_stage.in_flight_q == 7'd64 && beat_valid == 1'b0, "new packet held at 64 in flight");
      hold_release = 0;
      wait (sent);
      idle_input();
      wait_drained(5000);
    end

    repeat (20) @(posedge clk);
    check(raw_expected.size() == 0, $sformatf("raw ring saw every beat (%0d left)", raw_expected.size()));
    check(rx_events == descriptors + cut_packets,
          $sformatf("event_rx once per packet (%0d, %0d)", rx_events, descriptors + cut_packets));
    check(int'(copy_wr_ptr) == running_base, "copy pointer after the last packet");
    check(left_behind_packets != 0, "no length error left blocks behind");
    check(u_input_stage.in_flight_q == 7'd0, "no packet left in flight");

    $display("%0d descriptors, %0d raw beats, by status: MAC %0d, 3: %0d, 4: %0d, 5: %0d", descriptors, raw_count,
             status_seen[0], status_seen[3], status_seen[4], status_seen[5]);
    $display("length errors left %0d blocks of %0d packets behind", left_behind_blocks, left_behind_packets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "front-end bench failed");
    $finish;
  end

  initial begin
    #20ms;
    if (expected.size() != 0) $display("waiting for the descriptor of %s", expected[0].name);
    $fatal(1, "front-end bench timed out");
  end

endmodule
