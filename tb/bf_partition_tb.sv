`timescale 1ns/1ps

module bf_partition_tb;

  // RECORD LAYOUT
  // Stimulus record, 200 bits: op, edge, lane, half, 128-bit payload.
  // Expected record, 128 bits: op, edge, end edge, lane, clamp, 40-bit partial.
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 4096;
  localparam int MESSAGE_LIMIT = 25;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_SEED = 8'h02;
  localparam logic [7:0] OP_RESET_LOW = 8'h03;
  localparam logic [7:0] OP_RESET_HIGH = 8'h04;
  localparam logic [7:0] OP_END = 8'hff;

  localparam logic [7:0] EXP_PSUM = 8'h01;
  localparam logic [7:0] EXP_CLEAR = 8'h02;
  localparam logic [7:0] EXP_QUIET = 8'h03;
  localparam logic [7:0] EXP_START = 8'h04;
  localparam logic [7:0] EXP_END = 8'hff;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic seed_valid = 1'b0;
  logic [1:0] seed_lane = '0;
  logic seed_half = 1'b0;
  logic [63:0] seed_data = '0;
  logic psum_valid;
  logic [1:0] psum_lane;
  logic psum_clamp;
  logic [39:0] psum_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name;
  string stim_file;
  string expect_file;
  real period_ns = 0.7407;
  real drive_ns;
  real watchdog_ns;

  // VECTORS
  logic [199:0] stim [STIM_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];
  int stim_count;
  int expect_count;
  int end_edge = 0;

  // RESULTS
  int errors = 0;
  int edge_now = -1;
  int pulses_expected = 0;
  int pulses_seen = 0;
  int holds_checked = 0;
  int beats_sent = 0;
  int seeds_sent = 0;

  // CHECKER STATE
  int stim_pointer = 0;
  int expect_pointer = 0;
  bit checking = 1'b0;
  int quiet_until = -1;
  logic [39:0] held_data = '0;
  logic held_clamp = 1'b0;
  logic [31:0] noise = 32'h2545_f491;

  // FIELD ACCESS
  function automatic logic [7:0] stim_op(int index);
    return stim[index][199:192];
  endfunction

  function automatic int stim_edge(int index);
    return int'(stim[index][191:160]);
  endfunction

  function automatic logic [7:0] expect_op(int index);
    return expected[index][127:120];
  endfunction

  function automatic int expect_edge(int index);
    return int'(expected[index][119:88]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR edge %0d: %s", edge_now, message);
    if (errors == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
  endtask

  // LOAD VECTORS
  task automatic load_vectors(output bit loaded);
    int index;
    for (index = 0; index < STIM_DEPTH; index++)
      stim[index] = '0;
    for (index = 0; index < EXPECT_DEPTH; index++)
      expected[index] = '0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    stim_count = -1;
    for (index = 0; index < STIM_DEPTH; index++) begin
      if (stim_op(index) == OP_END) begin
        stim_count = index;
        end_edge = stim_edge(index);
        break;
      end
    end
    expect_count = -1;
    for (index = 0; index < EXPECT_DEPTH; index++) begin
      if (expect_op(index) == EXP_END) begin
        expect_count = index;
        break;
      end
    end
    loaded = stim_count > 0 && expect_count > 0;
    if (!loaded)
      $display("ERROR cannot read %s or %s (no end record)", stim_file, expect_file);
  endtask

  // PARTIAL CHECK
  // Called for the cycle that starts at edge_now, a quarter period after the
  // edge. Between pulses psum_data and psum_clamp must hold the last partial,
  // and zero after a reset; psum_lane is only judged at a pulse.
  task automatic check_partial();
    bit pulse;
    logic [1:0] lane;
    logic clamp;
    logic [39:0] data;
    pulse = 1'b0;
    lane = '0;
    clamp = 1'b0;
    data = '0;
    while (expect_pointer < expect_count && expect_edge(expect_pointer) <= edge_now) begin
      if (expect_edge(expect_pointer) == edge_now) begin
        case (expect_op(expect_pointer))
          EXP_START: begin
            checking = 1'b1;
            held_data = '0;
            held_clamp = 1'b0;
          end
          EXP_CLEAR: begin
            held_data = '0;
            held_clamp = 1'b0;
          end
          EXP_QUIET: quiet_until = int'(expected[expect_pointer][87:56]);
          EXP_PSUM: begin
            if (pulse)
              fail($sformatf("two partials expected at one edge (record %0d)", expect_pointer));
            pulse = 1'b1;
            lane = expected[expect_pointer][49:48];
            clamp = expected[expect_pointer][40];
            data = expected[expect_pointer][39:0];
          end
          default: fail($sformatf("unknown expected record %0d", expect_pointer));
        endcase
      end
      else
        fail($sformatf("expected record %0d out of order", expect_pointer));
      expect_pointer++;
    end

    if (!checking || edge_now <= quiet_until)
      return;
    if (psum_valid === 1'b1)
      pulses_seen++;

    if (pulse) begin
      pulses_expected++;
      if (psum_valid !== 1'b1)
        fail($sformatf("psum_valid %b, expected the partial of lane %0d", psum_valid, lane));
      else begin
        if (psum_lane !== lane)
          fail($sformatf("psum_lane %0d, expected %0d", psum_lane, lane));
        if (psum_clamp !== clamp)
          fail($sformatf("lane %0d: psum_clamp %b, expected %b", lane, psum_clamp, clamp));
        if (psum_data !== data)
          fail($sformatf("lane %0d: psum_data I %0d Q %0d, expected I %0d Q %0d", lane,
                         $signed(psum_data[19:0]), $signed(psum_data[39:20]),
                         $signed(data[19:0]), $signed(data[39:20])));
      end
      held_data = data;
      held_clamp = clamp;
    end
    else begin
      holds_checked++;
      if (psum_valid !== 1'b0)
        fail($sformatf("psum_valid %b with no partial due", psum_valid));
      if (psum_data !== held_data)
        fail($sformatf("psum_data %h changed between pulses, expected %h held", psum_data, held_data));
      if (psum_clamp !== held_clamp)
        fail($sformatf("psum_clamp %b changed between pulses, expected %b held", psum_clamp, held_clamp));
    end
  endtask

  // STIMULUS FOR THE NEXT EDGE
  // Inputs that carry nothing get fresh noise every cycle, so that no port
  // register may load outside its valid cycle unnoticed.
  task automatic drive_inputs();
    int record;
    bit beat;
    bit seed;
    beat = 1'b0;
    seed = 1'b0;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    while (stim_pointer < stim_count && stim_edge(stim_pointer) <= edge_now + 1) begin
      record = stim_pointer;
      if (stim_edge(record) == edge_now + 1) begin
        case (stim_op(record))
          OP_BEAT: begin
            if (beat)
              fail($sformatf("two beats in stimulus record %0d", record));
            beat = 1'b1;
            beats_sent++;
            smp_data = stim[record][127:0];
          end
          OP_SEED: begin
            if (seed)
              fail($sformatf("two seed halves in stimulus record %0d", record));
            seed = 1'b1;
            seeds_sent++;
            seed_lane = stim[record][153:152];
            seed_half = stim[record][144];
            seed_data = stim[record][63:0];
          end
          OP_RESET_LOW: rst_n = 1'b0;
          OP_RESET_HIGH: rst_n = 1'b1;
          default: fail($sformatf("unknown stimulus record %0d", record));
        endcase
      end
      else if (edge_now >= 0)
        fail($sformatf("stimulus record %0d at edge %0d out of order", record, stim_edge(record)));
      stim_pointer++;
    end
    smp_valid = beat;
    if (!beat)
      smp_data = {2{noise ^ 32'h9e37_79b9, noise}};
    seed_valid = seed;
    if (!seed) begin
      seed_lane = noise[5:4];
      seed_half = noise[9];
      seed_data = {~noise, noise};
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    if (expect_pointer != expect_count)
      fail($sformatf("%0d expected records beyond the last edge", expect_count - expect_pointer));
    if (pulses_expected == 0)
      fail("no partial checked");
    $display("SUMMARY test=%s edges=%0d beats=%0d seed_halves=%0d partials=%0d/%0d held_cycles=%0d errors=%0d",
             test_name, end_edge + 1, beats_sent, seeds_sent, pulses_expected, pulses_seen, holds_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // MAIN LOOP
  bit loaded;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "seeds";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    drive_ns = period_ns / 4.0;
    stim_file = {"tests/cases/partition_", test_name, ".stim"};
    expect_file = {"tests/cases/partition_", test_name, ".psum"};
    load_vectors(loaded);
    if (!loaded) begin
      $display("BENCH FAIL");
      $finish;
    end
    else
      run_edges();
  end

  task automatic run_edges();
    $display("RUN test=%s period_ns=%0.4f records=%0d expected=%0d last_edge=%0d",
             test_name, period_ns, stim_count, expect_count, end_edge);

    // Records for edge 0 are applied before the first edge
    drive_inputs();
    forever begin
      @(posedge clk);
      edge_now++;
      #(drive_ns);
      check_partial();
      drive_inputs();
      if (edge_now >= end_edge) begin
        finish_run();
        break;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #1;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = (real'(end_edge) + 2000.0) * period_ns * 1.5;
    #(watchdog_ns);
    $display("ERROR watchdog: run not finished after %0.1f ns at edge %0d", watchdog_ns, edge_now);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
