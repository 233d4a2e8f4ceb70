module vt_no_standard_cells (clk, addr_in, rd_out);
 input clk;
 input [7:0] addr_in;
 output [127:0] rd_out;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 fakeram_256x128 u_ram (.clk(clk),
    .addr_in(addr_in),
    .rd_out(rd_out));
endmodule
