// Beam lane of one user over the partition's eight elements.
module bf_lane
  import bf_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic clk,
  input logic reset_n,
  input logic start,
  input seed_t seed,
  input logic marked,
  input logic [ADDRESS_WIDTH-1:0] frame_pointer,
  input logic frame_full,
  output logic address_valid,                                // A, to the banks
  output logic address_read,
  output logic [ELEMENT_WIDTH-1:0] address_element,
  output logic [ADDRESS_WIDTH-1:0] address,
  input logic [ELEMENTS-1:0][WORD_WIDTH-1:0] bank_data,      // B3, from the banks
  input logic [ELEMENTS-1:0] bank_tag_valid,
  input logic [ELEMENTS-1:0][LANE_WIDTH-1:0] bank_tag_lane,
  output logic ready,                                        // S
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,
  output logic sum_clamp
);

  // Stage numbers count edges from the lane address register A (B1 to B5, F1 to F6, M1 to M3).
  localparam int BANK_STAGES = 5;
  localparam int TALLY_STAGES = 9;
  localparam int ANGLE_STAGES = 5;

  typedef struct packed {
    logic valid;
    logic [ELEMENT_WIDTH-1:0] element;
    logic read;
    logic clamp;
    logic [MU_WIDTH-1:0] mu;
    logic [ANGLE_WIDTH-1:0] angle;
  } access_t;

  typedef struct packed {
    logic valid;
    logic [ELEMENT_WIDTH-1:0] element;
    logic clamp;
  } tally_t;

  logic recurrence_valid;                                    // R
  logic [ELEMENT_WIDTH-1:0] recurrence_element;
  logic signed [DELAY_WIDTH-1:0] delay;
  logic [ANGLE_WIDTH-1:0] angle;
  logic saturated;
  logic active;
  logic [ADDRESS_WIDTH-1:0] pointer;
  logic full;

  logic [MU_WIDTH-1:0] address_mu;                           // A
  logic [ANGLE_WIDTH-1:0] address_angle;
  logic address_clamp;

  access_t access [1:BANK_STAGES];                           // B1 to B5
  logic [WORD_WIDTH-1:0] returned_word;                      // B4
  logic returned_tag_valid;
  logic [LANE_WIDTH-1:0] returned_tag_lane;
  logic [WORD_WIDTH-1:0] interpolator_word;                  // B5
  logic interpolator_tag_valid;
  logic [LANE_WIDTH-1:0] interpolator_tag_lane;

  tally_t tally [1:TALLY_STAGES];                            // F1 to M3
  logic [ANGLE_WIDTH-1:0] angle_delayed [1:ANGLE_STAGES];    // F1 to F5
  logic signed [Y_WIDTH-1:0] y_i;                            // M1
  logic signed [Y_WIDTH-1:0] y_q;
  logic signed [TRIG_WIDTH-1:0] cosine;
  logic signed [TRIG_WIDTH-1:0] sine;
  logic signed [ROTATED_WIDTH-1:0] z_i;                      // M3
  logic signed [ROTATED_WIDTH-1:0] z_q;

  // RECURRENCE
  bf_recurrence u_recurrence (
    .clk(clk),
    .reset_n(reset_n),
    .start(start),
    .seed(seed),
    .marked(marked),
    .frame_pointer(frame_pointer),
    .frame_full(frame_full),
    .valid(recurrence_valid),
    .element(recurrence_element),
    .delay(delay),
    .angle(angle),
    .saturated(saturated),
    .active(active),
    .pointer(pointer),
    .full(full)
  );

  // ADDRESS
  bf_address u_address (
    .clk(clk),
    .reset_n(reset_n),
    .valid(recurrence_valid),
    .element(recurrence_element),
    .delay(delay),
    .angle(angle),
    .saturated(saturated),
    .active(active),
    .pointer(pointer),
    .full(full),
    .address_valid(address_valid),
    .address_element(address_element),
    .address_read(address_read),
    .address(address),
    .address_mu(address_mu),
    .address_angle(address_angle),
    .address_clamp(address_clamp)
  );

  // BANK ACCESS PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= BANK_STAGES; stage++) begin
        access[stage] <= '0;
      end
    end else begin
      access[1] <= '{
        valid: address_valid,
        element: address_element,
        read: address_read,
        clamp: address_clamp,
        mu: address_mu,
        angle: address_angle
      };
      for (int stage = 2; stage <= BANK_STAGES; stage++) begin
        access[stage] <= access[stage-1];
      end
    end
  end

  // RETURN MULTIPLEXER
  bf_return_mux u_return (
    .clk(clk),
    .reset_n(reset_n),
    .select(access[3].element),
    .read(access[3].read),
    .bank_data(bank_data),
    .bank_tag_valid(bank_tag_valid),
    .bank_tag_lane(bank_tag_lane),
    .word(returned_word),
    .tag_valid(returned_tag_valid),
    .tag_lane(returned_tag_lane)
  );

  // INTERPOLATOR INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interpolator_word <= '0;
      interpolator_tag_valid <= 1'b0;
      interpolator_tag_lane <= '0;
    end else begin
      interpolator_word <= returned_word;
      interpolator_tag_valid <= returned_tag_valid;
      interpolator_tag_lane <= returned_tag_lane;
    end
  end

  // BANK LATENCY CHECK
