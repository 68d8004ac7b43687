// A counter alone: no state machine for fsm_detect.
module counter (
  input  logic       clk,
  output logic [3:0] count
);
  always_ff @(posedge clk) count <= count + 4'd1;
endmodule
