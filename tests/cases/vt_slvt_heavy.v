module vt_slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();
 DECAPx1_ASAP7_75t_R DECAP_0 ();
 TIELOx1_ASAP7_75t_L u_tie (.L(n6));
 INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
 AND2x2_ASAP7_75t_L u_and (.A(n2), .B(n6), .Y(n3));
 OR2x2_ASAP7_75t_R u_or (.A(n3), .B(a), .Y(n4));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_SL \u_buf[1]  (.A(n5), .Y(y));
endmodule
