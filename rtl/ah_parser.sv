// Header walk over the parse window that builds the byte mask and the packet status.
module ah_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         packet_active,
  input  logic         release_packet,
  input  logic [127:0] window_head,       // block 0 of the window
  output logic [6:0]   read_offset,
  input  logic [15:0]  read_pair,         // window bytes read_offset and read_offset + 1
  input  logic [10:0]  available_bytes,   // IP bytes received, exact once the stream has ended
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

  // REGISTERS
  state_t       state_q;
  state_t       state_next;
  logic [6:0]   offset_q;                // option or header being read
  logic [6:0]   offset_next;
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

  // BASE HEADER FIELDS
  logic [3:0]  version;
  logic [3:0]  header_words;
  logic [7:0]  v4_header_end;
  logic [15:0] v4_total_length;
  logic        v4_fragment;
  logic [7:0]  v4_protocol;
  logic [16:0] v6_total_length;
  logic [7:0]  v6_next_header;
  logic [16:0] base_length;
  logic        base_length_error;
  logic        base_short_for_ah;
  logic        base_ready;
  logic        base_missing;

  assign version         = window_head[127:124];
  assign header_words    = window_head[123:120];
  assign v4_header_end   = {2'b00, header_words, 2'b00};
  assign v4_total_length = window_head[111:96];
  assign v4_fragment     = |window_head[77:64];
  assign v4_protocol     = head_byte(window_head, 9);
  assign v6_total_length = 17'd40 + {1'b0, window_head[95:80]};
  assign v6_next_header  = head_byte(window_head, 6);

  assign base_length       = (version == 4'd6) ? v6_total_length : {1'b0, v4_total_length};
  assign base_length_error = base_length > 17'd1500;

  // An AH header right after the base header ends at byte 44 or 64.
  assign base_short_for_ah = (version == 4'd6) ? (window_head[95:80] < 16'd24) : (v4_total_length < 16'd44);

  // The fields sit in the first 12 bytes (IPv4) or 8 bytes (IPv6). The rest
  // of the base header is required only when the walk ends in status 3 or 4.
  always_comb begin
    base_ready   = 1'b0;
    base_missing = 1'b0;
    if (version == 4'd4) begin
      base_ready = available_bytes >= 11'd12;
    end else if (version == 4'd6) begin
      base_ready = available_bytes >= 11'd8;
    end else begin
      base_ready = available_bytes != 11'd0;
    end
    base_missing = ~base_ready & stream_ended;
  end

  // HEADER CHAIN
  logic [7:0]  chain_header;
  logic [7:0]  chain_offset;
  logic [8:0]  chain_ah_end;
  logic        chain_short_for_ah;

  assign chain_header = (state_q == BASE) ? ((version == 4'd6) ? v6_next_header : v4_protocol) : next_header_q;
  assign chain_offset = (state_q == BASE) ? ((version == 4'd6) ? 8'd40 : 8'd20) : header_end_q;
  assign chain_ah_end = {1'b0, chain_offset} + 9'd24;
  assign chain_short_for_ah = (state_q == BASE) ? base_short_for_ah : (ip_length_q < {2'b00, chain_ah_end});

  // WINDOW READ
  logic        read_ready;
  logic [7:0]  option_type;
  logic [7:0]  option_length;
  logic [8:0]  option_end_v4;
  logic [8:0]  option_end_v6;
  logic [7:0]  offset_byte;
  logic [7:0]  length_offset;
  logic [11:0] extension_end;
  logic        option_kept;
  logic        source_route;

  assign read_ready    = need_q <= {1'b0, available_bytes};
  assign option_type   = read_q[15:8];
  assign option_length = read_q[7:0];
  assign offset_byte   = {1'b0, offset_q};
  assign length_offset = offset_byte + 8'd1;
  assign option_end_v4 = {1'b0, offset_byte} + {1'b0, option_length};
  assign option_end_v6 = {1'b0, offset_byte} + {1'b0, option_length} + 9'd2;
  assign extension_end = {4'd0, offset_byte} + {1'b0, option_length, 3'b000} + 12'd8;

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
        if (packet_active && base_missing) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end else if (packet_active && base_ready) begin
          if (version == 4'd4) begin
            need_next        = 12'd20;
            header_end_next  = v4_header_end;
            next_header_next = v4_protocol;
            if (base_length_error) begin
              outcome_next = STATUS_LENGTH;
              state_next   = DONE;
            end else if (header_words < 4'd5) begin
              outcome_next = STATUS_CPU;
              state_next   = FINISH;
            end else if (v4_fragment) begin
              need_next    = {4'd0, v4_header_end};
              outcome_next = STATUS_CPU;
              state_next   = FINISH;
            end else if (header_words != 4'd5) begin
              need_next   = {4'd0, v4_header_end};
              offset_next = 7'd20;
              state_next  = V4_OPTION_READ;
            end else begin
              chain_now = 1'b1;
            end
          end else if (version == 4'd6) begin
            need_next = 12'd40;
            if (base_length_error) begin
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
          range_start_next = offset_byte + 8'd12;
          range_end_next   = offset_byte + 8'd24;
        end
      end

      V4_OPTION_CHECK: begin
        if (option_type == 8'd0) begin
          chain_now = 1'b1;
        end else if (option_type == 8'd1) begin
          offset_next = offset_q + 7'd1;
          if (length_offset == header_end_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V4_OPTION_READ;
          end
        end else if (source_route) begin
          outcome_next = STATUS_SOURCE;
          state_next   = FINISH;
        end else if (length_offset >= header_end_q || option_length < 8'd2 ||
                     option_end_v4 > {1'b0, header_end_q}) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          range_valid_next = ~option_kept;
          range_start_next = offset_byte;
          range_end_next   = option_end_v4[7:0];
          offset_next      = option_end_v4[6:0];
          if (option_end_v4[7:0] == header_end_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V4_OPTION_READ;
          end
        end
      end

      EXT_CHECK: begin
        next_header_next = option_type;
        header_end_next  = extension_end[7:0];
        if (extension_end > 12'd128) begin
          need_next    = extension_end;
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          need_next   = extension_end;
          offset_next = offset_q + 7'd2;
          state_next  = V6_OPTION_READ;
        end
      end

      V6_OPTION_CHECK: begin
        if (option_type == 8'd0) begin
          offset_next = offset_q + 7'd1;
          if (length_offset == header_end_q) begin
            chain_now = 1'b1;
          end else begin
            state_next = V6_OPTION_READ;
          end
        end else if (length_offset >= header_end_q || option_end_v6 > {1'b0, header_end_q}) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          range_valid_next = option_type[5];
          range_start_next = offset_byte + 8'd2;
          range_end_next   = option_end_v6[7:0];
          offset_next      = option_end_v6[6:0];
          if (option_end_v6[7:0] == header_end_q) begin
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
      if (chain_header == HEADER_AH) begin
        if (chain_short_for_ah) begin
          outcome_next = STATUS_LENGTH;
          state_next   = DONE;
        end else if (chain_ah_end > 9'd128) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          offset_next = chain_offset[6:0];
          need_next   = {4'd0, chain_offset} + 12'd2;
          state_next  = AH_READ;
        end
      end else if (chain_header == HEADER_HOP_BY_HOP || chain_header == HEADER_DESTINATION) begin
        if (chain_offset[7]) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          offset_next = chain_offset[6:0];
          need_next   = {4'd0, chain_offset} + 12'd2;
          state_next  = EXT_READ;
        end
      end else if (chain_header == HEADER_ROUTING) begin
        outcome_next = STATUS_SOURCE;
        state_next   = FINISH;
      end else begin
        outcome_next = STATUS_CPU;
        state_next   = FINISH;
      end
    end

    if (release_packet) begin
      state_next = BASE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= BASE;
      range_valid_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      range_valid_q <= range_valid_next & ~release_packet;
    end
  end

  always_ff @(posedge clk) begin
    offset_q         <= offset_next;
    need_q           <= need_next;
    header_end_q     <= header_end_next;
    next_header_q    <= next_header_next;
    outcome_q        <= outcome_next;
    range_start_q    <= range_start_next;
    range_end_q      <= range_end_next;
    if (read_ready && state_reading) begin
      read_q <= read_pair;
    end
  end

  // LENGTH
  logic base_taken;

  assign base_taken = (state_q == BASE) && packet_active && base_ready && !base_missing &&
                      (version == 4'd4 || version == 4'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid_q <= 1'b0;
    end else if (release_packet) begin
      length_valid_q <= 1'b0;
    end else if (base_taken) begin
      length_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (base_taken) begin
      ip_length_q     <= base_length[10:0];
      ip_blocks_q     <= base_length[10:4] + {6'd0, |base_length[3:0]};
      ip_last_bytes_q <= (base_length[3:0] == 4'd0) ? 5'd16 : {1'b0, base_length[3:0]};
    end
  end

  // MASK REGISTER
  logic [127:0] base_mask;
  logic [127:0] range_mask;

  always_comb begin
    base_mask = '0;
    if (version == 4'd6) begin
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
      nibble_q <= (version == 4'd6);
    end else if (range_valid_q) begin
      mask_q <= mask_q | range_mask;
    end
  end

  // OUTPUTS
  assign read_offset   = offset_q;
  assign mask          = mask_q;
  assign mask_nibble   = nibble_q;
  assign mask_final    = (state_q == DONE) && (outcome_q == STATUS_MAC);
  assign walk_discard  = (state_q == FINISH) || ((state_q == DONE) && (outcome_q != STATUS_MAC));
  assign length_valid  = length_valid_q;
  assign ip_blocks     = ip_blocks_q;
  assign ip_last_bytes = ip_last_bytes_q;
  assign ah_offset     = offset_q;
  assign status_valid  = (state_q == DONE) && stream_ended;

  // The stream length is exact once it has ended, so a short stream
  // overrides whatever the walk found.
  always_comb begin
    if (length_valid_q && ip_length_q > available_bytes) begin
      status = STATUS_LENGTH;
    end else begin
      status = outcome_q;
    end
  end

endmodule
