// One Horner multiply-add of the interpolator over two register stages.
module bf_horner_step
  import bf_pkg::*;
#(
  parameter int X_WIDTH = COEFF_WIDTH,
  parameter int ADDEND_WIDTH = COEFF_WIDTH,
  parameter int OUT_WIDTH = COEFF_WIDTH
) (
  input logic clk,
  input logic reset_n,
  input logic signed [X_WIDTH-1:0] x,
  input logic [MU_WIDTH-1:0] mu,
  input logic signed [ADDEND_WIDTH-1:0] addend,
  output logic signed [OUT_WIDTH-1:0] result                 // two cycles later
);

  localparam int LOW_WIDTH = MU_WIDTH / 2;
  localparam int HIGH_WIDTH = MU_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = X_WIDTH + HIGH_WIDTH + 1;
  localparam int TOTAL_WIDTH = X_WIDTH + MU_WIDTH + 2;

  logic signed [PRODUCT_WIDTH-1:0] low_product;
  logic signed [PRODUCT_WIDTH-1:0] high_product;
  logic signed [ADDEND_WIDTH-1:0] addend_held;
  // The bits below the result LSB and the sign extension above the range of the result are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TOTAL_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_product <= '0;
      high_product <= '0;
      addend_held <= '0;
    end else begin
      low_product <= x * signed'({1'b0, mu[LOW_WIDTH-1:0]});
      high_product <= x * signed'({1'b0, mu[MU_WIDTH-1:LOW_WIDTH]});
      addend_held <= addend;
    end
  end

  // SUM AND FLOOR
  // The addend enters at the weight of the result LSB, so dropping the low bits floors the product alone.
  assign total = (TOTAL_WIDTH'(high_product) <<< LOW_WIDTH)
      + TOTAL_WIDTH'(low_product)
      + (TOTAL_WIDTH'(addend_held) <<< MU_WIDTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result <= total[OUT_WIDTH+MU_WIDTH-1:MU_WIDTH];
    end
  end

endmodule
