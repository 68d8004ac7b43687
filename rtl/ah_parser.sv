// Header walk over the parse window that builds the byte mask and the packet status.
module ah_parser (
  input  logic         clk,

  input  logic         packet_active,
  input  logic         clear,             // reset, or the packet has been released
  input  logic [127:0] window_head,       // block 0 of the window
  input  logic         head_written,      // block 0 is in the window
  output logic [6:0]   read_offset,
  input  logic [15:0]  read_pair,         // window bytes read_offset and read_offset + 1
  input  logic [6:0]   received_blocks,   // IP blocks in the window so far
  input  logic [10:0]  stream_bytes,      // IP bytes of the stream, valid once it has ended
  input  logic         stream_ended,

  output logic [127:0] mask,              // bit i zeroes window byte i
  output logic         mask_nibble,       // zero the low nibble of byte 0
  output logic         mask_final,
  output logic         walk_discard,
  output logic         length_valid,
  output logic [6:0]   ip_blocks,
  output logic [4:0]   ip_last_bytes,
  output logic [6:0]   ah_offset,
  output logic         status_valid,
  output logic [3:0]   status
);

  localparam logic [3:0] STATUS_MAC    = 4'd0;
  localparam logic [3:0] STATUS_SOURCE = 4'd3;
  localparam logic [3:0] STATUS_CPU    = 4'd4;
  localparam logic [3:0] STATUS_LENGTH = 4'd5;

  localparam logic [7:0] HEADER_HOP_BY_HOP  = 8'd0;
  localparam logic [7:0] HEADER_ROUTING     = 8'd43;
  localparam logic [7:0] HEADER_AH          = 8'd51;
  localparam logic [7:0] HEADER_DESTINATION = 8'd60;

  typedef enum logic [3:0] {
    BASE,
    V4_OPTION_READ,
    V4_OPTION_CHECK,
    EXT_READ,
    EXT_CHECK,
    V6_OPTION_READ,
    V6_OPTION_CHECK,
    AH_READ,
    AH_CHECK,
    FINISH,
    DONE
  } state_t;

  function automatic logic [7:0] head_byte(input logic [127:0] block, input int index);
    return block[127 - 8*index -: 8];
  endfunction

  // Bit i is set for every window byte i below the limit (0 to 128).
  function automatic logic [127:0] bytes_below(input logic [7:0] limit);
    logic [7:0]   block_below;
    logic [7:0]   block_at;
    logic [15:0]  lane_below;
    logic [127:0] result;
    for (int block = 0; block < 8; block++) begin
      block_below[block] = limit[7] | (limit[6:4] > 3'(block));
      block_at[block]    = ~limit[7] & (limit[6:4] == 3'(block));
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_below[lane] = limit[3:0] > 4'(lane);
    end
    for (int index = 0; index < 128; index++) begin
      result[index] = block_below[index / 16] | (block_at[index / 16] & lane_below[index % 16]);
    end
    return result;
  endfunction

  function automatic logic header_is_ah(input logic [7:0] header);
    return header == HEADER_AH;
  endfunction

  function automatic logic header_is_options(input logic [7:0] header);
    return (header == HEADER_HOP_BY_HOP) || (header == HEADER_DESTINATION);
  endfunction

  function automatic logic header_is_routing(input logic [7:0] header);
    return header == HEADER_ROUTING;
  endfunction

  // REGISTERS
  state_t       state_q;
  state_t       state_next;
  logic [6:0]   offset_q;                // option or header being read
  logic [6:0]   offset_next;
  logic [6:0]   read_offset_q;           // copy of offset_q for the window read
  logic [11:0]  need_q;                  // bytes the current header must have
  logic [11:0]  need_next;
  logic [15:0]  read_q;
  logic [7:0]   header_end_q;
  logic [7:0]   header_end_next;
  logic [7:0]   next_header_q;
  logic [7:0]   next_header_next;
  logic [3:0]   outcome_q;
  logic [3:0]   outcome_next;
  logic         range_valid_q;
  logic         range_valid_next;
  logic [7:0]   range_start_q;
  logic [7:0]   range_start_next;
  logic [7:0]   range_end_q;
  logic [7:0]   range_end_next;
  logic [127:0] mask_q;
  logic         nibble_q;
  logic         length_valid_q;
  logic [10:0]  ip_length_q;
  logic [6:0]   ip_blocks_q;
  logic [4:0]   ip_last_bytes_q;
  logic         mask_final_q;
  logic         discard_q;

  // BASE HEADER FIELDS
  // Block 0 stays in place for the whole walk, so its fields and the tests on
  // them are registered and used one cycle after the block arrives.
  logic [3:0]  version;
  logic [3:0]  header_words;
  logic [15:0] v4_total_length;
  logic [15:0] v6_payload_length;
  logic [7:0]  first_header;
  logic        head_valid_q;
  logic        version4_q;
  logic        version6_q;
  logic        words_short_q;
  logic        has_options_q;
  logic        fragment_q;
  logic [7:0]  v4_header_end_q;
  logic        length_error_q;
  logic        short_for_ah_q;
  logic [10:0] base_length_q;
  logic        first_ah_q;
  logic        first_options_q;
  logic        first_routing_q;

  assign version           = window_head[127:124];
  assign header_words      = window_head[123:120];
  assign v4_total_length   = window_head[111:96];
  assign v6_payload_length = window_head[95:80];
  assign first_header      = (version == 4'd6) ? head_byte(window_head, 6) : head_byte(window_head, 9);

  always_ff @(posedge clk) begin
    head_valid_q    <= head_written & ~clear;
    version4_q      <= (version == 4'd4);
    version6_q      <= (version == 4'd6);
    words_short_q   <= (header_words < 4'd5);
    has_options_q   <= (header_words != 4'd5);
    fragment_q      <= |window_head[77:64];
    v4_header_end_q <= {2'b00, header_words, 2'b00};
    first_ah_q      <= header_is_ah(first_header);
    first_options_q <= header_is_options(first_header);
    first_routing_q <= header_is_routing(first_header);
    // An AH header right after the base header ends at byte 44 or 64.
    if (version == 4'd6) begin
      length_error_q <= (v6_payload_length > 16'd1460);
      short_for_ah_q <= (v6_payload_length < 16'd24);
      base_length_q  <= v6_payload_length[10:0] + 11'd40;
    end else begin
      length_error_q <= (v4_total_length > 16'd1500);
      short_for_ah_q <= (v4_total_length < 16'd44);
      base_length_q  <= v4_total_length[10:0];
    end
  end

  // The fields sit in the first 12 bytes (IPv4) or 8 bytes (IPv6). The rest
  // of the base header is required only when the walk ends in status 3 or 4.
  // Until the stream ends, head_valid_q means at least one whole block.
  logic base_ready;
  logic stream_empty;

  assign stream_empty = (stream_bytes == 11'd0);

  always_comb begin
    if (!stream_ended) begin
      base_ready = 1'b1;
    end else if (version4_q) begin
      base_ready = (stream_bytes >= 11'd12);
    end else if (version6_q) begin
      base_ready = (stream_bytes >= 11'd8);
    end else begin
      base_ready = 1'b1;
    end
  end

  // HEADER CHAIN
  // The tests on the next header are registered from next_header_q,
  // header_end_q and ip_length_q, which are set at least two cycles before a
  // check state can follow the chain.
  logic        chain_ah_q;
  logic        chain_options_q;
  logic        chain_routing_q;
  logic        chain_short_q;
  logic        chain_far_q;
  logic [11:0] chain_need_q;

  always_ff @(posedge clk) begin
    chain_ah_q      <= header_is_ah(next_header_q);
    chain_options_q <= header_is_options(next_header_q);
    chain_routing_q <= header_is_routing(next_header_q);
    chain_short_q   <= (ip_length_q < ({3'd0, header_end_q} + 11'd24));
    chain_far_q     <= (header_end_q > 8'd104);
    chain_need_q    <= {4'd0, header_end_q} + 12'd2;
  end

  logic       chain_ah;
  logic       chain_options;
  logic       chain_routing;
  logic       chain_short;
  logic       chain_far;
  logic       chain_high;
  logic [6:0] chain_offset;
  logic [11:0] chain_need;

  always_comb begin
    if (state_q == BASE) begin
      chain_ah      = first_ah_q;
      chain_options = first_options_q;
      chain_routing = first_routing_q;
      chain_short   = short_for_ah_q;
      chain_far     = 1'b0;
      chain_high    = 1'b0;
      chain_offset  = version6_q ? 7'd40 : 7'd20;
      chain_need    = version6_q ? 12'd42 : 12'd22;
    end else begin
      chain_ah      = chain_ah_q;
      chain_options = chain_options_q;
      chain_routing = chain_routing_q;
      chain_short   = chain_short_q;
      chain_far     = chain_far_q;
      chain_high    = header_end_q[7];
      chain_offset  = header_end_q[6:0];
      chain_need    = chain_need_q;
    end
  end

  // STEP PRECOMPUTE
  // Registered while a header or option is read, from offset_q and
  // header_end_q, which hold still until its check.
  logic [8:0] remaining;
  logic [8:0] remaining_v4_q;
  logic [8:0] remaining_v6_q;
  logic       past_end_q;                // no room for a length byte
  logic       last_byte_q;               // the option is the header's last byte
  logic [6:0] offset_plus_one_q;
  logic [6:0] offset_plus_two_q;
  logic [7:0] option_base_q;
  logic [7:0] extension_base_q;
  logic [4:0] extension_limit_q;         // largest length that ends within 128 bytes
  logic [7:0] extension_room;

  assign remaining      = {1'b0, header_end_q} - {2'b00, offset_q};
  assign extension_room = 8'd120 - {1'b0, offset_q};

  always_ff @(posedge clk) begin
    remaining_v4_q    <= remaining;
    remaining_v6_q    <= remaining - 9'd2;
    past_end_q        <= ({1'b0, offset_q} + 8'd1 >= header_end_q);
    last_byte_q       <= ({1'b0, offset_q} + 8'd1 == header_end_q);
    offset_plus_one_q <= offset_q + 7'd1;
    offset_plus_two_q <= offset_q + 7'd2;
    option_base_q     <= {1'b0, offset_q} + ((state_q == V6_OPTION_READ) ? 8'd2 : 8'd0);
    extension_base_q  <= {1'b0, offset_q} + 8'd8;
    extension_limit_q <= extension_room[7] ? 5'h1f : {1'b0, extension_room[6:3]};
  end

  // WINDOW READ
  logic        read_ready;
  logic [7:0]  option_type;
  logic [7:0]  option_length;
  logic [7:0]  option_end;
  logic [11:0] extension_end;
  logic        extension_over;
  logic        option_kept;
  logic        source_route;

  // Both tests run from registers, and the end of the stream picks one.
  assign read_ready     = stream_ended ? (need_q <= {1'b0, stream_bytes}) : (need_q <= {1'b0, received_blocks, 4'd0});
  assign option_type    = read_q[15:8];
  assign option_length  = read_q[7:0];
  assign option_end     = option_base_q + option_length;
  assign extension_end  = {4'd0, extension_base_q} + {1'b0, option_length, 3'b000};
  assign extension_over = extension_limit_q[4] | (option_length > {4'd0, extension_limit_q[3:0]});

  // Options kept in the MAC (RFC 4302, Appendix A). End of list and
  // no operation are handled before this test.
  always_comb begin
    case (option_type)
      8'd130, 8'd133, 8'd134, 8'd148, 8'd149: option_kept = 1'b1;
      default:                                option_kept = 1'b0;
    endcase
  end

  assign source_route = (option_type == 8'd131) || (option_type == 8'd137);

  // WALK
  logic chain_now;
  logic state_reading;

  assign state_reading = (state_q == V4_OPTION_READ) || (state_q == EXT_READ) ||
                         (state_q == V6_OPTION_READ) || (state_q == AH_READ);

  always_comb begin
    state_next       = state_q;
    offset_next      = offset_q;
    need_next        = need_q;
    header_end_next  = header_end_q;
    next_header_next = next_header_q;
    outcome_next     = outcome_q;
    range_valid_next = 1'b0;
    range_start_next = range_start_q;
    range_end_next   = range_end_q;
    chain_now        = 1'b0;

    case (state_q)
      BASE: begin
        if (packet_active && stream_ended && stream_empty) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end else if (packet_active && head_valid_q && !base_ready) begin
          if (stream_ended) begin
            outcome_next = STATUS_LENGTH;
            state_next   = DONE;
          end
        end else if (packet_active && head_valid_q) begin
          if (version4_q) begin
            need_next        = 12'd20;
            header_end_next  = v4_header_end_q;
            next_header_next = head_byte(window_head, 9);
            if (length_error_q) begin
              outcome_next = STATUS_LENGTH;
              state_next   = DONE;
            end else if (words_short_q) begin
              outcome_next = STATUS_CPU;
              state_next   = FINISH;
            end else if (fragment_q) begin
              need_next    = {4'd0, v4_header_end_q};
              outcome_next = STATUS_CPU;
              state_next   = FINISH;
            end else if (has_options_q) begin
              need_next   = {4'd0, v4_header_end_q};
              offset_next = 7'd20;
              state_next  = V4_OPTION_READ;
            end else begin
              chain_now = 1'b1;
            end
          end else if (version6_q) begin
            need_next = 12'd40;
            if (length_error_q) begin
              outcome_next = STATUS_LENGTH;
              state_next   = DONE;
            end else begin
              chain_now = 1'b1;
            end
          end else begin
            outcome_next = STATUS_CPU;
            state_next   = DONE;
          end
        end
      end

      V4_OPTION_READ, EXT_READ, V6_OPTION_READ, AH_READ: begin
        if (read_ready) begin
          case (state_q)
            V4_OPTION_READ: state_next = V4_OPTION_CHECK;
            EXT_READ:       state_next = EXT_CHECK;
            V6_OPTION_READ: state_next = V6_OPTION_CHECK;
            default:        state_next = AH_CHECK;
          endcase
        end else if (stream_ended) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end
        // The ICV range goes in while the AH header is read, so the mask is
        // final at the end of the check cycle.
        if (state_q == AH_READ) begin
          range_valid_next = 1'b1;
          range_start_next = {1'b0, offset_q} + 8'd12;
          range_end_next   = {1'b0, offset_q} + 8'd24;
        end
      end

      V4_OPTION_CHECK: begin
        if (option_type == 8'd0) begin
          chain_now = 1'b1;
        end else if (option_type == 8'd1) begin
          offset_next = offset_plus_one_q;
          if (last_byte_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V4_OPTION_READ;
          end
        end else if (source_route) begin
          outcome_next = STATUS_SOURCE;
          state_next   = FINISH;
        end else if (past_end_q || option_length < 8'd2 || {1'b0, option_length} > remaining_v4_q) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          range_valid_next = ~option_kept;
          range_start_next = {1'b0, offset_q};
          range_end_next   = option_end;
          offset_next      = option_end[6:0];
          if ({1'b0, option_length} == remaining_v4_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V4_OPTION_READ;
          end
        end
      end

      EXT_CHECK: begin
        next_header_next = option_type;
        header_end_next  = extension_end[7:0];
        need_next        = extension_end;
        if (extension_over) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          offset_next = offset_plus_two_q;
          state_next  = V6_OPTION_READ;
        end
      end

      V6_OPTION_CHECK: begin
        if (option_type == 8'd0) begin
          offset_next = offset_plus_one_q;
          if (last_byte_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V6_OPTION_READ;
          end
        end else if (past_end_q || {1'b0, option_length} > remaining_v6_q) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          range_valid_next = option_type[5];
          range_start_next = {1'b0, offset_plus_two_q};
          range_end_next   = option_end;
          offset_next      = option_end[6:0];
          if ({1'b0, option_length} == remaining_v6_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V6_OPTION_READ;
          end
        end
      end

      AH_CHECK: begin
        if (option_length != 8'd4) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          outcome_next = STATUS_MAC;
          state_next   = DONE;
        end
      end

      FINISH: begin
        if (read_ready) begin
          state_next = DONE;
        end else if (stream_ended) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end
      end

      default: begin
      end
    endcase

    // Chain step
    if (chain_now) begin
      if (chain_ah) begin
        if (chain_short) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end else if (chain_far) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          offset_next = chain_offset;
          need_next   = chain_need;
          state_next  = AH_READ;
        end
      end else if (chain_options) begin
        if (chain_high) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          offset_next = chain_offset;
          need_next   = chain_need;
          state_next  = EXT_READ;
        end
      end else if (chain_routing) begin
        outcome_next = STATUS_SOURCE;
        state_next   = FINISH;
      end else begin
        outcome_next = STATUS_CPU;
        state_next   = FINISH;
      end
    end

    if (clear) begin
      state_next = BASE;
    end
  end

  // The window read has an address register of its own, so that its select
  // tree does not load the step arithmetic. The clear keeps synthesis from
  // merging it with offset_q.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_offset_q <= 7'd0;
    end else begin
      read_offset_q <= offset_next;
    end
  end

  // The clear holds the walk in BASE, so these need no reset of their own.
  // Only a good AH check reaches DONE with status 0, so mask_final_q follows
  // that check alone. walk_discard only lets blocks past the first eight be
  // dropped, so it is taken from the present state, a cycle late.
  always_ff @(posedge clk) begin
    state_q       <= state_next;
    range_valid_q <= range_valid_next & ~clear;
    mask_final_q  <= ~clear & (mask_final_q | ((state_q == AH_CHECK) && (option_length == 8'd4)));
    discard_q     <= ~clear & ((state_q == FINISH) || ((state_q == DONE) && (outcome_q != STATUS_MAC)));
  end

  always_ff @(posedge clk) begin
    offset_q         <= offset_next;
    need_q           <= need_next;
    header_end_q     <= header_end_next;
    next_header_q    <= next_header_next;
    outcome_q        <= outcome_next;
    range_start_q    <= range_start_next;
    range_end_q      <= range_end_next;
    if (state_reading) begin
      read_q <= read_pair;
    end
  end

  // LENGTH
  logic base_taken;

  assign base_taken = (state_q == BASE) && packet_active && head_valid_q && base_ready &&
                      (version4_q || version6_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      length_valid_q <= 1'b0;
    end else if (base_taken) begin
      length_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (base_taken) begin
      ip_length_q     <= base_length_q;
      ip_blocks_q     <= base_length_q[10:4] + {6'd0, |base_length_q[3:0]};
      ip_last_bytes_q <= (base_length_q[3:0] == 4'd0) ? 5'd16 : {1'b0, base_length_q[3:0]};
    end
  end

  // MASK REGISTER
  logic [127:0] base_mask;
  logic [127:0] range_mask;

  always_comb begin
    base_mask = '0;
    if (version6_q) begin
      base_mask[1] = 1'b1;
      base_mask[2] = 1'b1;
      base_mask[3] = 1'b1;
      base_mask[7] = 1'b1;
    end else begin
      base_mask[1]  = 1'b1;
      base_mask[6]  = 1'b1;
      base_mask[7]  = 1'b1;
      base_mask[8]  = 1'b1;
      base_mask[10] = 1'b1;
      base_mask[11] = 1'b1;
    end
  end

  assign range_mask = ~bytes_below(range_start_q) & bytes_below(range_end_q);

  always_ff @(posedge clk) begin
    if (base_taken) begin
      mask_q   <= base_mask;
      nibble_q <= version6_q;
    end else if (range_valid_q) begin
      mask_q <= mask_q | range_mask;
    end
  end

  // OUTPUTS
  assign read_offset   = read_offset_q;
  assign mask          = mask_q;
  assign mask_nibble   = nibble_q;
  assign mask_final    = mask_final_q;
  assign walk_discard  = discard_q;
  assign length_valid  = length_valid_q;
  assign ip_blocks     = ip_blocks_q;
  assign ip_last_bytes = ip_last_bytes_q;
  assign ah_offset     = offset_q;
  assign status_valid  = (state_q == DONE) && stream_ended;

  // The stream length is exact once it has ended, so a short stream
  // overrides whatever the walk found. The status is read only then.
  always_comb begin
    if (length_valid_q && ip_length_q > stream_bytes) begin
      status = STATUS_LENGTH;
    end else begin
      status = outcome_q;
    end
  end

endmodule
