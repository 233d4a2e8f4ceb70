// Closed-form seeds of the first element of one partition, in a carry-save stage and a sum stage.
module bf_seed_calc #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic [63:0] entry_half,
  input  logic        phase,
  output logic [63:0] seed,
  output logic        saturated
);

  localparam int FIRST = 8 * PARTITION;                      // n0
  localparam int SECOND = FIRST * (FIRST - 1) / 2;           // n0*(n0-1)/2
  localparam int VALUE_WIDTH = 30;                           // |v| < 2^28 at n0 = 24
  localparam int STEP_WIDTH = 27;                            // |d| < 2^24 at n0 = 24
  localparam logic [23:0] HIGH = 24'h7fffff;
  localparam logic [23:0] LOW = 24'h800000;

  logic signed [23:0]                 value;
  logic signed [23:0]                 step;
  logic signed [15:0]                 accel;
  logic [5:0][VALUE_WIDTH-1:0]        value_term;
  logic [2:0][STEP_WIDTH-1:0]         step_term;
  logic [1:0][VALUE_WIDTH-1:0]        value_pair;
  logic [1:0][STEP_WIDTH-1:0]         step_pair;
  logic [1:0][VALUE_WIDTH-1:0]        value_saved;
  logic [1:0][STEP_WIDTH-1:0]         step_saved;
  logic [15:0]                        accel_q;
  logic                               phase_q;
  logic [VALUE_WIDTH-1:0]             value_sum;
  logic [STEP_WIDTH-1:0]              step_sum;
  logic                               value_fits;
  logic                               step_fits;
  logic [23:0]                        value_limited;
  logic [23:0]                        step_limited;

  assign value = entry_half[23:0];
  assign step = entry_half[47:24];
  assign accel = entry_half[63:48];

  // TERMS
  // The constants are spent as shifted copies, one for each set bit (24 = 16 + 8, 276 = 256 + 16 + 4),
  // which gives at most six value terms and three step terms for partitions 0 to 3.
  always_comb begin
    int count;
    value_term = '0;
    step_term = '0;
    value_term[0] = VALUE_WIDTH'(value);
    step_term[0] = STEP_WIDTH'(step);
    count = 1;
    for (int shift = 0; shift < 5; shift++) begin
      if (((FIRST >> shift) & 1) == 1) begin
        value_term[count] = VALUE_WIDTH'(step) << shift;
        step_term[count] = STEP_WIDTH'(accel) << shift;
        count++;
      end
    end
    for (int shift = 0; shift < 9; shift++) begin
      if (((SECOND >> shift) & 1) == 1) begin
        value_term[count] = VALUE_WIDTH'(accel) << shift;
        count++;
      end
    end
  end

  // CARRY-SAVE STAGE
  function automatic logic [1:0][VALUE_WIDTH-1:0] compress(input logic [VALUE_WIDTH-1:0] first,
                                                            input logic [VALUE_WIDTH-1:0] second,
                                                            input logic [VALUE_WIDTH-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    logic [1:0][VALUE_WIDTH-1:0] low;
    logic [1:0][VALUE_WIDTH-1:0] high;
    logic [1:0][VALUE_WIDTH-1:0] middle;
    logic [1:0][VALUE_WIDTH-1:0] step_wide;
    low = compress(value_term[0], value_term[1], value_term[2]);
    high = compress(value_term[3], value_term[4], value_term[5]);
    middle = compress(low[0], low[1], high[0]);
    value_pair = compress(middle[0], middle[1], high[1]);
    step_wide = compress(VALUE_WIDTH'(step_term[0]), VALUE_WIDTH'(step_term[1]), VALUE_WIDTH'(step_term[2]));
    step_pair[0] = step_wide[0][STEP_WIDTH-1:0];
    step_pair[1] = step_wide[1][STEP_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    value_saved <= value_pair;
    step_saved <= step_pair;
    accel_q <= accel;
    phase_q <= phase;
  end

  // SUM STAGE
  // Both sums are exact in two's complement at their widths. The phase half takes their low
  // 24 bits, which are the sums modulo 2^24.
  assign value_sum = value_saved[0] + value_saved[1];
  assign step_sum = step_saved[0] + step_saved[1];
  assign value_fits = (value_sum[VALUE_WIDTH-1:23] == {(VALUE_WIDTH-23){value_sum[23]}});
  assign step_fits = (step_sum[STEP_WIDTH-1:23] == {(STEP_WIDTH-23){step_sum[23]}});
  assign value_limited = value_fits ? value_sum[23:0] : (value_sum[VALUE_WIDTH-1] ? LOW : HIGH);
  assign step_limited = step_fits ? step_sum[23:0] : (step_sum[STEP_WIDTH-1] ? LOW : HIGH);

  assign seed[23:0] = phase_q ? value_sum[23:0] : value_limited;
  assign seed[47:24] = phase_q ? step_sum[23:0] : step_limited;
  assign seed[63:48] = accel_q;
  assign saturated = !value_fits || !step_fits;

endmodule
