// Round-robin arbiter that grants one request per cycle.
module ah_round_robin #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;  // requesters after the last grant
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] next_mask;

  // FIRST REQUEST ABOVE THE LAST GRANT, ELSE THE LOWEST
  always_comb begin
    masked_grant = '0;
    plain_grant  = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request[i] && mask_q[i]) begin
        masked_grant    = '0;
        masked_grant[i] = 1'b1;
      end
      if (request[i]) begin
        plain_grant    = '0;
        plain_grant[i] = 1'b1;
      end
    end
  end

  assign grant = (|masked_grant) ? masked_grant : plain_grant;

  // MASK UPDATE
  always_comb begin
    next_mask = '0;
    for (int i = 1; i < WIDTH; i++) begin
      next_mask[i] = next_mask[i-1] | grant[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (|grant) begin
      mask_q <= next_mask;
    end
  end

endmodule
