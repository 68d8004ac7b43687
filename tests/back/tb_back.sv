`timescale 1ns/1ps

module tb_back #(
  parameter int NUM_ENGINES = 3
);

  localparam int MAX_PACKETS = 4096;
  localparam int NUM_SA      = 16;

  localparam int SINK_RANDOM = 0;
  localparam int SINK_HOLD   = 1;
  localparam int SINK_OPEN   = 2;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // PACKET CONTENTS
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9e3779b1 + b * 32'h85ebca77 + 32'h165667b1;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [127:0] stream_beat(input int n, input int index);
    return {mix(n, 4 * index), mix(n, 4 * index + 1), mix(n, 4 * index + 2), mix(n, 4 * index + 3)};
  endfunction

  function automatic logic [127:0] copy_block(input int n, input int index);
    return {16'(n), 16'(index), mix(n + 7777, index), mix(n + 8888, index), mix(n + 9999, index)};
  endfunction

  function automatic logic [95:0] icv_of(input int n);
    return {mix(n, 32'h0000_abcd), mix(n, 32'h0000_bcde), mix(n, 32'h0000_cdef)};
  endfunction

  function automatic logic [127:0] key_word(input int which, input int sa, input int version);
    return {8'(which), 8'(sa), 16'(version), mix(sa, version + 100 * which), mix(version, sa), mix(which, sa + version)};
  endfunction

  function automatic logic [383:0] sa_keys(input int sa, input int version);
    return {key_word(1, sa, version), key_word(2, sa, version), key_word(3, sa, version)};
  endfunction

  // PACKET TABLE
  int          p_beats     [MAX_PACKETS];
  int          p_last      [MAX_PACKETS];
  int          p_status    [MAX_PACKETS];
  logic        p_mac       [MAX_PACKETS];
  logic        p_egress    [MAX_PACKETS];
  int          p_offset    [MAX_PACKETS];
  int          p_sa        [MAX_PACKETS];
  int          p_blocks    [MAX_PACKETS];
  int          p_copy_last [MAX_PACKETS];
  logic [95:0] p_icv_rx    [MAX_PACKETS];
  int          p_base      [MAX_PACKETS];
  logic        p_recorded  [MAX_PACKETS];
  int          tag_owner   [128];

  function automatic int stream_bytes(input int n);
    return 16 * (p_beats[n] - 1) + ((p_last[n] == 0) ? 16 : p_last[n]);
  endfunction

  function automatic logic [27:0] info_of(input int n);
    return {11'(p_offset[n]), 7'(p_beats[n]), 4'(p_last[n]), 6'd0};
  endfunction

  function automatic logic [127:0] record_of(input int n);
    if (p_mac[n]) begin
      return {icv_of(n), 4'(p_status[n]), info_of(n)};
    end
    return {96'd0, 4'(p_status[n]), info_of(n)};
  endfunction

  function automatic logic [127:0] out_beat_of(input int n, input int index);
    logic [127:0] beat;
    logic [95:0]  icv;
    beat = stream_beat(n, index);
    icv  = icv_of(n);
    for (int lane = 0; lane < 16; lane++) begin
      int position;
      position = 16 * index + lane;
      if (p_status[n] == 0 && position >= p_offset[n] && position < p_offset[n] + 12) begin
        beat[127 - 8 * lane -: 8] = icv[95 - 8 * (position - p_offset[n]) -: 8];
      end
      if (index == p_beats[n] - 1 && p_last[n] != 0 && lane >= p_last[n]) begin
        beat[127 - 8 * lane -: 8] = 8'd0;
      end
    end
    return beat;
  endfunction

  // kind: 0 egress, 1 ingress with a matching ICV, 2 ingress with a wrong
  // ICV, 3 and 4 CPU path, 5 length error with its copy left behind
  task automatic make_packet(input int n, input int min_beats, input int max_beats, input int kind);
    int bytes;
    p_beats[n]    = min_beats + ($urandom % (max_beats - min_beats + 1));
    p_last[n]     = $urandom % 16;
    p_status[n]   = kind;
    p_mac[n]      = kind <= 2;
    p_egress[n]   = kind == 0;
    p_sa[n]       = $urandom % NUM_SA;
    p_copy_last[n] = 1 + ($urandom % 16);
    p_recorded[n] = 1'b0;
    // An AH packet holds at least the 20-byte IPv4 header and a 24-byte AH.
    if (kind <= 2 && stream_bytes(n) < 44) begin
      p_last[n] = 0;
    end
    bytes = stream_bytes(n);
    if (bytes >= 44) begin
      p_offset[n] = 32 + ($urandom % (bytes - 12 - 32 + 1));
    end else begin
      p_offset[n] = $urandom % 32;
    end
    if (kind <= 2) begin
      p_blocks[n] = 1 + ($urandom % ((p_beats[n] < 94) ? p_beats[n] : 94));
    end else if (kind == 5) begin
      p_blocks[n] = $urandom % (p_beats[n] + 1);
    end else begin
      p_blocks[n] = 0;
    end
    p_icv_rx[n] = (kind == 2) ? icv_of(n) ^ (96'd1 << ($urandom % 96)) : icv_of(n);
    if (kind == 0) p_icv_rx[n] = 96'd0;
  endtask

  task automatic make_random_packet(input int n, input int min_beats, input int max_beats);
    int roll;
    int kind;
    roll = $urandom % 100;
    if (roll < 45) kind = 0;
    else if (roll < 65) kind = 1;
    else if (roll < 75) kind = 2;
    else if (roll < 83) kind = 3;
    else if (roll < 91) kind = 4;
    else kind = 5;
    if (kind <= 2 && min_beats < 3) begin
      make_packet(n, 3, (max_beats < 3) ? 3 : max_beats, kind);
    end else begin
      make_packet(n, min_beats, max_beats, kind);
    end
  endtask

  // UNITS
  logic         raw_want;
  logic         raw_write;
  logic [127:0] raw_data;
  logic         raw_full;

  logic         copy_wr_valid;
  logic         copy_wr_ready;
  logic [127:0] copy_wr_data;
  logic [8:0]   copy_wr_ptr;
  logic         align_live;
  logic [8:0]   align_ptr;

  logic         desc_valid;
  logic         desc_ready;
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

  logic         key_rd_req;
  logic [7:0]   key_rd_sa;
  logic         key_rd_grant;
  logic         key_rd_data_valid;
  logic [127:0] key_k1;
  logic [127:0] key_k2;
  logic [127:0] key_k3;
  logic         commit_valid;
  logic         commit_ready;
  logic [7:0]   commit_sa;
  logic [383:0] commit_keys;

  logic [NUM_ENGINES-1:0]     job_ready;
  logic [NUM_ENGINES-1:0]     job_valid;
  logic [6:0]                 job_tag;
  logic [8:0]                 job_copy_base;
  logic [6:0]                 job_blocks;
  logic [4:0]                 job_last_bytes;
  logic                       job_egress;
  logic [95:0]                job_icv_rx;
  logic [27:0]                job_info;
  logic [NUM_ENGINES-1:0]     done_valid;
  logic [NUM_ENGINES-1:0]     done_ready;
  logic [7*NUM_ENGINES-1:0]   done_tag;
  logic [128*NUM_ENGINES-1:0] done_record;
  logic                       queue_live;
  logic [8:0]                 queue_ptr;
  logic [NUM_ENGINES-1:0]     engine_live;
  logic [9*NUM_ENGINES-1:0]   engine_ptr;
  logic [NUM_ENGINES-1:0]     cb_rd_req;
  logic [9*NUM_ENGINES-1:0]   cb_rd_addr;
  logic [NUM_ENGINES-1:0]     cb_rd_grant;
  logic [NUM_ENGINES-1:0]     cb_rd_data_valid;
  logic [127:0]               cb_rd_data;

  logic         rec_wr_valid;
  logic         rec_wr_ready;
  logic [6:0]   rec_wr_tag;
  logic [127:0] rec_wr_data;
  logic [127:0] done_bits;
  logic         release_valid;
  logic [6:0]   release_tag;

  logic         pb_rd_req;
  logic         pb_rd_record;
  logic [6:0]   pb_rd_tag;
  logic         pb_rd_grant;
  logic         pb_rd_data_valid;
  logic [127:0] pb_rd_data;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_last_bytes;
  logic [3:0]   out_status;
  logic         event_tx;
  logic [3:0]   event_status;

  // As in the input stage, a beat is written only in a cycle with raw_full low.
  assign raw_write = raw_want & ~raw_full;

  ah_packet_buffer u_packet_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .raw_write     (raw_write),
    .raw_data      (raw_data),
    .raw_full      (raw_full),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_ready  (rec_wr_ready),
    .rec_wr_tag    (rec_wr_tag[5:0]),
    .rec_wr_data   (rec_wr_data),
    .rd_req        (pb_rd_req),
    .rd_record     (pb_rd_record),
    .rd_tag        (pb_rd_tag[5:0]),
    .rd_grant      (pb_rd_grant),
    .rd_data_valid (pb_rd_data_valid),
    .rd_data       (pb_rd_data)
  );

  ah_copy_buffer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_copy_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .copy_wr_valid   (copy_wr_valid),
    .copy_wr_ready   (copy_wr_ready),
    .copy_wr_data    (copy_wr_data),
    .copy_wr_ptr     (copy_wr_ptr),
    .hold_live       ({align_live, queue_live, engine_live}),
    .hold_ptr        ({align_ptr, queue_ptr, engine_ptr}),
    .rd_req          (cb_rd_req),
    .rd_addr         (cb_rd_addr),
    .rd_grant        (cb_rd_grant),
    .rd_data_valid   (cb_rd_data_valid),
    .rd_data         (cb_rd_data)
  );

  ah_key_store u_key_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_req        (key_rd_req),
    .rd_sa         (key_rd_sa),
    .rd_grant      (key_rd_grant),
    .rd_data_valid (key_rd_data_valid),
    .k1            (key_k1),
    .k2            (key_k2),
    .k3            (key_k3),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_sa     (commit_sa),
    .commit_keys   (commit_keys)
  );

  ah_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_tag          (desc_tag),
    .desc_sa_index     (desc_sa_index),
    .desc_egress       (desc_egress),
    .desc_mac          (desc_mac),
    .desc_status       (desc_status),
    .desc_copy_base    (desc_copy_base),
    .desc_blocks       (desc_blocks),
    .desc_last_bytes   (desc_last_bytes),
    .desc_icv_rx       (desc_icv_rx),
    .desc_info         (desc_info),
    .key_rd_req        (key_rd_req),
    .key_rd_sa         (key_rd_sa),
    .key_rd_grant      (key_rd_grant),
    .key_rd_data_valid (key_rd_data_valid),
    .job_ready         (job_ready),
    .job_valid         (job_valid),
    .job_tag           (job_tag),
    .job_copy_base     (job_copy_base),
    .job_blocks        (job_blocks),
    .job_last_bytes    (job_last_bytes),
    .job_egress        (job_egress),
    .job_icv_rx        (job_icv_rx),
    .job_info          (job_info),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_record       (done_record),
    .queue_live        (queue_live),
    .queue_ptr         (queue_ptr),
    .rec_wr_valid      (rec_wr_valid),
    .rec_wr_ready      (rec_wr_ready),
    .rec_wr_tag        (rec_wr_tag),
    .rec_wr_data       (rec_wr_data),
    .done_bits         (done_bits),
    .release_valid     (release_valid),
    .release_tag       (release_tag)
  );

  ah_splice u_splice (
    .clk              (clk),
    .rst_n            (rst_n),
    .done_bits        (done_bits),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .pb_rd_req        (pb_rd_req),
    .pb_rd_record     (pb_rd_record),
    .pb_rd_tag        (pb_rd_tag),
    .pb_rd_grant      (pb_rd_grant),
    .pb_rd_data_valid (pb_rd_data_valid),
    .pb_rd_data       (pb_rd_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_last_bytes   (out_last_bytes),
    .out_status       (out_status),
    .event_tx         (event_tx),
    .event_status     (event_status)
  );

  // SHARED STATE
  int epoch_first;       // first packet after the last reset
  int started;           // packets started in this epoch
  int released;          // release_valid pulses in this epoch
  int model_wr_ptr;      // copy_wr_ptr as the front model expects it
  int mac_order [MAX_PACKETS];
  int mac_queued;
  int key_version [NUM_SA];

  // FRONT MODEL
  // Plays the input stage and mask and align: raw beats, copy blocks and
  // descriptors, one packet after another.
  int sent_packets;
  int left_behind;

  task automatic front_idle();
    raw_want        <= 1'b0;
    raw_data        <= '0;
    copy_wr_valid   <= 1'b0;
    copy_wr_data    <= '0;
    align_live      <= 1'b0;
    align_ptr       <= '0;
    desc_valid      <= 1'b0;
  endtask

  task automatic send_packet(input int n, input int pace);
    int   raw_index;
    int   copy_index;
    logic offered;
    int   tag;

    while (started - released >= 64) @(posedge clk);
    tag            = (n - epoch_first) % 128;
    tag_owner[tag] = n;
    started++;
    p_base[n]      = model_wr_ptr;

    checks++;
    if (copy_wr_ptr !== 9'(model_wr_ptr)) begin
      fail($sformatf("copy_wr_ptr %0d, expected %0d", copy_wr_ptr, model_wr_ptr));
    end

    align_live <= 1'b1;
    align_ptr  <= 9'(model_wr_ptr);
    raw_index  = 0;
    copy_index = 0;
    offered    = 1'b0;
    while (raw_index < p_beats[n] || copy_index < p_blocks[n]) begin
      raw_want <= raw_index < p_beats[n] && ($urandom % 100) < pace;
      raw_data <= stream_beat(n, raw_index);
      if (copy_index < p_blocks[n] && !offered) begin
        offered = ($urandom % 100) < pace;
      end
      copy_wr_valid <= offered;
      copy_wr_data  <= copy_block(n, copy_index);
      @(posedge clk);
      if (raw_want && !raw_full) begin
        raw_index++;
      end
      if (offered && copy_wr_ready) begin
        copy_index++;
        model_wr_ptr = (model_wr_ptr + 1) % 512;
        offered = 1'b0;
      end
    end
    raw_want      <= 1'b0;
    copy_wr_valid <= 1'b0;

    // A length error leaves its blocks behind the write pointer, and the
    // next packet starts after them.
    if (p_status[n] == 5) begin
      left_behind += p_blocks[n];
    end

    desc_valid      <= 1'b1;
    desc_tag        <= 7'(tag);
    desc_sa_index   <= 8'(p_sa[n]);
    desc_egress     <= p_egress[n];
    desc_mac        <= p_mac[n];
    desc_status     <= p_mac[n] ? 4'd0 : 4'(p_status[n]);
    desc_copy_base  <= 9'(p_base[n]);
    desc_blocks     <= 7'(p_blocks[n]);
    desc_last_bytes <= 5'(p_copy_last[n]);
    desc_icv_rx     <= p_icv_rx[n];
    desc_info       <= info_of(n);
    @(posedge clk);
    while (!desc_ready) @(posedge clk);
    if (p_mac[n]) begin
      mac_order[mac_queued] = n;
      mac_queued++;
    end
    desc_valid   <= 1'b0;
    align_live   <= 1'b0;
    sent_packets++;
  endtask

  // ENGINE MODELS
  // Each takes a job, reads its blocks, waits and returns a record. It
  // raises job_ready again while it finishes, as the engines do in their
  // last block, and can hold one more job meanwhile.
  localparam int ENGINE_IDLE   = 0;
  localparam int ENGINE_READ   = 1;
  localparam int ENGINE_FINISH = 2;
  localparam int ENGINE_DONE   = 3;

  int engine_jobs [NUM_ENGINES];
  int engine_speed;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    int           state;
    int           current_n;
    int           current_tag;
    int           current_base;
    int           current_blocks;
    logic         current_egress;
    logic [95:0]  current_icv_rx;
    logic [27:0]  current_info;
    logic         next_valid;
    int           next_n;
    int           next_tag;
    int           next_base;
    int           next_blocks;
    logic         next_egress;
    logic [95:0]  next_icv_rx;
    logic [27:0]  next_info;
    int           requested;
    int           received;
    int           wait_cycles;
    logic [383:0] taken_keys;
    int           key_watch;

    always @(posedge clk) begin
      if (!rst_n) begin
        state          = ENGINE_IDLE;
        next_valid     = 1'b0;
        key_watch      = 0;
        job_ready[e]   <= 1'b0;
        cb_rd_req[e]   <= 1'b0;
        done_valid[e]  <= 1'b0;
        engine_live[e] <= 1'b0;
        engine_ptr[9*e +: 9] <= '0;
        cb_rd_addr[9*e +: 9] <= '0;
      end else begin
        // The keys must stay put for two cycles after the handshake.
        if (key_watch > 0) begin
          checks++;
          if ({key_k1, key_k2, key_k3} !== taken_keys) begin
            fail($sformatf("engine %0d: keys changed %0d cycles after the job", e, 3 - key_watch));
          end
          key_watch--;
        end

        // JOB
        if (job_valid[e] && job_ready[e]) begin
          int n;
          n = tag_owner[job_tag];
          engine_jobs[e]++;
          checks++;
          if (job_copy_base !== 9'(p_base[n]) || job_blocks !== 7'(p_blocks[n])
              || job_last_bytes !== 5'(p_copy_last[n]) || job_egress !== p_egress[n]
              || job_icv_rx !== p_icv_rx[n] || job_info !== info_of(n)) begin
            fail($sformatf("engine %0d: job fields of packet %0d wrong", e, n));
          end
          taken_keys = {key_k1, key_k2, key_k3};
          key_watch  = 2;
          if (key_k1[119:112] !== 8'(p_sa[n])) begin
            fail($sformatf("engine %0d: keys of SA %0d for packet %0d of SA %0d", e, key_k1[119:112], n, p_sa[n]));
          end else if (taken_keys !== sa_keys(p_sa[n], int'(key_k1[111:96]))) begin
            fail($sformatf("engine %0d: K1, K2 and K3 of packet %0d are not one committed set", e, n));
          end else if (int'(key_k1[111:96]) > key_version[p_sa[n]]) begin
            fail($sformatf("engine %0d: keys newer than the last commit", e));
          end
          if (state == ENGINE_IDLE) begin
            current_n      = n;
            current_tag    = job_tag;
            current_base   = job_copy_base;
            current_blocks = job_blocks;
            current_egress = job_egress;
            current_icv_rx = job_icv_rx;
            current_info   = job_info;
            requested      = 0;
            received       = 0;
            state          = ENGINE_READ;
          end else begin
            next_valid  = 1'b1;
            next_n      = n;
            next_tag    = job_tag;
            next_base   = job_copy_base;
            next_blocks = job_blocks;
            next_egress = job_egress;
            next_icv_rx = job_icv_rx;
            next_info   = job_info;
          end
        end

        // BLOCK READS
        if (cb_rd_req[e] && cb_rd_grant[e]) begin
          requested++;
        end
        if (cb_rd_data_valid[e]) begin
          checks++;
          if (cb_rd_data !== copy_block(current_n, received)) begin
            fail($sformatf("engine %0d: block %0d of packet %0d read as %h", e, received, current_n, cb_rd_data));
          end
          received++;
        end

        case (state)
          ENGINE_READ: begin
            if (received == current_blocks) begin
              state       = ENGINE_FINISH;
              wait_cycles = 2 + ($urandom % 12);
            end
          end
          ENGINE_FINISH: begin
            if (wait_cycles > 0) begin
              wait_cycles--;
            end else begin
              logic [3:0] status;
              if (current_egress) status = 4'd0;
              else if (current_icv_rx == icv_of(current_n)) status = 4'd1;
              else status = 4'd2;
              state = ENGINE_DONE;
              done_valid[e]                <= 1'b1;
              done_tag[7*e +: 7]           <= 7'(current_tag);
              done_record[128*e +: 128]    <= {icv_of(current_n), status, current_info};
            end
          end
          ENGINE_DONE: begin
            if (done_valid[e] && done_ready[e]) begin
              done_valid[e] <= 1'b0;
              if (next_valid) begin
                current_n      = next_n;
                current_tag    = next_tag;
                current_base   = next_base;
                current_blocks = next_blocks;
                current_egress = next_egress;
                current_icv_rx = next_icv_rx;
                current_info   = next_info;
                next_valid     = 1'b0;
                requested      = 0;
                received       = 0;
                state          = ENGINE_READ;
              end else begin
                state = ENGINE_IDLE;
              end
            end
          end
          default: begin
          end
        endcase

        // Requests are paced so that a long packet keeps its engine busy.
        if (state == ENGINE_READ && requested < current_blocks && requested - received < 2) begin
          if (!cb_rd_req[e] || cb_rd_grant[e]) begin
            cb_rd_req[e] <= ($urandom % 100) < engine_speed;
          end
        end else if (!(cb_rd_req[e] && !cb_rd_grant[e])) begin
          cb_rd_req[e] <= 1'b0;
        end
        cb_rd_addr[9*e +: 9] <= 9'((current_base + requested) % 512);
        job_ready[e]         <= !next_valid && state != ENGINE_READ;
        engine_live[e]       <= state != ENGINE_IDLE;
        engine_ptr[9*e +: 9] <= 9'(current_base);
      end
    end
  end

  // KEY COMMITS
  // Every SA gets its first key set before traffic, then a new set now and
  // then while packets are in flight.
  int   commits;
  int   initial_sa;
  logic commit_enable;

  always @(posedge clk) begin
    if (commit_valid && commit_ready) begin
      key_version[commit_sa] = key_version[commit_sa] + 1;
      if (commit_enable) commits++;
      commit_valid <= 1'b0;
    end else if (!commit_valid && initial_sa < NUM_SA) begin
      commit_valid <= 1'b1;
      commit_sa    <= 8'(initial_sa);
      commit_keys  <= sa_keys(initial_sa, 1);
      initial_sa++;
    end else if (!commit_valid && commit_enable && ($urandom % 200) == 0) begin
      int sa;
      sa = $urandom % NUM_SA;
      commit_valid <= 1'b1;
      commit_sa    <= 8'(sa);
      commit_keys  <= sa_keys(sa, key_version[sa] + 1);
    end
  end

  // OUTPUT CHECK
  int         sink_mode;
  int         sink_percent;
  int         out_packet;
  int         out_index;
  int         out_packets_epoch;
  int         out_beats;
  logic       held;
  logic [137:0] held_beat;
  logic       event_due;
  logic [3:0] event_due_status;
  int         lane_hits [16];
  int         crossings;
  int         status_count [6];
  int         first_out_cycle;
  int         last_out_cycle;
  int         cycle;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      held      <= 1'b0;
      event_due <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      // A beat that waits must not change.
      if (held) begin
        checks++;
        if (!out_valid || {out_data, out_sop, out_eop, out_last_bytes, out_status} !== held_beat) begin
          fail("output: beat changed or withdrawn while waiting for out_ready");
        end
      end
      held      <= out_valid && !out_ready;
      held_beat <= {out_data, out_sop, out_eop, out_last_bytes, out_status};

      if (out_valid && out_ready) begin
        int n;
        n = out_packet;
        checks++;
        if (n >= sent_packets) begin
          fail("output: a packet that was never sent");
        end else if (out_data !== out_beat_of(n, out_index)
                     || out_sop !== (out_index == 0)
                     || out_eop !== (out_index == p_beats[n] - 1)
                     || out_last_bytes !== ((out_index == p_beats[n] - 1) ? 4'(p_last[n]) : 4'd0)
                     || out_status !== 4'(p_status[n])) begin
          fail($sformatf("output: packet %0d beat %0d: got %h sop %b eop %b last %0d status %0d, expected %h status %0d",
                         n, out_index, out_data, out_sop, out_eop, out_last_bytes, out_status,
                         out_beat_of(n, out_index), p_status[n]));
        end
        if (first_out_cycle < 0) first_out_cycle = cycle;
        last_out_cycle = cycle;
        out_beats++;
        if (out_index == p_beats[n] - 1) begin
          if (p_status[n] == 0) begin
            lane_hits[p_offset[n] % 16]++;
            if (p_offset[n] % 16 > 4) crossings++;
          end
          status_count[p_status[n]]++;
          out_packet++;
          out_packets_epoch++;
          out_index = 0;
        end else begin
          out_index++;
        end
      end

      // event_tx follows the out_eop transfer by one cycle.
      if (event_tx !== event_due || (event_due && event_status !== event_due_status)) begin
        fail("output: event_tx or event_status does not match the out_eop transfer");
      end
      event_due        <= out_valid && out_ready && out_eop;
      event_due_status <= out_status;

      case (sink_mode)
        SINK_HOLD: out_ready <= 1'b0;
        SINK_OPEN: out_ready <= 1'b1;
        default:   out_ready <= ($urandom % 100) < sink_percent;
      endcase
    end
  end

  // RECORDS, DONE BITS AND RELEASE
  logic [127:0] done_model;
  int           backlog;
  int           backlog_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_model = '0;
      backlog    = 0;
    end else begin
      checks++;
      if (done_bits !== done_model) begin
        fail("dispatch: done_bits differ from the records written and released");
      end
      if (rec_wr_valid && rec_wr_ready) begin
        int n;
        n = tag_owner[rec_wr_tag];
        if (p_recorded[n]) begin
          fail($sformatf("dispatch: second record for packet %0d", n));
        end
        if (rec_wr_data !== record_of(n)) begin
          fail($sformatf("dispatch: record of packet %0d is %h, expected %h", n, rec_wr_data, record_of(n)));
        end
        p_recorded[n] = 1'b1;
        done_model[rec_wr_tag] = 1'b1;
        backlog++;
        if (backlog > backlog_max) backlog_max = backlog;
      end
      if (release_valid) begin
        int n;
        n = epoch_first + released;
        if (release_tag !== 7'(released % 128)) begin
          fail($sformatf("splice: released tag %0d, expected %0d", release_tag, released % 128));
        end
        if (!p_recorded[n]) begin
          fail($sformatf("splice: released packet %0d before its record", n));
        end
        done_model[release_tag] = 1'b0;
        released++;
        backlog--;
      end
    end
  end

  // DISPATCH ORDER, ENGINE CHOICE AND KEY READS
  int                     jobs_given;
  logic [NUM_ENGINES-1:0] job_ready_1;
  logic [NUM_ENGINES-1:0] job_valid_1;
  logic                   key_in_flight;
  logic                   keys_arrived;

  always @(posedge clk) begin
    if (!rst_n) begin
      jobs_given    = 0;
      key_in_flight = 1'b0;
      keys_arrived  = 1'b0;
      job_ready_1   <= '0;
      job_valid_1   <= '0;
    end else begin
      if ($countones(job_valid) > 1) begin
        fail("dispatch: job_valid to more than one engine");
      end
      if (job_valid != 0 && job_valid_1 == 0) begin
        logic [NUM_ENGINES-1:0] lowest;
        lowest = '0;
        for (int i = NUM_ENGINES - 1; i >= 0; i--) begin
          if (job_ready_1[i]) begin
            lowest    = '0;
            lowest[i] = 1'b1;
          end
        end
        checks++;
        if (job_valid !== lowest) begin
          fail("dispatch: job not offered to the lowest ready engine");
        end
        if (!keys_arrived) begin
          fail("dispatch: job offered before its keys arrived");
        end
      end
      if (key_rd_req && key_rd_grant) begin
        if (key_in_flight) begin
          fail("dispatch: second key read before the job was taken");
        end
        key_in_flight = 1'b1;
        keys_arrived  = 1'b0;
      end
      if (key_rd_data_valid) begin
        keys_arrived = 1'b1;
      end
      if ((job_valid & job_ready) != 0) begin
        int n;
        n = tag_owner[job_tag];
        checks++;
        if (jobs_given >= mac_queued || n !== mac_order[jobs_given]) begin
          fail($sformatf("dispatch: job for packet %0d out of order", n));
        end
        jobs_given++;
        key_in_flight = 1'b0;
        keys_arrived  = 1'b0;
      end
      job_ready_1 <= job_ready;
      job_valid_1 <= job_valid;
    end
  end

  // COPY BUFFER ARBITRATION
  // A block reaches the macros one cycle after its handshake.
  int   raw_full_cycles;
  int   bank_waits;
  logic copy_write_1;
  logic copy_write_bank_1;

  always @(posedge clk) begin
    copy_write_1      <= rst_n && copy_wr_valid && copy_wr_ready;
    copy_write_bank_1 <= copy_wr_ptr[0];
    if (rst_n) begin
      if ($countones(cb_rd_grant) > 1) begin
        fail("copy buffer: two read grants in one cycle");
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (cb_rd_grant[e] && copy_write_1 && cb_rd_addr[9*e] == copy_write_bank_1) begin
          fail("copy buffer: read granted in the bank being written");
        end
        if (cb_rd_req[e] && !cb_rd_grant[e]) bank_waits++;
      end
      if (raw_full) raw_full_cycles++;
    end
  end

  // RESET CHECK
  // From the first edge of a reset, nothing is offered at the output.
  logic rst_n_1;

  always @(posedge clk) begin
    rst_n_1 <= rst_n;
    if (!rst_n && !rst_n_1) begin
      checks++;
      if (out_valid !== 1'b0 || out_data !== '0 || out_sop !== 1'b0 || out_eop !== 1'b0
          || out_last_bytes !== '0 || out_status !== '0) begin
        fail("reset: output not idle and zero");
      end
      if (release_valid !== 1'b0 || rec_wr_valid !== 1'b0 || job_valid !== '0 || key_rd_req !== 1'b0) begin
        fail("reset: a request left standing");
      end
    end
  end

  // TEST SEQUENCE
  task automatic start_epoch();
    epoch_first       = sent_packets;
    started           = 0;
    released          = 0;
    model_wr_ptr      = 0;
    mac_queued        = 0;
    out_packet        = sent_packets;
    out_index         = 0;
    out_packets_epoch = 0;
  endtask

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    front_idle();
    repeat (cycles) @(posedge clk);
    start_epoch();
    rst_n <= 1'b1;
  endtask

  task automatic wait_released(input int last, input int limit);
    int waited;
    waited = 0;
    while (out_packet <= last && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (out_packet <= last) begin
      fail($sformatf("packet %0d not released after %0d cycles", last, limit));
    end
  endtask

  task automatic send_range(input int first, input int count, input int pace);
    for (int n = first; n < first + count; n++) begin
      send_packet(n, pace);
    end
  endtask

  initial begin
    int seed;
    int n;
    int drain_first;
    int drain_count;
    int drain_beats;
    int drain_cycles;
    int cut_at;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int i = 0; i < 16; i++) lane_hits[i] = 0;
    for (int i = 0; i < 6; i++) status_count[i] = 0;
    for (int i = 0; i < NUM_ENGINES; i++) engine_jobs[i] = 0;
    for (int sa = 0; sa < NUM_SA; sa++) key_version[sa] = 0;
    crossings       = 0;
    commits         = 0;
    sent_packets    = 0;
    left_behind     = 0;
    backlog_max     = 0;
    raw_full_cycles = 0;
    bank_waits      = 0;
    cycle           = 0;
    first_out_cycle = -1;
    out_beats       = 0;
    sink_mode       = SINK_RANDOM;
    sink_percent    = 70;
    engine_speed    = 60;
    commit_enable   = 1'b0;
    commit_valid    = 1'b0;
    initial_sa      = 0;
    out_ready       = 1'b0;
    start_epoch();
    core_reset(4);

    while (key_version[NUM_SA-1] == 0) @(posedge clk);
    commit_enable = 1'b1;

    // RANDOM TRAFFIC UNDER BACK-PRESSURE
    // Every few hundred packets a long one is followed by forty short
    // ones, which finish first and must wait for it.
    n = 0;
    for (int group = 0; group < 6; group++) begin
      make_packet(n, 100, 100, 0);
      p_blocks[n] = 94;
      n++;
      for (int i = 0; i < 40; i++) begin
        make_packet(n, 3, 5, (i % 3 == 0) ? 1 : 0);
        n++;
      end
      for (int i = 0; i < 160; i++) begin
        make_random_packet(n, 1, 30);
        n++;
      end
    end
    fork : output_stalls
      forever begin
        repeat (500 + ($urandom % 1500)) @(posedge clk);
        sink_mode = SINK_HOLD;
        repeat (100 + ($urandom % 600)) @(posedge clk);
        sink_mode = SINK_RANDOM;
        sink_percent = 30 + ($urandom % 70);
      end
    join_none
    send_range(0, n, 90);
    wait_released(n - 1, 200000);
    disable output_stalls;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    $display("random traffic: %0d packets, %0d beats out, %0d blocks left behind, %0d key commits, done backlog up to %0d",
             out_packets_epoch, out_beats, left_behind, commits, backlog_max);

    // RESET IN MID-TRAFFIC
    // The packets in flight are dropped, and a packet sent in the first
    // cycle after the reset comes out whole.
    for (int i = 0; i < 200; i++) begin
      make_random_packet(n + i, 1, 30);
    end
    cut_at = 300 + ($urandom % 700);
    fork : traffic_before_reset
      send_range(n, 200, 90);
      repeat (cut_at) @(posedge clk);
    join_any
    disable traffic_before_reset;
    n = sent_packets;
    core_reset(4);
    for (int i = 0; i < 150; i++) begin
      make_random_packet(n + i, 1, 30);
    end
    send_range(n, 150, 90);
    n = n + 150;
    wait_released(n - 1, 100000);
    $display("reset after %0d cycles of traffic: %0d packets out after it", cut_at, out_packets_epoch);

    // DRAIN AT ONE BEAT PER CYCLE
    // Finished packets pile up behind a closed output, then leave with
    // out_ready held high. A packet costs one cycle for its record on top
    // of its beats, and a packet shorter than four beats waits for the next
    // record, which takes five cycles from the read request.
    for (int pass = 0; pass < 2; pass++) begin
      int drain_budget;
      sink_mode    = SINK_HOLD;
      drain_first  = n;
      drain_count  = 30;
      drain_beats  = 0;
      drain_budget = 0;
      for (int i = 0; i < drain_count; i++) begin
        if (pass == 0) begin
          make_random_packet(n + i, 6, 12);
        end else begin
          make_packet(n + i, 1, 4, 3 + ($urandom % 3));
        end
        drain_beats  += p_beats[n + i];
        drain_budget += (p_beats[n + i] < 4) ? 5 : p_beats[n + i] + 1;
      end
      send_range(n, drain_count, 100);
      n = n + drain_count;
      for (int i = drain_first; i < n; i++) begin
        while (!p_recorded[i]) @(posedge clk);
      end
      repeat (20) @(posedge clk);
      first_out_cycle = -1;
      sink_mode = SINK_OPEN;
      wait_released(n - 1, 10000);
      drain_cycles = last_out_cycle - first_out_cycle + 1;
      $display("drain: %0d beats of %0d packets in %0d cycles, budget %0d", drain_beats, drain_count,
               drain_cycles, drain_budget);
      checks++;
      if (drain_cycles > drain_budget) begin
        fail("drain: output slower than its budget");
      end
    end

    // COVERAGE
    $display("ICV lanes hit: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, across beats %0d",
             lane_hits[0], lane_hits[1], lane_hits[2], lane_hits[3], lane_hits[4], lane_hits[5],
             lane_hits[6], lane_hits[7], lane_hits[8], lane_hits[9], lane_hits[10], lane_hits[11],
             lane_hits[12], lane_hits[13], lane_hits[14], lane_hits[15], crossings);
    $display("status counts: %0d %0d %0d %0d %0d %0d", status_count[0], status_count[1],
             status_count[2], status_count[3], status_count[4], status_count[5]);
    $write("jobs per engine:");
    for (int e = 0; e < NUM_ENGINES; e++) $write(" %0d", engine_jobs[e]);
    $display(", raw_full cycles %0d, copy read waits %0d", raw_full_cycles, bank_waits);
    checks++;
    for (int i = 0; i < 16; i++) begin
      if (lane_hits[i] == 0) fail($sformatf("coverage: no ICV starting in lane %0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      if (status_count[i] == 0) fail($sformatf("coverage: no packet with status %0d", i));
    end
    if (backlog_max < 40) fail("coverage: finished packets never piled up behind a long one");
    if (raw_full_cycles == 0) fail("coverage: the raw ring never filled");
    if (commits == 0) fail("coverage: no key commit during traffic");
    if (left_behind == 0) fail("coverage: no length error left blocks behind");

    $display("tb_back: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_back");
    end else begin
      $display("FAIL tb_back");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL tb_back: timeout");
    $finish;
  end

endmodule
