// Input skid register that tags packets and feeds the raw ring and the aligner.
module ah_input_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_last_bytes,
  input  logic [7:0]   in_sa_index,
  input  logic         in_egress,
  input  logic [5:0]   in_l3_offset,

  output logic         raw_write,
  output logic [127:0] raw_data,
  input  logic         raw_full,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [3:0]   beat_last_bytes,
  output logic [7:0]   beat_sa_index,
  output logic         beat_egress,
  output logic [5:0]   beat_l3_offset,
  output logic [6:0]   beat_tag,

  input  logic         release_valid,
  output logic         event_rx
);

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   last_bytes;
    logic [7:0]   sa_index;
    logic         egress;
    logic [5:0]   l3_offset;
  } beat_t;

  // SIDEBAND CAPTURE
  logic       in_ready_q;
  logic       in_packet_q;
  logic [7:0] sa_index_q;
  logic       egress_q;
  logic [5:0] l3_offset_q;
  logic       take_in;
  logic       keep_in;
  beat_t      in_beat;

  assign take_in = in_valid & in_ready_q;

  // A beat outside a packet is taken and dropped. After a core reset this
  // discards the rest of a packet that the classifier had already started.
  assign keep_in = take_in & (in_sop | in_packet_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
    end else if (keep_in) begin
      in_packet_q <= ~in_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_in && in_sop) begin
      sa_index_q  <= in_sa_index;
      egress_q    <= in_egress;
      l3_offset_q <= in_l3_offset;
    end
  end

  always_comb begin
    in_beat.data       = in_data;
    in_beat.sop        = in_sop;
    in_beat.eop        = in_eop;
    in_beat.last_bytes = in_last_bytes;
    in_beat.sa_index   = in_sop ? in_sa_index : sa_index_q;
    in_beat.egress     = in_sop ? in_egress : egress_q;
    in_beat.l3_offset  = in_sop ? in_l3_offset : l3_offset_q;
  end

  // SKID REGISTER
  beat_t main_q;
  beat_t skid_q;
  logic  main_valid_q;
  logic  skid_valid_q;
  logic  take_out;
  logic  main_free;
  logic  skid_valid_next;

  assign take_out  = beat_valid & beat_ready;
  assign main_free = ~main_valid_q | take_out;

  always_comb begin
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid_q | keep_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q   <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q | keep_in;
      end
      skid_valid_q <= skid_valid_next;
      in_ready_q   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : in_beat;
    end
    if (!main_free && keep_in) begin
      skid_q <= in_beat;
    end
  end

  assign in_ready = in_ready_q;

  // PACKET TAGS AND FLIGHT COUNT
  logic [6:0] tag_q;
  logic [6:0] in_flight_q;
  logic       flight_full_q;             // in_flight_q is 64, one per record slot
  logic       flight_up;
  logic       flight_down;
  logic       event_rx_q;

  assign flight_up   = take_out & main_q.sop & ~release_valid;
  assign flight_down = release_valid & ~(take_out & main_q.sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q         <= 7'd0;
      in_flight_q   <= 7'd0;
      flight_full_q <= 1'b0;
      event_rx_q    <= 1'b0;
    end else begin
      if (take_out && main_q.eop) begin
        tag_q <= tag_q + 7'd1;
      end
      if (flight_up) begin
        in_flight_q   <= in_flight_q + 7'd1;
        flight_full_q <= (in_flight_q == 7'd63);
      end else if (flight_down) begin
        in_flight_q   <= in_flight_q - 7'd1;
        flight_full_q <= 1'b0;
      end
      event_rx_q <= keep_in & in_sop;
    end
  end

  // The packet counter follows the port handshake, not the beat output,
  // so a stalled stage never hides packets that the port has taken.
  assign event_rx = event_rx_q;

  // BEAT OUTPUT
  assign beat_valid      = main_valid_q & ~raw_full & ~(main_q.sop & flight_full_q);
  assign beat_data       = main_q.data;
  assign beat_sop        = main_q.sop;
  assign beat_eop        = main_q.eop;
  assign beat_last_bytes = main_q.last_bytes;
  assign beat_sa_index   = main_q.sa_index;
  assign beat_egress     = main_q.egress;
  assign beat_l3_offset  = main_q.l3_offset;
  assign beat_tag        = tag_q;

  assign raw_write = take_out;
  assign raw_data  = main_q.data;

endmodule
