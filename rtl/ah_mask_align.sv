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

  localparam logic [3:0] STATUS_MAC    = 4'd0;
  localparam logic [3:0] STATUS_LENGTH = 4'd5;

  logic       handoff;                   // the walked packet moves to the back context
  logic       handoff_mac;               // and it writes a copy
  logic       release_packet;            // the descriptor is taken in this cycle
  logic [7:0] write_slot_q;              // one-hot window slot of the next block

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

  // BEAT INTAKE
  // The stream always belongs to the newest packet. That is the walked packet
  // while there is one, and otherwise the back context's, whose stream ends
  // before the next packet can start. ended_q is also set between packets.
  // ip_beat_q is the index of the next beat counted from the beat that holds
  // IP byte 0, so the end-of-stream sums need no subtraction of the offset.
  logic [6:0]  beat_index_q;
  logic [7:0]  ip_beat_q;
  logic        ip_beat_zero_q;           // ip_beat_q is 0
  logic        ip_started_q;             // cleared at the end of the stream
  logic        flush_pending_q;
  logic        ended_q;
  logic [6:0]  block_count_q;
  logic [10:0] stream_ip_bytes_q;
  logic [6:0]  stream_beats_q;
  logic [3:0]  stream_last_bytes_q;
  logic        stream_open;
  logic        packet_start;
  logic        beat_kept;
  logic [6:0]  beat_position;
  logic [7:0]  ip_beat;
  logic        beat_at_ip_start;
  logic        beat_loads_carry;
  logic        eop_needs_flush;
  logic [7:0]  eop_ip_beats;
  logic [7:0]  ip_beat_before;
  logic [7:0]  ip_beat_after;

  assign stream_open  = ~ended_q;
  assign packet_start = head_take & head.sop & ~stream_open;
  assign beat_kept    = head_take & (stream_open | head.sop);

  assign beat_position    = stream_open ? beat_index_q : 7'd0;
  assign ip_beat          = stream_open ? ip_beat_q : -{6'd0, head.l3_offset[5:4]};
  assign beat_at_ip_start = stream_open ? ip_beat_zero_q : head.first_block;
  assign beat_loads_carry = ip_started_q | beat_at_ip_start;

  // The IP bytes up to the end of the last beat are 16 ip_beat + eop_excess,
  // where eop_excess lies between -15 and 16, so the beat count moves by at
  // most one and its three values are formed in parallel.
  assign ip_beat_before  = stream_open ? ip_beat_q - 8'd1 : -{6'd0, head.l3_offset[5:4]} - 8'd1;
  assign ip_beat_after   = stream_open ? ip_beat_q + 8'd1 : 8'd1 - {6'd0, head.l3_offset[5:4]};
  assign eop_needs_flush = beat_loads_carry & head.eop_spills;

  always_comb begin
    case (head.eop_excess[5:4])
      2'b11:   eop_ip_beats = ip_beat_before;
      2'b01:   eop_ip_beats = ip_beat_after;
      default: eop_ip_beats = ip_beat;
    endcase
  end

  // FRONT CONTEXT
  // The packet whose headers are walked, from its first beat to the hand-off.
  logic        front_active_q;
  logic        front_clear_q;            // the walk's state clears in this cycle
  logic [6:0]  tag_q;
  logic [7:0]  sa_index_q;
  logic        egress_q;
  logic [5:0]  l3_offset_q;
  logic [15:1] carry_lanes_q;            // lanes of a block taken from the previous beat

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_active_q <= 1'b0;
    end else if (packet_start) begin
      front_active_q <= 1'b1;
    end else if (handoff) begin
      front_active_q <= 1'b0;
    end
  end

  // The walk's clear reaches most of the parser, so it comes from one flop,
  // set in reset and in the cycle after the hand-off. The next packet's first
  // beat may be taken in that cycle, since its block 0 enters a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_clear_q <= 1'b1;
    end else begin
      front_clear_q <= handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      tag_q         <= head.tag;
      sa_index_q    <= head.sa_index;
      egress_q      <= head.egress;
      l3_offset_q   <= head.l3_offset;
      for (int lane = 1; lane < 16; lane++) begin
        carry_lanes_q[lane] <= (5'(lane) + {1'b0, head.l3_offset[3:0]}) < 5'd16;
      end
    end
  end

  // WINDOW SLOTS
  // Block k of every packet sits in slot k mod 8, as in a window of its own,
  // but the slots are shared with the back context: a block waits until the
  // back context no longer holds its slot. That context drains its blocks in
  // slot order from slot 0 as the next packet fills them from slot 0, so the
  // next packet trails the drain and seldom waits. A slot is free once its
  // block has drained, or once its packet writes no copy or its descriptor is
  // taken.
  logic [127:0] window_q [8];
  logic [127:0] carry_q;
  logic [127:0] merged;
  logic [7:0]   front_hold_q;            // slots that hold blocks of the walked packet
  logic [7:0]   back_hold_q;             // slots that hold blocks of the back context
  logic [7:0]   front_hold_next;
  logic [7:0]   back_hold_next;
  logic [7:0]   write_slot_next;
  logic [7:0]   drain_slot_next;
  logic [7:0]   drain_slot_q;            // one-hot slot of the next block to drain
  logic         slot_free_q;             // the next block's slot is free
  logic         drain_ready_q;           // the next block to drain is in its slot
  logic         block_low_q;             // block_count_q is below 8
  logic         past_length_q;           // block_count_q has reached ip_blocks
  logic         walk_discard;
  logic         length_valid;
  logic [6:0]   ip_blocks;
  logic         back_mac_q;
  logic         back_length_valid_q;
  logic [6:0]   back_ip_blocks_q;
  logic         back_clear_q;            // the back context gives up its slots
  logic         stream_length_valid;
  logic [6:0]   stream_ip_blocks;
  logic         block_drop;
  logic         block_ok;
  logic         flush_take;
  logic         block_enter;
  logic         block_write;
  logic         drain_take;

  // The walk needs the first eight blocks whatever it finds. Past them, and
  // for the rest of a long packet after the hand-off, a block is dropped when
  // the packet writes no copy or the block lies past the IP length.
  always_comb begin
    if (front_active_q) begin
      block_drop = ~block_low_q & (walk_discard | past_length_q);
    end else begin
      block_drop = ~back_mac_q | past_length_q;
    end
  end

  assign stream_length_valid = front_active_q ? length_valid : back_length_valid_q;
  assign stream_ip_blocks    = front_active_q ? ip_blocks : back_ip_blocks_q;
  assign block_ok            = slot_free_q | block_drop;
  assign flush_take          = flush_pending_q & block_ok;
  assign block_enter         = (head_take & ip_started_q) | flush_take;
  assign block_write         = block_enter & ~block_drop;

  always_comb begin
    if (stream_open) begin
      head_accept = ~head.sop & ~flush_pending_q & (~ip_started_q | block_ok);
    end else begin
      head_accept = ~head.sop | ~front_active_q;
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
    // The next slot is written in every cycle in which it is free, whether
    // or not a block enters. That keeps the entry handshake off the enables
    // of the window flops, and the slot only counts once it enters.
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_free_q && !block_drop && write_slot_q[slot]) begin
        window_q[slot] <= merged;
      end
    end
  end

  // Slot holds
  logic [7:0] written;
  logic [7:0] drained;

  assign written = block_write ? write_slot_q : 8'd0;
  assign drained = drain_take ? drain_slot_q : 8'd0;

  always_comb begin
    if (packet_start || handoff) begin
      front_hold_next = 8'd0;
    end else if (front_active_q) begin
      front_hold_next = front_hold_q | written;
    end else begin
      front_hold_next = front_hold_q;
    end
    if (handoff) begin
      back_hold_next = handoff_mac ? (front_hold_q | written) : 8'd0;
    end else if (back_clear_q) begin
      back_hold_next = 8'd0;
    end else if (front_active_q) begin
      back_hold_next = back_hold_q & ~drained;
    end else begin
      back_hold_next = (back_hold_q | written) & ~drained;
    end
  end

  always_comb begin
    if (packet_start) begin
      write_slot_next = 8'd1;
    end else if (block_write) begin
      write_slot_next = {write_slot_q[6:0], write_slot_q[7]};
    end else begin
      write_slot_next = write_slot_q;
    end
    if (handoff) begin
      drain_slot_next = 8'd1;
    end else if (drain_take) begin
      drain_slot_next = {drain_slot_q[6:0], drain_slot_q[7]};
    end else begin
      drain_slot_next = drain_slot_q;
    end
  end

  // The two flags are worked out for both next slots from the registers,
  // and the entry and the drain only pick one.
  logic [7:0] write_turn;
  logic [7:0] drain_turn;
  logic [7:0] back_left;
  logic       free_stay;
  logic       free_move;
  logic       back_write;
  logic       ready_stay;
  logic       ready_move;
  logic       slot_free_next;
  logic       drain_ready_next;

  assign write_turn = {write_slot_q[6:0], write_slot_q[7]};
  assign drain_turn = {drain_slot_q[6:0], drain_slot_q[7]};
  assign back_left  = back_clear_q ? 8'd0 : (back_hold_q & ~drained);
  assign free_stay  = ((front_hold_q | back_left) & write_slot_q) == 8'd0;
  assign free_move  = ((front_hold_q | back_left) & write_turn) == 8'd0;
  assign back_write = block_write & ~front_active_q;
  assign ready_stay = ((back_hold_q & drain_slot_q) != 8'd0) | (back_write & ((write_slot_q & drain_slot_q) != 8'd0));
  assign ready_move = ((back_hold_q & drain_turn) != 8'd0) | (back_write & ((write_slot_q & drain_turn) != 8'd0));

  always_comb begin
    if (packet_start) begin
      slot_free_next = ~back_left[0];
    end else if (handoff && !handoff_mac) begin
      slot_free_next = 1'b1;
    end else begin
      slot_free_next = block_write ? free_move : free_stay;
    end
    if (handoff) begin
      drain_ready_next = handoff_mac & (front_hold_q[0] | (block_write & write_slot_q[0]));
    end else if (back_clear_q) begin
      drain_ready_next = 1'b0;
    end else begin
      drain_ready_next = drain_take ? ready_move : ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q  <= 8'd1;
      drain_slot_q  <= 8'd1;
      front_hold_q  <= 8'd0;
      back_hold_q   <= 8'd0;
      slot_free_q   <= 1'b1;
      drain_ready_q <= 1'b0;
    end else begin
      write_slot_q  <= write_slot_next;
      drain_slot_q  <= drain_slot_next;
      front_hold_q  <= front_hold_next;
      back_hold_q   <= back_hold_next;
      slot_free_q   <= slot_free_next;
      drain_ready_q <= drain_ready_next;
    end
  end

