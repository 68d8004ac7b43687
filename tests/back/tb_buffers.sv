`timescale 1ns/1ps

module tb_buffers;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [127:0] pattern(input int seed, input int index);
    logic [31:0] word;
    word = 32'h9e3779b9 * (seed + 1) ^ (index * 32'h85ebca6b);
    return {word, ~word, word ^ 32'h5a5a_a5a5, word + 32'(index)};
  endfunction

  // COPY BUFFER
  logic         cb_wr_valid;
  logic         cb_wr_ready;
  logic [127:0] cb_wr_data;
  logic [8:0]   cb_wr_ptr;
  logic [4:0]   cb_hold_live;
  logic [44:0]  cb_hold_ptr;
  logic [2:0]   cb_rd_req;
  logic [26:0]  cb_rd_addr;
  logic [2:0]   cb_rd_grant;
  logic [2:0]   cb_rd_data_valid;
  logic [127:0] cb_rd_data;

  ah_copy_buffer #(
    .NUM_ENGINES (3)
  ) u_copy_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .copy_wr_valid   (cb_wr_valid),
    .copy_wr_ready   (cb_wr_ready),
    .copy_wr_data    (cb_wr_data),
    .copy_wr_ptr     (cb_wr_ptr),
    .hold_live       (cb_hold_live),
    .hold_ptr        (cb_hold_ptr),
    .rd_req          (cb_rd_req),
    .rd_addr         (cb_rd_addr),
    .rd_grant        (cb_rd_grant),
    .rd_data_valid   (cb_rd_data_valid),
    .rd_data         (cb_rd_data)
  );

  // PACKET BUFFER
  logic         pb_raw_want;
  logic         pb_raw_write;
  logic [127:0] pb_raw_data;
  logic         pb_raw_full;
  logic         pb_rec_valid;
  logic         pb_rec_ready;
  logic [5:0]   pb_rec_tag;
  logic [127:0] pb_rec_data;
  logic         pb_rd_req;
  logic         pb_rd_record;
  logic [5:0]   pb_rd_tag;
  logic         pb_rd_grant;
  logic         pb_rd_data_valid;
  logic [127:0] pb_rd_data;

  // Like the input stage, a beat is written only in a cycle with raw_full low.
  assign pb_raw_write = pb_raw_want & ~pb_raw_full;

  ah_packet_buffer u_packet_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .raw_write     (pb_raw_write),
    .raw_data      (pb_raw_data),
    .raw_full      (pb_raw_full),
    .rec_wr_valid  (pb_rec_valid),
    .rec_wr_ready  (pb_rec_ready),
    .rec_wr_tag    (pb_rec_tag),
    .rec_wr_data   (pb_rec_data),
    .rd_req        (pb_rd_req),
    .rd_record     (pb_rd_record),
    .rd_tag        (pb_rd_tag),
    .rd_grant      (pb_rd_grant),
    .rd_data_valid (pb_rd_data_valid),
    .rd_data       (pb_rd_data)
  );

  // KEY STORE
  logic         ks_rd_req;
  logic [7:0]   ks_rd_sa;
  logic         ks_rd_grant;
  logic         ks_rd_data_valid;
  logic [127:0] ks_k1;
  logic [127:0] ks_k2;
  logic [127:0] ks_k3;
  logic         ks_commit_valid;
  logic         ks_commit_ready;
  logic [7:0]   ks_commit_sa;
  logic [383:0] ks_commit_keys;

  ah_key_store u_key_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_req        (ks_rd_req),
    .rd_sa         (ks_rd_sa),
    .rd_grant      (ks_rd_grant),
    .rd_data_valid (ks_rd_data_valid),
    .k1            (ks_k1),
    .k2            (ks_k2),
    .k3            (ks_k3),
    .commit_valid  (ks_commit_valid),
    .commit_ready  (ks_commit_ready),
    .commit_sa     (ks_commit_sa),
    .commit_keys   (ks_commit_keys)
  );

  // COPY BUFFER MODEL
  logic [127:0] copy_memory [512];
  logic [127:0] copy_expect_1;
  logic [127:0] copy_expect_2;
  logic [2:0]   copy_grant_1;
  logic [2:0]   copy_grant_2;

  // The write pointer is followed here. The macros take the block one cycle
  // after the handshake, and that bank is closed to reads then.
  int   copy_model_ptr;
  int   copy_wraps;
  logic copy_write_1;
  logic copy_write_bank_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_grant_1   <= '0;
      copy_grant_2   <= '0;
      copy_write_1   <= 1'b0;
      copy_model_ptr = 0;
    end else begin
      logic write_now;
      int   write_at;
      write_now = cb_wr_valid && cb_wr_ready;
      write_at  = copy_model_ptr;
      if (cb_wr_ptr !== 9'(write_at)) begin
        fail($sformatf("copy buffer: copy_wr_ptr %0d, expected %0d", cb_wr_ptr, write_at));
      end
      if (write_now && write_at == 511) copy_wraps++;
      if ($countones(cb_rd_grant) > 1) begin
        fail("copy buffer: more than one read grant");
      end
      if ((cb_rd_grant & ~cb_rd_req) != 0) begin
        fail("copy buffer: grant without a request");
      end
      for (int e = 0; e < 3; e++) begin
        if (cb_rd_grant[e] && copy_write_1 && cb_rd_addr[9*e] == copy_write_bank_1) begin
          fail($sformatf("copy buffer: engine %0d granted the bank being written", e));
        end
        if (cb_rd_req[e] && !(copy_write_1 && cb_rd_addr[9*e] == copy_write_bank_1) && cb_rd_grant == 3'b000) begin
          fail("copy buffer: eligible request left without a grant");
        end
        if (cb_rd_grant[e]) begin
          copy_expect_1 <= copy_memory[cb_rd_addr[9*e +: 9]];
        end
      end
      copy_grant_1  <= cb_rd_grant;
      copy_grant_2  <= copy_grant_1;
      copy_expect_2 <= copy_expect_1;
      if (cb_rd_data_valid !== copy_grant_2) begin
        fail("copy buffer: rd_data_valid is not two cycles after the grant");
      end
      if (cb_rd_data_valid != 3'b000) begin
        checks++;
        if (cb_rd_data !== copy_expect_2) begin
          fail($sformatf("copy buffer: read %h, expected %h", cb_rd_data, copy_expect_2));
        end
      end
      if (write_now) begin
        copy_memory[write_at] <= cb_wr_data;
      end
      copy_write_1      <= write_now;
      copy_write_bank_1 <= 1'(write_at % 2);
      copy_model_ptr = (write_at + (write_now ? 1 : 0)) % 512;
    end
  end

  // PACKET BUFFER MODEL
  // The ring level, the raw write that the buffer holds for one cycle, the
  // record that it holds until its bank is free and the expected read data
  // are followed here independently of the RTL.
  logic [127:0] raw_model [448];
  logic [127:0] record_model [64];
  int           raw_written;
  int           raw_read;
  logic         raw_pending;
  logic [8:0]   raw_pending_addr;
  logic         record_pending;
  logic [5:0]   record_pending_tag;
  logic [127:0] record_pending_data;
  logic [127:0] packet_expect_1;
  logic [127:0] packet_expect_2;
  logic         packet_read_1;
  logic         packet_read_2;
  int           conflict_seen [6];

  always @(posedge clk) begin
    if (!rst_n) begin
      raw_written   <= 0;
      raw_read      <= 0;
      raw_pending   <= 1'b0;
      record_pending <= 1'b0;
      packet_read_1 <= 1'b0;
      packet_read_2 <= 1'b0;
    end else begin
      logic       read_bank;
      logic       record_now;
      logic       expect_rec_ready;
      logic       expect_grant;
      logic [8:0] raw_addr;
      int         level;

      level = raw_written - raw_read;
      checks++;
      if (pb_raw_full !== (level >= 446)) begin
        fail($sformatf("packet buffer: raw_full %b at level %0d", pb_raw_full, level));
      end

      read_bank = pb_rd_record ? pb_rd_tag[0] : 1'((raw_read % 448) % 2);

      // Raw write first, then the held record, then read, per bank. A
      // record waits in the buffer, and its bank stays closed to reads
      // until it is written.
      record_now       = record_pending && !(raw_pending && raw_pending_addr[0] == record_pending_tag[0]);
      expect_rec_ready = !record_pending || record_now;
      expect_grant     = pb_rd_req
                         && !(raw_pending && raw_pending_addr[0] == read_bank)
                         && !(record_pending && record_pending_tag[0] == read_bank);
      if (pb_rec_ready !== expect_rec_ready) begin
        fail("packet buffer: rec_wr_ready wrong for the record held");
      end
      if (pb_rd_grant !== expect_grant) begin
        fail("packet buffer: rd_grant breaks the bank priority");
      end
      if (record_pending && !record_now) conflict_seen[0]++;
      if (pb_rd_req && raw_pending && raw_pending_addr[0] == read_bank) conflict_seen[1]++;
      if (pb_rd_req && record_pending && record_pending_tag[0] == read_bank) conflict_seen[2]++;
      if (expect_grant && (raw_pending || record_now)) conflict_seen[3]++;

      if (pb_rd_grant && !pb_rd_req) begin
        fail("packet buffer: grant without a request");
      end

      packet_read_1 <= pb_rd_grant;
      packet_read_2 <= packet_read_1;
      packet_expect_2 <= packet_expect_1;
      if (pb_rd_grant) begin
        packet_expect_1 <= pb_rd_record ? record_model[pb_rd_tag] : raw_model[raw_read % 448];
      end
      if (pb_rd_data_valid !== packet_read_2) begin
        fail("packet buffer: rd_data_valid is not two cycles after the grant");
      end
      if (pb_rd_data_valid) begin
        checks++;
        if (pb_rd_data !== packet_expect_2) begin
          fail($sformatf("packet buffer: read %h, expected %h", pb_rd_data, packet_expect_2));
        end
      end

      raw_addr = 9'(raw_written % 448);
      raw_pending      <= pb_raw_write;
      raw_pending_addr <= raw_addr;
      if (pb_raw_write) begin
        raw_model[raw_addr] <= pb_raw_data;
        raw_written <= raw_written + 1;
      end
      if (pb_rd_grant && !pb_rd_record) begin
        raw_read <= raw_read + 1;
      end
      if (record_now) begin
        record_model[record_pending_tag] <= record_pending_data;
      end
      if (pb_rec_valid && expect_rec_ready) begin
        record_pending      <= 1'b1;
        record_pending_tag  <= pb_rec_tag;
        record_pending_data <= pb_rec_data;
      end else if (record_now) begin
        record_pending <= 1'b0;
      end
    end
  end

  // KEY STORE MODEL
  logic [383:0] key_model [256];
  logic [383:0] key_expect_1;
  logic [383:0] key_expect_2;
  logic         key_read_1;
  logic         key_read_2;
  int           key_collisions;

  logic rst_n_1;

  always @(posedge clk) begin
    rst_n_1 <= rst_n;
    if (!rst_n) begin
      key_read_1 <= 1'b0;
      key_read_2 <= 1'b0;
      if (rst_n_1 === 1'b0 && ks_commit_ready !== 1'b0) fail("key store: commit_ready high in reset");
    end else begin
      if (ks_rd_grant !== (ks_rd_req && !ks_commit_valid)) begin
        fail("key store: rd_grant is not rd_req without a commit");
      end
      if (ks_rd_req && ks_commit_valid) begin
        key_collisions++;
      end
      key_read_1 <= ks_rd_grant;
      key_read_2 <= key_read_1;
      key_expect_2 <= key_expect_1;
      if (ks_rd_grant) begin
        key_expect_1 <= key_model[ks_rd_sa];
      end
      if (ks_rd_data_valid !== key_read_2) begin
        fail("key store: rd_data_valid is not two cycles after the grant");
      end
      if (ks_rd_data_valid) begin
        checks++;
        if ({ks_k1, ks_k2, ks_k3} !== key_expect_2) begin
          fail("key store: keys differ from the last commit");
        end
      end
      if (ks_commit_valid && ks_commit_ready) begin
        key_model[ks_commit_sa] <= ks_commit_keys;
      end
    end
  end

  // STIMULUS
  task automatic reset_all();
    rst_n           <= 1'b0;
    cb_wr_valid     <= 1'b0;
    cb_wr_data      <= '0;
    cb_hold_live    <= '0;
    cb_hold_ptr     <= '0;
    cb_rd_req       <= '0;
    cb_rd_addr      <= '0;
    pb_raw_want     <= 1'b0;
    pb_raw_data     <= '0;
    pb_rec_valid    <= 1'b0;
    pb_rec_tag      <= '0;
    pb_rec_data     <= '0;
    pb_rd_req       <= 1'b0;
    pb_rd_record    <= 1'b0;
    pb_rd_tag       <= '0;
    ks_rd_req       <= 1'b0;
    ks_rd_sa        <= '0;
    ks_commit_valid <= 1'b0;
    ks_commit_sa    <= '0;
    ks_commit_keys  <= '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Writes blocks while copy_wr_ready allows, for the given number of cycles.
  task automatic copy_write_burst(input int cycles, output int accepted);
    accepted = 0;
    for (int c = 0; c < cycles; c++) begin
      cb_wr_valid <= 1'b1;
      cb_wr_data  <= pattern(1, int'(cb_wr_ptr) + 1000 * c);
      @(posedge clk);
      if (cb_wr_valid && cb_wr_ready) begin
        accepted++;
      end
    end
    cb_wr_valid <= 1'b0;
  endtask

  task automatic test_copy_limit();
    int accepted;
    int total;
    logic [8:0] start;
    // Mask and align holds block 0 and writes until the buffer stops it.
    cb_hold_live <= 5'b10000;
    cb_hold_ptr  <= '0;
    @(posedge clk);
    copy_write_burst(530, accepted);
    checks++;
    if (accepted != 510 || cb_wr_ptr != 9'd510) begin
      fail($sformatf("copy buffer: %0d blocks accepted up to the limit, expected 510", accepted));
    end
    total = accepted;

    // Moving the holder on by 10 frees exactly 10 blocks across the wrap.
    cb_hold_ptr[44:36] <= 9'd10;
    @(posedge clk);
    copy_write_burst(40, accepted);
    total += accepted;
    checks++;
    if (accepted != 10 || cb_wr_ptr != 9'd8) begin
      fail($sformatf("copy buffer: %0d blocks accepted after the wrap, expected 10", accepted));
    end

    // An engine holding an older block sets the limit instead.
    cb_hold_live <= 5'b10001;
    cb_hold_ptr  <= {9'd200, 27'd0, 9'd10};
    @(posedge clk);
    copy_write_burst(10, accepted);
    checks++;
    if (accepted != 0) begin
      fail("copy buffer: wrote past the limit of an engine's block");
    end
    cb_hold_ptr[8:0] <= 9'd25;
    @(posedge clk);
    copy_write_burst(40, accepted);
    checks++;
    if (accepted != 15) begin
      fail($sformatf("copy buffer: %0d blocks accepted below the engine, expected 15", accepted));
    end

    // Once no holder is live, the blocks behind the write pointer are free,
    // and a whole turn of the ring is written without a stop.
    cb_hold_live <= '0;
    repeat (2) @(posedge clk);
    start = cb_wr_ptr;
    copy_write_burst(512, accepted);
    @(posedge clk);
    checks++;
    if (accepted != 512 || cb_wr_ptr != start) begin
      fail($sformatf("copy buffer: %0d blocks accepted with no holder, pointer %0d, expected 512 and %0d", accepted,
                     cb_wr_ptr, start));
    end
    $display("copy buffer limit: %0d blocks accepted before the first stop", total - 10);
  endtask

  // Steady requesters with no writes must be served in turn, each one
  // after the next one above the last grant.
  task automatic copy_rotation(input logic [2:0] requesters);
    int sequence_errors;
    int last;
    for (int e = 0; e < 3; e++) begin
      cb_rd_addr[9*e +: 9] <= 9'(e * 7);
    end
    cb_rd_req <= requesters;
    last = -1;
    sequence_errors = 0;
    for (int c = 0; c < 30; c++) begin
      @(posedge clk);
      for (int e = 0; e < 3; e++) begin
        if (cb_rd_grant[e]) begin
          int expected;
          expected = (last + 1) % 3;
          while (!requesters[expected]) expected = (expected + 1) % 3;
          if (last >= 0 && e != expected) sequence_errors++;
          last = e;
          cb_rd_addr[9*e +: 9] <= cb_rd_addr[9*e +: 9] + 9'd3;
        end
      end
    end
    cb_rd_req <= 3'b000;
    @(posedge clk);
    checks++;
    if (sequence_errors != 0) begin
      fail($sformatf("copy buffer: grants do not rotate among requesters %b", requesters));
    end
  endtask

  task automatic test_copy_round_robin();
    copy_rotation(3'b111);
    copy_rotation(3'b101);
    copy_rotation(3'b011);
    copy_rotation(3'b110);
  endtask

  task automatic test_copy_random(input int cycles);
    int bank_blocked;
    bank_blocked = 0;
    for (int c = 0; c < cycles; c++) begin
      // Writes and reads at random
      cb_wr_valid <= ($urandom % 4) != 0;
      cb_wr_data  <= pattern(2, c);
      for (int e = 0; e < 3; e++) begin
        if (!cb_rd_req[e] || cb_rd_grant[e]) begin
          cb_rd_req[e]         <= ($urandom % 3) != 0;
          cb_rd_addr[9*e +: 9] <= 9'($urandom);
        end
        if (cb_rd_req[e] && !cb_rd_grant[e]) bank_blocked++;
      end
      @(posedge clk);
    end
    cb_wr_valid <= 1'b0;
    cb_rd_req   <= '0;
    repeat (4) @(posedge clk);
    $display("copy buffer random: %0d request cycles waited for a grant, %0d turns of the write pointer",
             bank_blocked, copy_wraps);
    checks++;
    if (copy_wraps < 2) begin
      fail("copy buffer: the write pointer did not wrap twice");
    end
  endtask

  task automatic test_packet_fill();
    int writes;
    // Raw beats go in while raw_full is low. It must rise at 446 beats.
    writes = 0;
    for (int c = 0; c < 470; c++) begin
      pb_raw_want <= 1'b1;
      pb_raw_data <= pattern(3, c);
      @(posedge clk);
      if (pb_raw_write) writes++;
    end
    pb_raw_want <= 1'b0;
    @(posedge clk);
    checks++;
    if (writes != 446) begin
      fail($sformatf("packet buffer: %0d raw beats written until raw_full, expected 446", writes));
    end
    $display("packet buffer fill: %0d raw beats before raw_full", writes);
  endtask

  task automatic test_packet_random(input int cycles);
    logic [63:0] tags_written;
    tags_written = '0;
    for (int c = 0; c < cycles; c++) begin
      pb_raw_want  <= ($urandom % 3) != 0;
      pb_raw_data  <= pattern(4, c);
      if (!pb_rec_valid || pb_rec_ready) begin
        pb_rec_valid <= ($urandom % 3) == 0;
        pb_rec_tag   <= 6'($urandom);
        pb_rec_data  <= pattern(5, c);
      end
      if (pb_rec_valid && pb_rec_ready) begin
        tags_written[pb_rec_tag] = 1'b1;
      end
      if (!pb_rd_req || pb_rd_grant) begin
        logic record;
        logic [5:0] tag;
        int level;
        level  = raw_written - raw_read - ((pb_rd_req && pb_rd_grant && !pb_rd_record) ? 1 : 0);
        record = ($urandom % 2) == 0;
        tag    = 6'($urandom);
        if (record && tags_written[tag]) begin
          pb_rd_req    <= 1'b1;
          pb_rd_record <= 1'b1;
          pb_rd_tag    <= tag;
        end else if (!record && level > 2 && ($urandom % 4) != 0) begin
          pb_rd_req    <= 1'b1;
          pb_rd_record <= 1'b0;
        end else begin
          pb_rd_req    <= 1'b0;
        end
      end
      @(posedge clk);
    end
    pb_raw_want  <= 1'b0;
    pb_rec_valid <= 1'b0;
    pb_rd_req    <= 1'b0;
    repeat (4) @(posedge clk);
    $display("packet buffer random: %0d raw beats written, %0d read; bank waits: raw/record %0d, raw/read %0d, record/read %0d, shared %0d",
             raw_written, raw_read, conflict_seen[0], conflict_seen[1], conflict_seen[2], conflict_seen[3]);
    checks++;
    if (conflict_seen[0] == 0 || conflict_seen[1] == 0 || conflict_seen[2] == 0 || conflict_seen[3] == 0) begin
      fail("packet buffer: a bank-conflict case was never exercised");
    end
  endtask

  task automatic key_commit(input logic [7:0] sa, input logic [383:0] keys);
    ks_commit_valid <= 1'b1;
    ks_commit_sa    <= sa;
    ks_commit_keys  <= keys;
    @(posedge clk);
    while (!ks_commit_ready) @(posedge clk);
    ks_commit_valid <= 1'b0;
  endtask

  task automatic test_keys(input int cycles);
    for (int sa = 0; sa < 256; sa++) begin
      key_commit(8'(sa), {pattern(6, sa), pattern(7, sa), pattern(8, sa)});
    end
    for (int c = 0; c < cycles; c++) begin
      if (!ks_rd_req || ks_rd_grant) begin
        ks_rd_req <= ($urandom % 2) == 0;
        ks_rd_sa  <= 8'($urandom % 4);
      end
      ks_commit_valid <= ($urandom % 3) == 0;
      ks_commit_sa    <= 8'($urandom % 4);
      ks_commit_keys  <= {pattern(9, c), pattern(10, c), pattern(11, c)};
      @(posedge clk);
    end
    ks_rd_req       <= 1'b0;
    ks_commit_valid <= 1'b0;
    repeat (4) @(posedge clk);
    checks++;
    if (key_collisions == 0) begin
      fail("key store: a commit never met a read");
    end
    $display("key store random: %0d reads met a commit", key_collisions);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 6; i++) conflict_seen[i] = 0;
    key_collisions = 0;
    copy_wraps     = 0;

    reset_all();
    test_copy_limit();
    test_copy_round_robin();
    test_copy_random(4000);
    test_packet_fill();
    test_packet_random(6000);
    test_keys(3000);

    // A reset in mid-traffic leaves every buffer empty.
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checks++;
    if (cb_wr_ptr != 9'd0 || pb_raw_full || u_packet_buffer.raw_level_q != 9'd0) begin
      fail("reset did not empty the buffers");
    end

    $display("tb_buffers: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_buffers");
    end else begin
      $display("FAIL tb_buffers");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL tb_buffers: timeout");
    $finish;
  end

endmodule
