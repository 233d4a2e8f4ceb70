`timescale 1ns/10fs

module reset_xcheck_tb;

  localparam realtime CLK_HALF = 0.37035ns;
  localparam int CORE_RESET_CYCLES = 8;                 // minimum rst_n low, clk cycles
  localparam int AXI_RESET_CYCLES = 4;                  // minimum axi_aresetn low, axi_aclk cycles
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS AND PORTS
  // Data, address, strobe, ready and scan inputs are left unknown.
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [511:0] smp_data = 'x;
  logic beam_valid;
  logic [127:0] beam_data;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'bx;
  logic [15:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 'x;
  logic [8:0] scan_out;

  whitby_bf dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK GENERATION
  // axi_aclk turns at every rising edge of clk, so it rises on every other one.
  always begin
    #CLK_HALF;
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #CLK_HALF;
    clk = 1'b0;
  end

  // EDGE COUNT
  // clk edge 1 is also axi_aclk edge 1, so axi_aclk edge k is clk edge 2k-1.
  int clk_edge = 0;

  always @(posedge clk)
    clk_edge <= clk_edge + 1;

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of clk, half a cycle after they change.
  int unknown_count = 0;
  int wrong_count = 0;
  int sample_count = 0;

  function automatic void expect_zero(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (unknown_count + wrong_count <= MESSAGE_LIMIT)
        $error("edge %0d: %s is unknown (%h)", clk_edge, name, value & mask);
    end else if ((value & mask) != '0) begin
      wrong_count++;
      if (unknown_count + wrong_count <= MESSAGE_LIMIT)
        $error("edge %0d: %s is %h, not zero", clk_edge, name, value & mask);
    end
  endfunction

  int core_check_from;
  int axi_check_from;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && clk_edge >= core_check_from) begin
      sample_count++;
      expect_zero("beam_valid", 128'(beam_valid), 1);
      expect_zero("beam_data", beam_data, 128);
    end
    if (checking && clk_edge >= axi_check_from) begin
      expect_zero("s_axi_awready", 128'(s_axi_awready), 1);
      expect_zero("s_axi_wready", 128'(s_axi_wready), 1);
      expect_zero("s_axi_arready", 128'(s_axi_arready), 1);
      expect_zero("s_axi_bvalid", 128'(s_axi_bvalid), 1);
      expect_zero("s_axi_rvalid", 128'(s_axi_rvalid), 1);
      expect_zero("s_axi_bresp", 128'(s_axi_bresp), 2);
      expect_zero("s_axi_rresp", 128'(s_axi_rresp), 2);
      expect_zero("s_axi_rdata", 128'(s_axi_rdata), 32);
    end
  end

  // ASSERTION HOLD
  // The design's assertions are guarded by its own reset registers, which hold no known value until
  // the reset reaches them. They are held off until edge n+4, when the partitions are in reset, so
  // that a random start state cannot fire them. +early_assertions keeps them on from time zero.
  localparam int PARTITION_RESET_EDGE = 1 + 4;

  initial begin
    if (!$test$plusargs("early_assertions")) begin
      $assertoff(0, dut);
      wait (clk_edge == PARTITION_RESET_EDGE - 1);
      @(negedge clk);
      $asserton(0, dut);
    end
  end

  // RESET SEQUENCE
  // Both resets are low from time zero, so edge 1 is n for the core and a for the AXI block.
  int cycles = 200;
  int release_edge;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    core_check_from = 1 + 2;
    axi_check_from = 2 * (1 + 2) - 1;
    checking = 1'b1;

    repeat (2 * AXI_RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    axi_aresetn = 1'b1;

    wait (clk_edge == CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = clk_edge + 1;

    wait (clk_edge == release_edge + cycles);
    @(negedge clk);
    #1ps;

    if (sample_count == 0)
      $fatal(1, "XCHECK FAIL: no samples taken");
    if (unknown_count + wrong_count > 0)
      $fatal(1, "XCHECK FAIL: %0d unknown and %0d wrong output samples in %0d cycles", unknown_count,
             wrong_count, sample_count);
    $display("XCHECK PASS: outputs known and zero in %0d cycles, %0d after the core reset release",
             sample_count, cycles);
    $finish;
  end

endmodule
