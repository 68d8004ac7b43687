// Self-checking testbench of ah_icv_engine against a behavioural AES-XCBC-MAC-96 model.
`timescale 1ns/1ps

module ah_icv_engine_tb;

  localparam int MaxJobs = 2048;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // DEVICE UNDER TEST
  logic         job_ready;
  logic         job_valid = 1'b0;
  logic [6:0]   job_tag;
  logic [8:0]   job_copy_base;
  logic [6:0]   job_blocks;
  logic [4:0]   job_last_bytes;
  logic         job_egress;
  logic [95:0]  job_icv_rx;
  logic [27:0]  job_info;
  logic [127:0] job_k1;
  logic [127:0] job_k2;
  logic [127:0] job_k3;
  logic         cb_rd_req;
  logic [8:0]   cb_rd_addr;
  logic         cb_rd_grant;
  logic         cb_rd_data_valid = 1'b0;
  logic [127:0] cb_rd_data;
  logic         copy_live;
  logic [8:0]   copy_ptr;
  logic         done_valid;
  logic         done_ready = 1'b0;
  logic [6:0]   done_tag;
  logic [127:0] done_record;

  ah_icv_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .job_ready        (job_ready),
    .job_valid        (job_valid),
    .job_tag          (job_tag),
    .job_copy_base    (job_copy_base),
    .job_blocks       (job_blocks),
    .job_last_bytes   (job_last_bytes),
    .job_egress       (job_egress),
    .job_icv_rx       (job_icv_rx),
    .job_info         (job_info),
    .job_k1           (job_k1),
    .job_k2           (job_k2),
    .job_k3           (job_k3),
    .cb_rd_req        (cb_rd_req),
    .cb_rd_addr       (cb_rd_addr),
    .cb_rd_grant      (cb_rd_grant),
    .cb_rd_data_valid (cb_rd_data_valid),
    .cb_rd_data       (cb_rd_data),
    .copy_live        (copy_live),
    .copy_ptr         (copy_ptr),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_tag         (done_tag),
    .done_record      (done_record)
  );

  // S-BOX UNDER TEST
  logic [7:0] sbox_in;
  logic [7:0] sbox_out;

  ah_sbox u_sbox_check (
    .data_in  (sbox_in),
    .data_out (sbox_out)
  );

  // REFERENCE MODEL
  // FIPS-197, Figure 7.
  logic [7:0] sbox_table [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = value[7] ? ((value << 1) ^ 8'h1b) : (value << 1);
  endfunction

  function automatic logic [7:0] byte_of(input logic [127:0] value, input int index);
    byte_of = value[127 - 8*index -: 8];
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    sub_word = {sbox_table[word[31:24]], sbox_table[word[23:16]],
                sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  // Straight from FIPS-197, sections 5.1 and 5.2, byte by byte.
  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] plain);
    logic [31:0]  words [44];
    logic [7:0]   rcon;
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   a0, a1, a2, a3;
    logic [127:0] result;

    rcon = 8'h01;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32*i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temp;
      temp = words[i-1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i-4] ^ temp;
    end

    for (int i = 0; i < 16; i++) begin
      state[i] = byte_of(plain, i) ^ words[i/4][31 - 8*(i%4) -: 8];
    end

    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) begin
        state[i] = sbox_table[state[i]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[r + 4*c] = state[r + 4*((c + r) % 4)];
        end
      end
      for (int c = 0; c < 4; c++) begin
        a0 = shifted[4*c];
        a1 = shifted[4*c + 1];
        a2 = shifted[4*c + 2];
        a3 = shifted[4*c + 3];
        if (round < 10) begin
          state[4*c]     = xtime(a0) ^ (xtime(a1) ^ a1) ^ a2 ^ a3;
          state[4*c + 1] = a0 ^ xtime(a1) ^ (xtime(a2) ^ a2) ^ a3;
          state[4*c + 2] = a0 ^ a1 ^ xtime(a2) ^ (xtime(a3) ^ a3);
          state[4*c + 3] = (xtime(a0) ^ a0) ^ a1 ^ a2 ^ xtime(a3);
        end else begin
          state[4*c]     = a0;
          state[4*c + 1] = a1;
          state[4*c + 2] = a2;
          state[4*c + 3] = a3;
        end
      end
      for (int i = 0; i < 16; i++) begin
        state[i] = state[i] ^ words[4*round + i/4][31 - 8*(i%4) -: 8];
      end
    end

    for (int i = 0; i < 16; i++) begin
      result[127 - 8*i -: 8] = state[i];
    end
    aes_encrypt = result;
  endfunction

  // Message blocks of the model live in the copy-buffer memory, so the model reads exactly
  // what the engine will read, don't-care bytes of the last block included.
  logic [127:0] copy_memory [512];

  // RFC 3566: K2 on a complete last block, otherwise 10* padding and K3.
  function automatic logic [127:0] xcbc_mac(input logic [127:0] k1, input logic [127:0] k2,
                                            input logic [127:0] k3, input int base,
                                            input int length);
    int           blocks;
    int           tail;
    logic [127:0] block;
    logic [127:0] chain;

    blocks = (length == 0) ? 1 : (length + 15) / 16;
    tail   = length - 16*(blocks - 1);
    chain  = '0;
    for (int i = 0; i < blocks; i++) begin
      block = copy_memory[(base + i) % 512];
      if (i == blocks - 1) begin
        if (tail == 16) begin
          block = block ^ k2;
        end else begin
          for (int b = tail; b < 16; b++) begin
            block[127 - 8*b -: 8] = (b == tail) ? 8'h80 : 8'h00;
          end
          block = block ^ k3;
        end
      end
      chain = aes_encrypt(k1, chain ^ block);
    end
    xcbc_mac = chain;
  endfunction

  // JOB TABLE
  logic [6:0]   tag_of       [MaxJobs];
  int           base_of      [MaxJobs];
  int           blocks_of    [MaxJobs];
  int           last_of      [MaxJobs];
  logic         egress_of    [MaxJobs];
  logic [95:0]  icv_rx_of    [MaxJobs];
  logic [27:0]  info_of      [MaxJobs];
  logic [127:0] k1_of        [MaxJobs];
  logic [127:0] k2_of        [MaxJobs];
  logic [127:0] k3_of        [MaxJobs];
  logic [127:0] mac_of       [MaxJobs];
  int           accept_cycle [MaxJobs];
  int           done_cycle   [MaxJobs];

  int job_count = 0;
  int allocate_ptr = 0;
  int pending_jobs [$];
  int expected_jobs [$];
  int copy_blocks [$];

  // Blocks are allocated round the 512-block ring, so bases wrap. The jobs alive at any
  // time cover far fewer than 512 blocks, so a live block is never overwritten.
  function automatic int new_job(input int length, input logic [127:0] k1, input logic [127:0] k2,
                                 input logic [127:0] k3, input bit egress);
    int id;
    int blocks;

    id     = job_count++;
    blocks = (length + 15) / 16;
    tag_of[id]    = 7'($urandom);
    base_of[id]   = allocate_ptr;
    blocks_of[id] = blocks;
    last_of[id]   = length - 16*(blocks - 1);
    egress_of[id] = egress;
    info_of[id]   = 28'($urandom);
    k1_of[id]     = k1;
    k2_of[id]     = k2;
    k3_of[id]     = k3;
    allocate_ptr  = (allocate_ptr + blocks) % 512;
    return id;
  endfunction

  function automatic void finish_job(input int id, input bit icv_match);
    mac_of[id] = xcbc_mac(k1_of[id], k2_of[id], k3_of[id], base_of[id],
                          16*(blocks_of[id] - 1) + last_of[id]);
    icv_rx_of[id] = mac_of[id][127:32];
    if (!icv_match) begin
      icv_rx_of[id][$urandom_range(95, 0)] ^= 1'b1;
    end
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Random message with random don't-care bytes after the last valid byte.
  function automatic int random_job(input int length, input bit icv_match);
    int id;
    id = new_job(length, random_block(), random_block(), random_block(), 1'($urandom));
    for (int i = 0; i < blocks_of[id]; i++) begin
      copy_memory[(base_of[id] + i) % 512] = random_block();
    end
    finish_job(id, icv_match);
    return id;
  endfunction

  // STIMULUS SETTINGS
  int grant_delay_max = 0;
  int done_ready_percent = 100;
  int job_gap_max = 0;

  // JOB DRIVER
  int gap_left = 0;
  int offered_job;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      bit offering;
      offering = job_valid && !job_ready;
      if (!offering && gap_left > 0) begin
        gap_left--;
        job_valid <= 1'b0;
      end else if (!offering && pending_jobs.size() > 0) begin
        int id;
        id = pending_jobs.pop_front();
        job_valid      <= 1'b1;
        job_tag        <= tag_of[id];
        job_copy_base  <= 9'(base_of[id]);
        job_blocks     <= 7'(blocks_of[id]);
        job_last_bytes <= 5'(last_of[id]);
        job_egress     <= egress_of[id];
        job_icv_rx     <= icv_rx_of[id];
        job_info       <= info_of[id];
        job_k1         <= k1_of[id];
        job_k2         <= k2_of[id];
        job_k3         <= k3_of[id];
        offered_job    <= id;
        gap_left = (job_gap_max > 0) ? $urandom_range(job_gap_max, 0) : 0;
      end else if (!offering) begin
        job_valid <= 1'b0;
        job_tag   <= 7'($urandom);
        job_k1    <= random_block();
        job_k2    <= random_block();
        job_k3    <= random_block();
      end
    end
  end

  // COPY-BUFFER MODEL
  // Grants come after a random wait, and data exactly two cycles after the grant cycle. Other
  // engines' data is simulated by random values on the shared bus.
  int           grant_wait = 0;
  logic         stage_valid = 1'b0;
  logic [8:0]   stage_addr;
  logic         request_seen = 1'b0;
  logic [8:0]   request_addr;

  assign cb_rd_grant = cb_rd_req && (grant_wait == 0);

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      cb_rd_data_valid <= 1'b0;
      request_seen     = 1'b0;
      copy_blocks.delete();
    end else begin
      if (request_seen) begin
        check(cb_rd_req === 1'b1 && cb_rd_addr === request_addr, "request held until granted");
      end
      check(copy_live === (copy_blocks.size() != 0), "copy_live");
      if (copy_blocks.size() != 0) begin
        check(copy_ptr === 9'(copy_blocks[0]), "copy_ptr is the oldest block not granted");
      end

      if (cb_rd_req && cb_rd_grant) begin
        check(copy_blocks.size() != 0 && cb_rd_addr === 9'(copy_blocks[0]), "granted address in order");
        if (copy_blocks.size() != 0) begin
          void'(copy_blocks.pop_front());
        end
        stage_valid  <= 1'b1;
        stage_addr   <= cb_rd_addr;
        request_seen = 1'b0;
        grant_wait   = (grant_delay_max > 0) ? $urandom_range(grant_delay_max, 0) : 0;
      end else begin
        stage_valid  <= 1'b0;
        request_seen = cb_rd_req;
        request_addr = cb_rd_addr;
        if (cb_rd_req && grant_wait > 0) begin
          grant_wait--;
        end
      end

      cb_rd_data_valid <= stage_valid;
      cb_rd_data       <= stage_valid ? copy_memory[stage_addr] : random_block();

      if (job_valid && job_ready) begin
        accept_cycle[offered_job] = cycle;
        expected_jobs.push_back(offered_job);
        for (int i = 0; i < blocks_of[offered_job]; i++) begin
          copy_blocks.push_back((base_of[offered_job] + i) % 512);
        end
      end
    end
  end

  // COMPLETION MONITOR
  logic         waiting_seen = 1'b0;
  logic [6:0]   waiting_tag;
  logic [127:0] waiting_record;
  logic [127:0] last_state;
  int           done_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_ready   <= 1'b0;
      waiting_seen = 1'b0;
    end else begin
      if (waiting_seen) begin
        check(done_valid === 1'b1 && done_tag === waiting_tag && done_record === waiting_record,
              "completion record held until taken");
      end
      if (done_valid && done_ready) begin
        check(expected_jobs.size() != 0, "completion for an accepted job");
        if (expected_jobs.size() != 0) begin
          int id;
          logic [3:0] status;
          id = expected_jobs.pop_front();
          status = egress_of[id] ? 4'h0 : (icv_rx_of[id] == mac_of[id][127:32]) ? 4'h1 : 4'h2;
          check(done_tag === tag_of[id], $sformatf("job %0d tag", id));
          check(done_record === {mac_of[id][127:32], status, info_of[id]},
                $sformatf("job %0d record %h, expected %h", id, done_record,
                          {mac_of[id][127:32], status, info_of[id]}));
          done_cycle[id] = cycle;
          last_state = dut.state_q;
          done_count++;
        end
        waiting_seen = 1'b0;
      end else begin
        waiting_seen   = done_valid;
        waiting_tag    = done_tag;
        waiting_record = done_record;
      end
      done_ready <= ($urandom_range(99, 0) < done_ready_percent);
    end
  end

  // PHASE TASKS
  task automatic wait_idle();
    int limit;
    limit = cycle + 20000;
    while ((pending_jobs.size() != 0 || expected_jobs.size() != 0 || job_valid) && cycle < limit) begin
      @(posedge clk);
    end
    check(cycle < limit, "all jobs completed");
  endtask

  task automatic queue_job(input int id);
    while (pending_jobs.size() != 0) begin
      @(posedge clk);
    end
    pending_jobs.push_back(id);
  endtask

  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    pending_jobs.delete();
    expected_jobs.delete();
    repeat (length) @(posedge clk);
    #1;
    check(job_ready === 1'b0 && done_valid === 1'b0 && cb_rd_req === 1'b0 && copy_live === 1'b0,
          "ports idle in reset");
    check((^{cb_rd_addr, copy_ptr}) !== 1'bx, "control outputs known in reset");
    rst_n <= 1'b1;
  endtask

  function automatic logic [127:0] repeat_byte(input logic [7:0] value);
    return {16{value}};
  endfunction

  // FIPS-197, Appendix C.1 and Appendix B, as one-block jobs with K2 = 0.
  task automatic aes_vector(input logic [127:0] key, input logic [127:0] plain,
                            input logic [127:0] cipher, input string name);
    int id;
    check(aes_encrypt(key, plain) === cipher, {"model: ", name});
    id = new_job(16, key, '0, random_block(), 1'b1);
    copy_memory[base_of[id]] = plain;
    finish_job(id, 1'b1);
    queue_job(id);
    wait_idle();
    check(last_state === cipher, {"engine, all 128 bits: ", name});
    check(mac_of[id][127:32] === cipher[127:32], {"engine ICV: ", name});
  endtask

  // RFC 3566, section 4.6. The figures are the full 128-bit MACs of the test cases.
  task automatic rfc_vector(input int length, input bit zeros, input logic [127:0] mac,
                            input logic [127:0] k1, input logic [127:0] k2, input logic [127:0] k3);
    int id;
    id = new_job((length == 0) ? 16 : length, k1, k2, k3, 1'b0);
    for (int i = 0; i < blocks_of[id]; i++) begin
      logic [127:0] block;
      block = random_block();
      for (int b = 0; b < 16 && 16*i + b < length; b++) begin
        block[127 - 8*b -: 8] = zeros ? 8'h00 : 8'(16*i + b);
      end
      copy_memory[(base_of[id] + i) % 512] = block;
    end
    check(xcbc_mac(k1, k2, k3, base_of[id], length) === mac,
          $sformatf("model: RFC 3566 case of %0d bytes", length));
    if (length == 0) begin
      // The engine never sees an empty message, so this case checks the model only.
      return;
    end
    finish_job(id, 1'b1);
    queue_job(id);
    wait_idle();
    check(last_state === mac, $sformatf("engine: RFC 3566 case of %0d bytes", length));
  endtask

  // SEQUENCE
  initial begin
    // S-BOX
    for (int i = 0; i < 256; i++) begin
      sbox_in = 8'(i);
      #1;
      check(sbox_out === sbox_table[i], $sformatf("S-box input %02h", i));
    end

    repeat (4) @(posedge clk);
    #1;
    check((^{job_ready, cb_rd_req, cb_rd_addr, copy_live, copy_ptr, done_valid}) !== 1'bx,
          "control outputs known after the first reset");
    rst_n <= 1'b1;
    @(posedge clk);

    // AES-128
    aes_vector(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
               128'h69c4e0d86a7b0430d8cdb78070b4c55a, "FIPS-197 C.1");
    aes_vector(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
               128'h3925841d02dc09fbdc118597196a0b32, "FIPS-197 B");

    // XCBC-MAC
    begin
      logic [127:0] key;
      logic [127:0] k1;
      logic [127:0] k2;
      logic [127:0] k3;
      key = 128'h000102030405060708090a0b0c0d0e0f;
      k1  = aes_encrypt(key, repeat_byte(8'h01));
      k2  = aes_encrypt(key, repeat_byte(8'h02));
      k3  = aes_encrypt(key, repeat_byte(8'h03));
      rfc_vector(0,    1'b0, 128'h75f0251d528ac01c4573dfd584d79f29, k1, k2, k3);
      rfc_vector(3,    1'b0, 128'h5b376580ae2f19afe7219ceef172756f, k1, k2, k3);
      rfc_vector(16,   1'b0, 128'hd2a246fa349b68a79998a4394ff7a263, k1, k2, k3);
      rfc_vector(20,   1'b0, 128'h47f51b4564966215b8985c63055ed308, k1, k2, k3);
      rfc_vector(32,   1'b0, 128'hf54f0ec8d2b9f3d36807734bd5283fd4, k1, k2, k3);
      rfc_vector(34,   1'b0, 128'hbecbb3bccdb518a30677d5481fb6b4d8, k1, k2, k3);
      rfc_vector(1000, 1'b1, 128'hf0dafee895db30253761103b5d84528f, k1, k2, k3);
    end

    // BACK TO BACK AT FULL PREFETCH
    // With grants within four cycles, every job after the first must finish exactly 11
    // cycles per block after the one before, so the next job was accepted during the last
    // block and its first block was prefetched in time.
    begin
      int first;
      int jobs;
      int blocks_total;
      first = job_count;
      jobs  = 24;
      grant_delay_max = 4;
      for (int j = 0; j < jobs; j++) begin
        int length;
        length = (j % 4 == 0) ? $urandom_range(16, 1) : $urandom_range(200, 1);
        queue_job(random_job(length, 1'($urandom)));
      end
      wait_idle();
      blocks_total = 0;
      for (int id = first + 1; id < first + jobs; id++) begin
        check(done_cycle[id] - done_cycle[id-1] == 11*blocks_of[id],
              $sformatf("job %0d of %0d blocks took %0d cycles", id, blocks_of[id],
                        done_cycle[id] - done_cycle[id-1]));
        check(accept_cycle[id] < done_cycle[id-1], $sformatf("job %0d accepted during the last block", id));
        blocks_total += blocks_of[id];
      end
      $display("FIGURE cycles_per_block %0.2f",
               real'(done_cycle[first + jobs - 1] - done_cycle[first]) / real'(blocks_total));
    end

    // RANDOM TRAFFIC
    grant_delay_max    = 12;
    done_ready_percent = 70;
    job_gap_max        = 3;
    for (int j = 0; j < 300; j++) begin
      int length;
      case ($urandom_range(9, 0))
        0, 1, 2, 3, 4: length = $urandom_range(96, 1);
        5, 6, 7, 8:    length = $urandom_range(640, 97);
        default:       length = $urandom_range(1600, 641);
      endcase
      queue_job(random_job(length, 1'($urandom)));
    end
    wait_idle();

    // RESET IN MID-TRAFFIC
    for (int trial = 0; trial < 4; trial++) begin
      int stop;
      for (int j = 0; j < 6; j++) begin
        pending_jobs.push_back(random_job($urandom_range(400, 1), 1'($urandom)));
      end
      stop = cycle + $urandom_range(600, 20);
      while (cycle < stop) begin
        @(posedge clk);
      end
      apply_reset(4);

      // A job offered in the first cycle after reset must be taken and computed.
      pending_jobs.push_back(random_job($urandom_range(100, 1), 1'($urandom)));
      for (int j = 0; j < 5; j++) begin
        queue_job(random_job($urandom_range(300, 1), 1'($urandom)));
      end
      wait_idle();
    end

    $display("jobs completed %0d", done_count);
    $display("engine: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("engine: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
