// Two-flop reset synchroniser with a test bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_n;
  logic second_n;
  logic functional_mode;

  // Neither flop has an asynchronous clear, so assertion and release are both clocked.
  always_ff @(posedge clk) begin
    first_n <= reset_pin_n;
    second_n <= first_n;
  end

  // The bypass is built from kit cells, so that synthesis cannot add a term that lets the pin reach the reset net in functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(reset_pin_n),
    .B1(functional_mode),
    .B2(second_n),
    .Y(reset_n)
  );

endmodule
