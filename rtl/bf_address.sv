// Delay clamp, bank word address and fraction of one lane.
module bf_address
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic valid,                                         // R
  input logic [ELEMENT_WIDTH-1:0] element,
  input logic signed [DELAY_WIDTH-1:0] delay,
  input logic [ANGLE_WIDTH-1:0] angle,
  input logic saturated,
  input logic active,
  input logic [ADDRESS_WIDTH-1:0] pointer,
  input logic full,
  output logic address_valid,                                // A
  output logic [ELEMENT_WIDTH-1:0] address_element,
  output logic address_read,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [MU_WIDTH-1:0] address_mu,
  output logic [ANGLE_WIDTH-1:0] address_angle,
  output logic address_clamp
);

  localparam int FRACTION_WIDTH = 16;

  logic below;
  logic above;
  logic [ADDRESS_WIDTH-1:0] whole;
  logic [ADDRESS_WIDTH-1:0] integer_delay;
  logic [MU_WIDTH-1:0] mu;
  logic written;

  // CLAMP
  assign whole = delay[FRACTION_WIDTH+ADDRESS_WIDTH-1:FRACTION_WIDTH];
  assign below = delay[DELAY_WIDTH-1];
  assign above = !below
      && ((whole > ADDRESS_WIDTH'(DELAY_LIMIT))
          || ((whole == ADDRESS_WIDTH'(DELAY_LIMIT)) && (delay[FRACTION_WIDTH-1:0] != '0)));

  always_comb begin
    integer_delay = whole;
    mu = delay[FRACTION_WIDTH-1:FRACTION_WIDTH-MU_WIDTH];
    if (below) begin
      integer_delay = '0;
      mu = '0;
    end else if (above) begin
      integer_delay = ADDRESS_WIDTH'(DELAY_LIMIT);
      mu = '0;
    end
  end

  // VALIDITY
  // Words older than the last reset are masked by reading nothing.
  assign written = full || (integer_delay <= pointer);

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      address_element <= '0;
      address_read <= 1'b0;
      address <= '0;
      address_mu <= '0;
      address_angle <= '0;
      address_clamp <= 1'b0;
    end else begin
      address_valid <= valid;
      address_element <= element;
      address_read <= active && written;
      address <= pointer - integer_delay;
      address_mu <= mu;
      address_angle <= angle;
      address_clamp <= active && (below || above || saturated);
    end
  end

endmodule
