// Cubic Lagrange interpolator of the I and Q components in Horner form.
module bf_farrow
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [WORD_WIDTH-1:0] word,                         // B5
  input logic [MU_WIDTH-1:0] mu,
  output logic signed [Y_WIDTH-1:0] y_i,                     // M1
  output logic signed [Y_WIDTH-1:0] y_q
);

  localparam int COMPONENTS = 2;

  logic signed [COMPONENT_WIDTH-1:0] point [COMPONENTS][TAPS];
  logic signed [COEFF_WIDTH-1:0] cubic [COMPONENTS];         // F1
  logic signed [COEFF_WIDTH-1:0] square [COMPONENTS];
  logic signed [COEFF_WIDTH-1:0] linear [COMPONENTS][1:3];
  logic signed [BASE_WIDTH-1:0] base [COMPONENTS][1:5];
  logic [MU_WIDTH-1:0] mu_delayed [1:5];
  logic signed [COEFF_WIDTH-1:0] second [COMPONENTS];        // F3
  logic signed [COEFF_WIDTH-1:0] first [COMPONENTS];         // F5
  logic signed [Y_WIDTH-1:0] interpolated [COMPONENTS];      // M1

  // TAPS
  always_comb begin
    for (int component = 0; component < COMPONENTS; component++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        point[component][tap] = word[tap*SAMPLE_WIDTH+component*COMPONENT_WIDTH+:COMPONENT_WIDTH];
      end
    end
  end

  // COEFFICIENTS
  localparam logic signed [COEFF_WIDTH-1:0] TWO = COEFF_WIDTH'(2);
  localparam logic signed [COEFF_WIDTH-1:0] THREE = COEFF_WIDTH'(3);
  localparam logic signed [COEFF_WIDTH-1:0] SIX = COEFF_WIDTH'(6);
  localparam logic signed [BASE_WIDTH-1:0] BASE_SIX = BASE_WIDTH'(6);

  always_ff @(posedge clk) begin
    for (int component = 0; component < COMPONENTS; component++) begin
      if (!reset_n) begin
        cubic[component] <= '0;
        square[component] <= '0;
        linear[component][1] <= '0;
        base[component][1] <= '0;
      end else begin
        cubic[component] <= COEFF_WIDTH'(point[component][3] - point[component][0])
            + THREE * COEFF_WIDTH'(point[component][1] - point[component][2]);
        square[component] <= THREE * COEFF_WIDTH'(point[component][0] + point[component][2])
            - SIX * COEFF_WIDTH'(point[component][1]);
        linear[component][1] <= SIX * COEFF_WIDTH'(point[component][2])
            - TWO * COEFF_WIDTH'(point[component][0])
            - THREE * COEFF_WIDTH'(point[component][1])
            - COEFF_WIDTH'(point[component][3]);
        base[component][1] <= BASE_SIX * BASE_WIDTH'(point[component][1]);
      end
    end
  end

  // ADDEND AND FRACTION DELAYS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        mu_delayed[stage] <= '0;
      end
      for (int component = 0; component < COMPONENTS; component++) begin
        linear[component][2] <= '0;
        linear[component][3] <= '0;
        for (int stage = 2; stage <= 5; stage++) begin
          base[component][stage] <= '0;
        end
      end
    end else begin
      mu_delayed[1] <= mu;
      for (int stage = 2; stage <= 5; stage++) begin
        mu_delayed[stage] <= mu_delayed[stage-1];
      end
      for (int component = 0; component < COMPONENTS; component++) begin
        linear[component][2] <= linear[component][1];
        linear[component][3] <= linear[component][2];
        for (int stage = 2; stage <= 5; stage++) begin
          base[component][stage] <= base[component][stage-1];
        end
      end
    end
  end

  // HORNER STEPS
  for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
    bf_horner_step #(
      .X_WIDTH(COEFF_WIDTH),
      .ADDEND_WIDTH(COEFF_WIDTH),
      .OUT_WIDTH(COEFF_WIDTH)
    ) u_second (
      .clk(clk),
      .reset_n(reset_n),
      .x(cubic[component]),
      .mu(mu_delayed[1]),
      .addend(square[component]),
      .result(second[component])
    );

    bf_horner_step #(
      .X_WIDTH(COEFF_WIDTH),
      .ADDEND_WIDTH(COEFF_WIDTH),
      .OUT_WIDTH(COEFF_WIDTH)
    ) u_first (
      .clk(clk),
      .reset_n(reset_n),
      .x(second[component]),
      .mu(mu_delayed[3]),
      .addend(linear[component][3]),
      .result(first[component])
    );

    bf_horner_step #(
      .X_WIDTH(COEFF_WIDTH),
      .ADDEND_WIDTH(BASE_WIDTH),
      .OUT_WIDTH(Y_WIDTH)
    ) u_value (
      .clk(clk),
      .reset_n(reset_n),
      .x(first[component]),
      .mu(mu_delayed[5]),
      .addend(base[component][5]),
      .result(interpolated[component])
    );
  end

  assign y_i = interpolated[0];
  assign y_q = interpolated[1];

endmodule
