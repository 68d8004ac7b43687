// One step of the AES-128 key schedule, from one round key to the next.
module ah_key_expand (
  input  logic [127:0] key_in,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  logic [31:0] w0, w1, w2, w3;
  logic [31:0] rotated;
  logic [31:0] substituted;

  assign {w0, w1, w2, w3} = key_in;
  assign rotated = {w3[23:0], w3[31:24]};

  // SUBWORD
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    ah_sbox u_sbox (
      .data_in  (rotated[8*i +: 8]),
      .data_out (substituted[8*i +: 8])
    );
  end

  // FLATTENED WORD CHAIN
  // The prefix XORs of w0..w3 and rcon do not depend on the S-boxes, so every new word is
  // one XOR after SubWord rather than a chain of four.
  logic [31:0] prefix0, prefix1, prefix2, prefix3;

  assign prefix0 = w0 ^ {rcon, 24'h000000};
  assign prefix1 = prefix0 ^ w1;
  assign prefix2 = prefix1 ^ w2;
  assign prefix3 = prefix2 ^ w3;

  assign key_out = {prefix0 ^ substituted, prefix1 ^ substituted,
                    prefix2 ^ substituted, prefix3 ^ substituted};

endmodule
