// Beam-focusing partition of eight elements and four user lanes.
module bf_partition
  import bf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic [127:0] smp_data,
  input logic seed_valid,
  input logic [1:0] seed_lane,
  input logic seed_half,
  input logic [63:0] seed_data,
  output logic psum_valid,
  output logic [1:0] psum_lane,
  output logic psum_clamp,
  output logic [39:0] psum_data,
  // Scan is stitched in the layout, so the chain ends and the test mode are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic test_mode,
  input logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic scan_en,
  output logic [7:0] scan_out
);

  localparam int START_STAGES = 2 * (LANES - 1);

  logic reset_n;
  logic beat;                                                // partition input register
  logic sample_clk;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] samples;
  logic seed_clk;
  logic seed_in_valid;
  logic [LANE_WIDTH-1:0] seed_in_lane;
  logic seed_in_half;
  logic [HALF_WIDTH-1:0] seed_in_data;

  logic [START_STAGES:0] beat_delayed;
  logic [LANES-1:0] start;

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ELEMENTS-1:0][WORD_WIDTH-1:0] write_words;
  logic [ADDRESS_WIDTH-1:0] frame_pointer;
  logic frame_full;

  seed_t seed [LANES];
  logic [LANES-1:0] marked;

  logic [LANES-1:0] address_valid;
  logic [LANES-1:0] address_read;
  logic [LANES-1:0][ELEMENT_WIDTH-1:0] address_element;
  logic [LANES-1:0][ADDRESS_WIDTH-1:0] address;

  logic [ELEMENTS-1:0][WORD_WIDTH-1:0] bank_data;
  logic [ELEMENTS-1:0] bank_tag_valid;
  logic [ELEMENTS-1:0][LANE_WIDTH-1:0] bank_tag_lane;

  logic [LANES-1:0] ready;
  logic [LANES-1:0][SUM_WIDTH-1:0] sum_i;
  logic [LANES-1:0][SUM_WIDTH-1:0] sum_q;
  logic [LANES-1:0] sum_clamp;

  assign scan_out = '0;

  // RESET
  // The pin is already synchronous, so one port register puts the partition into reset one edge later.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SAMPLE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 1'b0;
    end else begin
      beat <= smp_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(smp_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!reset_n) begin
      samples <= '0;
    end else begin
      samples <= smp_data;
    end
  end

  // SEED PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_in_valid <= 1'b0;
    end else begin
      seed_in_valid <= seed_valid;
    end
  end

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!reset_n) begin
      seed_in_lane <= '0;
      seed_in_half <= 1'b0;
      seed_in_data <= '0;
    end else begin
      seed_in_lane <= seed_lane;
      seed_in_half <= seed_half;
      seed_in_data <= seed_data;
    end
  end

  // LANE STARTS
  // Lane l takes element 0 of a frame 2l cycles after lane 0, so the lanes read banks of equal parity.
  assign beat_delayed[0] = beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_delayed[START_STAGES:1] <= '0;
    end else begin
      beat_delayed[START_STAGES:1] <= beat_delayed[START_STAGES-1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane] = beat_delayed[2*lane];
    end
  end

  // SAMPLE WRITER
  bf_sample_writer u_writer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .write_first(beat),
    .write_second(beat_delayed[1]),
    .samples(samples),
    .write_address(write_address),
    .write_words(write_words),
    .frame_pointer(frame_pointer),
    .frame_full(frame_full)
  );

  // BANKS
  for (genvar bank = 0; bank < ELEMENTS; bank++) begin : g_bank
    bf_bank_port #(
      .BANK(bank)
    ) u_port (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(scan_en),
      .lane_valid(address_valid),
      .lane_read(address_read),
      .lane_element(address_element),
      .lane_address(address),
      .write_first(beat),
      .write_second(beat_delayed[1]),
      .write_address(write_address),
      .write_word(write_words[bank]),
      .bank_data(bank_data[bank]),
      .tag_valid(bank_tag_valid[bank]),
      .tag_lane(bank_tag_lane[bank])
    );
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bf_seed_register #(
      .LANE(lane)
    ) u_seed (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(scan_en),
      .seed_valid(seed_in_valid),
      .seed_lane(seed_in_lane),
      .seed_half(seed_in_half),
      .seed_data(seed_in_data),
      .take(start[lane]),
      .seed(seed[lane]),
      .marked(marked[lane])
    );

    bf_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .start(start[lane]),
      .seed(seed[lane]),
      .marked(marked[lane]),
      .frame_pointer(frame_pointer),
      .frame_full(frame_full),
      .address_valid(address_valid[lane]),
      .address_read(address_read[lane]),
      .address_element(address_element[lane]),
      .address(address[lane]),
      .bank_data(bank_data),
      .bank_tag_valid(bank_tag_valid),
      .bank_tag_lane(bank_tag_lane),
      .ready(ready[lane]),
      .sum_i(sum_i[lane]),
      .sum_q(sum_q[lane]),
      .sum_clamp(sum_clamp[lane])
    );
  end

  // PARTIAL OUTPUT
  bf_psum_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .ready(ready),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_clamp(sum_clamp),
    .psum_valid(psum_valid),
    .psum_lane(psum_lane),
    .psum_clamp(psum_clamp),
    .psum_data(psum_data)
  );

endmodule
