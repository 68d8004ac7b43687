// Two-flop synchronizer whose first stage settles either way when its input changed just before the edge.
module ah_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Changes closer to the edge than this are taken as metastable.
  localparam realtime APERTURE = 1ns;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] previous_in;
  realtime          changed_at [WIDTH];

  initial begin
    previous_in = async_in;
    for (int index = 0; index < WIDTH; index++) begin
      changed_at[index] = -1.0e9;
    end
  end

  always @(async_in) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (async_in[index] !== previous_in[index]) begin
        changed_at[index] = $realtime;
      end
    end
    previous_in = async_in;
  end

  always @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if ($realtime - changed_at[index] < APERTURE && $urandom_range(1) == 1) begin
        stage1_q[index] <= !async_in[index];
      end else begin
        stage1_q[index] <= async_in[index];
      end
    end
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
