// Register requests into the core clock domain, key commits and the packet counters.
module ah_reg_cdc (
  input  logic         ctrl_clk,
  input  logic         ctrl_req,
  input  logic [2:0]   ctrl_op,
  input  logic [7:0]   ctrl_sa,
  input  logic [383:0] ctrl_keys,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  output logic         ctrl_core_in_reset,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         key_commit_valid,
  input  logic         key_commit_ready,
  output logic [7:0]   key_commit_sa,
  output logic [383:0] key_commit_keys,
  input  logic         event_rx,
  input  logic         event_tx,
  input  logic [3:0]   event_status
);

  localparam logic [2:0] OP_COMMIT = 3'd0;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_COMMIT,
    CORE_ACK
  } core_state_t;

  core_state_t state_q;
  logic        ack_q;
  logic [31:0] read_data_q;

  // SYNCHRONIZERS
  logic request;
  logic core_running;

  ah_sync u_req_sync (
    .clk      (core_clk),
    .async_in (ctrl_req),
    .sync_out (request)
  );

  ah_sync u_ack_sync (
    .clk      (ctrl_clk),
    .async_in (ack_q),
    .sync_out (ctrl_ack)
  );

  ah_sync u_running_sync (
    .clk      (ctrl_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  assign ctrl_core_in_reset = !core_running;
  assign ctrl_rdata         = read_data_q;

  // REQUEST CAPTURE
  logic       armed_q;    // request seen low since the last capture
  logic       capture;
  logic       capture_clk;
  logic [2:0] captured_op_q;

  assign capture = state_q == CORE_IDLE && armed_q && request;

  ah_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_op_q   <= ctrl_op;
    key_commit_sa   <= ctrl_sa;
    key_commit_keys <= ctrl_keys;
  end

  // PACKET COUNTERS
  logic [31:0] rx_packets_q;
  logic [31:0] tx_packets_q;
  logic [31:0] icv_failures_q;
  logic [31:0] cpu_packets_q;
  logic [31:0] length_errors_q;
  logic        count_rx_q;
  logic        count_tx_q;
  logic        count_icv_failure_q;
  logic        count_cpu_packet_q;
  logic        count_length_error_q;

  // The events come from the input stage on the west edge and the splice
  // on the east edge, so they are registered here before the adders.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_rx_q           <= 1'b0;
      count_tx_q           <= 1'b0;
      count_icv_failure_q  <= 1'b0;
      count_cpu_packet_q   <= 1'b0;
      count_length_error_q <= 1'b0;
    end else begin
      count_rx_q           <= event_rx;
      count_tx_q           <= event_tx;
      count_icv_failure_q  <= event_tx && event_status == 4'd2;
      count_cpu_packet_q   <= event_tx && (event_status == 4'd3 || event_status == 4'd4);
      count_length_error_q <= event_tx && event_status == 4'd5;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_packets_q    <= '0;
      tx_packets_q    <= '0;
      icv_failures_q  <= '0;
      cpu_packets_q   <= '0;
      length_errors_q <= '0;
    end else begin
      if (count_rx_q) begin
        rx_packets_q <= rx_packets_q + 32'd1;
      end
      if (count_tx_q) begin
        tx_packets_q <= tx_packets_q + 32'd1;
      end
      if (count_icv_failure_q) begin
        icv_failures_q <= icv_failures_q + 32'd1;
      end
      if (count_cpu_packet_q) begin
        cpu_packets_q <= cpu_packets_q + 32'd1;
      end
      if (count_length_error_q) begin
        length_errors_q <= length_errors_q + 32'd1;
      end
    end
  end

  // COUNTER READ
  logic [1:0]  check_count_q;
  logic        checked;
  logic        read_load;
  logic        read_clk;
  logic [31:0] counter_value;

  assign checked   = state_q == CORE_CHECK && request && check_count_q == 2'd2;
  assign read_load = checked && captured_op_q != OP_COMMIT;

  always_comb begin
    case (captured_op_q)
      3'd1:    counter_value = rx_packets_q;
      3'd2:    counter_value = tx_packets_q;
      3'd3:    counter_value = icv_failures_q;
      3'd4:    counter_value = cpu_packets_q;
      3'd5:    counter_value = length_errors_q;
      default: counter_value = '0;
    endcase
  end

  ah_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Loaded at the same edge as the counters, so a read sees the value before that edge's event.
  always_ff @(posedge read_clk) begin
    read_data_q <= counter_value;
  end

  // REQUEST SEQUENCE
  // A register-port reset drops the request and clears the staged keys at the same edge, so a
  // capture is used only once the request has stayed high for three more cycles, which shows that
  // it was taken before anything changed.
  // After its own reset the core serves nothing until it has seen the request low, because the
  // register port may already have taken the acknowledge of a request served just before the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q       <= CORE_IDLE;
      armed_q       <= 1'b0;
      check_count_q <= '0;
      ack_q         <= 1'b0;
    end else begin
      if (!request) begin
        armed_q <= 1'b1;
      end

      case (state_q)
        CORE_IDLE: begin
          if (capture) begin
            armed_q       <= 1'b0;
            check_count_q <= '0;
            state_q       <= CORE_CHECK;
          end
        end

        CORE_CHECK: begin
          if (!request) begin
            state_q <= CORE_IDLE;
          end else if (!checked) begin
            check_count_q <= check_count_q + 2'd1;
          end else if (captured_op_q == OP_COMMIT) begin
            state_q <= CORE_COMMIT;
          end else begin
            ack_q   <= 1'b1;
            state_q <= CORE_ACK;
          end
        end

        CORE_COMMIT: begin
          // The write completes even if the request went away meanwhile, but then it is not acknowledged.
          if (key_commit_ready) begin
            if (request && !armed_q) begin
              ack_q   <= 1'b1;
              state_q <= CORE_ACK;
            end else begin
              state_q <= CORE_IDLE;
            end
          end
        end

        CORE_ACK: begin
          if (!request) begin
            ack_q   <= 1'b0;
            state_q <= CORE_IDLE;
          end
        end

        default: begin
          state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  assign key_commit_valid = state_q == CORE_COMMIT;

endmodule
