// AES MixColumns over the four columns of a 128-bit state.
module ah_mix_columns (
  input  logic [127:0] state_in,
  output logic [127:0] state_out
);

  // Multiplication by x in GF(2^8), written as XOR so that it stays one level deep.
  function automatic logic [7:0] times_two(input logic [7:0] value);
    times_two = {value[6:0], 1'b0} ^ {3'b000, value[7], value[7], 1'b0, value[7], value[7]};
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] a0, a1, a2, a3;
    logic [7:0] b0, b1, b2, b3;

    assign {a0, a1, a2, a3} = state_in[127 - 32*column -: 32];

    assign b0 = times_two(a0) ^ times_two(a1) ^ a1 ^ a2 ^ a3;
    assign b1 = a0 ^ times_two(a1) ^ times_two(a2) ^ a2 ^ a3;
    assign b2 = a0 ^ a1 ^ times_two(a2) ^ times_two(a3) ^ a3;
    assign b3 = times_two(a0) ^ a0 ^ a1 ^ a2 ^ times_two(a3);

    assign state_out[127 - 32*column -: 32] = {b0, b1, b2, b3};
  end

endmodule
