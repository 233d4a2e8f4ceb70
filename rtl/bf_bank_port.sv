// Access register, macro and output register of one delay-line bank.
module bf_bank_port
  import bf_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic reset_n,
  input logic test_enable,
  input logic [LANES-1:0] lane_valid,
  input logic [LANES-1:0] lane_read,
  input logic [LANES-1:0][ELEMENT_WIDTH-1:0] lane_element,
  input logic [LANES-1:0][ADDRESS_WIDTH-1:0] lane_address,
  input logic write_first,
  input logic write_second,
  input logic [ADDRESS_WIDTH-1:0] write_address,
  input logic [WORD_WIDTH-1:0] write_word,
  output logic [WORD_WIDTH-1:0] bank_data,                   // B3
  output logic tag_valid,                                    // B3 read of a lane
  output logic [LANE_WIDTH-1:0] tag_lane
);

  logic [LANES-1:0] addressed;
  logic [LANES-1:0] request;
  logic read_hit;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [LANE_WIDTH-1:0] read_lane;
  logic write_due;
  logic write_now;
  logic data_clk;

  logic access_ce;                                           // B1
  logic access_we;
  logic [ADDRESS_WIDTH-1:0] access_address;
  logic [WORD_WIDTH-1:0] access_data;
  logic [WORD_WIDTH-1:0] ram_data;                           // B2

  logic access_tag_valid;
  logic [LANE_WIDTH-1:0] access_tag_lane;
  logic ram_tag_valid;
  logic [LANE_WIDTH-1:0] ram_tag_lane;

  // LANE REQUESTS
  always_comb begin
    read_address = '0;
    read_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      addressed[lane] = lane_valid[lane] && (lane_element[lane] == ELEMENT_WIDTH'(BANK));
      request[lane] = addressed[lane] && lane_read[lane];
      if (request[lane]) begin
        read_address = read_address | lane_address[lane];
        read_lane = read_lane | LANE_WIDTH'(lane);
      end
    end
  end

  assign read_hit = |request;

  // WRITE SLOT
  // A beat's word goes in at the first write cycle unless a lane reads the bank then.
  assign write_due = write_second && !access_we;
  assign write_now = !read_hit && (write_first || write_due);

  // ACCESS REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
      access_address <= '0;
    end else begin
      access_ce <= read_hit || write_now;
      access_we <= write_now;
      access_address <= read_hit ? read_address : write_address;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(write_first || write_second || !reset_n),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      access_data <= '0;
    end else begin
      access_data <= write_word;
    end
  end

  // MACRO
  bank_ram u_bank (
    .clk(clk),
    .ce(access_ce),
    .we(access_we),
    .addr(access_address),
    .wdata(access_data),
    .rdata(ram_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= ram_data;
    end
  end

  // ACCESS TAG
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_tag_valid <= 1'b0;
      access_tag_lane <= '0;
      ram_tag_valid <= 1'b0;
      ram_tag_lane <= '0;
      tag_valid <= 1'b0;
      tag_lane <= '0;
    end else begin
      access_tag_valid <= read_hit;
      access_tag_lane <= read_lane;
      ram_tag_valid <= access_tag_valid;
      ram_tag_lane <= access_tag_lane;
      tag_valid <= ram_tag_valid;
      tag_lane <= ram_tag_lane;
    end
  end

  // SCHEDULE CHECKS
`ifndef SYNTHESIS
  // Checks begin after the first reset cycle, because the state before it is random.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(read_hit && write_due))
        else $error("bank %0d read in both write cycles of a beat", BANK);
      assert ((addressed & (addressed - 1'b1)) == '0)
        else $error("bank %0d addressed by two lanes", BANK);
    end
  end
`endif

endmodule
