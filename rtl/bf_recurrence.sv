// Delay and phase recurrence of one lane over the partition's elements.
module bf_recurrence
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic start,                                         // element 0 in the next cycle
  input seed_t seed,
  input logic marked,
  input logic [ADDRESS_WIDTH-1:0] frame_pointer,
  input logic frame_full,
  output logic valid,                                        // R
  output logic [ELEMENT_WIDTH-1:0] element,
  output logic signed [DELAY_WIDTH-1:0] delay,
  output logic [ANGLE_WIDTH-1:0] angle,
  output logic saturated,
  output logic active,                                       // frame registers
  output logic [ADDRESS_WIDTH-1:0] pointer,
  output logic full
);

  logic [PHASE_WIDTH-1:0] phase;
  logic signed [DELAY_WIDTH-1:0] delay_step;
  logic [PHASE_WIDTH-1:0] phase_step;
  logic signed [ACCEL_WIDTH-1:0] delay_accel;
  logic signed [ACCEL_WIDTH-1:0] phase_accel;

  logic signed [DELAY_WIDTH:0] delay_sum;
  logic signed [DELAY_WIDTH:0] step_sum;
  logic delay_overflow;
  logic step_overflow;
  logic signed [DELAY_WIDTH-1:0] delay_next;
  logic signed [DELAY_WIDTH-1:0] step_next;

  localparam logic signed [DELAY_WIDTH-1:0] DELAY_MAX = {1'b0, {(DELAY_WIDTH-1){1'b1}}};
  localparam logic signed [DELAY_WIDTH-1:0] DELAY_MIN = {1'b1, {(DELAY_WIDTH-1){1'b0}}};

  // SATURATING DELAY ADDS
  assign delay_sum = (DELAY_WIDTH+1)'(delay) + (DELAY_WIDTH+1)'(delay_step);
  assign step_sum = (DELAY_WIDTH+1)'(delay_step) + (DELAY_WIDTH+1)'(delay_accel);
  assign delay_overflow = delay_sum[DELAY_WIDTH] != delay_sum[DELAY_WIDTH-1];
  assign step_overflow = step_sum[DELAY_WIDTH] != step_sum[DELAY_WIDTH-1];

  always_comb begin
    delay_next = delay_sum[DELAY_WIDTH-1:0];
    if (delay_overflow) begin
      delay_next = delay_sum[DELAY_WIDTH] ? DELAY_MIN : DELAY_MAX;
    end
    step_next = step_sum[DELAY_WIDTH-1:0];
    if (step_overflow) begin
      step_next = step_sum[DELAY_WIDTH] ? DELAY_MIN : DELAY_MAX;
    end
  end

  assign angle = phase[PHASE_WIDTH-1:PHASE_WIDTH-ANGLE_WIDTH];

  // ELEMENT COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      element <= '0;
      active <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
      element <= '0;
      active <= marked;
    end else if (valid) begin
      valid <= !(&element);
      element <= element + 1'b1;
    end
  end

  // FRAME REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_accel <= '0;
      phase_accel <= '0;
      pointer <= '0;
      full <= 1'b0;
    end else if (start) begin
      delay_accel <= seed.delay_accel;
      phase_accel <= seed.phase_accel;
      pointer <= frame_pointer;
      full <= frame_full;
    end
  end

  // RECURRENCE
  // Each add closes on itself in one cycle, so the stage must not be retimed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay <= '0;
      delay_step <= '0;
      phase <= '0;
      phase_step <= '0;
      saturated <= 1'b0;
    end else if (start) begin
      delay <= seed.delay;
      delay_step <= seed.delay_step;
      phase <= seed.phase;
      phase_step <= seed.phase_step;
      saturated <= 1'b0;
    end else if (valid) begin
      delay <= delay_next;
      delay_step <= step_next;
      phase <= phase + phase_step;
      phase_step <= phase_step + PHASE_WIDTH'(phase_accel);
      saturated <= delay_overflow || step_overflow;
    end
  end

endmodule
