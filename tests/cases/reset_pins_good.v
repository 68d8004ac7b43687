module good_reset (input clk, input d, output q);
  wire tie;
  sg13g2_tiehi tie_cell (.L_HI(tie));
  sg13g2_dfrbp_1 held (.CLK(clk), .D(d), .Q(q), .RESET_B(tie));
endmodule
