// South edge registers of one partition: reset, seed bus and partial capture.
module bf_south_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        seed_valid_in,
  input  logic [1:0]  seed_lane_in,
  input  logic        seed_half_in,
  input  logic [63:0] seed_data_in,
  input  logic        psum_valid,
  input  logic [1:0]  psum_lane,
  input  logic        psum_clamp,
  input  logic [39:0] psum_data,
  output logic        partition_reset_n,
  output logic        seed_valid,
  output logic [1:0]  seed_lane,
  output logic        seed_half,
  output logic [63:0] seed_data,
  output logic        partial_valid,
  output logic [1:0]  partial_lane,
  output logic        partial_clamp,
  output logic [39:0] partial_data
);

  logic seed_clk;
  logic partial_clk;

  // PARTITION RESET
  // One stage here and the partition's pin register put its logic in reset two edges after the top's.
  always_ff @(posedge clk) begin
    partition_reset_n <= reset_n;
  end

  // SEED BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid <= 1'b0;
      seed_lane <= '0;
      seed_half <= 1'b0;
    end else begin
      seed_valid <= seed_valid_in;
      seed_lane <= seed_lane_in;
      seed_half <= seed_half_in;
    end
  end

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_valid_in || !reset_n),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data <= seed_data_in;
  end

  // PARTIAL CAPTURE
  always_ff @(posedge clk) begin
    if (!reset_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= psum_valid;
  end

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(psum_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_lane <= psum_lane;
    partial_clamp <= psum_clamp;
    partial_data <= psum_data;
  end

endmodule
