// Reset synchronizer that asserts and releases at an edge of its own clock.
module ah_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assertion goes through the flops too, so that no reset edge lands
  // inside a neighbour's or an SRAM's setup and hold window.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Scan mode hands the reset pin straight to the flops.
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
