// Partial-sum accumulator of one lane over the partition's elements.
module bf_accumulator
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic valid,                                         // M3
  input logic [ELEMENT_WIDTH-1:0] element,
  input logic clamp,
  input logic signed [ROTATED_WIDTH-1:0] z_i,
  input logic signed [ROTATED_WIDTH-1:0] z_q,
  output logic ready,                                        // S, the last element is in
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,
  output logic sum_clamp
);

  logic first;

  assign first = element == '0;

  // ACCUMULATE
  // The sums run as single-cycle loops and must not be retimed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      sum_clamp <= 1'b0;
    end else begin
      ready <= valid && (&element);
      if (valid) begin
        sum_i <= (first ? '0 : sum_i) + SUM_WIDTH'(z_i);
        sum_q <= (first ? '0 : sum_q) + SUM_WIDTH'(z_q);
        sum_clamp <= (!first && sum_clamp) || clamp;
      end
    end
  end

endmodule