`ifndef SYNTHESIS
  // Checks begin after the first reset cycle, because the state before it is random.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  // The access tag travels through the bank and must meet the lane's own record at B5.
  always_ff @(posedge clk) begin
    if (reset_n && checks_on && access[BANK_STAGES].valid) begin
      assert (interpolator_tag_valid == access[BANK_STAGES].read)
        else $error("lane %0d bank access latency differs from 5 cycles", LANE);
      assert (!access[BANK_STAGES].read || interpolator_tag_lane == LANE_WIDTH'(LANE))
        else $error("lane %0d received the access of another lane", LANE);
    end
  end
`endif

  // INTERPOLATOR
  bf_farrow u_farrow (
    .clk(clk),
    .reset_n(reset_n),
    .word(interpolator_word),
    .mu(access[BANK_STAGES].mu),
    .y_i(y_i),
    .y_q(y_q)
  );

  // ANGLE DELAY AND TABLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= ANGLE_STAGES; stage++) begin
        angle_delayed[stage] <= '0;
      end
    end else begin
      angle_delayed[1] <= access[BANK_STAGES].angle;
      for (int stage = 2; stage <= ANGLE_STAGES; stage++) begin
        angle_delayed[stage] <= angle_delayed[stage-1];
      end
    end
  end

  bf_phase_table u_phase_table (
    .clk(clk),
    .reset_n(reset_n),
    .angle(angle_delayed[ANGLE_STAGES]),
    .cosine(cosine),
    .sine(sine)
  );

  // ROTATOR
  bf_rotator u_rotator (
    .clk(clk),
    .reset_n(reset_n),
    .y_i(y_i),
    .y_q(y_q),
    .cosine(cosine),
    .sine(sine),
    .z_i(z_i),
    .z_q(z_q)
  );

  // ELEMENT TALLY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= TALLY_STAGES; stage++) begin
        tally[stage] <= '0;
      end
    end else begin
      tally[1] <= '{
        valid: access[BANK_STAGES].valid,
        element: access[BANK_STAGES].element,
        clamp: access[BANK_STAGES].clamp
      };
      for (int stage = 2; stage <= TALLY_STAGES; stage++) begin
        tally[stage] <= tally[stage-1];
      end
    end
  end

  // ACCUMULATOR
  bf_accumulator u_accumulator (
    .clk(clk),
    .reset_n(reset_n),
    .valid(tally[TALLY_STAGES].valid),
    .element(tally[TALLY_STAGES].element),
    .clamp(tally[TALLY_STAGES].clamp),
    .z_i(z_i),
    .z_q(z_q),
    .ready(ready),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_clamp(sum_clamp)
  );

endmodule
