// Register decode, key staging and sequencing of the accesses that need the core.
module ah_reg_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         core_req,
  output logic [2:0]   core_op,
  output logic [7:0]   core_sa,
  output logic [383:0] core_keys,
  input  logic         core_ack,
  input  logic [31:0]  core_rdata,
  input  logic         core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4148_0001;
  localparam int          KEY_WORDS = 12;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t state_q;

  // REQUEST CAPTURE
  logic        request_write_q;
  logic [13:0] request_word_q;    // byte address bits 15:2
  logic [31:0] request_wdata_q;

  always_ff @(posedge clk) begin
    if (state_q == PORT_IDLE && reg_req) begin
      request_write_q <= reg_write;
      request_word_q  <= reg_addr[15:2];
      request_wdata_q <= reg_wdata;
    end
  end

  // ADDRESS DECODE
  logic       is_id;
  logic       is_status;
  logic       is_stage;
  logic       is_commit;
  logic       is_counter;
  logic       needs_core;
  logic [3:0] stage_index;
  logic [2:0] request_op;

  assign is_id       = request_word_q == 14'h0000;
  assign is_status   = request_word_q == 14'h0002;
  assign is_stage    = request_word_q[13:4] == '0 && request_word_q[3:2] != 2'b00;
  assign is_commit   = request_word_q == 14'h0010;
  assign is_counter  = request_word_q[13:3] == 11'h008 && request_word_q[2:0] <= 3'd4;
  assign needs_core  = request_write_q ? is_commit : is_counter;
  assign stage_index = request_word_q[3:0] - 4'd4;
  assign request_op  = is_commit ? 3'd0 : request_word_q[2:0] + 3'd1;

  // KEY STAGING
  logic                 stage_write;
  logic [KEY_WORDS-1:0] stage_load;
  logic [KEY_WORDS-1:0] stage_clk;
  logic [31:0]          key_stage [KEY_WORDS];

  assign stage_write = state_q == PORT_ACCESS && request_write_q && is_stage;

  for (genvar word = 0; word < KEY_WORDS; word++) begin : gen_stage
    logic [31:0] word_q;

    // The gate stays open in reset so that the synchronous clear reaches the words.
    assign stage_load[word] = !rst_n || (stage_write && stage_index == word);

    ah_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[word]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[word])
    );

    always_ff @(posedge stage_clk[word]) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= request_wdata_q;
      end
    end

    assign key_stage[word] = word_q;
    assign core_keys[383 - 32*word -: 32] = word_q;
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_status) begin
      local_rdata = {31'd0, core_in_reset};
    end else if (is_stage) begin
      local_rdata = key_stage[stage_index];
    end
  end

  // CORE REQUEST SPACING
  // A core still serving a withdrawn request can raise its acknowledge up to two core cycles after
  // the drop. The request stays low for three cycles so that such a late acknowledge shows on
  // core_ack before the next request goes up, and is never taken, with its read data, for that one.
  // At the specified clocks and minimum core reset the case is excluded by about 1 ns only.
  logic [1:0] req_low_cycles_q;
  logic       core_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_low_cycles_q <= '0;
    end else if (core_req) begin
      req_low_cycles_q <= '0;
    end else if (req_low_cycles_q != 2'd3) begin
      req_low_cycles_q <= req_low_cycles_q + 2'd1;
    end
  end

  assign core_free = !core_ack && !core_in_reset && req_low_cycles_q == 2'd3;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= PORT_IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      core_req  <= 1'b0;
      core_op   <= '0;
      core_sa   <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;

      case (state_q)
        PORT_IDLE: begin
          if (reg_req) begin
            state_q <= PORT_ACCESS;
          end
        end

        PORT_ACCESS: begin
          if (!needs_core) begin
            reg_ack   <= 1'b1;
            reg_rdata <= request_write_q ? '0 : local_rdata;
            state_q   <= PORT_ACK;
          end else if (core_free) begin
            core_req <= 1'b1;
            core_op  <= request_op;
            core_sa  <= request_wdata_q[7:0];
            state_q  <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (core_ack) begin
            reg_ack   <= 1'b1;
            reg_rdata <= request_write_q ? '0 : core_rdata;
            core_req  <= 1'b0;
            state_q   <= PORT_ACK;
          end else if (core_in_reset) begin
            // The core forgets a request across its reset and waits to see it drop,
            // so withdraw it and raise it again once the core is back.
            core_req <= 1'b0;
            state_q  <= PORT_ACCESS;
          end
        end

        PORT_ACK: begin
          state_q <= PORT_IDLE;
        end

        default: begin
          state_q <= PORT_IDLE;
        end
      endcase
    end
  end

endmodule
