// Two-flop reset synchroniser with a test bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_n;
  logic second_n;

  // Neither flop has an asynchronous clear, so assertion and release are both clocked.
  always_ff @(posedge clk) begin
    first_n <= reset_pin_n;
    second_n <= first_n;
  end

  assign reset_n = test_mode ? reset_pin_n : second_n;

endmodule
