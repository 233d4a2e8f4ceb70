// North strip capture of the sample bus and beat acceptance.
module bf_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic [511:0] smp_data,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         drop
);

  localparam int SPACING = 8;              // edges between accepted beats
  localparam int WAKE = 4;                 // countdown after the reset

  logic [2:0] holdoff;
  logic       warm;
  logic       ready;
  logic       accept;
  logic       data_clk;

  // BEAT ACCEPTANCE
  assign ready = warm && (holdoff == '0);
  assign accept = smp_valid && ready;

  // The countdown starts at WAKE while in reset, so the first normal edge after release (m+2)
  // is followed by four edges of ignored beats and the first beat is accepted at edge m+6.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      drop <= 1'b0;
      warm <= 1'b0;
      holdoff <= 3'(WAKE);
    end else begin
      beat_valid <= accept;
      drop <= smp_valid && warm && (holdoff != '0);
      if (holdoff == 3'd1)
        warm <= 1'b1;
      if (accept)
        holdoff <= 3'(SPACING - 1);
      else if (holdoff != '0)
        holdoff <= holdoff - 3'd1;
    end
  end

  // SAMPLE REGISTERS
  // The gate opens in every cycle that could accept a beat, whether or not smp_valid is high, so that the
  // sample bus's valid reaches registers only. beat_data is read only with beat_valid.
  clock_gate u_data_gate (
    .clk(clk),
    .enable(ready || !reset_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= smp_data;
  end

endmodule
