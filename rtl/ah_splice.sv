// Splice that releases finished packets in order and writes in the egress ICV.
module ah_splice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] done_bits,
  output logic         release_valid,
  output logic [6:0]   release_tag,
  output logic         pb_rd_req,
  output logic         pb_rd_record,
  output logic [6:0]   pb_rd_tag,
  input  logic         pb_rd_grant,
  input  logic         pb_rd_data_valid,
  input  logic [127:0] pb_rd_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_last_bytes,
  output logic [3:0]   out_status,
  output logic         event_tx,
  output logic [3:0]   event_status
);

  // A raw read is issued only while fewer than five beats lie between the
  // read grant and the output handshake. A beat takes five cycles from its
  // grant to the handshake, so five places (the output register and four
  // queue entries) carry one beat per cycle, and no beat in flight is lost
  // when out_ready falls.
  localparam int CREDITS = 5;
  localparam int QUEUE_DEPTH = CREDITS - 1;

  typedef struct packed {
    logic       record;
    logic       sop;
    logic       eop;
    logic [3:0] last_bytes;
    logic [3:0] status;
    logic       icv_first;   // beat holds the first ICV bytes
    logic       icv_second;  // beat holds the ICV bytes that spill over
  } beat_info_t;

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   last_bytes;
    logic [3:0]   status;
  } out_beat_t;

  // READ GRANTS
  logic granted;
  logic granted_raw;
  logic last_raw;

  // PENDING RECORD
  logic        pending_valid;
  logic [95:0] pending_icv;
  logic [3:0]  pending_status;
  logic [6:0]  pending_icv_beat;
  logic [3:0]  pending_icv_lane;
  logic [6:0]  pending_beats;
  logic [3:0]  pending_last_bytes;

  // PACKET BEING READ
  logic        issue_valid;
  logic [6:0]  issue_tag;
  logic [95:0] issue_icv;
  logic [3:0]  issue_status;
  logic [6:0]  issue_icv_beat;
  logic [3:0]  issue_icv_lane;
  logic [6:0]  issue_beats_left;
  logic [6:0]  issue_beat;
  logic [3:0]  issue_last_bytes;
  logic        issue_last;
  logic        issue_load;
  logic        issue_load_q;

  // STAGE AFTER THE PACKET BUFFER
  logic         s1_valid;
  beat_info_t   s1_info;
  logic [127:0] s1_data;
  logic         record_arrives;

  // OUTPUT
  logic         popped;
  logic [2:0]   outstanding;

  assign granted        = pb_rd_req & pb_rd_grant;
  assign granted_raw    = granted & ~pb_rd_record;
  assign record_arrives = s1_valid & s1_info.record;
  assign popped         = out_valid & out_ready;

  // RECORD DECODE
  // The record is {icv, status, icv_offset, stream_beats, stream_last_bytes, 6'd0}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (record_arrives) begin
      pending_valid <= 1'b1;
    end else if (issue_load) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_arrives) begin
      pending_icv        <= s1_data[127:32];
      pending_status     <= s1_data[31:28];
      pending_icv_beat   <= s1_data[27:21];
      pending_icv_lane   <= s1_data[20:17];
      pending_beats      <= s1_data[16:10];
      pending_last_bytes <= s1_data[9:6];
    end
  end

  // ISSUE AND REQUEST STATE
  // The read grant comes back late from the packet buffer. The next state
  // is therefore worked out twice, once for a grant and once without, and
  // the grant only selects between the two.
  typedef struct packed {
    logic       load;
    logic       last;
    logic       issue_valid;
    logic [6:0] issue_tag;
    logic [6:0] beats_left;
    logic [6:0] beat;
    logic       request;
    logic       record;
    logic [6:0] record_tag;
    logic       record_busy;
    logic [2:0] outstanding;
  } step_t;

  logic  record_busy;
  logic  head_done;
  step_t step_granted;
  step_t step_waiting;
  step_t next_step;

  assign issue_last = issue_beats_left == 7'd1;
  assign head_done  = done_bits[pb_rd_tag];

  always_comb begin
    for (int grant = 0; grant < 2; grant++) begin
      step_t next;
      logic  raw;
      logic  free;
      logic  credit;
      logic  want_record;
      raw  = grant == 1 && pb_rd_req && !pb_rd_record;
      free = !pb_rd_req || grant == 1;

      next.last        = raw && issue_last;
      next.load        = pending_valid && (!issue_valid || next.last);
      next.issue_valid = next.load || (issue_valid && !next.last);
      next.issue_tag   = next.last ? issue_tag + 7'd1 : issue_tag;
      if (next.load) begin
        next.beats_left = pending_beats;
        next.beat       = '0;
      end else if (next.last) begin
        next.beats_left = '0;
        next.beat       = issue_beat;
      end else if (raw) begin
        next.beats_left = issue_beats_left - 7'd1;
        next.beat       = issue_beat + 7'd1;
      end else begin
        next.beats_left = issue_beats_left;
        next.beat       = issue_beat;
      end

      // A request stays up until it is granted. The record of the next
      // packet goes ahead of raw beats, so it costs one read slot per packet
      // and is ready when the current packet ends.
      case ({raw, popped})
        2'b10:   credit = outstanding < 3'(CREDITS - 1);
        2'b01:   credit = outstanding < 3'(CREDITS + 1);
        default: credit = outstanding < 3'(CREDITS);
      endcase
      want_record      = (!pending_valid || next.load) && !record_busy && head_done;
      next.request     = free ? want_record || (next.issue_valid && credit) : 1'b1;
      next.record      = free ? want_record : pb_rd_record;
      next.record_tag  = (grant == 1 && pb_rd_req && pb_rd_record) ? pb_rd_tag + 7'd1 : pb_rd_tag;
      next.record_busy = (free && want_record) || (record_busy && !record_arrives);
      next.outstanding = outstanding + {2'b00, raw} - {2'b00, popped};
      if (grant == 1) begin
        step_granted = next;
      end else begin
        step_waiting = next;
      end
    end
  end

  assign next_step  = pb_rd_grant ? step_granted : step_waiting;
  assign issue_load = next_step.load;
  assign last_raw   = next_step.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_tag        <= '0;
      issue_beats_left <= '0;
      issue_beat       <= '0;
      pb_rd_req        <= 1'b0;
      pb_rd_record     <= 1'b0;
      pb_rd_tag        <= '0;
      record_busy      <= 1'b0;
      outstanding      <= '0;
    end else begin
      issue_valid      <= next_step.issue_valid;
      issue_tag        <= next_step.issue_tag;
      issue_beats_left <= next_step.beats_left;
      issue_beat       <= next_step.beat;
      pb_rd_req        <= next_step.request;
      pb_rd_record     <= next_step.record;
      pb_rd_tag        <= next_step.record_tag;
      record_busy      <= next_step.record_busy;
      outstanding      <= next_step.outstanding;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_status     <= pending_status;
      issue_icv_beat   <= pending_icv_beat;
      issue_last_bytes <= pending_last_bytes;
    end
  end

  // The ICV and its lane are needed from the third beat on, so they are
  // taken one cycle after the load to keep them off the read grant. The
  // pending record cannot change before the next record read returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_load_q <= 1'b0;
    end else begin
      issue_load_q <= issue_load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load_q) begin
      issue_icv      <= pending_icv;
      issue_icv_lane <= pending_icv_lane;
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_tag   <= '0;
    end else begin
      release_valid <= last_raw;
      if (last_raw) begin
        release_tag <= issue_tag;
      end
    end
  end

  // ICV PLACEMENT
  // The ICV is rotated to its lanes once per packet, in the cycle after its
  // first ICV beat is granted. An ICV never starts before byte 32, so that
  // beat is at least the third of its packet. Every beat of the previous
  // packet has then passed the insertion stage when the register changes,
  // and the beat itself reaches it one cycle later.
  logic [127:0] icv_lanes;
  logic [15:0]  first_lanes;
  logic [15:0]  second_lanes;
  logic         issue_first;
  logic         issue_second;
  logic         issue_insert;
  logic         place_icv;

  assign issue_insert = (issue_status == 4'd0);
  assign issue_first  = issue_insert && issue_beat == issue_icv_beat;
  assign issue_second = issue_insert && issue_beat == issue_icv_beat + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_icv <= 1'b0;
    end else begin
      place_icv <= granted_raw && issue_first;
    end
  end

  always_ff @(posedge clk) begin
    if (place_icv) begin
      icv_lanes <= 128'({2{issue_icv, 32'd0}} >> (8 * issue_icv_lane));
      for (int lane = 0; lane < 16; lane++) begin
        first_lanes[lane]  <= 5'(lane) >= {1'b0, issue_icv_lane}
                              && 5'(lane) < {1'b0, issue_icv_lane} + 5'd12;
        second_lanes[lane] <= 5'(lane) + 5'd4 < {1'b0, issue_icv_lane};
      end
    end
  end

  // READ PIPELINE
  beat_info_t issue_info;
  logic       read1_valid;
  logic       read2_valid;
  beat_info_t read1_info;
  beat_info_t read2_info;

  always_comb begin
    issue_info            = '0;
    issue_info.record     = pb_rd_record;
    issue_info.sop        = issue_beat == 7'd0;
    issue_info.eop        = issue_last;
    issue_info.last_bytes = issue_last ? issue_last_bytes : 4'd0;
    issue_info.status     = issue_status;
    issue_info.icv_first  = issue_first;
    issue_info.icv_second = issue_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      s1_valid    <= 1'b0;
    end else begin
      read1_valid <= granted;
      read2_valid <= read1_valid;
      s1_valid    <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_info <= issue_info;
    read2_info <= read1_info;
    s1_info    <= read2_info;
  end

  // The read data goes into this register with no logic in front, since
  // the bank multiplexer already sits between it and the capture registers.
  always_ff @(posedge clk) begin
    s1_data <= pb_rd_data;
  end

  // ICV INSERTION AND TAIL ZEROING
  out_beat_t    beat;
  logic [127:0] beat_data;
  logic [15:0]  insert_lanes;
  logic [15:0]  keep_lanes;

  always_comb begin
    insert_lanes = ({16{s1_info.icv_first}} & first_lanes) | ({16{s1_info.icv_second}} & second_lanes);
    for (int lane = 0; lane < 16; lane++) begin
      keep_lanes[lane] = !s1_info.eop || s1_info.last_bytes == 4'd0 || 4'(lane) < s1_info.last_bytes;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (!keep_lanes[lane]) begin
        beat_data[127 - 8 * lane -: 8] = 8'd0;
      end else if (insert_lanes[lane]) begin
        beat_data[127 - 8 * lane -: 8] = icv_lanes[127 - 8 * lane -: 8];
      end else begin
        beat_data[127 - 8 * lane -: 8] = s1_data[127 - 8 * lane -: 8];
      end
    end
  end

  assign beat = {beat_data, s1_info.sop, s1_info.eop, s1_info.last_bytes, s1_info.status};

  // OUTPUT QUEUE
  // The output register is the head and the queue behind it catches the
  // beats that are in flight when out_ready falls. Every beat is written
  // into the queue, and a beat that goes straight to the output register
  // is read out in the same cycle. The queue writes then wait for no
  // output decision, and the output multiplexer selects come from flops.
  out_beat_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]                  queue_write;
  logic [QUEUE_DEPTH-1:0]      queue_read;   // one-hot
  logic [2:0]                  queue_count;
  logic                        queue_empty;
  logic                        beat_in;
  logic                        output_free;
  logic                        output_load;
  out_beat_t                   queue_head;

  assign beat_in     = s1_valid & ~s1_info.record;
  assign output_free = !out_valid || out_ready;
  assign output_load = output_free && (!queue_empty || beat_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      if (beat_in) begin
        queue_write <= queue_write + 2'd1;
      end
      if (output_load) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      if (beat_in && !output_load) begin
        queue_count <= queue_count + 3'd1;
        queue_empty <= 1'b0;
      end else if (!beat_in && output_load) begin
        queue_count <= queue_count - 3'd1;
        queue_empty <= queue_count == 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      queue[queue_write] <= beat;
    end
  end

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head = queue_head | ({$bits(out_beat_t){queue_read[entry]}} & queue[entry]);
    end
  end

  // OUTPUT REGISTER
  // out_ready arrives 3.5 ns into the cycle, so it only selects between two
  // values that come from flops: the next beat, and what the register holds
  // when the receiver stalls (the next beat too while the register is empty).
  out_beat_t out_next;
  out_beat_t out_stay;
  logic      next_valid;

  assign next_valid = !queue_empty || beat_in;

  always_comb begin
    if (!queue_empty) begin
      out_next = queue_head;
    end else if (beat_in) begin
      out_next = beat;
    end else begin
      out_next = {out_data, out_sop, out_eop, out_last_bytes, out_status};
    end
  end

  assign out_stay = out_valid ? {out_data, out_sop, out_eop, out_last_bytes, out_status} : out_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_data       <= '0;
      out_sop        <= 1'b0;
      out_eop        <= 1'b0;
      out_last_bytes <= '0;
      out_status     <= '0;
    end else begin
      out_valid <= out_ready ? next_valid : (out_valid || next_valid);
      {out_data, out_sop, out_eop, out_last_bytes, out_status} <= out_ready ? out_next : out_stay;
    end
  end

  // PACKET EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_tx     <= 1'b0;
      event_status <= '0;
    end else begin
      event_tx     <= popped & out_eop;
      event_status <= out_status;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // Armed by the first reset, since the state before it is random in
  // gate-level runs.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (pb_rd_data_valid == read2_valid)
        else $error("splice: packet buffer data out of step with the reads");
      assert (!(beat_in && !output_load && queue_count == 3'(QUEUE_DEPTH)))
        else $error("splice: output queue overflow");
      if (record_arrives) begin
        assert (s1_data[16:10] != 7'd0)
          else $error("splice: record with no stream beats");
        assert (s1_data[31:28] != 4'd0 || s1_data[27:17] >= 11'd32)
          else $error("splice: ICV before byte 32");
      end
    end
  end
`endif

endmodule
