module vt_unreadable (a, y);
 input a;
 output y;

 INVx1_ASAP7_75t_L u_inv .A(a), .Y(y));
endmodule
