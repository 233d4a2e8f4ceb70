// AXI4-Lite handshakes and responses around the AXI and core resets of whitby_bf.
`timescale 1ns/1ps

module axi_reset_handshake_tb;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime DRIVE_DELAY = 0.1ns;        // inputs change this long after an axi_aclk edge
  localparam realtime CORE_RESET_DELAY = 0.2ns;   // rst_n changes this long after a clk edge
  localparam int CORE_RESET_CYCLES = 8;           // minimum rst_n low, clk cycles
  localparam int AXI_RESET_CYCLES = 4;            // minimum axi_aresetn low, axi_aclk cycles
  localparam int AXI_RESET_HOLD = AXI_RESET_CYCLES + 2;
  localparam int TIMEOUT_CYCLES = 200;            // axi_aclk cycles

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5742_4601;
  localparam int CTRL = 'h0;
  localparam int LENGTH = 'h4;
  localparam int DWELL = 'h8;
  localparam int START = 'hC;
  localparam logic [1:0] OKAY = 2'b00;

  function automatic logic [15:0] user_address(int user, int register);
    return 16'h0100 + 16'(16 * user + register);
  endfunction

  function automatic logic [15:0] table_address(int user, int entry, int word);
    return 16'h8000 + 16'(4096 * user + 16 * entry + 4 * word);
  endfunction

  function automatic logic [127:0] entry_value(int salt);
    logic [127:0] value;
    for (int word = 0; word < 4; word++)
      value[32*word +: 32] = (32'h9E37_79B9 * 32'(4 * salt + word + 1)) ^ 32'(salt << 12);
    return value;
  endfunction

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [511:0] smp_data = '0;
  logic beam_valid;
  logic [127:0] beam_data;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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
  // Edges are placed on the nearest picosecond of the 740.7 ps grid to keep the mean period exact at
  // a 1 ps resolution. axi_aclk turns at every rising edge of clk, and clk edge 2k-1 is axi_aclk edge k.
  realtime clock_time = 0.0;
  int clk_edge = 0;
  int axi_edge = 0;

  always begin
    clock_time += CLK_PERIOD / 2;
    #(clock_time - $realtime);
    clk_edge++;
    axi_aclk = ~axi_aclk;
    if (axi_aclk)
      axi_edge++;
    clk = 1'b1;
    clock_time += CLK_PERIOD / 2;
    #(clock_time - $realtime);
    clk = 1'b0;
  end

  // FAULT RECORD
  string case_name = "none";
  string step_name = "bring-up";
  int case_faults = 0;
  string case_reason = "";
  int message_limit = 12;

  function automatic void fail(string reason);
    if (case_faults == 0)
      case_reason = reason;
    case_faults++;
    if (case_faults <= message_limit)
      $display("%11.3f ns %s: %s", $realtime, case_name, reason);
  endfunction

  // SAMPLING
  // Every input changes between a rising edge of clk and the falling edge after it. Monitors and
  // masters read the ports at the falling edge, where they hold the values that the next rising edge
  // samples, to stay clear of the design's own updates at the rising edge.
  task automatic drive_point();
    @(posedge axi_aclk);
    #(DRIVE_DELAY);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (axi_aclk);
  endtask

  // CORE RESET MONITOR
  // n and m are the clk edges at which rst_n is first sampled low and high again. The core is in
  // reset at edges n+2 to m+1. A handshake at edge n+2 ends a cycle that began before the block could
  // see the reset, so no AXI handshake may happen at edges n+3 to m+2.
  int core_fall = 0;
  int core_rise = 0;
  bit core_low = 1'b0;

  function automatic void watch_core(int upcoming);
    if (rst_n !== 1'b1 && !core_low) begin
      core_low = 1'b1;
      core_fall = upcoming;
    end else if (rst_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_rise = upcoming;
    end
    if (upcoming % 2 == 1 && upcoming >= core_fall + 3 && (core_low || upcoming <= core_rise + 2)) begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        fail($sformatf("write address handshake at clk edge %0d in core reset (n %0d, m %0s) during %s",
                       upcoming, core_fall, core_low ? "not yet" : $sformatf("%0d", core_rise), step_name));
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        fail($sformatf("write data handshake at clk edge %0d in core reset (n %0d, m %0s) during %s",
                       upcoming, core_fall, core_low ? "not yet" : $sformatf("%0d", core_rise), step_name));
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
        fail($sformatf("read address handshake at clk edge %0d in core reset (n %0d, m %0s) during %s",
                       upcoming, core_fall, core_low ? "not yet" : $sformatf("%0d", core_rise), step_name));
    end
  endfunction

  // AXI RESET MONITOR
  // a and a' are the axi_aclk edges at which axi_aresetn is first sampled low and high again. Every
  // output of the block is low in the cycles that start at edges a+2 to a'+1. A response needs a
  // handshake of its own, and a transfer cut by the reset gets none.
  int axi_fall = 0;
  int axi_rise = 0;
  bit axi_low = 1'b0;
  int write_addresses = 0;
  int write_data = 0;
  int read_addresses = 0;

  function automatic void watch_axi(int upcoming);
    if (axi_aresetn !== 1'b1 && !axi_low) begin
      axi_low = 1'b1;
      axi_fall = upcoming;
      write_addresses = 0;
      write_data = 0;
      read_addresses = 0;
    end else if (axi_aresetn === 1'b1 && axi_low) begin
      axi_low = 1'b0;
      axi_rise = upcoming;
    end

    if (upcoming >= axi_fall + 3 && (axi_low || upcoming <= axi_rise + 2)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp,
           s_axi_rresp, s_axi_rdata} !== '0)
        fail($sformatf({"axi_aclk edge %0d (a %0d): outputs not low in AXI reset, awready %b wready %b",
                        " arready %b bvalid %b bresp %b rvalid %b rresp %b rdata %h"},
                       upcoming, axi_fall, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                       s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
      return;
    end

    if (!axi_low && upcoming > axi_rise + 2 &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail($sformatf("axi_aclk edge %0d: unknown handshake output out of reset", upcoming));

    if (s_axi_bvalid === 1'b1 && (write_addresses == 0 || write_data == 0))
      fail($sformatf("axi_aclk edge %0d: bvalid with no write handshake (a %0d, a' %0s) during %s",
                     upcoming, axi_fall, axi_low ? "not yet" : $sformatf("%0d", axi_rise), step_name));
    if (s_axi_rvalid === 1'b1 && read_addresses == 0)
      fail($sformatf("axi_aclk edge %0d: rvalid with no read handshake (a %0d, a' %0s), rdata %h, during %s",
                     upcoming, axi_fall, axi_low ? "not yet" : $sformatf("%0d", axi_rise), s_axi_rdata,
                     step_name));

    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && write_addresses > 0 && write_data > 0) begin
      write_addresses--;
      write_data--;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && read_addresses > 0)
      read_addresses--;
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      write_addresses++;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      write_data++;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      read_addresses++;
  endfunction

  // Edge 1 has no falling edge before it, so it is sampled once at the start.
  initial begin
    #(DRIVE_DELAY);
    watch_core(1);
    watch_axi(1);
  end

  always @(negedge clk) begin
    watch_core(clk_edge + 1);
    if (!axi_aclk)
      watch_axi(axi_edge + 1);
  end

  // AXI4-LITE MASTER
  // Each task starts and ends at a drive point.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit complete);
    bit address_taken;
    bit data_taken;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit answered = 1'b0;
    int waited = 0;

    complete = 1'b0;
    response = 'x;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < TIMEOUT_CYCLES) begin
      sample_point();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      drive_point();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited++;
    end
    if (!(address_done && data_done)) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      fail($sformatf("write of %h: no handshake in %0d axi_aclk cycles", address, TIMEOUT_CYCLES));
      return;
    end

    s_axi_bready = 1'b1;
    while (!answered && waited < TIMEOUT_CYCLES) begin
      sample_point();
      answered = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      drive_point();
      waited++;
    end
    s_axi_bready = 1'b0;
    if (!answered)
      fail($sformatf("write of %h: no response in %0d axi_aclk cycles", address, TIMEOUT_CYCLES));
    complete = answered;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit complete);
    bit taken = 1'b0;
    bit answered = 1'b0;
    int waited = 0;

    complete = 1'b0;
    data = 'x;
    response = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!taken && waited < TIMEOUT_CYCLES) begin
      sample_point();
      taken = s_axi_arready === 1'b1;
      drive_point();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("read of %h: no handshake in %0d axi_aclk cycles", address, TIMEOUT_CYCLES));
      return;
    end

    s_axi_rready = 1'b1;
    while (!answered && waited < TIMEOUT_CYCLES) begin
      sample_point();
      answered = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
      drive_point();
      waited++;
    end
    s_axi_rready = 1'b0;
    if (!answered)
      fail($sformatf("read of %h: no response in %0d axi_aclk cycles", address, TIMEOUT_CYCLES));
    complete = answered;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input string label);
    logic [1:0] response;
    bit complete;
    axi_write(address, data, 4'hf, response, complete);
    if (complete && response !== OKAY)
      fail($sformatf("%s: write of %h answered %b, not OKAY", label, address, response));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    logic [1:0] response;
    bit complete;
    axi_read(address, data, response, complete);
    if (!complete)
      return;
    if (response !== OKAY)
      fail($sformatf("%s: read of %h answered %b, not OKAY", label, address, response));
    else if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic write_entry(input int user, input int entry, input logic [127:0] value, input string label);
    for (int word = 0; word < 4; word++)
      write_word(table_address(user, entry, word), value[32*word +: 32], label);
  endtask

  task automatic expect_entry(input int user, input int entry, input logic [127:0] value, input string label);
    for (int word = 0; word < 4; word++)
      expect_word(table_address(user, entry, word), value[32*word +: 32],
                  $sformatf("%s, user %0d entry %0d word %0d", label, user, entry, word));
  endtask

  // RESETS
  bit started = 1'b0;

  task automatic bring_up();
    if (started) begin
      drive_point();
      rst_n = 1'b0;
      axi_aresetn = 1'b0;
    end
    started = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (AXI_RESET_HOLD) drive_point();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // Requests wait until edge a'+2 and beats until edge m+6.
    repeat (4) drive_point();
  endtask

  // AXI RESET IN A READY CYCLE
  // The block raises the readies at edge a-1. Between that edge and the next the master enters
  // reset, drops its valids and moves the other lines, and no transfer has a handshake.
  task automatic axi_reset_at_ready(input bit late);
    if (late)
      #(CLK_PERIOD);
    axi_aresetn = 1'b0;
  endtask

  task automatic leave_axi_reset();
    repeat (AXI_RESET_HOLD) drive_point();
    axi_aresetn = 1'b1;
    repeat (2) drive_point();
  endtask

  task automatic expect_axi_registers_clear(input string label);
    expect_word(ID_ADDRESS, ID_VALUE, label);
    for (int user = 0; user < 4; user++) begin
      expect_word(user_address(user, CTRL), 32'h0, label);
      expect_word(user_address(user, LENGTH), 32'h0, label);
      expect_word(user_address(user, DWELL), 32'h0, label);
      expect_word(user_address(user, START), 32'h0, label);
    end
  endtask

  task automatic load_axi_registers(input int salt, input string label);
    for (int user = 0; user < 4; user++) begin
      write_word(user_address(user, CTRL), 32'h1, label);
      write_word(user_address(user, LENGTH), 32'(8'(salt + 16 * user + 1)), label);
      write_word(user_address(user, DWELL), 32'(16'(256 * salt + user + 1)), label);
    end
  endtask

  task automatic write_cut_by_reset(input string label, input int user_a, input int entry_a, input int user_b,
                                    input int entry_b, input bit keep_address, input bit late, input int salt);
    logic [127:0] old_a = entry_value(salt);
    logic [127:0] old_b = entry_value(salt + 1);
    logic [127:0] old_c = entry_value(salt + 2);
    logic [127:0] old_d = entry_value(salt + 3);
    logic [127:0] staged = entry_value(salt + 4);
    logic [127:0] fresh_entry = entry_value(salt + 5);
    logic [31:0] fresh = fresh_entry[31:0];
    int user_c = user_a ^ 1;
    int entry_d = entry_b + 1;
    int scratch_entry = 200 + salt % 50;
    bit raised = 1'b0;
    int waited = 0;

    // known contents
    step_name = label;
    load_axi_registers(salt, label);
    write_entry(user_a, entry_a, old_a, label);
    write_entry(user_b, entry_b, old_b, label);
    write_entry(user_c, entry_a, old_c, label);
    write_entry(user_b, entry_d, old_d, label);

    // words 0 to 2 of entry A
    for (int word = 0; word < 3; word++)
      write_word(table_address(user_a, entry_a, word), staged[32*word +: 32], label);

    // word 3 of entry A, cut at its ready cycle
    s_axi_awaddr = table_address(user_a, entry_a, 3);
    s_axi_wdata = staged[127:96];
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!raised && waited < TIMEOUT_CYCLES) begin
      sample_point();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        fail($sformatf("%s: write handshake at axi_aclk edge %0d before the reset could cut it", label,
                       axi_edge + 1));
        break;
      end
      drive_point();
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("%s: awready %b and wready %b after axi_aclk edge %0d", label, s_axi_awready,
                       s_axi_wready, axi_edge));
      raised = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      waited++;
    end
    if (!raised) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      fail($sformatf("%s: readies never rose for the write of word 3", label));
      return;
    end

    // reset and release
    axi_reset_at_ready(late);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = keep_address ? table_address(user_a, entry_a, 3) : table_address(user_b, entry_b, 3);
    s_axi_wdata = ~staged[127:96];
    s_axi_wstrb = 4'b0110;
    leave_axi_reset();

    // read back
    expect_entry(user_a, entry_a, old_a, {label, ", entry A"});
    expect_entry(user_b, entry_b, old_b, {label, ", entry B"});
    expect_entry(user_c, entry_a, old_c, {label, ", entry C"});
    expect_entry(user_b, entry_d, old_d, {label, ", entry D"});
    expect_axi_registers_clear(label);

    // staging register cleared
    write_word(table_address(3, scratch_entry, 3), fresh, label);
    expect_entry(3, scratch_entry, {fresh, 96'h0}, {label, ", staging after the reset"});
  endtask

  task automatic read_cut_by_reset(input string label, input logic [15:0] address, input logic [15:0] moved,
                                   input bit late, input int salt);
    int user_a = 2;
    int entry_a = 70 + salt % 16;
    int user_b = 0;
    int entry_b = 90 + salt % 16;
    logic [127:0] old_a = entry_value(salt);
    logic [127:0] old_b = entry_value(salt + 1);
    bit raised = 1'b0;
    int waited = 0;

    // known contents
    step_name = label;
    load_axi_registers(salt, label);
    write_entry(user_a, entry_a, old_a, label);
    write_entry(user_b, entry_b, old_b, label);

    // read cut at its ready cycle
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    while (!raised && waited < TIMEOUT_CYCLES) begin
      sample_point();
      if (s_axi_arready === 1'b1) begin
        fail($sformatf("%s: read handshake at axi_aclk edge %0d before the reset could cut it", label,
                       axi_edge + 1));
        break;
      end
      drive_point();
      raised = s_axi_arready === 1'b1;
      waited++;
    end
    if (!raised) begin
      s_axi_arvalid = 1'b0;
      fail($sformatf("%s: arready never rose for the read of %h", label, address));
      return;
    end

    // reset and release
    axi_reset_at_ready(late);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = moved;
    s_axi_rready = 1'b1;
    leave_axi_reset();
    s_axi_rready = 1'b0;

    // read back
    expect_entry(user_a, entry_a, old_a, {label, ", entry A"});
    expect_entry(user_b, entry_b, old_b, {label, ", entry B"});
    expect_axi_registers_clear(label);
    write_word(user_address(1, DWELL), 32'h0000_beef, label);
    expect_word(user_address(1, DWELL), 32'h0000_beef, {label, ", write after the reset"});
  endtask

  task automatic case_write_at_axi_reset();
    bring_up();
    write_cut_by_reset("other entry", 0, 5, 2, 9, 1'b0, 1'b0, 10);
    write_cut_by_reset("other entry late", 1, 40, 3, 41, 1'b0, 1'b1, 20);
    write_cut_by_reset("same entry", 1, 17, 3, 33, 1'b1, 1'b0, 30);
    write_cut_by_reset("same entry late", 2, 60, 0, 61, 1'b1, 1'b1, 40);
    read_cut_by_reset("register read", user_address(2, LENGTH), user_address(3, DWELL), 1'b0, 50);
    read_cut_by_reset("register read late", user_address(0, DWELL), ID_ADDRESS, 1'b1, 51);
    read_cut_by_reset("table read", table_address(2, 70 + 52 % 16, 1), table_address(0, 90 + 52 % 16, 2),
                      1'b0, 52);
    read_cut_by_reset("table read late", table_address(2, 70 + 53 % 16, 3), user_address(1, LENGTH),
                      1'b1, 53);
  endtask

  // CORE RESET WHILE A REQUEST WAITS
  // The request is presented at a drive point after axi_aclk edge E, and rst_n falls the given
  // number of clk cycles later. Edge n then runs from E+1 upwards through both phases of axi_aclk.
  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE_READ = 2;
  localparam int KIND_TABLE_WRITE = 3;
  localparam int KIND_TABLE_READ = 4;
  localparam int KINDS = 5;
  localparam int DELAYS = 8;
  localparam int WAITING_DELAYS = 4;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_WRITE: return "DWELL write";
      KIND_READ: return "LENGTH read";
      KIND_WRITE_READ: return "DWELL write and read";
      KIND_TABLE_WRITE: return "table word 3 write";
      default: return "table read";
    endcase
  endfunction

  function automatic logic [7:0] length_value(int user);
    return 8'h31 + 8'(user * 16);
  endfunction

  task automatic core_reset_at_request(input int kind, input int delay, input int cycles, input int step,
                                       output bit waiting);
    string label = $sformatf("%s, rst_n falls %0d clk cycles after the request and stays low %0d",
                             kind_name(kind), delay, cycles);
    int user = step % 4;
    int entry = step % 200;
    logic [31:0] dwell = 32'(16'h4000 + 16'(step));
    logic [127:0] value = entry_value(1000 + step);
    logic [127:0] stored = entry_value(2000 + user);
    logic [31:0] stored_word = stored[32*(step%4) +: 32];
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_complete = 1'b1;
    bit read_complete = 1'b1;

    step_name = label;
    if (kind == KIND_TABLE_WRITE)
      for (int word = 0; word < 3; word++)
        write_word(table_address(user, entry, word), value[32*word +: 32], label);

    // request and reset
    write_response = OKAY;
    read_response = OKAY;
    fork
      begin
        case (kind)
          KIND_WRITE: axi_write(user_address(user, DWELL), dwell, 4'hf, write_response, write_complete);
          KIND_READ: axi_read(user_address(user, LENGTH), read_data, read_response, read_complete);
          KIND_WRITE_READ:
            fork
              axi_write(user_address(user, DWELL), dwell, 4'hf, write_response, write_complete);
              axi_read(user_address(user, DWELL), read_data, read_response, read_complete);
            join
          KIND_TABLE_WRITE: axi_write(table_address(user, entry, 3), value[127:96], 4'hf, write_response,
                                      write_complete);
          default: axi_read(table_address(user, 210 + user, step % 4), read_data, read_response,
                            read_complete);
        endcase
      end
      begin
        #(CORE_RESET_DELAY - DRIVE_DELAY + delay * CLK_PERIOD);
        waiting = s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;
        rst_n = 1'b0;
        #(cycles * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join

    if (write_complete && write_response !== OKAY)
      fail($sformatf("%s: write answered %b, not OKAY", label, write_response));
    if (read_complete && read_response !== OKAY)
      fail($sformatf("%s: read answered %b, not OKAY", label, read_response));
    repeat (6) drive_point();

    // nothing lost
    case (kind)
      KIND_WRITE: expect_word(user_address(user, DWELL), dwell, {label, ", DWELL after the reset"});
      KIND_READ:
        if (read_complete && read_data !== 32'(length_value(user)))
          fail($sformatf("%s: LENGTH read %h, expected %h", label, read_data, length_value(user)));
      KIND_WRITE_READ: begin
        if (read_complete && read_data !== dwell)
          fail($sformatf("%s: DWELL read %h beside its write of %h", label, read_data, dwell));
        expect_word(user_address(user, DWELL), dwell, {label, ", DWELL after the reset"});
      end
      KIND_TABLE_WRITE: expect_entry(user, entry, value, {label, ", entry after the reset"});
      default:
        if (read_complete && read_data !== stored_word)
          fail($sformatf("%s: table word read %h, expected %h", label, read_data, stored_word));
    endcase
  endtask

  task automatic case_ready_in_core_reset();
    int lengths[3] = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES + 1, CORE_RESET_CYCLES + 5};
    int step = 0;

    bring_up();
    for (int user = 0; user < 4; user++) begin
      write_word(user_address(user, LENGTH), 32'(length_value(user)), "setup");
      write_entry(user, 210 + user, entry_value(2000 + user), "setup");
    end

    // sweep
    foreach (lengths[index])
      for (int kind = 0; kind < KINDS; kind++) begin
        int waits = 0;
        bit [1:0] phases = 2'b00;
        bit waiting;
        for (int delay = 0; delay < DELAYS; delay++) begin
          core_reset_at_request(kind, delay, lengths[index], step, waiting);
          step++;
          if (waiting) begin
            waits++;
            phases[delay % 2] = 1'b1;
          end
        end

        // The sweep must catch the request waiting in both phases of axi_aclk.
        if (waits < WAITING_DELAYS || phases != 2'b11)
          fail($sformatf("%s, rst_n low %0d cycles: request waiting at the fall of rst_n for %0d of %0d delays",
                         kind_name(kind), lengths[index], waits, DELAYS));
      end
  endtask

  // READ DATA HELD
  // A read of FRAME is answered while beats go on, and the master keeps rready low for a while. AXI holds
  // rdata and rresp from the edge at which rvalid rises until the handshake, whatever the core does.
  localparam logic [15:0] FRAME_ADDRESS = 16'h000C;
  bit beats_on = 1'b0;

  always @(negedge clk) begin
    int count;
    if (!beats_on) begin
      smp_valid <= 1'b0;
      count = 0;
    end else begin
      smp_valid <= (count == 0);
      count = (count + 1) % 8;
    end
  end

  task automatic case_read_held();
    logic [31:0] held;
    logic [1:0] held_response;
    logic [31:0] later;
    logic [1:0] response;
    bit complete;
    bit taken;
    bit answered;
    int waited;
    bring_up();
    step_name = "read of FRAME with rready held low";
    beats_on = 1'b1;
    repeat (64) drive_point();

    s_axi_araddr = FRAME_ADDRESS;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      taken = s_axi_arready === 1'b1;
      drive_point();
      waited++;
    end while (!taken && waited < TIMEOUT_CYCLES);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      sample_point();
      answered = s_axi_rvalid === 1'b1;
      held = s_axi_rdata;
      held_response = s_axi_rresp;
      if (!answered)
        drive_point();
      waited++;
    end while (!answered && waited < TIMEOUT_CYCLES);
    if (!answered) begin
      fail("read of FRAME: no response");
      beats_on = 1'b0;
      return;
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      drive_point();
      sample_point();
      if (s_axi_rvalid !== 1'b1)
        fail($sformatf("read of FRAME: rvalid fell %0d cycles after it rose, without a handshake", cycle + 1));
      if (s_axi_rdata !== held || s_axi_rresp !== held_response)
        fail($sformatf("read of FRAME: rdata %h rresp %b %0d cycles after rvalid rose, %h %b when it rose",
                       s_axi_rdata, s_axi_rresp, cycle + 1, held, held_response));
    end
    drive_point();
    s_axi_rready = 1'b1;
    drive_point();
    s_axi_rready = 1'b0;

    // The beats went on meanwhile, so a second read must give a later frame.
    axi_read(FRAME_ADDRESS, later, response, complete);
    if (complete && !(later > held))
      fail($sformatf("read of FRAME: %h after %h, so no beat was counted during the wait", later, held));
    beats_on = 1'b0;
  endtask

  // CASES
  int passed = 0;
  int failed = 0;

  task automatic finish_case();
    if (case_faults == 0) begin
      $display("AXI_RESET_HANDSHAKE PASS %s", case_name);
      passed++;
    end else begin
      $display("AXI_RESET_HANDSHAKE FAIL %s: %s (%0d faults)", case_name, case_reason, case_faults);
      failed++;
    end
  endtask

  task automatic start_case(input string name);
    case_name = name;
    step_name = "bring-up";
    case_faults = 0;
    case_reason = "";
  endtask

  initial begin
    string selected;
    selected = "";
    void'($value$plusargs("test=%s", selected));
    void'($value$plusargs("messages=%d", message_limit));

    if (selected == "" || selected == "write_at_axi_reset") begin
      start_case("write_at_axi_reset");
      case_write_at_axi_reset();
      finish_case();
    end
    if (selected == "" || selected == "ready_in_core_reset") begin
      start_case("ready_in_core_reset");
      case_ready_in_core_reset();
      finish_case();
    end
    if (selected == "" || selected == "read_held") begin
      start_case("read_held");
      case_read_held();
      finish_case();
    end
    if (passed + failed == 0) begin
      $display("AXI_RESET_HANDSHAKE FAIL %s: no such case", selected);
      failed++;
    end

    $display("SUMMARY: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("AXI_RESET_HANDSHAKE: %0d of %0d cases failed", failed, passed + failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("AXI_RESET_HANDSHAKE FAIL %s: simulation time limit reached", case_name);
    $fatal(1, "AXI_RESET_HANDSHAKE: time limit");
  end

endmodule
