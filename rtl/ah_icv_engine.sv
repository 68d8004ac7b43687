// AES-XCBC-MAC-96 engine that runs one AES round per cycle over a packet's copy-buffer blocks.
module ah_icv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         job_ready,
  input  logic         job_valid,
  input  logic [6:0]   job_tag,
  input  logic [8:0]   job_copy_base,
  input  logic [6:0]   job_blocks,
  input  logic [4:0]   job_last_bytes,
  input  logic         job_egress,
  input  logic [95:0]  job_icv_rx,
  input  logic [27:0]  job_info,
  input  logic [127:0] job_k1,
  input  logic [127:0] job_k2,
  input  logic [127:0] job_k3,

  output logic         cb_rd_req,
  output logic [8:0]   cb_rd_addr,
  input  logic         cb_rd_grant,
  input  logic         cb_rd_data_valid,
  input  logic [127:0] cb_rd_data,

  output logic         copy_live,
  output logic [8:0]   copy_ptr,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [6:0]   done_tag,
  output logic [127:0] done_record
);

  logic load_fire;        // load cycle of a block
  logic prefetch_last_q;  // prefetched block is its job's last

  // JOB ACCEPT
  // A new job may be taken once the held job's last block has been loaded, which is during
  // that block's rounds, so its keys and fields are no longer needed.
  logic job_held_q;
  logic job_ready_q;
  logic job_accept;

  assign job_ready  = job_ready_q;
  assign job_accept = job_valid & job_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_held_q  <= 1'b0;
      job_ready_q <= 1'b0;
    end else if (job_accept) begin
      job_held_q  <= 1'b1;
      job_ready_q <= 1'b0;
    end else if (load_fire && prefetch_last_q) begin
      job_held_q  <= 1'b0;
      job_ready_q <= 1'b1;
    end else begin
      job_ready_q <= ~job_held_q;
    end
  end

  // JOB REGISTERS
  logic         job_clk;
  logic [127:0] k1_q;
  logic [127:0] k_last_q;
  logic [4:0]   last_bytes_q;
  logic [6:0]   held_tag_q;
  logic [27:0]  held_info_q;
  logic [95:0]  held_icv_rx_q;
  logic         held_egress_q;

  ah_clock_gate u_gate_job (
    .clk         (clk),
    .enable      (job_accept),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    k1_q          <= job_k1;
    k_last_q      <= (job_last_bytes == 5'd16) ? job_k2 : job_k3;
    last_bytes_q  <= job_last_bytes;
    held_tag_q    <= job_tag;
    held_info_q   <= job_info;
    held_icv_rx_q <= job_icv_rx;
    held_egress_q <= job_egress;
  end

  // COPY-BUFFER REQUESTS
  logic [8:0] fetch_addr_q;
  logic [6:0] fetch_left_q;
  logic       fetch_first_q;
  logic       request_q;
  logic       in_flight_q;
  logic       prefetch_full_q;
  logic       request_taken;
  logic       block_arrival;
  logic       request_start;

  assign request_taken = request_q & cb_rd_grant;
  assign block_arrival = in_flight_q & cb_rd_data_valid;

  // Ask for the next block in the cycle that empties the prefetch register. The data comes
  // at least three cycles later, so it never meets a full register.
  assign request_start = (fetch_left_q != 7'd0) & ~request_q & ~in_flight_q
                       & (~prefetch_full_q | load_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_addr_q <= 9'd0;
      fetch_left_q <= 7'd0;
    end else if (job_accept) begin
      fetch_addr_q <= job_copy_base;
      fetch_left_q <= job_blocks;
    end else if (request_taken) begin
      fetch_addr_q <= fetch_addr_q + 9'd1;
      fetch_left_q <= fetch_left_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_first_q   <= 1'b0;
      request_q       <= 1'b0;
      in_flight_q     <= 1'b0;
      prefetch_full_q <= 1'b0;
    end else begin
      if (job_accept) begin
        fetch_first_q <= 1'b1;
      end else if (block_arrival) begin
        fetch_first_q <= 1'b0;
      end

      if (request_start) begin
        request_q <= 1'b1;
      end else if (request_taken) begin
        request_q <= 1'b0;
      end

      if (request_taken) begin
        in_flight_q <= 1'b1;
      end else if (block_arrival) begin
        in_flight_q <= 1'b0;
      end

      if (block_arrival) begin
        prefetch_full_q <= 1'b1;
      end else if (load_fire) begin
        prefetch_full_q <= 1'b0;
      end
    end
  end

  assign cb_rd_req  = request_q;
  assign cb_rd_addr = fetch_addr_q;
  assign copy_live  = (fetch_left_q != 7'd0);
  assign copy_ptr   = fetch_addr_q;

  // PREFETCH REGISTER
  // The block is stored with K1 already added, and the last block also with its padding and
  // K2 or K3, so the load cycle needs only one XOR with the previous MAC block.
  logic         prefetch_clk;
  logic [127:0] prefetch_q;
  logic         arrival_last;
  logic [127:0] padded_block;
  logic [127:0] block_key;

  assign arrival_last = (fetch_left_q == 7'd0);

  for (genvar i = 0; i < 16; i++) begin : g_pad
    logic keep_byte;
    logic pad_byte;

    assign keep_byte = ~arrival_last | (5'(i) < last_bytes_q);
    assign pad_byte  = arrival_last & (5'(i) == last_bytes_q);

    assign padded_block[127 - 8*i -: 8] = (cb_rd_data[127 - 8*i -: 8] & {8{keep_byte}})
                                        | {pad_byte, 7'b0000000};
  end

  assign block_key = k1_q ^ (k_last_q & {128{arrival_last}});

  ah_clock_gate u_gate_prefetch (
    .clk         (clk),
    .enable      (block_arrival),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_q       <= padded_block ^ block_key;
    prefetch_last_q  <= arrival_last;
  end

  // ROUND CONTROL
  logic       mix_round_q;   // rounds 1 to 9
  logic       last_round_q;  // round 10
  logic [3:0] round_q;
  logic       final_block_q;
  logic       round_busy;
  logic       done_valid_q;
  logic       done_waiting;

  assign round_busy   = mix_round_q | last_round_q;
  assign done_waiting = done_valid_q & ~done_ready;

  // A waiting completion record is read from the state register, so the next job's first
  // load holds until the record is taken.
  assign load_fire = prefetch_full_q & ~round_busy & ~done_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_round_q   <= 1'b0;
      last_round_q  <= 1'b0;
      round_q       <= 4'd0;
      final_block_q <= 1'b0;
    end else if (load_fire) begin
      mix_round_q   <= 1'b1;
      last_round_q  <= 1'b0;
      round_q       <= 4'd1;
      final_block_q <= prefetch_last_q;
    end else if (round_busy) begin
      mix_round_q   <= (round_q < 4'd9);
      last_round_q  <= (round_q == 4'd9);
      round_q       <= round_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (last_round_q && final_block_q) begin
      done_valid_q <= 1'b1;
    end else if (done_ready) begin
      done_valid_q <= 1'b0;
    end
  end

  // DATAPATH SELECTS
  // Every select of the state and key multiplexers is a flop of its own for each 32-bit column,
  // so no control net in the round loops drives more than 32 bits. The copies are marked keep
  // because synthesis would otherwise merge them back into one flop.
  logic       next_mix;
  logic       next_last;
  logic       next_k1;
  logic [3:0] mix_select_q;    // state from MixColumns
  logic [3:0] last_select_q;   // state from ShiftRows
  logic [3:0] load_select_q;   // state from the prefetch register
  logic [3:0] first_select_q;  // load starts a new MAC
  logic [3:0] k1_select_q;     // round key from K1

  assign next_mix  = load_fire | (mix_round_q & (round_q < 4'd9));
  assign next_last = mix_round_q & (round_q == 4'd9);

  // K1 is written into the key register in round 10, and again in the cycle after a job is
  // accepted in round 9, round 10 or while idle, since k1_q changes then. A load never falls
  // in that cycle, because the job's first block arrives at least three cycles after its accept.
  assign next_k1 = next_last | (job_accept & ~next_mix);

  for (genvar column = 0; column < 4; column++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mix_select_q[column]  <= 1'b0;
        last_select_q[column] <= 1'b0;
        load_select_q[column] <= 1'b1;
        k1_select_q[column]   <= 1'b0;
      end else begin
        mix_select_q[column]  <= next_mix;
        last_select_q[column] <= next_last;
        load_select_q[column] <= ~next_mix & ~next_last;
        k1_select_q[column]   <= next_k1;
      end
    end

    (* keep *)
    always_ff @(posedge prefetch_clk) begin
      first_select_q[column] <= fetch_first_q;
    end
  end

  // KEY SCHEDULE
  // The key register holds K1 between blocks, so the expansion always starts from it and
  // its only multiplexer is at the register input. The load cycle expands K1 into the key of
  // round 1, and round r computes the key of round r + 1.
  function automatic logic [7:0] times_two(input logic [7:0] value);
    times_two = {value[6:0], 1'b0} ^ {3'b000, value[7], value[7], 1'b0, value[7], value[7]};
  endfunction

  logic         key_clk;
  logic [127:0] round_key_q;
  logic [7:0]   rcon_q;
  logic [127:0] next_round_key;
  logic [127:0] key_d;

  ah_key_expand u_key_expand (
    .key_in  (round_key_q),
    .rcon    (rcon_q),
    .key_out (next_round_key)
  );

  for (genvar column = 0; column < 4; column++) begin : g_key_select
    assign key_d[127 - 32*column -: 32] = k1_select_q[column] ? k1_q[127 - 32*column -: 32]
                                                             : next_round_key[127 - 32*column -: 32];
  end

  ah_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (load_fire | round_busy | k1_select_q[0]),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    round_key_q <= key_d;
    rcon_q      <= k1_select_q[0] ? 8'h01 : times_two(rcon_q);
  end

  // ROUND DATAPATH
  logic         round_clk;
  logic [127:0] state_q;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_state;

  for (genvar i = 0; i < 16; i++) begin : g_sub_bytes
    ah_sbox u_sbox (
      .data_in  (state_q[127 - 8*i -: 8]),
      .data_out (substituted[127 - 8*i -: 8])
    );
  end

  // Byte r + 4c of the result is row r of column c, taken from column (c + r) mod 4.
  for (genvar column = 0; column < 4; column++) begin : g_shift_rows
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int Target = row + 4*column;
      localparam int Source = row + 4*((column + row) % 4);

      assign shifted[127 - 8*Target -: 8] = substituted[127 - 8*Source -: 8];
    end
  end

  ah_mix_columns u_mix_columns (
    .state_in  (shifted),
    .state_out (mixed)
  );

  // Round 10 skips MixColumns through its own leg of the state multiplexer.
  for (genvar column = 0; column < 4; column++) begin : g_state_select
    logic [31:0] state_word;
    logic [31:0] key_word;
    logic [31:0] load_word;

    assign state_word = state_q[127 - 32*column -: 32];
    assign key_word   = round_key_q[127 - 32*column -: 32];
    assign load_word  = (state_word & {32{~first_select_q[column]}}) ^ prefetch_q[127 - 32*column -: 32];

    assign next_state[127 - 32*column -: 32] =
        ({32{mix_select_q[column]}}  & (mixed[127 - 32*column -: 32] ^ key_word))
      | ({32{last_select_q[column]}} & (shifted[127 - 32*column -: 32] ^ key_word))
      | ({32{load_select_q[column]}} & load_word);
  end

  ah_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (load_fire | round_busy),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    state_q <= next_state;
  end

  // COMPLETION RECORD
  logic        done_clk;
  logic [6:0]  done_tag_q;
  logic [27:0] done_info_q;
  logic [95:0] done_icv_rx_q;
  logic        done_egress_q;
  logic [95:0] icv;
  logic [3:0]  status;

  ah_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (load_fire & prefetch_last_q),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_tag_q    <= held_tag_q;
    done_info_q   <= held_info_q;
    done_icv_rx_q <= held_icv_rx_q;
    done_egress_q <= held_egress_q;
  end

  assign icv = state_q[127:32];

  always_comb begin
    if (done_egress_q) begin
      status = 4'h0;
    end else if (icv == done_icv_rx_q) begin
      status = 4'h1;
    end else begin
      status = 4'h2;
    end
  end

  assign done_valid  = done_valid_q;
  assign done_tag    = done_tag_q;
  assign done_record = {icv, status, done_info_q};

endmodule
