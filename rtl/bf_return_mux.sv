// Return multiplexer of one lane from the eight bank output registers.
module bf_return_mux
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [ELEMENT_WIDTH-1:0] select,                    // B3
  input logic read,
  input logic [ELEMENTS-1:0][WORD_WIDTH-1:0] bank_data,
  input logic [ELEMENTS-1:0] bank_tag_valid,
  input logic [ELEMENTS-1:0][LANE_WIDTH-1:0] bank_tag_lane,
  output logic [WORD_WIDTH-1:0] word,                        // B4
  output logic tag_valid,
  output logic [LANE_WIDTH-1:0] tag_lane
);

  logic [WORD_WIDTH-1:0] selected;

  // SELECT
  // A lane that reads nothing takes a zero word, which is how invalid words read as zero.
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < ELEMENTS; bank++) begin
      if (read && (select == ELEMENT_WIDTH'(bank))) begin
        selected = selected | bank_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word <= '0;
    end else begin
      word <= selected;
    end
  end

  // ACCESS TAG
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
      tag_lane <= '0;
    end else begin
      tag_valid <= bank_tag_valid[select];
      tag_lane <= bank_tag_lane[select];
    end
  end

endmodule
