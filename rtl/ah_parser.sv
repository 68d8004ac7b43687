// Header walk over the parse window that builds the byte mask and the packet outcome.
module ah_parser (
  input  logic         clk,

  input  logic         packet_active,
  input  logic         clear,             // reset, or the packet has been handed on
  input  logic [127:0] head_block,        // IP block 0 while it enters the window
  input  logic         head_enter,        // IP block 0 enters in this cycle
  output logic [7:0]   read_slot,         // one-hot slot of the read's first block
  output logic [3:0]   read_word,         // one-hot first word of the read within its block
  input  logic [103:0] read_words,        // 13 bytes of the window from the read's first word on
  input  logic [6:0]   received_blocks,   // IP blocks in the window so far
  input  logic [10:0]  stream_bytes,      // IP bytes of the stream, valid once it has ended
  input  logic         stream_ended,

  output logic [127:0] mask,              // bit i zeroes IP byte i
  output logic         mask_nibble,       // zero the low nibble of byte 0
  output logic         mask_final,
  output logic         walk_discard,
  output logic         walk_done,
  output logic [3:0]   outcome,           // status unless the stream proves short
  output logic         length_valid,
  output logic [10:0]  ip_length,
  output logic [6:0]   ip_blocks,
  output logic [4:0]   ip_last_bytes,
  output logic [6:0]   ah_offset
);

  localparam logic [3:0] STATUS_MAC    = 4'd0;
  localparam logic [3:0] STATUS_SOURCE = 4'd3;
  localparam logic [3:0] STATUS_CPU    = 4'd4;
  localparam logic [3:0] STATUS_LENGTH = 4'd5;

  localparam logic [7:0] HEADER_HOP_BY_HOP  = 8'd0;
  localparam logic [7:0] HEADER_ROUTING     = 8'd43;
  localparam logic [7:0] HEADER_AH          = 8'd51;
  localparam logic [7:0] HEADER_DESTINATION = 8'd60;

  typedef enum logic [2:0] {
    BASE,
    V4_OPTION,
    EXT,
    V6_OPTION,
    AH,
    CHAIN,
    FINISH,
    DONE
  } state_t;

  // A step's result: go on to the next option, follow the header chain, or
  // stop with status 3 or 4.
  typedef enum logic [1:0] {
    STEP_NEXT,
    STEP_CHAIN,
    STEP_SOURCE,
    STEP_CPU
  } action_t;

  typedef struct packed {
    action_t    action;
    logic [6:0] offset;                  // next option
    logic       range_valid;
    logic [7:0] range_start;
    logic [7:0] range_end;
  } step_t;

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

  // Options kept in the MAC (RFC 4302, Appendix A). End of list and no
  // operation are handled before this test.
  function automatic logic option_kept(input logic [7:0] kind);
    case (kind)
      8'd130, 8'd133, 8'd134, 8'd148, 8'd149: return 1'b1;
      default:                                return 1'b0;
    endcase
  endfunction

  // One option, given its type and length. An IPv4 option starts at base,
  // and an IPv6 option's data starts there. A pad (IPv4 no operation, IPv6
  // Pad1) is a single byte.
  function automatic step_t option_check(input logic v6, input logic [7:0] kind, input logic [7:0] length,
                                         input logic [7:0] base, input logic [6:0] position_next,
                                         input logic [6:0] header_end, input logic past_end,
                                         input logic last_byte, input logic [8:0] remaining);
    step_t      step;
    logic [7:0] option_end;
    option_end       = base + length;
    step.action      = STEP_NEXT;
    step.offset      = option_end[6:0];
    step.range_valid = 1'b0;
    step.range_start = base;
    step.range_end   = option_end;
    if (!v6 && (kind == 8'd0)) begin
      step.offset = header_end;
      step.action = STEP_CHAIN;
    end else if (v6 ? (kind == 8'd0) : (kind == 8'd1)) begin
      step.offset = position_next;
      step.action = action_t'(last_byte ? STEP_CHAIN : STEP_NEXT);
    end else if (!v6 && ((kind == 8'd131) || (kind == 8'd137))) begin
      step.action = STEP_SOURCE;
    end else if (past_end || ({1'b0, length} > remaining) || (!v6 && (length < 8'd2))) begin
      step.action = STEP_CPU;
    end else begin
      step.range_valid = v6 ? kind[5] : ~option_kept(kind);
      if ({1'b0, length} == remaining) begin
        step.action = STEP_CHAIN;
      end
    end
    return step;
  endfunction

  // REGISTERS
  state_t       state_q;
  state_t       state_next;
  logic [6:0]   offset_q;                // option or header being read
  logic [6:0]   offset_next;
  logic [11:0]  need_q;                  // bytes the current header must have
  logic [11:0]  need_next;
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
  // The fields of block 0 and the tests on them are registered as the block
  // enters, and hold for the whole walk.
  logic [3:0]  version;
  logic [3:0]  header_words;
  logic [15:0] v4_total_length;
  logic [15:0] v6_payload_length;
  logic [7:0]  first_header;
  logic [7:0]  first_header_q;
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

  assign version           = head_block[127:124];
  assign header_words      = head_block[123:120];
  assign v4_total_length   = head_block[111:96];
  assign v6_payload_length = head_block[95:80];
  assign first_header      = (version == 4'd6) ? head_byte(head_block, 6) : head_byte(head_block, 9);

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid_q <= 1'b0;
    end else if (head_enter) begin
      head_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_enter) begin
      version4_q      <= (version == 4'd4);
      version6_q      <= (version == 4'd6);
      words_short_q   <= (header_words < 4'd5);
      has_options_q   <= (header_words != 4'd5);
      fragment_q      <= |head_block[77:64];
      v4_header_end_q <= {2'b00, header_words, 2'b00};
      first_header_q  <= first_header;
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
  // The tests on the next header are registered in every cycle. In the cycle
  // after an extension header's step they hold its own next header, taken
  // from the bytes read, and in the cycle after BASE they hold the base
  // header's, so a step can follow the chain in any cycle but those two
  // states. An extension header filled by its first option chains from CHAIN.
  // An options header that starts past byte 120 goes to the CPU path
  // whatever it holds, so its step waits for no byte past the window: block 8
  // could not enter while block 0 holds its slot.
  logic        chain_ah_q;
  logic        chain_options_q;
  logic        chain_routing_q;
  logic        chain_short_q;
  logic        chain_far_q;
  logic [11:0] chain_need_q;             // bytes up to the next header's length byte
  logic [11:0] chain_need_ext_q;         // bytes that its first step reads
  logic [7:0]  chain_header;
  logic [7:0]  chain_end;
  logic [10:0] chain_length;

  always_ff @(posedge clk) begin
    chain_ah_q       <= header_is_ah(chain_header);
    chain_options_q  <= header_is_options(chain_header);
    chain_routing_q  <= header_is_routing(chain_header);
    chain_short_q    <= (chain_length < ({3'd0, chain_end} + 11'd24));
    chain_far_q      <= (chain_end > 8'd104);
    chain_need_q     <= {4'd0, chain_end} + 12'd2;
    chain_need_ext_q <= (chain_end > 8'd123) ? 12'd128 : ({4'd0, chain_end} + 12'd5);
  end

  logic        chain_ah;
  logic        chain_options;
  logic        chain_routing;
  logic        chain_short;
  logic        chain_far;
  logic        chain_high;
  logic [11:0] chain_need;
  logic [11:0] chain_need_ext;

  always_comb begin
    if (state_q == BASE) begin
      chain_ah       = first_ah_q;
      chain_options  = first_options_q;
      chain_routing  = first_routing_q;
      chain_short    = short_for_ah_q;
      chain_far      = 1'b0;
      chain_high     = 1'b0;
      chain_need     = version6_q ? 12'd42 : 12'd22;
      chain_need_ext = version6_q ? 12'd45 : 12'd25;
    end else begin
      chain_ah       = chain_ah_q;
      chain_options  = chain_options_q;
      chain_routing  = chain_routing_q;
      chain_short    = chain_short_q;
      chain_far      = chain_far_q;
      chain_high     = header_end_q[7];
      chain_need     = chain_need_q;
      chain_need_ext = chain_need_ext_q;
    end
  end

  // STEP TERMS
  // Worked out from offset_q beside the window read. Index s belongs to the
  // byte s after offset_q. An IPv6 option's base and room count from its
  // data, after its type and length.
  logic       v6_check;
  logic       ext_check;
  logic       option_state;
  logic [8:0] remaining [4];             // header bytes from the option's base on
  logic [7:0] base [4];
  logic [3:0] past_end;                  // no room for a length byte
  logic [3:0] last_byte;                 // byte s is the header's last
  logic [6:0] position [1:4];            // offset_q + s
  logic [7:0] extension_base;
  logic [7:0] extension_room;
  logic [4:0] extension_limit;           // largest length that ends within 128 bytes
  logic       room_two;                  // a two-byte option ends before the header does
  logic       room_three;

  assign v6_check       = (state_q == V6_OPTION) || (state_q == EXT);
  assign ext_check      = (state_q == EXT);
  assign option_state   = (state_q == V4_OPTION) || (state_q == V6_OPTION);
  assign extension_base = {1'b0, offset_q} + 8'd8;
  assign extension_room = 8'd120 - {1'b0, offset_q};
  assign room_two       = ({1'b0, offset_q} + 8'd2 < header_end_q);
  assign room_three     = ({1'b0, offset_q} + 8'd3 < header_end_q);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      remaining[s] = {1'b0, header_end_q} - ({2'b00, offset_q} + 9'(s) + (v6_check ? 9'd2 : 9'd0));
      base[s]      = {1'b0, offset_q} + 8'(s) + (v6_check ? 8'd2 : 8'd0);
    end
    for (int s = 0; s < 4; s++) begin
      past_end[s]  = ({1'b0, offset_q} + 8'(s + 1) >= header_end_q);
      last_byte[s] = ({1'b0, offset_q} + 8'(s + 1) == header_end_q);
    end
    for (int s = 1; s < 5; s++) begin
      position[s] = offset_q + 7'(s);
    end
    extension_limit = extension_room[7] ? 5'h1f : {1'b0, extension_room[6:3]};
  end

  // READ BUFFER
  // Every cycle 13 bytes of the window from offset_q's word on are
  // registered, and the next step reads its five bytes from them, so that
  // the window read is not in the step's loop. The buffer's byte select is
  // worked out with the next offset and registered one-hot. A step whose
  // offset has moved two words on waits a cycle for the buffer unless it
  // starts a word, as every IPv6 header does, and one that has moved
  // further always waits.
  logic [103:0] buffer_q;
  logic [8:0]   buffer_select_q;         // byte of the buffer at offset_q, for bytes 0 and 1
  logic [8:0]   buffer_select_copy_q;    // the same, for bytes 2 to 4
  logic         buffer_valid_q;
  logic [6:0]   buffered_blocks_q;       // IP blocks in the window when buffer_q was read
  logic         buffered_ended_q;
  logic [7:0]   buffer_byte [13];
  logic [7:0]   read_byte [5];

  always_ff @(posedge clk) begin
    buffer_q          <= read_words;
    buffered_blocks_q <= received_blocks;
    buffered_ended_q  <= stream_ended;
  end

  always_comb begin
    for (int index = 0; index < 13; index++) begin
      buffer_byte[index] = buffer_q[103 - 8*index -: 8];
    end
    for (int index = 0; index < 5; index++) begin
      read_byte[index] = '0;
      for (int start = 0; start < 9; start++) begin
        if (index < 2) begin
          read_byte[index] = read_byte[index] | ({8{buffer_select_q[start]}} & buffer_byte[start + index]);
        end else begin
          read_byte[index] = read_byte[index] | ({8{buffer_select_copy_q[start]}} & buffer_byte[start + index]);
        end
      end
    end
  end

  // WINDOW READ
  // A step waits until the bytes that it reads have arrived, or the whole
  // header, or the stream has ended short of them. need_q holds the end of
  // the header being walked, or the bytes that the next read needs. A step
  // judges this by the blocks that had arrived when its buffer was read, and
  // FINISH by the blocks that have arrived now.
  logic        read_ready;
  logic        window_ready;
  logic        data_ready;
  logic        step_ready;
  logic        finish_ready;
  logic [7:0]  read_end;
  logic [7:0]  read_last;
  logic [11:0] extension_end;
  logic        extension_over;
  logic [8:0]  first_option_room;        // data bytes that the header leaves its first option

  assign read_ready   = buffered_ended_q ? (need_q <= {1'b0, stream_bytes}) :
                                           (need_q <= {1'b0, buffered_blocks_q, 4'd0});
  assign read_end     = {1'b0, offset_q} + 8'd5;
  assign read_last    = {1'b0, offset_q} + 8'd4;
  assign window_ready = buffered_ended_q ? ({3'd0, read_end} <= stream_bytes) :
                                           ({3'd0, read_last[7:4]} < buffered_blocks_q);
  assign data_ready   = read_ready | (option_state & window_ready);
  assign step_ready   = buffer_valid_q & data_ready;
  assign finish_ready = stream_ended ? (need_q <= {1'b0, stream_bytes}) : (need_q <= {1'b0, received_blocks, 4'd0});

  assign extension_end     = {4'd0, extension_base} + {1'b0, read_byte[1], 3'b000};
  assign chain_header      = ext_check ? read_byte[0] : ((state_q == BASE) ? first_header_q : next_header_q);
  assign chain_end         = ext_check ? extension_end[7:0] :
                             ((state_q == BASE) ? (version6_q ? 8'd40 : v4_header_end_q) : header_end_q);
  assign chain_length      = (state_q == BASE) ? base_length_q : ip_length_q;
  assign extension_over    = extension_limit[4] | (read_byte[1] > {4'd0, extension_limit[3:0]});
  assign first_option_room = {read_byte[1][5:0], 3'b100};

  // OPTION STEPS
  // A step takes up to three pads and the option after them, four pads, a
  // two- or three-byte option and the one after it, a pad, a two-byte option
  // and the one after it, or an extension header with its first option or
  // with a pad and the option after it. The options at bytes 0 to 3 are
  // checked side by side, and one-hot terms from the pads and the first
  // lengths pick the result, so the step adds only a select to the check of
  // one option.
  step_t single;
  step_t after_one;
  step_t after_two;
  step_t after_three;
  step_t pair_two_step;
  step_t pair_three_step;
  step_t pad_pair_step;
  step_t pad_step;
  step_t option_step;
  logic  [3:0] pad;
  logic  [2:0] pad_inner;                // a pad that is not the header's last byte
  logic  [2:0] length_two;               // the option at byte s is two bytes long
  logic  [1:0] length_three;
  logic  [1:0] first_ok;                 // the option at byte s may lead a pair
  logic  pair_two;
  logic  pair_three;
  logic  pad_pair;

  always_comb begin
    single      = option_check(v6_check, read_byte[0], read_byte[1], base[0], position[1], header_end_q[6:0],
                               past_end[0], last_byte[0], remaining[0]);
    after_one   = option_check(v6_check, read_byte[1], read_byte[2], base[1], position[2], header_end_q[6:0],
                               past_end[1], last_byte[1], remaining[1]);
    after_two   = option_check(v6_check, read_byte[2], read_byte[3], base[2], position[3], header_end_q[6:0],
                               past_end[2] & ~ext_check, last_byte[2] & ~ext_check,
                               ext_check ? first_option_room : remaining[2]);
    after_three = option_check(v6_check, read_byte[3], read_byte[4], base[3], position[4], header_end_q[6:0],
                               past_end[3] & ~ext_check, last_byte[3] & ~ext_check,
                               ext_check ? first_option_room - 9'd1 : remaining[3]);
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pad[index] = v6_check ? (read_byte[index] == 8'd0) : (read_byte[index] == 8'd1);
    end
    for (int index = 0; index < 3; index++) begin
      pad_inner[index]  = pad[index] & ~last_byte[index];
      length_two[index] = v6_check ? (read_byte[index] == 8'd0) : (read_byte[index] == 8'd2);
    end
    for (int index = 0; index < 2; index++) begin
      length_three[index] = v6_check ? (read_byte[index + 1] == 8'd1) : (read_byte[index + 1] == 8'd3);
      first_ok[index]     = v6_check || ((read_byte[index] != 8'd0) && (read_byte[index] != 8'd131) &&
                                         (read_byte[index] != 8'd137));
    end
  end

  // An IPv6 option of three bytes leads a pair only if the pair has one
  // range to zero, since the second option's type and length lie between.
  assign pair_two   = !pad[0] && room_two && length_two[1] && first_ok[0];
  assign pair_three = !pad[0] && room_three && length_three[0] && first_ok[0] &&
                      !(v6_check && read_byte[0][5] && read_byte[3][5]);
  assign pad_pair   = !pad[1] && room_three && length_two[2] && first_ok[1];

  // Two IPv4 options of a pair are adjacent, so one range covers both when
  // both are zeroed. Of an IPv6 pair, at most one option has data to zero.
  function automatic step_t pair_of(input logic v6, input step_t first, input step_t second);
    step_t step;
    step             = second;
    step.range_valid = first.range_valid | second.range_valid;
    step.range_start = ((!v6 && first.range_valid) || (v6 && !second.range_valid)) ? first.range_start
                                                                                   : second.range_start;
    step.range_end   = second.range_valid ? second.range_end : first.range_end;
    return step;
  endfunction

  always_comb begin
    pair_two_step        = pair_of(v6_check, single, after_two);
    pair_three_step      = pair_of(v6_check, single, after_three);
    pad_pair_step        = pair_of(v6_check, after_one, after_three);
    pad_step             = single;
    pad_step.action      = action_t'(last_byte[3] ? STEP_CHAIN : STEP_NEXT);
    pad_step.offset      = position[4];
    pad_step.range_valid = 1'b0;
  end

  logic [7:0] step_select;
  step_t      step_candidate [8];

  always_comb begin
    step_select[0]    = option_state & (pad[0] ? last_byte[0] : (~pair_two & ~pair_three));
    step_select[1]    = option_state & pad_inner[0] & ~pad_inner[1] & ~pad_pair;
    step_select[2]    = (ext_check & ~pad[2]) | (option_state & pad_inner[0] & pad_inner[1] & ~pad_inner[2]);
    step_select[3]    = (ext_check & pad[2]) | (option_state & (&pad_inner) & ~pad[3]);
    step_select[4]    = option_state & (&pad_inner) & pad[3];
    step_select[5]    = option_state & ~pad[0] & pair_two;
    step_select[6]    = option_state & ~pad[0] & ~pair_two & pair_three;
    step_select[7]    = option_state & pad_inner[0] & pad_pair;
    step_candidate[0] = single;
    step_candidate[1] = after_one;
    step_candidate[2] = after_two;
    step_candidate[3] = after_three;
    step_candidate[4] = pad_step;
    step_candidate[5] = pair_two_step;
    step_candidate[6] = pair_three_step;
    step_candidate[7] = pad_pair_step;
    option_step       = '0;
    for (int index = 0; index < 8; index++) begin
      option_step = option_step | ({$bits(step_t){step_select[index]}} & step_candidate[index]);
    end
  end

  // WALK
  logic chain_now;

  always_comb begin
    state_next       = state_q;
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
            next_header_next = first_header_q;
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
              need_next  = {4'd0, v4_header_end_q};
              state_next = V4_OPTION;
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

      V4_OPTION, V6_OPTION, EXT: begin
        if (buffer_valid_q && !data_ready) begin
          if (buffered_ended_q) begin
            outcome_next = STATUS_LENGTH;
            state_next   = DONE;
          end
        end else if (step_ready) begin
          if (ext_check) begin
            next_header_next = read_byte[0];
            header_end_next  = extension_end[7:0];
            need_next        = extension_end;
          end
          if (ext_check && extension_over) begin
            outcome_next = STATUS_CPU;
            state_next   = FINISH;
          end else begin
            case (option_step.action)
              STEP_NEXT: begin
                range_valid_next = option_step.range_valid;
                range_start_next = option_step.range_start;
                range_end_next   = option_step.range_end;
                state_next       = state_t'((state_q == V4_OPTION) ? V4_OPTION : V6_OPTION);
              end
              STEP_CHAIN: begin
                range_valid_next = option_step.range_valid;
                range_start_next = option_step.range_start;
                range_end_next   = option_step.range_end;
                if (ext_check) begin
                  state_next = CHAIN;
                end else begin
                  chain_now = 1'b1;
                end
              end
              STEP_SOURCE: begin
                outcome_next = STATUS_SOURCE;
                state_next   = FINISH;
              end
              default: begin
                outcome_next = STATUS_CPU;
                state_next   = FINISH;
              end
            endcase
          end
        end
      end

      CHAIN: begin
        chain_now = 1'b1;
      end

      // The ICV range goes in with the check, and the mask output shows it in
      // the next cycle, when the walk is done.
      AH: begin
        range_valid_next = 1'b1;
        range_start_next = {1'b0, offset_q} + 8'd12;
        range_end_next   = {1'b0, offset_q} + 8'd24;
        if (buffer_valid_q && !read_ready) begin
          if (buffered_ended_q) begin
            outcome_next = STATUS_LENGTH;
            state_next   = DONE;
          end
        end else if (buffer_valid_q && (read_byte[1] != 8'd4)) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else if (buffer_valid_q) begin
          outcome_next = STATUS_MAC;
          state_next   = DONE;
        end
      end

      FINISH: begin
        if (finish_ready) begin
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
          need_next  = chain_need;
          state_next = AH;
        end
      end else if (chain_options) begin
        if (chain_high) begin
          outcome_next = STATUS_CPU;
          state_next   = FINISH;
        end else begin
          need_next  = chain_need_ext;
          state_next = EXT;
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

  // NEXT OFFSET
  // A step's offset goes to the window read and the buffer select whatever
  // the step's action, so the action stays out of the loop. A chain's offset
  // is the header's end, which the step's offset equals unless the walk
  // stops there. In BASE the buffer is read at the first option or header.
  logic       walk_active;
  logic [4:0] word_next;
  logic [2:0] word_step;                 // the next offset is 0, 1 or 2 words on

  assign walk_active = (option_state | ext_check) & step_ready;

  always_comb begin
    if (walk_active) begin
      offset_next = option_step.offset;
    end else if (state_q == BASE) begin
      offset_next = version6_q ? 7'd40 : 7'd20;
    end else if (state_q == CHAIN) begin
      offset_next = header_end_q[6:0];
    end else begin
      offset_next = offset_q;
    end
  end

  assign word_next    = offset_next[6:2];
  assign word_step[0] = (word_next == offset_q[6:2]);
  assign word_step[1] = (word_next == offset_q[6:2] + 5'd1);
  assign word_step[2] = (word_next == offset_q[6:2] + 5'd2);

  // The window read's selects are one-hot flops of their own, so that the
  // step arithmetic does not drive their select trees. The buffer's select
  // comes twice to halve its load, and is marked keep because synthesis
  // would otherwise merge the copies.
  logic [7:0] read_slot_q;
  logic [3:0] read_word_q;
  logic [8:0] buffer_select_next;

  always_comb begin
    for (int word = 0; word < 2; word++) begin
      for (int start = 0; start < 4; start++) begin
        buffer_select_next[4*word + start] = word_step[word] & (offset_next[1:0] == 2'(start));
      end
    end
    buffer_select_next[8] = word_step[2] & (offset_next[1:0] == 2'd0);
  end

  always_ff @(posedge clk) begin
    read_slot_q    <= 8'd1 << offset_next[6:4];
    read_word_q    <= 4'd1 << offset_next[3:2];
    buffer_valid_q <= |buffer_select_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    buffer_select_q      <= buffer_select_next;
    buffer_select_copy_q <= buffer_select_next;
  end

  // The clear holds the walk in BASE, so these need no reset of their own.
  // Only a good AH check reaches DONE with status 0, so mask_final_q follows
  // that check alone. walk_discard only lets blocks past the first eight be
  // dropped, so it is taken from the present state, a cycle late.
  always_ff @(posedge clk) begin
    state_q       <= state_next;
    range_valid_q <= range_valid_next & ~clear;
    mask_final_q  <= ~clear & (mask_final_q | ((state_q == AH) && buffer_valid_q && read_ready &&
                                               (read_byte[1] == 8'd4)));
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

  logic [127:0] mask_update;

  assign range_mask  = ~bytes_below(range_start_q) & bytes_below(range_end_q);
  assign mask_update = range_valid_q ? (mask_q | range_mask) : mask_q;

  always_ff @(posedge clk) begin
    if (base_taken) begin
      mask_q   <= base_mask;
      nibble_q <= version6_q;
    end else begin
      mask_q <= mask_update;
    end
  end

  // OUTPUTS
  assign read_slot     = read_slot_q;
  assign read_word     = read_word_q;
  assign mask          = mask_update;
  assign mask_nibble   = nibble_q;
  assign mask_final    = mask_final_q;
  assign walk_discard  = discard_q;
  assign walk_done     = (state_q == DONE);
  assign outcome       = outcome_q;
  assign length_valid  = length_valid_q;
  assign ip_length     = ip_length_q;
  assign ip_blocks     = ip_blocks_q;
  assign ip_last_bytes = ip_last_bytes_q;
  assign ah_offset     = offset_q;

endmodule
