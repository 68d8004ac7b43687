module bad_reset (input clk, input rst_n, input d, output q, output r);
  wire tie;
  sg13g2_tiehi tie_cell (.L_HI(tie));
  sg13g2_dfrbp_1 held (.CLK(clk), .D(d), .Q(q), .RESET_B(tie));
  sg13g2_dfrbp_1 cleared (.CLK(clk), .D(d), .Q(r), .RESET_B(rst_n));
endmodule
