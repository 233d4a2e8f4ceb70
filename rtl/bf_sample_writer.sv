// Sample history and bank write words of the partition's eight elements.
module bf_sample_writer
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic test_enable,
  input logic write_first,                                   // first write cycle of a beat
  input logic write_second,                                  // second write cycle of a beat
  input logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] samples,      // held beat samples
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [ELEMENTS-1:0][WORD_WIDTH-1:0] write_words,
  output logic [ADDRESS_WIDTH-1:0] frame_pointer,
  output logic frame_full
);

  logic history_clk;
  logic [ELEMENTS-1:0][(TAPS-1)*SAMPLE_WIDTH-1:0] history;   // x[k-3], x[k-2], x[k-1]
  logic [ADDRESS_WIDTH-1:0] pointer;
  logic full;
  logic [ADDRESS_WIDTH-1:0] held_pointer;
  logic held_full;

  // WRITE WORDS
  assign write_address = pointer;

  always_comb begin
    for (int element = 0; element < ELEMENTS; element++) begin
      write_words[element] = {history[element], samples[element]};
    end
  end

  // HISTORY
  clock_gate u_history_gate (
    .clk(clk),
    .enable(write_second || !reset_n),
    .test_enable(test_enable),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!reset_n) begin
      history <= '0;
    end else begin
      for (int element = 0; element < ELEMENTS; element++) begin
        history[element] <= {history[element][(TAPS-2)*SAMPLE_WIDTH-1:0], samples[element]};
      end
    end
  end

  // BEAT POINTER AND FILL
  // The pointer advances after the second write cycle, so both write cycles use it unchanged.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
      full <= 1'b0;
    end else if (write_second) begin
      pointer <= pointer + 1'b1;
      if (&pointer) begin
        full <= 1'b1;
      end
    end
  end

  // FRAME POINTER FOR THE LANES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_pointer <= '0;
      held_full <= 1'b0;
    end else if (write_first) begin
      held_pointer <= pointer;
      held_full <= full;
    end
  end

  assign frame_pointer = write_first ? pointer : held_pointer;
  assign frame_full = write_first ? full : held_full;

endmodule
