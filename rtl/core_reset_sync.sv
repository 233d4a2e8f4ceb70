// Core reset synchroniser with a second view of the reset, a clk edge ahead of the core's logic.
module core_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_ahead_n
);

  logic first_n;
  logic second_n;
  logic third_n;
  logic functional_mode;

  // SYNCHRONISER
  // No flop has an asynchronous clear, so assertion and release are both clocked. The second stage takes the
  // falling edge, so that its view of the reset comes half a cycle after the first stage and a rising edge ahead
  // of the third, which gives the core's logic the same edges as a two-flop synchroniser. The first stage has
  // half a cycle to settle.
  always_ff @(posedge clk) begin
    first_n <= reset_pin_n;
  end

  always_ff @(negedge clk) begin
    second_n <= first_n;
  end

  always_ff @(posedge clk) begin
    third_n <= second_n;
  end

  // TEST BYPASS
  // Built from kit cells, so that synthesis cannot add a term that lets the pin reach either net in functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(reset_pin_n),
    .B1(functional_mode),
    .B2(third_n),
    .Y(reset_n)
  );

  AO22x1_ASAP7_75t_L u_ahead_bypass (
    .A1(test_mode),
    .A2(reset_pin_n),
    .B1(functional_mode),
    .B2(second_n),
    .Y(reset_ahead_n)
  );

endmodule
