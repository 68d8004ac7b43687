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
  output logic         copy_rewind,
  output logic [8:0]   copy_rewind_ptr,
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

  logic release_packet;

  // PACKET CONTEXT
  logic        packet_active_q;
  logic [6:0]  tag_q;
  logic [7:0]  sa_index_q;
  logic        egress_q;
  logic [5:0]  l3_offset_q;
  logic [15:0] carry_lanes_q;            // lanes of a block taken from the previous beat
  logic        beat_take;
  logic        packet_start;
  logic        beat_kept;

  assign beat_take    = beat_valid & beat_ready;
  assign packet_start = beat_take & beat_sop & ~packet_active_q;
  assign beat_kept    = beat_take & (packet_active_q | beat_sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active_q <= 1'b0;
    end else if (release_packet) begin
      packet_active_q <= 1'b0;
    end else if (packet_start) begin
      packet_active_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      tag_q       <= beat_tag;
      sa_index_q  <= beat_sa_index;
      egress_q    <= beat_egress;
      l3_offset_q <= beat_l3_offset;
      for (int lane = 0; lane < 16; lane++) begin
        carry_lanes_q[lane] <= (5'(lane) + {1'b0, beat_l3_offset[3:0]}) < 5'd16;
      end
    end
  end

  // BEAT INTAKE
  // The input stage repeats the sideband on every beat, so the rotation and
  // the first IP beat come from the beat itself.
  logic [6:0]  beat_index_q;
  logic        ip_started_q;
  logic        flush_pending_q;
  logic        ended_q;
  logic [6:0]  block_count_q;
  logic [10:0] stream_ip_bytes_q;
  logic [6:0]  stream_beats_q;
  logic [3:0]  stream_last_bytes_q;
  logic [6:0]  beat_position;
  logic        beat_at_ip_start;
  logic        beat_loads_carry;
  logic        beat_emits;
  logic [4:0]  eop_bytes;
  logic        eop_needs_flush;
  logic [11:0] eop_stream_bytes;
  logic [11:0] eop_ip_bytes;

  assign beat_position    = packet_active_q ? beat_index_q : 7'd0;
  assign beat_at_ip_start = (beat_position == {5'd0, beat_l3_offset[5:4]});
  assign beat_loads_carry = ip_started_q | beat_at_ip_start;
  assign beat_emits       = packet_active_q & ip_started_q;

  assign eop_bytes        = (beat_last_bytes == 4'd0) ? 5'd16 : {1'b0, beat_last_bytes};
  assign eop_needs_flush  = beat_loads_carry & (eop_bytes > {1'b0, beat_l3_offset[3:0]});
  assign eop_stream_bytes = {1'b0, beat_position, 4'd0} + {7'd0, eop_bytes};
  assign eop_ip_bytes     = eop_stream_bytes - {6'd0, beat_l3_offset};

  // WINDOW SLOTS
  logic [127:0] window_q [8];
  logic [127:0] carry_q;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [6:0]   drain_q;
  logic         walk_discard;
  logic         length_valid;
  logic [6:0]   ip_blocks;
  logic         block_low;
  logic         block_drop;
  logic         block_slot_free;
  logic         block_ok;
  logic         flush_take;
  logic         block_enter;

  // Block k of the IP packet sits in slot k mod 8. Blocks past the first
  // eight reuse a slot once its block has drained, and are dropped when the
  // packet writes no copy or they lie past the IP length.
  assign block_low       = (block_count_q < 7'd8);
  assign block_drop      = ~block_low & (walk_discard | (length_valid & (block_count_q >= ip_blocks)));
  assign block_slot_free = block_low | ((block_count_q - drain_q) < 7'd8);
  assign block_ok        = block_slot_free | block_drop;
  assign flush_take      = flush_pending_q & block_ok;
  assign block_enter     = (beat_take & beat_emits) | flush_take;

  always_comb begin
    if (packet_active_q) begin
      beat_ready = ~beat_sop & ~ended_q & ~flush_pending_q & (~ip_started_q | block_ok);
    end else begin
      beat_ready = 1'b1;
    end
  end

  // ROTATOR
  logic [127:0] rotate_1;
  logic [127:0] rotate_2;
  logic [127:0] rotate_4;

  assign rotate_1 = beat_l3_offset[0] ? {beat_data[119:0], beat_data[127:120]} : beat_data;
  assign rotate_2 = beat_l3_offset[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
  assign rotate_4 = beat_l3_offset[2] ? {rotate_2[95:0], rotate_2[127:96]} : rotate_2;
  assign rotated  = beat_l3_offset[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged[127 - 8*lane -: 8] = carry_lanes_q[lane] ? lane_byte(carry_q, lane) : lane_byte(rotated, lane);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && beat_loads_carry) begin
      carry_q <= rotated;
    end
    if (block_enter && !block_drop) begin
      window_q[block_count_q[2:0]] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index_q    <= 7'd0;
      ip_started_q    <= 1'b0;
      flush_pending_q <= 1'b0;
      ended_q         <= 1'b0;
      block_count_q   <= 7'd0;
    end else if (release_packet) begin
      ip_started_q    <= 1'b0;
      flush_pending_q <= 1'b0;
      ended_q         <= 1'b0;
      block_count_q   <= 7'd0;
    end else begin
      if (beat_take) begin
        beat_index_q <= beat_position + 7'd1;
      end
      if (beat_kept && beat_loads_carry) begin
        ip_started_q <= 1'b1;
      end
      if (beat_kept && beat_eop) begin
        flush_pending_q <= eop_needs_flush;
        ended_q         <= ~eop_needs_flush;
      end else if (flush_take) begin
        flush_pending_q <= 1'b0;
        ended_q         <= 1'b1;
      end
      if (block_enter) begin
        block_count_q <= block_count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept && beat_eop) begin
      stream_ip_bytes_q   <= eop_ip_bytes[11] ? 11'd0 : eop_ip_bytes[10:0];
      stream_beats_q      <= beat_position + 7'd1;
      stream_last_bytes_q <= beat_last_bytes;
    end
  end

  // PARSER
  logic [10:0]  available_bytes;
  logic [6:0]   read_offset;
  logic [15:0]  read_pair;
  logic [127:0] mask;
  logic         mask_nibble;
  logic         mask_final;
  logic [4:0]   ip_last_bytes;
  logic [6:0]   ah_offset;
  logic         status_valid;
  logic [3:0]   status;

  assign available_bytes = ended_q ? stream_ip_bytes_q : {block_count_q, 4'd0};

  ah_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .packet_active   (packet_active_q),
    .release_packet  (release_packet),
    .window_head     (window_q[0]),
    .read_offset     (read_offset),
    .read_pair       (read_pair),
    .available_bytes (available_bytes),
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
  // The parser and the drain share one block multiplexer, since the drain
  // starts only after the walk has finished.
  logic [2:0]   window_select;
  logic [127:0] window_block;
  logic [2:0]   next_select;
  logic [7:0]   next_lane_zero;

  assign window_select  = mask_final ? drain_q[2:0] : read_offset[6:4];
  assign window_block   = window_q[window_select];
  assign next_select    = read_offset[6:4] + 3'd1;
  assign next_lane_zero = lane_byte(window_q[next_select], 0);

  always_comb begin
    read_pair[15:8] = lane_byte(window_block, int'(read_offset[3:0]));
    if (read_offset[3:0] == 4'd15) begin
      read_pair[7:0] = next_lane_zero;
    end else begin
      read_pair[7:0] = lane_byte(window_block, int'(read_offset[3:0]) + 1);
    end
  end

  // DRAIN
  logic         copy_valid_q;
  logic [127:0] copy_data_q;
  logic         copy_first_q;
  logic         copy_free;
  logic         drain_take;
  logic         drain_low;
  logic         drain_last;
  logic [15:0]  drain_mask;
  logic [15:0]  tail_keep;
  logic [127:0] drain_data;
  logic [8:0]   base_q;
  logic         live_q;

  assign copy_free  = ~copy_valid_q | copy_wr_ready;
  assign drain_take = mask_final & (drain_q < block_count_q) & (drain_q < ip_blocks) & copy_free;
  assign drain_low  = (drain_q < 7'd8);
  assign drain_last = (drain_q == ip_blocks - 7'd1);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      drain_mask[lane] = drain_low & mask[16*int'(drain_q[2:0]) + lane];
      tail_keep[lane]  = ~drain_last | (5'(lane) < ip_last_bytes);
    end
  end

  // Mask, IPv6 version nibble and tail
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (drain_mask[lane] || !tail_keep[lane]) begin
        drain_data[127 - 8*lane -: 8] = 8'd0;
      end else begin
        drain_data[127 - 8*lane -: 8] = lane_byte(window_block, lane);
      end
    end
    if (drain_q == 7'd0 && mask_nibble) begin
      drain_data[123:120] = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
      drain_q      <= 7'd0;
      live_q       <= 1'b0;
    end else begin
      if (drain_take) begin
        copy_valid_q <= 1'b1;
      end else if (copy_wr_ready) begin
        copy_valid_q <= 1'b0;
      end
      if (release_packet) begin
        drain_q <= 7'd0;
        live_q  <= 1'b0;
      end else if (drain_take) begin
        drain_q <= drain_q + 7'd1;
        live_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      copy_data_q  <= drain_data;
      copy_first_q <= (drain_q == 7'd0);
    end
  end

  // The copy buffer moves its write pointer only for this unit's writes and
  // rewinds, so the pointer seen at block 0's drain is the packet's base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= 9'd0;
    end else if (drain_take && drain_q == 7'd0) begin
      base_q <= copy_wr_ptr;
    end
  end

  assign copy_wr_valid = copy_valid_q;
  assign copy_wr_data  = copy_data_q;

  // ICV CAPTURE
  // The AH header starts on a 4-byte boundary, so each ICV word is one word
  // of a block and is taken as that block drains, before masking.
  logic [31:0] icv_q [3];
  logic [4:0]  icv_word_index [3];

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      icv_word_index[word] = 5'(ah_offset[6:2]) + 5'd3 + 5'(word);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (drain_take && drain_low && icv_word_index[word][4:2] == drain_q[2:0]) begin
        icv_q[word] <= window_block[127 - 32*int'(icv_word_index[word][1:0]) -: 32];
      end
    end
  end

  // COMPLETION
  logic drain_finished;
  logic packet_done;
  logic desc_free;
  logic packet_mac;

  assign drain_finished = (drain_q == ip_blocks) | (ended_q & (drain_q == block_count_q));
  assign packet_done    = status_valid & (~mask_final | (drain_finished & copy_free));
  assign desc_free      = ~desc_valid | desc_ready;
  assign release_packet = packet_done & desc_free;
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
  logic        rewind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      desc_mac_q   <= 1'b0;
      rewind_q     <= 1'b0;
    end else begin
      if (release_packet) begin
        desc_valid_q <= 1'b1;
        desc_mac_q   <= packet_mac;
      end else if (desc_ready) begin
        desc_valid_q <= 1'b0;
      end
      rewind_q <= release_packet & ~packet_mac & live_q;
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

  // COPY HOLD AND REWIND
  assign copy_live       = live_q | (desc_valid_q & desc_mac_q);
  assign copy_ptr        = (desc_valid_q & desc_mac_q) ? desc_copy_base_q : base_q;
  assign copy_rewind     = rewind_q;
  assign copy_rewind_ptr = base_q;

  // MASK TO COPY LATENCY
  // The mask is final from the first cycle of mask_final. Every cycle from
  // then until the cycle that writes the first masked block counts, except
  // those in which the copy buffer holds that write off. At most 5 may pass.
  logic       first_written_q;
  logic       mask_waiting;
  logic [2:0] mask_wait_q;

  assign mask_waiting = mask_final & ~first_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_written_q <= 1'b0;
      mask_wait_q     <= 3'd0;
    end else if (release_packet) begin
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
