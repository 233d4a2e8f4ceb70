// Complex rotation of the interpolated sample with rounding.
module bf_rotator
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic signed [Y_WIDTH-1:0] y_i,                      // M1
  input logic signed [Y_WIDTH-1:0] y_q,
  input logic signed [TRIG_WIDTH-1:0] cosine,
  input logic signed [TRIG_WIDTH-1:0] sine,
  output logic signed [ROTATED_WIDTH-1:0] z_i,               // M3
  output logic signed [ROTATED_WIDTH-1:0] z_q
);

  localparam int LOW_WIDTH = TRIG_WIDTH / 2;
  localparam int HIGH_WIDTH = TRIG_WIDTH - LOW_WIDTH;
  localparam int PART_WIDTH = Y_WIDTH + LOW_WIDTH;
  localparam int SUM_BITS = Y_WIDTH + TRIG_WIDTH + 1;
  localparam int ROUND_SHIFT = 8;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1 << (ROUND_SHIFT - 1));

  logic signed [LOW_WIDTH:0] cosine_low;
  logic signed [HIGH_WIDTH-1:0] cosine_high;
  logic signed [LOW_WIDTH:0] sine_low;
  logic signed [HIGH_WIDTH-1:0] sine_high;

  logic signed [PART_WIDTH-1:0] ic_low;                      // M2
  logic signed [PART_WIDTH-1:0] ic_high;
  logic signed [PART_WIDTH-1:0] qs_low;
  logic signed [PART_WIDTH-1:0] qs_high;
  logic signed [PART_WIDTH-1:0] is_low;
  logic signed [PART_WIDTH-1:0] is_high;
  logic signed [PART_WIDTH-1:0] qc_low;
  logic signed [PART_WIDTH-1:0] qc_high;

  // The rounded sums keep their sign extension and low bits only for the floor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // OPERAND HALVES
  assign cosine_low = {1'b0, cosine[LOW_WIDTH-1:0]};
  assign cosine_high = cosine[TRIG_WIDTH-1:LOW_WIDTH];
  assign sine_low = {1'b0, sine[LOW_WIDTH-1:0]};
  assign sine_high = sine[TRIG_WIDTH-1:LOW_WIDTH];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ic_low <= '0;
      ic_high <= '0;
      qs_low <= '0;
      qs_high <= '0;
      is_low <= '0;
      is_high <= '0;
      qc_low <= '0;
      qc_high <= '0;
    end else begin
      ic_low <= y_i * cosine_low;
      ic_high <= y_i * cosine_high;
      qs_low <= y_q * sine_low;
      qs_high <= y_q * sine_high;
      is_low <= y_i * sine_low;
      is_high <= y_i * sine_high;
      qc_low <= y_q * cosine_low;
      qc_high <= y_q * cosine_high;
    end
  end

  // SUM AND ROUND
  assign sum_i = (SUM_BITS'(ic_high) <<< LOW_WIDTH) + SUM_BITS'(ic_low)
      - (SUM_BITS'(qs_high) <<< LOW_WIDTH) - SUM_BITS'(qs_low) + HALF;
  assign sum_q = (SUM_BITS'(is_high) <<< LOW_WIDTH) + SUM_BITS'(is_low)
      + (SUM_BITS'(qc_high) <<< LOW_WIDTH) + SUM_BITS'(qc_low) + HALF;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= sum_i[ROUND_SHIFT+ROTATED_WIDTH-1:ROUND_SHIFT];
      z_q <= sum_q[ROUND_SHIFT+ROTATED_WIDTH-1:ROUND_SHIFT];
    end
  end

endmodule
