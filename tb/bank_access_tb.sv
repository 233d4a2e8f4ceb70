`timescale 1ns/1ps

module bank_access_tb;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BEATS = 24;               // frames driven
  localparam int SPACING = 8;              // cycles between beats
  localparam int LIMIT = 5;                // largest latency allowed
  localparam int DEPTH = 64;               // reads remembered per lane
  localparam real PERIOD_NS = 0.7407;

  // PORTS
  logic clk;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic seed_valid = 1'b0;
  logic [1:0] seed_lane = '0;
  logic seed_half = 1'b0;
  logic [63:0] seed_data = '0;
  // The partial sums and the chains are not checked here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic psum_valid;
  logic [1:0] psum_lane;
  logic psum_clamp;
  logic [39:0] psum_data;
  logic [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .seed_valid(seed_valid),
    .seed_lane(seed_lane),
    .seed_half(seed_half),
    .seed_data(seed_data),
    .psum_valid(psum_valid),
    .psum_lane(psum_lane),
    .psum_clamp(psum_clamp),
    .psum_data(psum_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // MEASUREMENT STATE
  int cycle;
  int latency [BANKS];                     // -1 none yet, -2 inconsistent
  int worst [BANKS];
  int seen [LANES][BANKS];
  int reads = 0;
  int unmatched = 0;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  task automatic record(input logic [1:0] lane, input logic [2:0] bank, input int value);
    seen[lane][bank]++;
    if (latency[bank] == -1)
      latency[bank] = value;
    else if (latency[bank] != value)
      latency[bank] = -2;
    if (value > worst[bank])
      worst[bank] = value;
  endtask

  // PROBES
  // Each read at the lane address register A is matched with the first later word at the
  // interpolator input register B5 that holds the same element and address. A sample carries its
  // element in bits 15:13, a one in bit 12 and its beat in bits 11:0, so the match is unique within
  // a frame and a zero word (a lane that reads nothing) never matches.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    int pending_cycle [DEPTH];
    int pending_bank [DEPTH];
    int pending_address [DEPTH];
    bit pending_used [DEPTH];

    initial forever begin
      logic [2:0] word_bank;
      logic [6:0] word_address;
      logic word_marked;
      @(negedge clk);
      if (dut.g_lane[lane].u_lane.interpolator_tag_valid) begin
        word_bank = dut.g_lane[lane].u_lane.interpolator_word[15:13];
        word_address = dut.g_lane[lane].u_lane.interpolator_word[6:0];
        word_marked = dut.g_lane[lane].u_lane.interpolator_word[12];
        for (int index = 0; index < DEPTH; index++) begin
          if (pending_used[index] && word_marked && pending_bank[index] == int'(word_bank)
              && pending_address[index] == int'(word_address)) begin
            record(2'(lane), 3'(pending_bank[index]), cycle - pending_cycle[index]);
            pending_used[index] = 1'b0;
            break;
          end
        end
      end

      for (int index = 0; index < DEPTH; index++) begin
        if (pending_used[index] && cycle - pending_cycle[index] > 4 * LIMIT) begin
          unmatched++;
          pending_used[index] = 1'b0;
          if (unmatched <= 8)
            $display("lane %0d read of bank %0d address %0d at cycle %0d never reached B5", lane,
                     pending_bank[index], pending_address[index], pending_cycle[index]);
        end
      end

      if (dut.g_lane[lane].u_lane.address_valid && dut.g_lane[lane].u_lane.address_read) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (!pending_used[index]) begin
            pending_used[index] = 1'b1;
            pending_cycle[index] = cycle;
            pending_bank[index] = int'(dut.g_lane[lane].u_lane.address_element);
            pending_address[index] = int'(dut.g_lane[lane].u_lane.address);
            reads++;
            break;
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge. Lane l reads every element at an integer delay of l + 1
  // samples. A beat is driven in the cycle before the partition's input register takes it (edge
  // t+1), and seed beat b of its frame is taken at edge t+4+b, inside each lane's window.
  function automatic logic [63:0] delay_half(input int lane);
    return {16'd0, 24'd0, 24'(lane + 1) << 16};
  endfunction

  task automatic drive_frame(input logic [11:0] beat);
    @(negedge clk);
    smp_valid = 1'b1;
    for (int element = 0; element < BANKS; element++)
      smp_data[16*element +: 16] = {3'(element), 1'b1, beat};
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (2)
      @(negedge clk);
    for (int index = 0; index < 2 * LANES; index++) begin
      seed_valid = 1'b1;
      seed_lane = 2'(index / 2);
      seed_half = index[0];
      seed_data = index[0] ? 64'd0 : delay_half(index / 2);
      @(negedge clk);
    end
    seed_valid = 1'b0;
    repeat (2 * SPACING - 4 - 2 * LANES)
      @(negedge clk);
  endtask

  initial begin
    bit pass;
    for (int bank = 0; bank < BANKS; bank++) begin
      latency[bank] = -1;
      worst[bank] = 0;
      for (int lane = 0; lane < LANES; lane++)
        seen[lane][bank] = 0;
    end

    repeat (10)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (10)
      @(negedge clk);
    for (int beat = 0; beat < BEATS; beat++)
      drive_frame(12'(beat));
    repeat (40)
      @(negedge clk);

    pass = (unmatched == 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (latency[bank] >= 0)
        $display("bank %0d latency %0d", bank, latency[bank]);
      else if (latency[bank] == -2)
        $display("bank %0d latency varies up to %0d", bank, worst[bank]);
      else
        $display("bank %0d latency none", bank);
      if (latency[bank] < 0 || latency[bank] > LIMIT || latency[bank] != latency[0])
        pass = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (seen[lane][bank] == 0) begin
          $display("lane %0d never read bank %0d", lane, bank);
          pass = 1'b0;
        end
      end
    end
    $display("reads %0d unmatched %0d", reads, unmatched);
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
