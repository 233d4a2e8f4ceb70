// Frame schedule of one user: arm, apply, dwell and entry advance.
module bf_schedule (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_reset_n,
  input  logic        decide,
  input  logic        arm,
  input  logic        enable,
  input  logic [7:0]  length,
  input  logic [15:0] dwell,
  input  logic [31:0] start,
  input  logic [31:0] frame,
  output logic        armed,
  output logic        active,
  output logic        late,
  output logic        read,
  output logic [7:0]  read_entry
);

  logic        due;
  logic        pending_clear;
  logic        apply;
  logic        advance;
  logic        wrap;
  logic        next_active;
  logic [7:0]  next_entry;
  logic [7:0]  entry;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        exact;
  logic [7:0]  length_copy;
  logic [15:0] dwell_copy;
  // Only the sign of the distance to START is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */

  // START COMPARISON
  // The frame count moves only at a decision and beats are 8 edges apart, so a flag registered
  // one edge early is exact at the decision.
  assign distance = frame + 32'd1 - start;

  always_ff @(posedge clk) begin
    due <= !distance[31];
    exact <= (distance == '0);
  end

  // NEXT FRAME
  assign apply = armed && due;
  assign late = decide && apply && !exact;

  // The dwell and length compares are registered, since count and entry change only at decisions.
  always_ff @(posedge clk) begin
    advance <= (count == dwell_copy);
    wrap <= (entry == length_copy);
  end

  // The increment is registered ahead of the decision, since decisions are at least 8 edges apart.
  always_ff @(posedge clk) begin
    count_next <= count + 16'd1;
  end

  always_comb begin
    next_active = active;
    next_entry = entry;
    if (apply) begin
      next_active = enable;
      next_entry = '0;
    end else if (pending_clear) begin
      next_active = 1'b0;
    end else if (active && advance) begin
      next_entry = wrap ? 8'd0 : entry + 8'd1;
    end
  end

  assign read = decide && next_active;
  assign read_entry = next_entry;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      pending_clear <= 1'b0;
      active <= 1'b0;
      entry <= '0;
      count <= '0;
    end else begin
      if (!axi_reset_n)
        armed <= 1'b0;
      else if (arm)
        armed <= 1'b1;
      else if (decide && apply)
        armed <= 1'b0;

      // An AXI reset deactivates the user at the next decision unless a new arm applies there.
      if (!axi_reset_n)
        pending_clear <= 1'b1;
      else if (decide)
        pending_clear <= 1'b0;

      if (decide) begin
        active <= next_active;
        entry <= next_entry;
        if (apply || pending_clear || advance)
          count <= '0;
        else if (active)
          count <= count_next;
      end
    end
  end

  // APPLIED COPIES
  always_ff @(posedge clk) begin
    if (decide && apply) begin
      length_copy <= length;
      dwell_copy <= dwell;
    end
  end

endmodule
