// Partial-sum output register shared by the lanes.
module bf_psum_output
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic test_enable,
  input logic [LANES-1:0] ready,
  input logic [LANES-1:0][SUM_WIDTH-1:0] sum_i,
  input logic [LANES-1:0][SUM_WIDTH-1:0] sum_q,
  input logic [LANES-1:0] sum_clamp,
  output logic psum_valid,
  output logic [LANE_WIDTH-1:0] psum_lane,
  output logic psum_clamp,
  output logic [2*SUM_WIDTH-1:0] psum_data
);

  logic any_ready;
  logic [LANE_WIDTH-1:0] lane;
  logic clamp;
  logic [2*SUM_WIDTH-1:0] data;
  logic data_clk;

  // LANE SELECT
  always_comb begin
    lane = '0;
    clamp = 1'b0;
    data = '0;
    for (int index = 0; index < LANES; index++) begin
      if (ready[index]) begin
        lane = lane | LANE_WIDTH'(index);
        clamp = clamp | sum_clamp[index];
        data = data | {sum_q[index], sum_i[index]};
      end
    end
  end

  assign any_ready = |ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= any_ready;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(any_ready || !reset_n),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      psum_lane <= '0;
      psum_clamp <= 1'b0;
      psum_data <= '0;
    end else begin
      psum_lane <= lane;
      psum_clamp <= clamp;
      psum_data <= data;
    end
  end

  // LANE SPACING CHECK
`ifndef SYNTHESIS
  // Checks begin after the first reset cycle, because the state before it is random.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert ((ready & (ready - 1'b1)) == '0)
        else $error("two partials ready in one cycle");
    end
  end
`endif

endmodule
