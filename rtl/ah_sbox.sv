// AES forward S-box as the low-depth gate circuit of Boyar and Peralta.
module ah_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // The equations are those of Boyar and Peralta, "A depth-16 circuit for the AES S-box",
  // forward circuit (top linear transform, shared middle part, bottom linear transform).
  // They are kept as XOR, XNOR and AND terms because logic depth, not gate count, sets the
  // round loop's delay. u0 is the most significant bit of the byte.
  logic u0, u1, u2, u3, u4, u5, u6, u7;

  assign {u0, u1, u2, u3, u4, u5, u6, u7} = data_in;

  // TOP LINEAR TRANSFORM
  logic t1, t2, t3, t4, t5, t6, t7, t8, t9;
  logic t10, t11, t12, t13, t14, t15, t16, t17, t18;
  logic t19, t20, t21, t22, t23, t24, t25, t26, t27;

  assign t1  = u0 ^ u3;
  assign t2  = u0 ^ u5;
  assign t3  = u0 ^ u6;
  assign t4  = u3 ^ u5;
  assign t5  = u4 ^ u6;
  assign t6  = t1 ^ t5;
  assign t7  = u1 ^ u2;
  assign t8  = u7 ^ t6;
  assign t9  = u7 ^ t7;
  assign t10 = t6 ^ t7;
  assign t11 = u1 ^ u5;
  assign t12 = u2 ^ u5;
  assign t13 = t3 ^ t4;
  assign t14 = t6 ^ t11;
  assign t15 = t5 ^ t11;
  assign t16 = t5 ^ t12;
  assign t17 = t9 ^ t16;
  assign t18 = u3 ^ u7;
  assign t19 = t7 ^ t18;
  assign t20 = t1 ^ t19;
  assign t21 = u6 ^ u7;
  assign t22 = t7 ^ t21;
  assign t23 = t2 ^ t22;
  assign t24 = t2 ^ t10;
  assign t25 = t20 ^ t17;
  assign t26 = t3 ^ t16;
  assign t27 = t1 ^ t12;

  // SHARED MIDDLE PART
  logic m1, m2, m3, m4, m5, m6, m7, m8, m9;
  logic m10, m11, m12, m13, m14, m15, m16, m17, m18;
  logic m19, m20, m21, m22, m23, m24, m25, m26, m27;
  logic m28, m29, m30, m31, m32, m33, m34, m35, m36;
  logic m37, m38, m39, m40, m41, m42, m43, m44, m45;
  logic m46, m47, m48, m49, m50, m51, m52, m53, m54;
  logic m55, m56, m57, m58, m59, m60, m61, m62, m63;

  assign m1  = t13 & t6;
  assign m2  = t23 & t8;
  assign m3  = t14 ^ m1;
  assign m4  = t19 & u7;
  assign m5  = m4 ^ m1;
  assign m6  = t3 & t16;
  assign m7  = t22 & t9;
  assign m8  = t26 ^ m6;
  assign m9  = t20 & t17;
  assign m10 = m9 ^ m6;
  assign m11 = t1 & t15;
  assign m12 = t4 & t27;
  assign m13 = m12 ^ m11;
  assign m14 = t2 & t10;
  assign m15 = m14 ^ m11;
  assign m16 = m3 ^ m2;
  assign m17 = m5 ^ t24;
  assign m18 = m8 ^ m7;
  assign m19 = m10 ^ m15;
  assign m20 = m16 ^ m13;
  assign m21 = m17 ^ m15;
  assign m22 = m18 ^ m13;
  assign m23 = m19 ^ t25;
  assign m24 = m22 ^ m23;
  assign m25 = m22 & m20;
  assign m26 = m21 ^ m25;
  assign m27 = m20 ^ m21;
  assign m28 = m23 ^ m25;
  assign m29 = m28 & m27;
  assign m30 = m26 & m24;
  assign m31 = m20 & m23;
  assign m32 = m27 & m31;
  assign m33 = m27 ^ m25;
  assign m34 = m21 & m22;
  assign m35 = m24 & m34;
  assign m36 = m24 ^ m25;
  assign m37 = m21 ^ m29;
  assign m38 = m32 ^ m33;
  assign m39 = m23 ^ m30;
  assign m40 = m35 ^ m36;
  assign m41 = m38 ^ m40;
  assign m42 = m37 ^ m39;
  assign m43 = m37 ^ m38;
  assign m44 = m39 ^ m40;
  assign m45 = m42 ^ m41;
  assign m46 = m44 & t6;
  assign m47 = m40 & t8;
  assign m48 = m39 & u7;
  assign m49 = m43 & t16;
  assign m50 = m38 & t9;
  assign m51 = m37 & t17;
  assign m52 = m42 & t15;
  assign m53 = m45 & t27;
  assign m54 = m41 & t10;
  assign m55 = m44 & t13;
  assign m56 = m40 & t23;
  assign m57 = m39 & t19;
  assign m58 = m43 & t3;
  assign m59 = m38 & t22;
  assign m60 = m37 & t20;
  assign m61 = m42 & t1;
  assign m62 = m45 & t4;
  assign m63 = m41 & t2;

  // BOTTOM LINEAR TRANSFORM
  logic l0, l1, l2, l3, l4, l5, l6, l7, l8;
  logic l9, l10, l11, l12, l13, l14, l15, l16, l17;
  logic l18, l19, l20, l21, l22, l23, l24, l25, l26;
  logic l27, l28, l29;

  assign l0  = m61 ^ m62;
  assign l1  = m50 ^ m56;
  assign l2  = m46 ^ m48;
  assign l3  = m47 ^ m55;
  assign l4  = m54 ^ m58;
  assign l5  = m49 ^ m61;
  assign l6  = m62 ^ l5;
  assign l7  = m46 ^ l3;
  assign l8  = m51 ^ m59;
  assign l9  = m52 ^ m53;
  assign l10 = m53 ^ l4;
  assign l11 = m60 ^ l2;
  assign l12 = m48 ^ m51;
  assign l13 = m50 ^ l0;
  assign l14 = m52 ^ m61;
  assign l15 = m55 ^ l1;
  assign l16 = m56 ^ l0;
  assign l17 = m57 ^ l1;
  assign l18 = m58 ^ l8;
  assign l19 = m63 ^ l4;
  assign l20 = l0 ^ l1;
  assign l21 = l1 ^ l7;
  assign l22 = l3 ^ l12;
  assign l23 = l18 ^ l2;
  assign l24 = l15 ^ l9;
  assign l25 = l6 ^ l10;
  assign l26 = l7 ^ l9;
  assign l27 = l8 ^ l10;
  assign l28 = l11 ^ l14;
  assign l29 = l11 ^ l17;

  // OUTPUT
  logic s0, s1, s2, s3, s4, s5, s6, s7;

  assign s0  = l6 ^ l24;
  assign s1  = ~(l16 ^ l26);
  assign s2  = ~(l19 ^ l28);
  assign s3  = l6 ^ l21;
  assign s4  = l20 ^ l22;
  assign s5  = l25 ^ l29;
  assign s6  = ~(l13 ^ l27);
  assign s7  = ~(l6 ^ l23);

  assign data_out = {s0, s1, s2, s3, s4, s5, s6, s7};

endmodule
