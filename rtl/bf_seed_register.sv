// Next-frame seed register and active mark of one lane.
module bf_seed_register
  import bf_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic clk,
  input logic reset_n,
  input logic test_enable,
  input logic seed_valid,
  input logic [LANE_WIDTH-1:0] seed_lane,
  input logic seed_half,
  input logic [HALF_WIDTH-1:0] seed_data,
  input logic take,                                          // frame start of the lane
  output seed_t seed,
  output logic marked
);

  logic load_delay;
  logic load_phase;
  logic delay_clk;
  logic phase_clk;
  logic [HALF_WIDTH-1:0] delay_half;
  logic [HALF_WIDTH-1:0] phase_half;

  assign load_delay = seed_valid && (seed_lane == LANE_WIDTH'(LANE)) && !seed_half;
  assign load_phase = seed_valid && (seed_lane == LANE_WIDTH'(LANE)) && seed_half;

  // DELAY HALF
  clock_gate u_delay_gate (
    .clk(clk),
    .enable(load_delay || !reset_n),
    .test_enable(test_enable),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!reset_n) begin
      delay_half <= '0;
    end else begin
      delay_half <= seed_data;
    end
  end

  // PHASE HALF
  clock_gate u_phase_gate (
    .clk(clk),
    .enable(load_phase || !reset_n),
    .test_enable(test_enable),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!reset_n) begin
      phase_half <= '0;
    end else begin
      phase_half <= seed_data;
    end
  end

  assign seed = {phase_half, delay_half};

  // ACTIVE MARK
  // A phase half that lands on the take cycle belongs to the following frame, so it sets the mark.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marked <= 1'b0;
    end else if (load_phase) begin
      marked <= 1'b1;
    end else if (take) begin
      marked <= 1'b0;
    end
  end

endmodule
