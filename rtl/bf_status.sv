// Sticky status bits, drop counter and frame counter of the core.
module bf_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_reset_n,
  input  logic        beat_valid,
  input  logic        drop,
  input  logic        clamp,
  input  logic        seed_saturated,
  input  logic        late_start,
  input  logic [3:0]  clear_toggle,
  output logic [3:0]  status,
  output logic [15:0] drop_count,
  output logic [31:0] frame
);

  logic [3:0] clear_seen;
  logic [3:0] clear;
  logic [3:0] events;

  // CLEAR DETECTION
  // The copy follows the toggles in every cycle, and an AXI reset that returns them to zero is no clear.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = axi_reset_n ? (clear_toggle ^ clear_seen) : 4'b0000;
  assign events = {late_start, seed_saturated, clamp, drop};

  // STICKY BITS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
      drop_count <= '0;
      frame <= '0;
    end else begin
      status <= events | (status & ~clear);
      if (drop) begin
        if (clear[0])
          drop_count <= 16'd1;
        else if (drop_count != '1)
          drop_count <= drop_count + 16'd1;
      end else if (clear[0]) begin
        drop_count <= '0;
      end
      if (beat_valid)
        frame <= frame + 32'd1;
    end
  end

endmodule