`ifndef SYNTHESIS
  // Shortcuts against the slot holds
  assert property (@(posedge clk) disable iff (!rst_n) slot_free_next == (((front_hold_next | back_hold_next) & write_slot_next) == 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n) drain_ready_next == ((back_hold_next & drain_slot_next) != 8'd0));
`endif

  // Block 0 enters
  logic       head_enter;
  logic       head_pending_q;           // block 0 of the walked packet has not entered

  assign head_enter = block_enter & head_pending_q & front_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pending_q <= 1'b1;
    end else if (packet_start) begin
      head_pending_q <= 1'b1;
    end else if (block_enter) begin
      head_pending_q <= 1'b0;
    end
  end

  // Stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ip_started_q    <= 1'b0;
      flush_pending_q <= 1'b0;
      ended_q         <= 1'b1;
    end else begin
      if (beat_kept && head.eop) begin
        ip_started_q    <= 1'b0;
        flush_pending_q <= eop_needs_flush;
        ended_q         <= ~eop_needs_flush;
      end else begin
        if (beat_kept && beat_loads_carry) begin
          ip_started_q <= 1'b1;
        end
        if (flush_take) begin
          flush_pending_q <= 1'b0;
          ended_q         <= 1'b1;
        end else if (packet_start) begin
          ended_q <= 1'b0;
        end
      end
    end
  end

  // The counters move by one at most, so each flag is chosen from tests
  // made on the registers, and the entry only picks one.
  always_ff @(posedge clk) begin
    if (head_take) begin
      beat_index_q   <= beat_position + 7'd1;
      ip_beat_q      <= ip_beat + 8'd1;
      ip_beat_zero_q <= (ip_beat == 8'hff);
    end
    if (packet_start) begin
      block_count_q <= 7'd0;
      block_low_q   <= 1'b1;
      past_length_q <= 1'b0;
    end else begin
      if (block_enter) begin
        block_count_q <= block_count_q + 7'd1;
        block_low_q   <= (block_count_q < 7'd7);
        past_length_q <= stream_length_valid & ({1'b0, block_count_q} + 8'd1 >= {1'b0, stream_ip_blocks});
      end else begin
        past_length_q <= stream_length_valid & (block_count_q >= stream_ip_blocks);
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
  logic [7:0]   read_slot;
  logic [3:0]   read_word;
  logic [103:0] read_words;
  logic [127:0] mask;
  logic         mask_nibble;
  logic         mask_final;
  logic         walk_done;
  logic [3:0]   outcome;
  logic [10:0]  ip_length;
  logic [4:0]   ip_last_bytes;
  logic [6:0]   ah_offset;

  ah_parser u_parser (
    .clk             (clk),
    .packet_active   (front_active_q),
    .clear           (front_clear_q),
    .head_block      (merged),
    .head_enter      (head_enter),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_words      (read_words),
    .received_blocks (block_count_q),
    .stream_bytes    (stream_ip_bytes_q),
    .stream_ended    (ended_q),
    .mask            (mask),
    .mask_nibble     (mask_nibble),
    .mask_final      (mask_final),
    .walk_discard    (walk_discard),
    .walk_done       (walk_done),
    .outcome         (outcome),
    .length_valid    (length_valid),
    .ip_length       (ip_length),
    .ip_blocks       (ip_blocks),
    .ip_last_bytes   (ip_last_bytes),
    .ah_offset       (ah_offset)
  );

  // WINDOW READ
  // Thirteen bytes from any word of the window: the block that holds the first
  // and the one after it are selected, then the words within the pair, each
  // by the parser's one-hot selects. Bytes past the window are never used,
  // so the pair of slot 7 wraps to slot 0.
  logic [255:0] read_pair;

  always_comb begin
    read_pair = '0;
    for (int slot = 0; slot < 8; slot++) begin
      read_pair = read_pair | ({256{read_slot[slot]}} & {window_q[slot], window_q[(slot + 1) % 8]});
    end
    read_words = '0;
    for (int word = 0; word < 4; word++) begin
      read_words = read_words | ({104{read_word[word]}} & read_pair[255 - 32*word -: 104]);
    end
  end

  // BACK CONTEXT
  // A walked packet moves here once its walk is done and the context is
  // free: the mask, the lengths and the outcome, and the stream's end as it
  // comes. The drain, the ICV capture and the descriptor work from here
  // while the next packet is taken and walked.
  logic         back_active_q;
  logic         back_ended_q;
  logic [3:0]   back_outcome_q;
  logic [10:0]  back_ip_length_q;
  logic [4:0]   back_ip_last_bytes_q;
  logic [127:0] back_mask_q;
  logic         back_nibble_q;
  logic [6:0]   back_tag_q;
  logic [7:0]   back_sa_index_q;
  logic         back_egress_q;
  logic [10:0]  back_icv_offset_q;
  logic [10:0]  back_stream_bytes_q;
  logic [6:0]   back_stream_beats_q;
  logic [3:0]   back_stream_last_q;
  logic [3:0]   back_status;

  assign handoff     = front_active_q & walk_done & ~back_active_q;
  assign handoff_mac = (outcome == STATUS_MAC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_active_q <= 1'b0;
      back_clear_q  <= 1'b1;
    end else begin
      if (handoff) begin
        back_active_q <= 1'b1;
      end else if (release_packet) begin
        back_active_q <= 1'b0;
      end
      back_clear_q <= release_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      back_mac_q           <= handoff_mac;
      back_outcome_q       <= outcome;
      back_length_valid_q  <= length_valid;
      back_ip_length_q     <= ip_length;
      back_ip_blocks_q     <= ip_blocks;
      back_ip_last_bytes_q <= ip_last_bytes;
      back_mask_q          <= mask;
      back_nibble_q        <= mask_nibble;
      back_tag_q           <= tag_q;
      back_sa_index_q      <= sa_index_q;
      back_egress_q        <= egress_q;
      back_icv_offset_q    <= {5'd0, l3_offset_q} + {4'd0, ah_offset} + 11'd12;
    end
  end

  // The stream's end reaches the back context in the cycle after it is
  // registered, and the next packet cannot start before that cycle.
  always_ff @(posedge clk) begin
    if (handoff || (back_active_q && !back_ended_q)) begin
      back_ended_q        <= ended_q;
      back_stream_bytes_q <= stream_ip_bytes_q;
      back_stream_beats_q <= stream_beats_q;
      back_stream_last_q  <= stream_last_bytes_q;
    end
  end

  // The stream length is exact once it has ended, so a short stream
  // overrides whatever the walk found. The status is read only then.
  always_comb begin
    if (back_length_valid_q && back_ip_length_q > back_stream_bytes_q) begin
      back_status = STATUS_LENGTH;
    end else begin
      back_status = back_outcome_q;
    end
  end

  // DRAIN
  // drain_q counts drained blocks. The slot, the tests against the block count
  // and the IP length, and the first, low and last flags are kept in
  // registers of their own, so that the drain step starts from flops.
  logic [6:0]   drain_q;
  logic         drain_live_q;            // the back context drains a MAC packet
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
  assign drain_take = drain_live_q & drain_ready_q & drain_more_q & copy_free;

  always_comb begin
    drain_block = '0;
    drain_mask  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (drain_slot_q[slot]) begin
        drain_block = drain_block | window_q[slot];
      end
      if (drain_slot_q[slot]) begin
        drain_mask = drain_mask | back_mask_q[16*slot +: 16];
      end
    end
  end

  // Mask, IPv6 version nibble and tail
  // The block is registered as read, with its lane mask beside it, and the
  // mask is applied on the way to the copy buffer. The received ICV is then
  // taken from the register rather than from the window select.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      drain_zero[lane] = (drain_low_q & drain_mask[lane]) | (drain_last_q & (5'(lane) >= back_ip_last_bytes_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
      drain_live_q <= 1'b0;
    end else begin
      if (drain_take) begin
        copy_valid_q <= 1'b1;
      end else if (copy_wr_ready) begin
        copy_valid_q <= 1'b0;
      end
      if (handoff) begin
        drain_live_q <= handoff_mac;
      end else if (release_packet) begin
        drain_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      drain_q       <= 7'd0;
      drain_first_q <= 1'b1;
      drain_low_q   <= 1'b1;
    end else if (drain_take) begin
      drain_q       <= drain_q + 7'd1;
      drain_first_q <= 1'b0;
      drain_low_q   <= drain_low_q & ~drain_slot_q[7];
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      drain_more_q <= (ip_blocks != 7'd0);
      drain_last_q <= (ip_blocks == 7'd1);
    end else if (drain_take) begin
      drain_more_q <= ({1'b0, drain_q} + 8'd1 < {1'b0, back_ip_blocks_q});
      drain_last_q <= ({1'b0, drain_q} + 8'd2 == {1'b0, back_ip_blocks_q});
    end else begin
      drain_more_q <= (drain_q < back_ip_blocks_q);
      drain_last_q <= ({1'b0, drain_q} + 8'd1 == {1'b0, back_ip_blocks_q});
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      copy_raw_q    <= drain_block;
      copy_zero_q   <= drain_zero;
      copy_nibble_q <= drain_first_q & back_nibble_q;
      copy_first_q  <= drain_first_q;
    end
  end

  // The copy buffer moves its write pointer only for this unit's writes, so
  // the pointer seen at block 0's drain is the packet's base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= 9'd0;
      live_q <= 1'b0;
    end else begin
      if (drain_take && drain_first_q) begin
        base_q <= copy_wr_ptr;
      end
      if (drain_take) begin
        live_q <= 1'b1;
      end else if (back_clear_q) begin
        live_q <= 1'b0;
      end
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
  // drains. The word's block and position are registered at the hand-off.
  logic [31:0] icv_q [3];
  logic [4:0]  icv_word_index [3];
  logic [7:0]  icv_block_q [3];
  logic [1:0]  icv_word_q [3];
  logic [2:0]  icv_hit_q;                // the word is in copy_raw_q

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      icv_word_index[word] = 5'(ah_offset[6:2]) + 5'd3 + 5'(word);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (handoff) begin
        icv_block_q[word] <= 8'd1 << icv_word_index[word][4:2];
        icv_word_q[word]  <= icv_word_index[word][1:0];
      end
      icv_hit_q[word] <= drain_take & drain_low_q & ((drain_slot_q & icv_block_q[word]) != 8'd0);
      if (icv_hit_q[word]) begin
        icv_q[word] <= copy_raw_q[127 - 32*int'(icv_word_q[word]) -: 32];
      end
    end
  end

  // COMPLETION
  logic drain_finished;
  logic packet_done;
  logic desc_free;

  assign drain_finished = ~drain_more_q | (back_ended_q & ~drain_ready_q);
  // A packet waits one cycle when its last drained block still has an ICV word
  // to give up.
  assign packet_done    = back_active_q & back_ended_q & (icv_hit_q == 3'd0) &
                          (~drain_live_q | (drain_finished & copy_free));
  assign desc_free      = ~desc_valid | desc_ready;
  assign release_packet = packet_done & desc_free;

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
        desc_mac_q   <= (back_status == STATUS_MAC);
      end else if (desc_ready) begin
        desc_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_packet) begin
      desc_status_q       <= back_status;
      desc_tag_q          <= back_tag_q;
      desc_sa_index_q     <= back_sa_index_q;
      desc_egress_q       <= back_egress_q;
      desc_copy_base_q    <= base_q;
      desc_blocks_q       <= back_ip_blocks_q;
      desc_last_bytes_q   <= back_ip_last_bytes_q;
      desc_icv_rx_q       <= {icv_q[0], icv_q[1], icv_q[2]};
      desc_icv_offset_q   <= back_icv_offset_q;
      desc_stream_beats_q <= back_stream_beats_q;
      desc_stream_last_q  <= back_stream_last_q;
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
  // The walk's mask is final from the first cycle of mask_final, and the
  // hand-off takes it into the back context's mask register in the first
  // such cycle in which that context is free. Every cycle from there until
  // the cycle that writes the first masked block counts, except those in
  // which the copy buffer holds that write off. At most 5 may pass.
  logic       first_written_q;
  logic       mask_waiting;
  logic [2:0] mask_wait_q;

  assign mask_waiting = drain_live_q & ~first_written_q;

  always_ff @(posedge clk) begin
    if (handoff) begin
      first_written_q <= 1'b0;
      mask_wait_q     <= 3'd1;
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !handoff || mask_final == handoff_mac);
`endif

endmodule
