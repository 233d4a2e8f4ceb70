// Shifts patterns through every scan chain of a routed netlist, before and after one capture clock.
module scan_shift_tb;

`ifdef WHITBY_BF
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int EXTRA = 512;         // bits checked beyond the longest chain
  localparam int WALK = 64;           // walking one, then walking zero, then random bits
  localparam int REPORTED = 5;        // mismatches printed for each chain

  // DUT
  logic clock = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef WHITBY_BF
  whitby_bf dut (
    .axi_aclk(clock),
    .clk(clock),
    .axi_aresetn(1'b0),
    .rst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axi_araddr(16'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_awaddr(16'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_bready(1'b0),
    .s_axi_rready(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .smp_data(512'd0),
    .smp_valid(1'b0)
  );
`else
  bf_partition dut (
    .clk(clock),
    .rst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seed_data(64'd0),
    .seed_half(1'b0),
    .seed_lane(2'd0),
    .seed_valid(1'b0),
    .smp_data(128'd0),
    .smp_valid(1'b0)
  );
`endif

  always #5 clock = ~clock;

  // CHAIN TABLE
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  // The simulator lost a plusarg read inside a condition, so each read is a statement of its own.
  initial begin
    int count;
    int found;
    string format;
    found = $value$plusargs("chains=%d", count);
    if (found == 0)
      $fatal(1, "SCAN FAIL: no +chains given");
    if (count != CHAINS)
      $fatal(1, "SCAN FAIL: +chains=%0d, but the bench drives %0d chains", count, CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      format = $sformatf("length%0d=%%d", k);
      found = $value$plusargs(format, length[k]);
      if (found == 0 || length[k] < 1)
        $fatal(1, "SCAN FAIL: no usable +length%0d", k);
      format = $sformatf("invert%0d=%%d", k);
      found = $value$plusargs(format, invert[k]);
      if (found == 0 || invert[k] > 1 || invert[k] < 0)
        $fatal(1, "SCAN FAIL: no usable +invert%0d", k);
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // SHIFT AND COMPARE
  // The chains shift together. A bit driven at the falling edge of cycle n must be seen at scan_out at the
  // falling edge of cycle n + length, inverted when the chain's parity is odd.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  function automatic bit pattern(int chain, int cycle);
    if (cycle < WALK)
      return (cycle + chain) % 16 == 0;
    if (cycle < 2 * WALK)
      return (cycle + chain) % 16 != 0;
    return 1'($urandom);
  endfunction

  task automatic shift(int cycles, string phase);
    for (int k = 0; k < CHAINS; k++)
      sent[k].delete();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          bit expected;
          expected = sent[k][cycle - length[k]] ^ invert[k][0];
          checked[k]++;
          if ($isunknown(scan_out[k]) || scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORTED)
              $display("SCAN MISMATCH chain %0d %s cycle %0d: scan_out %b, expected %b", k, phase, cycle,
                       scan_out[k], expected);
          end
        end
        sent[k].push_back(pattern(k, cycle));
        scan_in[k] = sent[k][cycle];
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge clock);

    shift(longest + EXTRA, "before capture");

    @(negedge clock);
    scan_en = 1'b0;
    @(negedge clock);
    scan_en = 1'b1;

    shift(longest + EXTRA, "after capture");

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: length %0d, parity %0d, %0d bits checked, %0d mismatches", k, length[k],
               invert[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] != 2 * (longest + EXTRA - length[k]))
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
