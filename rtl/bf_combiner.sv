// Combiner of the four partials per user and beam output register.
module bf_combiner (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic [3:0]       partial_valid,
  input  logic [1:0]       partial_lane,
  input  logic [3:0]       partial_clamp,
  input  logic [3:0][39:0] partial_data,
  output logic             beam_valid,
  output logic [127:0]     beam_data,
  output logic             clamp
);

  localparam int TOTAL_WIDTH = 23;                         // four partials, exact
  localparam int FLIGHT = 35;              // beat edge t to t+35

  logic [FLIGHT-1:0]                  flight;
  logic                               pair_valid;
  logic [1:0]                         pair_lane;
  logic [1:0][TOTAL_WIDTH-1:0]        pair_i;               // sum and carry
  logic [1:0][TOTAL_WIDTH-1:0]        pair_q;
  logic [1:0][TOTAL_WIDTH-1:0]        save_i;
  logic [1:0][TOTAL_WIDTH-1:0]        save_q;
  logic                               pair_clk;
  logic                               total_valid;
  logic [1:0]                         total_lane;
  logic signed [TOTAL_WIDTH-1:0]      total_i;
  logic signed [TOTAL_WIDTH-1:0]      total_q;
  logic                               total_clk;
  logic [31:0]                        beam_word;
  logic [2:0][31:0]                   result;
  logic [2:0]                         result_clk;
  logic                               beam_clk;

  // BEAM TIMING
  // beam_valid is timed by the top's own beat record, 36 edges after the capture.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
      beam_valid <= 1'b0;
    end else begin
      flight <= {flight[FLIGHT-2:0], beat_valid};
      beam_valid <= flight[FLIGHT-1];
    end
  end

  // CLAMP EVENT
  always_ff @(posedge clk) begin
    if (!reset_n)
      clamp <= 1'b0;
    else
      clamp <= (partial_valid & partial_clamp) != '0;
  end

  // CARRY-SAVE SUMS
  // The partials come from the four partitions' south edges, so this stage only compresses them
  // to a sum and a carry word and leaves the wires most of the cycle.
  function automatic logic [1:0][TOTAL_WIDTH-1:0] compress(input logic [TOTAL_WIDTH-1:0] first,
                                                            input logic [TOTAL_WIDTH-1:0] second,
                                                            input logic [TOTAL_WIDTH-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    logic [3:0][TOTAL_WIDTH-1:0] part_i;
    logic [3:0][TOTAL_WIDTH-1:0] part_q;
    logic [1:0][TOTAL_WIDTH-1:0] first_i;
    logic [1:0][TOTAL_WIDTH-1:0] first_q;
    for (int partition = 0; partition < 4; partition++) begin
      part_i[partition] = TOTAL_WIDTH'(signed'(partial_data[partition][19:0]));
      part_q[partition] = TOTAL_WIDTH'(signed'(partial_data[partition][39:20]));
    end
    first_i = compress(part_i[0], part_i[1], part_i[2]);
    first_q = compress(part_q[0], part_q[1], part_q[2]);
    save_i = compress(first_i[0], first_i[1], part_i[3]);
    save_q = compress(first_q[0], first_q[1], part_q[3]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_lane <= '0;
    end else begin
      pair_valid <= partial_valid[0];
      pair_lane <= partial_lane;
    end
  end

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(partial_valid[0] || !reset_n),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_i <= save_i;
    pair_q <= save_q;
  end

  // TOTALS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
      total_lane <= '0;
    end else begin
      total_valid <= pair_valid;
      total_lane <= pair_lane;
    end
  end

  clock_gate u_total_gate (
    .clk(clk),
    .enable(pair_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= pair_i[0] + pair_i[1] + TOTAL_WIDTH'(4);
    total_q <= pair_q[0] + pair_q[1] + TOTAL_WIDTH'(4);
  end

  // ROUND AND SATURATE
  assign beam_word = {limit(total_q), limit(total_i)};

  // The low three bits fall away in the floor division.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] limit(input logic signed [TOTAL_WIDTH-1:0] total);
    logic signed [TOTAL_WIDTH-4:0] scaled;
    scaled = total[TOTAL_WIDTH-1:3];
    if (scaled[TOTAL_WIDTH-4:15] == {(TOTAL_WIDTH-18){scaled[15]}})
      limit = scaled[15:0];
    else
      limit = scaled[TOTAL_WIDTH-4] ? 16'h8000 : 16'h7fff;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // USER RESULTS
  // Users 0 to 2 wait here for the beam edge, and user 3's total reaches it at t+35, so its
  // word goes straight into the beam register.
  for (genvar user = 0; user < 3; user++) begin : gen_result
    logic [31:0] word;

    clock_gate u_result_gate (
      .clk(clk),
      .enable((total_valid && (total_lane == 2'(user))) || !reset_n),
      .test_enable(scan_en),
      .gated_clk(result_clk[user])
    );

    always_ff @(posedge result_clk[user]) begin
      word <= beam_word;
    end

    assign result[user] = word;
  end

  // BEAM OUTPUT REGISTER
  clock_gate u_beam_gate (
    .clk(clk),
    .enable(flight[FLIGHT-1] || !reset_n),
    .test_enable(scan_en),
    .gated_clk(beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    if (!reset_n)
      beam_data <= '0;
    else
      beam_data <= {beam_word, result};
  end

endmodule
