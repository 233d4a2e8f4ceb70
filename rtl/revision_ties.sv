// Revision bits driven by tie cells, so that a change of metal and vias alone can set each bit.
module revision_ties #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell, and only the one that gives its value is connected.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
