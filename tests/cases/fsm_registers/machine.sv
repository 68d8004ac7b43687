// A three-state machine that yosys's fsm_detect finds (state_q), beside a counter that it does not.
module machine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       go,
  output logic       busy,
  output logic [3:0] count
);
  typedef enum logic [1:0] {IDLE, RUN, DONE} state_t;
  state_t state_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count   <= '0;
    end else begin
      case (state_q)
        IDLE: if (go) state_q <= RUN;
        RUN:  state_q <= DONE;
        default: state_q <= IDLE;
      endcase
      count <= count + 4'd1;
    end
  end
  assign busy = (state_q == RUN);
endmodule
