// Byte rotator, parse window and masked copy writes of the packet front end.
module ah_mask_align (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_last_bytes,
  input  logic [7:0]   beat_sa_index,
  input  logic         beat_egress,
  input  logic [5:0]   beat_l3_offset,
  input  logic [6:0]   beat_tag,

  output logic         copy_wr_valid,
  input  logic         copy_wr_ready,
  output logic [127:0] copy_wr_data,
  input  logic [8:0]   copy_wr_ptr,
  output logic         copy_live,
  output logic [8:0]   copy_ptr,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [6:0]   desc_tag,
  output logic [7:0]   desc_sa_index,
  output logic         desc_egress,
  output logic         desc_mac,
  output logic [3:0]   desc_status,
  output logic [8:0]   desc_copy_base,
  output logic [6:0]   desc_blocks,
  output logic [4:0]   desc_last_bytes,
  output logic [95:0]  desc_icv_rx,
  output logic [27:0]  desc_info
);

  function automatic logic [7:0] lane_byte(input logic [127:0] block, input int lane);
    return block[127 - 8*lane -: 8];
  endfunction

  logic release_packet;                  // the descriptor is taken in this cycle
  logic clear_q;                         // the packet's state clears in this cycle

  // INPUT SKID
  // beat_ready comes from a flop. A beat that arrives while the unit cannot
  // take it waits here, already rotated, and is taken ahead of the input.
  typedef struct packed {
    logic [127:0] data;                  // rotated so that IP byte 0 lands in lane 0
    logic         sop;
    logic         eop;
    logic [3:0]   last_bytes;
    logic [7:0]   sa_index;
    logic         egress;
    logic [5:0]   l3_offset;
    logic [6:0]   tag;
    logic [5:0]   eop_excess;            // last-beat bytes past the IP block boundary, signed
    logic         eop_spills;            // eop_excess is above zero
    logic         first_block;           // IP byte 0 lies in the first beat
  } head_t;

  head_t        in_head;
  logic [4:0]   in_eop_bytes;
  head_t        skid_q;
  head_t        head;
  logic         skid_valid_q;
  logic         skid_valid_next;
  logic         skid_data_q;             // copy of skid_valid_q for the data select
  logic [127:0] head_data;
  logic         ready_q;
  logic         head_valid;
  logic         head_accept;
  logic         head_take;
  logic [127:0] rotate_1;
  logic [127:0] rotate_2;
  logic [127:0] rotate_4;

  assign rotate_1 = beat_l3_offset[0] ? {beat_data[119:0], beat_data[127:120]} : beat_data;
  assign rotate_2 = beat_l3_offset[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
  assign rotate_4 = beat_l3_offset[2] ? {rotate_2[95:0], rotate_2[127:96]} : rotate_2;

  always_comb begin
    in_head.data        = beat_l3_offset[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;
    in_head.sop         = beat_sop;
    in_head.eop         = beat_eop;
    in_head.last_bytes  = beat_last_bytes;
    in_head.sa_index    = beat_sa_index;
    in_head.egress      = beat_egress;
    in_head.l3_offset   = beat_l3_offset;
    in_head.tag         = beat_tag;
    in_eop_bytes        = (beat_last_bytes == 4'd0) ? 5'd16 : {1'b0, beat_last_bytes};
    in_head.eop_excess  = {1'b0, in_eop_bytes} - {2'b00, beat_l3_offset[3:0]};
    in_head.eop_spills  = (in_eop_bytes > {1'b0, beat_l3_offset[3:0]});
    in_head.first_block = (beat_l3_offset[5:4] == 2'd0);
  end

  assign head       = skid_valid_q ? skid_q : in_head;
  assign head_data  = skid_data_q ? skid_q.data : in_head.data;
  assign head_valid = skid_valid_q | beat_valid;
  assign head_take  = head_valid & head_accept;

  always_comb begin
    if (skid_valid_q) begin
      skid_valid_next = ~head_accept;
    end else begin
      skid_valid_next = beat_valid & ready_q & ~head_accept;
    end
  end

  // The data select has a register of its own to keep its load off the
  // control paths. It resets to 1 so that synthesis does not merge it with
  // skid_valid_q, and no beat is taken in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_data_q  <= 1'b1;
      ready_q      <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      skid_data_q  <= skid_valid_next;
      ready_q      <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_q <= in_head;
    end
  end

  assign beat_ready = ready_q;

  // PACKET CONTEXT
  logic        packet_active_q;
  logic [6:0]  tag_q;
  logic [7:0]  sa_index_q;
  logic        egress_q;
  logic [5:0]  l3_offset_q;
  logic [15:1] carry_lanes_q;            // lanes of a block taken from the previous beat
  logic        packet_start;
  logic        beat_kept;

  assign packet_start = head_take & head.sop & ~packet_active_q;
  assign beat_kept    = head_take & (packet_active_q | head.sop);

  always_ff @(posedge clk) begin
    if (clear_q) begin
      packet_active_q <= 1'b0;
    end else if (packet_start) begin
      packet_active_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      tag_q       <= head.tag;
      sa_index_q  <= head.sa_index;
      egress_q    <= head.egress;
      l3_offset_q <= head.l3_offset;
      for (int lane = 1; lane < 16; lane++) begin
        carry_lanes_q[lane] <= (5'(lane) + {1'b0, head.l3_offset[3:0]}) < 5'd16;
      end
    end
  end

  // BEAT INTAKE
  // ip_beat_q is the index of the next beat counted from the beat that holds
  // IP byte 0, so the end-of-stream sums need no subtraction of the offset.
  logic [6:0]  beat_index_q;
  logic [7:0]  ip_beat_q;
  logic        ip_beat_zero_q;           // ip_beat_q is 0
  logic        ip_started_q;
  logic        flush_pending_q;
  logic        ended_q;
  logic [6:0]  block_count_q;
  logic [10:0] stream_ip_bytes_q;
  logic [6:0]  stream_beats_q;
  logic [3:0]  stream_last_bytes_q;
  logic [6:0]  beat_position;
  logic [7:0]  ip_beat;
  logic        beat_at_ip_start;
  logic        beat_loads_carry;
  logic        beat_emits;
  logic        eop_needs_flush;
  logic [7:0]  eop_ip_beats;
  logic [7:0]  ip_beat_before;
  logic [7:0]  ip_beat_after;

  assign beat_position    = packet_active_q ? beat_index_q : 7'd0;
  assign ip_beat          = packet_active_q ? ip_beat_q : -{6'd0, head.l3_offset[5:4]};
  assign beat_at_ip_start = packet_active_q ? ip_beat_zero_q : head.first_block;
  assign beat_loads_carry = ip_started_q | beat_at_ip_start;
  assign beat_emits       = packet_active_q & ip_started_q;

  // The IP bytes up to the end of the last beat are 16 ip_beat + eop_excess,
  // where eop_excess lies between -15 and 16, so the beat count moves by at
  // most one and its three values are formed in parallel.
  assign ip_beat_before  = packet_active_q ? ip_beat_q - 8'd1 : -{6'd0, head.l3_offset[5:4]} - 8'd1;
  assign ip_beat_after   = packet_active_q ? ip_beat_q + 8'd1 : 8'd1 - {6'd0, head.l3_offset[5:4]};
  assign eop_needs_flush = beat_loads_carry & head.eop_spills;

  always_comb begin
    case (head.eop_excess[5:4])
      2'b11:   eop_ip_beats = ip_beat_before;
      2'b01:   eop_ip_beats = ip_beat_after;
      default: eop_ip_beats = ip_beat;
    endcase
  end

  // WINDOW SLOTS
  logic [127:0] window_q [8];
  logic [127:0] carry_q;
  logic [127:0] merged;
  logic [7:0]   write_slot_q;            // one-hot slot of block_count_q
  logic [6:0]   behind_q;                // blocks entered and not drained
  logic         behind_any_q;            // behind_q is not 0
  logic         slot_free_q;             // behind_q is below 8
  logic         block_low_q;             // block_count_q is below 8
  logic         past_length_q;           // block_count_q has reached ip_blocks
  logic         walk_discard;
  logic         length_valid;
  logic [6:0]   ip_blocks;
  logic         block_low;
  logic         block_drop;
  logic         block_ok;
  logic         flush_take;
  logic         block_enter;
  logic         drain_take;

  // Block k of the IP packet sits in slot k mod 8. Blocks past the first
  // eight reuse a slot once its block has drained, and are dropped when the
  // packet writes no copy or they lie past the IP length.
  assign block_low   = block_low_q;
  assign block_drop  = ~block_low & (walk_discard | past_length_q);
  assign block_ok    = block_low | slot_free_q | walk_discard | past_length_q;
  assign flush_take  = flush_pending_q & block_ok;
  assign block_enter = (head_take & beat_emits) | flush_take;

  always_comb begin
    if (packet_active_q) begin
      head_accept = ~head.sop & ~ended_q & ~flush_pending_q & (~ip_started_q | block_ok);
    end else begin
      head_accept = 1'b1;
    end
  end

  // Lane 0 of a block always comes from the previous beat, since the offset
  // within the beat is at most 15, so it takes no flag.
  always_comb begin
    merged[127 -: 8] = lane_byte(carry_q, 0);
    for (int lane = 1; lane < 16; lane++) begin
      merged[127 - 8*lane -: 8] = carry_lanes_q[lane] ? lane_byte(carry_q, lane) : lane_byte(head_data, lane);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && beat_loads_carry) begin
      carry_q <= head_data;
    end
    // The next slot is written in every cycle in which it holds no live
    // block, whether or not a block enters. That keeps the entry handshake off
    // the enables of the window flops, and the slot only counts once it enters.
    for (int slot = 0; slot < 8; slot++) begin
      if ((block_low | slot_free_q) && !block_drop && write_slot_q[slot]) begin
        window_q[slot] <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      beat_index_q    <= 7'd0;
      ip_started_q    <= 1'b0;
      flush_pending_q <= 1'b0;
      ended_q         <= 1'b0;
      block_count_q   <= 7'd0;
      write_slot_q    <= 8'd1;
      behind_q        <= 7'd0;
      behind_any_q    <= 1'b0;
      slot_free_q     <= 1'b1;
      block_low_q     <= 1'b1;
      past_length_q   <= 1'b0;
    end else begin
      if (head_take) begin
        beat_index_q <= beat_position + 7'd1;
        ip_beat_q      <= ip_beat + 8'd1;
        ip_beat_zero_q <= (ip_beat == 8'hff);
      end
      if (beat_kept && beat_loads_carry) begin
        ip_started_q <= 1'b1;
      end
      if (beat_kept && head.eop) begin
        flush_pending_q <= eop_needs_flush;
        ended_q         <= ~eop_needs_flush;
      end else if (flush_take) begin
        flush_pending_q <= 1'b0;
        ended_q         <= 1'b1;
      end
      // The counters move by one at most, so each flag is chosen from tests
      // made on the registers, and the entry and drain only pick one.
      if (block_enter) begin
        block_count_q <= block_count_q + 7'd1;
        write_slot_q  <= {write_slot_q[6:0], write_slot_q[7]};
        block_low_q   <= (block_count_q < 7'd7);
      end
      case ({block_enter, drain_take})
        2'b10: begin
          behind_q     <= behind_q + 7'd1;
          behind_any_q <= 1'b1;
          slot_free_q  <= (behind_q < 7'd7);
        end
        2'b01: begin
          behind_q     <= behind_q - 7'd1;
          behind_any_q <= (behind_q != 7'd1);
          slot_free_q  <= (behind_q < 7'd9);
        end
        default: begin
        end
      endcase
      if (block_enter) begin
        past_length_q <= length_valid & ({1'b0, block_count_q} + 8'd1 >= {1'b0, ip_blocks});
      end else begin
        past_length_q <= length_valid & (block_count_q >= ip_blocks);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept && head.eop) begin
      stream_ip_bytes_q   <= eop_ip_beats[7] ? 11'd0 : {eop_ip_beats[6:0], head.eop_excess[3:0]};
      stream_beats_q      <= beat_position + 7'd1;
      stream_last_bytes_q <= head.last_bytes;
    end
  end

  // PARSER
  logic [6:0]   read_offset;
  logic [15:0]  read_low;
  logic [15:0]  read_high;
  logic [15:0]  read_pair;
  logic [127:0] mask;
  logic         mask_nibble;
  logic         mask_final;
  logic [4:0]   ip_last_bytes;
  logic [6:0]   ah_offset;
  logic         status_valid;
  logic [3:0]   status;

  ah_parser u_parser (
    .clk             (clk),
    .packet_active   (packet_active_q),
    .clear           (clear_q),
    .window_head     (window_q[0]),
    .head_written    (block_count_q != 7'd0),
    .read_offset     (read_offset),
    .read_pair       (read_pair),
    .received_blocks (block_count_q),
    .stream_bytes    (stream_ip_bytes_q),
    .stream_ended    (ended_q),
    .mask            (mask),
    .mask_nibble     (mask_nibble),
    .mask_final      (mask_final),
    .walk_discard    (walk_discard),
    .length_valid    (length_valid),
    .ip_blocks       (ip_blocks),
    .ip_last_bytes   (ip_last_bytes),
    .ah_offset       (ah_offset),
    .status_valid    (status_valid),
    .status          (status)
  );

  // WINDOW READ
  // A byte pair is read from each half of the window with one decoded
  // select, and the offset's top bit picks the half.
  logic [7:0]  window_byte [128];
  logic [63:0] read_select;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      window_byte[index] = lane_byte(window_q[index / 16], index % 16);
    end
    for (int index = 0; index < 64; index++) begin
      read_select[index] = (read_offset[5:0] == 6'(index));
    end
  end

  always_comb begin
    read_low  = '0;
    read_high = '0;
    for (int index = 0; index < 64; index++) begin
      if (read_select[index]) begin
        read_low[15:8]  = read_low[15:8] | window_byte[index];
        read_low[7:0]   = read_low[7:0] | window_byte[index + 1];
        read_high[15:8] = read_high[15:8] | window_byte[index + 64];
        if (index != 63) begin
          read_high[7:0] = read_high[7:0] | window_byte[index + 65];
        end
      end
    end
    read_pair = read_offset[6] ? read_high : read_low;
  end

  // DRAIN
  // drain_q counts drained blocks. The slot, the tests against the block count
  // and the IP length, and the first, low and last flags are kept in
  // registers of their own, so that the drain step starts from flops.
  logic [6:0]   drain_q;
  logic [7:0]   drain_slot_q;
  logic         drain_first_q;
  logic         drain_low_q;
  logic         drain_more_q;            // drain_q < ip_blocks
  logic         drain_last_q;            // drain_q == ip_blocks - 1
  logic         copy_valid_q;
  logic [127:0] copy_raw_q;              // drained block before masking
  logic [15:0]  copy_zero_q;             // lanes of copy_raw_q to write as zero
  logic         copy_nibble_q;           // zero the low nibble of lane 0
  logic         copy_first_q;
  logic         copy_free;
  logic [127:0] drain_block;
  logic [15:0]  drain_mask;
  logic [15:0]  drain_zero;
  logic [8:0]   base_q;
  logic         live_q;

  assign copy_free  = ~copy_valid_q | copy_wr_ready;
  assign drain_take = mask_final & behind_any_q & drain_more_q & copy_free;

  always_comb begin
    drain_block = '0;
    drain_mask  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (drain_slot_q[slot]) begin
        drain_block = drain_block | window_q[slot];
        drain_mask  = drain_mask | mask[16*slot +: 16];
      end
    end
  end

  // Mask, IPv6 version nibble and tail
  // The block is registered as read, with its lane mask beside it, and the
  // mask is applied on the way to the copy buffer. The received ICV is then
  // taken from the register rather than from the window select.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      drain_zero[lane] = (drain_low_q & drain_mask[lane]) | (drain_last_q & (5'(lane) >= ip_last_bytes));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
    end else if (drain_take) begin
      copy_valid_q <= 1'b1;
    end else if (copy_wr_ready) begin
      copy_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      drain_q       <= 7'd0;
      drain_slot_q  <= 8'd1;
      drain_first_q <= 1'b1;
      drain_low_q   <= 1'b1;
      live_q        <= 1'b0;
    end else if (drain_take) begin
      drain_q       <= drain_q + 7'd1;
      drain_slot_q  <= {drain_slot_q[6:0], drain_slot_q[7]};
      drain_first_q <= 1'b0;
      drain_low_q   <= drain_low_q & ~drain_slot_q[7];
      live_q        <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      drain_more_q <= (ip_blocks != 7'd0);
      drain_last_q <= (ip_blocks == 7'd1);
    end else if (drain_take) begin
      drain_more_q <= ({1'b0, drain_q} + 8'd1 < {1'b0, ip_blocks});
      drain_last_q <= ({1'b0, drain_q} + 8'd2 == {1'b0, ip_blocks});
    end else begin
      drain_more_q <= (drain_q < ip_blocks);
      drain_last_q <= ({1'b0, drain_q} + 8'd1 == {1'b0, ip_blocks});
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      copy_raw_q    <= drain_block;
      copy_zero_q   <= drain_zero;
      copy_nibble_q <= drain_first_q & mask_nibble;
      copy_first_q  <= drain_first_q;
    end
  end

  // The copy buffer moves its write pointer only for this unit's writes, so
  // the pointer seen at block 0's drain is the packet's base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= 9'd0;
    end else if (drain_take && drain_first_q) begin
      base_q <= copy_wr_ptr;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      copy_wr_data[127 - 8*lane -: 8] = copy_zero_q[lane] ? 8'd0 : lane_byte(copy_raw_q, lane);
    end
    if (copy_nibble_q) begin
      copy_wr_data[123:120] = 4'd0;
    end
  end

  assign copy_wr_valid = copy_valid_q;

  // ICV CAPTURE
  // The AH header starts on a 4-byte boundary, so each ICV word is one word
  // of a block. It is taken from copy_raw_q in the cycle after its block
  // drains. The AH offset holds still from the check before the drain, so
  // the word's slot and position are registered from it.
  logic [31:0] icv_q [3];
  logic [4:0]  icv_word_index [3];
  logic [7:0]  icv_slot_q [3];
  logic [1:0]  icv_word_q [3];
  logic [2:0]  icv_hit_q;                // the word is in copy_raw_q

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      icv_word_index[word] = 5'(ah_offset[6:2]) + 5'd3 + 5'(word);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      icv_slot_q[word] <= 8'd1 << icv_word_index[word][4:2];
      icv_word_q[word] <= icv_word_index[word][1:0];
      icv_hit_q[word]  <= drain_take & drain_low_q & ((drain_slot_q & icv_slot_q[word]) != 8'd0);
      if (icv_hit_q[word]) begin
        icv_q[word] <= copy_raw_q[127 - 32*int'(icv_word_q[word]) -: 32];
      end
    end
  end

  // COMPLETION
  logic drain_finished;
  logic packet_done;
  logic desc_free;
  logic packet_mac;

  assign drain_finished = ~drain_more_q | (ended_q & ~behind_any_q);
  // A packet waits one cycle when its last drained block still has an ICV word
  // to give up.
  assign packet_done    = status_valid & ~clear_q & (icv_hit_q == 3'd0) &
                          (~mask_final | (drain_finished & copy_free));
  assign desc_free      = ~desc_valid | desc_ready;
  assign release_packet = packet_done & desc_free;

  // The clear of the packet's state reaches most registers of the unit, so
  // it comes from one flop, set in reset and in the cycle after the
  // descriptor is taken. Nothing moves in between, because the stream has
  // ended and the drain has finished. Only the port flops take rst_n itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= release_packet;
    end
  end
  assign packet_mac     = (status == 4'd0);

  // DESCRIPTOR
  logic        desc_valid_q;
  logic        desc_mac_q;
  logic [3:0]  desc_status_q;
  logic [6:0]  desc_tag_q;
  logic [7:0]  desc_sa_index_q;
  logic        desc_egress_q;
  logic [8:0]  desc_copy_base_q;
  logic [6:0]  desc_blocks_q;
  logic [4:0]  desc_last_bytes_q;
  logic [95:0] desc_icv_rx_q;
  logic [10:0] desc_icv_offset_q;
  logic [6:0]  desc_stream_beats_q;
  logic [3:0]  desc_stream_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      desc_mac_q   <= 1'b0;
    end else begin
      if (release_packet) begin
        desc_valid_q <= 1'b1;
        desc_mac_q   <= packet_mac;
      end else if (desc_ready) begin
        desc_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_packet) begin
      desc_status_q       <= status;
      desc_tag_q          <= tag_q;
      desc_sa_index_q     <= sa_index_q;
      desc_egress_q       <= egress_q;
      desc_copy_base_q    <= base_q;
      desc_blocks_q       <= ip_blocks;
      desc_last_bytes_q   <= ip_last_bytes;
      desc_icv_rx_q       <= {icv_q[0], icv_q[1], icv_q[2]};
      desc_icv_offset_q   <= {5'd0, l3_offset_q} + {4'd0, ah_offset} + 11'd12;
      desc_stream_beats_q <= stream_beats_q;
      desc_stream_last_q  <= stream_last_bytes_q;
    end
  end

  assign desc_valid      = desc_valid_q;
  assign desc_mac        = desc_mac_q;
  assign desc_status     = desc_status_q;
  assign desc_tag        = desc_tag_q;
  assign desc_sa_index   = desc_sa_index_q;
  assign desc_egress     = desc_egress_q;
  assign desc_copy_base  = desc_copy_base_q;
  assign desc_blocks     = desc_blocks_q;
  assign desc_last_bytes = desc_last_bytes_q;
  assign desc_icv_rx     = desc_icv_rx_q;
  assign desc_info       = {desc_icv_offset_q, desc_stream_beats_q, desc_stream_last_q, 6'd0};

  // COPY HOLD
  // Only a MAC packet's blocks are held once its descriptor is out. The
  // blocks of a packet that ends in a length error are never read, so they
  // stay behind the write pointer and count as free after the clear.
  assign copy_live = live_q | (desc_valid_q & desc_mac_q);
  assign copy_ptr  = (desc_valid_q & desc_mac_q) ? desc_copy_base_q : base_q;

  // MASK TO COPY LATENCY
  // The mask is final from the first cycle of mask_final. Every cycle from
  // then until the cycle that writes the first masked block counts, except
  // those in which the copy buffer holds that write off. At most 5 may pass.
  logic       first_written_q;
  logic       mask_waiting;
  logic [2:0] mask_wait_q;

  assign mask_waiting = mask_final & ~first_written_q;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      first_written_q <= 1'b0;
      mask_wait_q     <= 3'd0;
    end else begin
      if (copy_valid_q && copy_wr_ready && copy_first_q) begin
        first_written_q <= 1'b1;
      end
      if (mask_waiting && !(copy_valid_q && !copy_wr_ready) && mask_wait_q != 3'd7) begin
        mask_wait_q <= mask_wait_q + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Armed by the first reset, since the state before it is random in
  // gate-level runs.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !mask_waiting || mask_wait_q < 3'd5);
`endif

endmodule
