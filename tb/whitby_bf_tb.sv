`timescale 1ns/1ps

module whitby_bf_tb;

  // RECORD LAYOUT
  // Stimulus record, 640 bits: op, edge, limit, AXI fields, 512-bit payload.
  // Expected record, 168 bits: op, edge, 128-bit beam word.
  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MESSAGE_LIMIT = 25;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_CORE_RESET_LOW = 8'h04;
  localparam logic [7:0] OP_CORE_RESET_HIGH = 8'h05;
  localparam logic [7:0] OP_AXI_RESET_LOW = 8'h06;
  localparam logic [7:0] OP_AXI_RESET_HIGH = 8'h07;
  localparam logic [7:0] OP_BURST = 8'h08;     // smp_valid high for limit cycles, one payload
  localparam logic [7:0] OP_END = 8'hff;

  localparam logic [7:0] EXP_BEAM = 8'h01;
  localparam logic [7:0] EXP_CLEAR = 8'h02;
  localparam logic [7:0] EXP_START = 8'h03;
  localparam logic [7:0] EXP_END = 8'hff;

  localparam int FLAG_CUTTABLE = 0;       // write may be cut by an AXI reset
  localparam int FLAG_ALTERNATIVE = 1;    // read may return the old entry after a cut write
  localparam int FLAG_GROUP_START = 2;    // first read of an entry checked as one
  localparam int FLAG_GROUP_MEMBER = 3;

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

  // RUN OPTIONS
  string test_name;
  string stim_file;
  string expect_file;
  real period_ns = 0.7407;
  real drive_ns;
  real watchdog_ns;

  // VECTORS
  logic [639:0] stim [STIM_DEPTH];
  logic [167:0] expected [EXPECT_DEPTH];
  int stim_count;
  int expect_count;
  int end_edge;

  int core_list[$];
  int axi_reset_list[$];
  int write_list[$];
  int read_list[$];

  // Windows in clk edges where the AXI outputs must be low
  int axi_quiet_from[$];
  int axi_quiet_to[$];
  int ready_low_from[$];
  int ready_low_to[$];
  int response_ignore_from;
  int response_ignore_to;

  // RESULTS
  int errors = 0;
  int edge_now = -1;
  int beams_seen = 0;
  int first_beam_edge = -1;
  int last_beam_edge = -1;
  int writes_done = 0;
  int reads_done = 0;
  int writes_cut = 0;
  int write_started;
  int read_started;
  int write_latency_max = 0;
  int read_latency_max = 0;

  // BEAM CHECKER STATE
  int expect_pointer = 0;
  bit checking = 1'b0;
  logic [127:0] held_data = '0;

  // STIMULUS STATE
  int core_pointer = 0;
  int axi_reset_pointer = 0;
  bit axi_in_reset = 1'b1;
  bit axi_live = 1'b0;
  logic [31:0] noise = 32'h1234_5678;
  int burst_left = 0;
  logic [511:0] burst_data;

  // WRITE ENGINE
  bit write_busy = 1'b0;
  int write_pointer = 0;
  int write_record;
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  int b_wait;
  int b_seen;
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;

  // READ ENGINE
  bit read_busy = 1'b0;
  int read_pointer = 0;
  int read_record;
  bit ar_done;
  int ar_wait;
  int r_wait;
  int r_seen;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;

  // Ready levels driven for the edge just passed
  bit s_axi_bready_at_edge = 1'b0;
  bit s_axi_rready_at_edge = 1'b0;

  // Entry consistency after a write that an AXI reset may have cut
  bit last_write_cut = 1'b0;
  int group_choice = 0;

  // FIELD ACCESS
  function automatic logic [7:0] stim_op(int index);
    return stim[index][639:632];
  endfunction

  function automatic int stim_edge(int index);
    return int'(stim[index][631:600]);
  endfunction

  function automatic int stim_limit(int index);
    return int'(stim[index][599:568]);
  endfunction

  function automatic logic [15:0] stim_address(int index);
    return stim[index][567:552];
  endfunction

  function automatic logic [3:0] stim_strobe(int index);
    return stim[index][551:548];
  endfunction

  function automatic logic [1:0] stim_response(int index);
    return stim[index][547:546];
  endfunction

  function automatic int stim_address_delay(int index);
    return int'(stim[index][543:540]);
  endfunction

  function automatic int stim_data_delay(int index);
    return int'(stim[index][539:536]);
  endfunction

  function automatic int stim_ready_delay(int index);
    return int'(stim[index][535:532]);
  endfunction

  function automatic bit stim_flag(int index, int flag);
    return stim[index][528 + flag];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR edge %0d: %s", edge_now, message);
    if (errors == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
  endtask

  // LOAD AND SORT VECTORS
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
      if (expected[index][167:160] == EXP_END) begin
        expect_count = index;
        break;
      end
    end
    loaded = 1'b0;
    if (stim_count < 0 || expect_count < 0) begin
      $display("ERROR cannot read %s or %s (no end record)", stim_file, expect_file);
      return;
    end

    for (index = 0; index < stim_count; index++) begin
      case (stim_op(index))
        OP_BEAT, OP_BURST, OP_CORE_RESET_LOW, OP_CORE_RESET_HIGH: core_list.push_back(index);
        OP_AXI_RESET_LOW, OP_AXI_RESET_HIGH: axi_reset_list.push_back(index);
        OP_WRITE: write_list.push_back(index);
        OP_READ: read_list.push_back(index);
        default: begin
          $display("ERROR unknown record %0d in %s", index, stim_file);
          return;
        end
      endcase
    end
    loaded = 1'b1;
  endtask

  // RESET WINDOWS
  // The AXI block is in reset from axi_aclk edge a+2 to edge a'+1, so its
  // outputs are low in those cycles. The core holds the AXI readies low while
  // it is in reset. That span is checked with a margin, because the core reset
  // reaches the AXI block through a crossing of unstated depth.
  task automatic build_windows();
    int low_edge;
    low_edge = -1;
    foreach (axi_reset_list[index]) begin
      if (stim_op(axi_reset_list[index]) == OP_AXI_RESET_LOW)
        low_edge = stim_edge(axi_reset_list[index]);
      else if (low_edge >= 0) begin
        axi_quiet_from.push_back(low_edge + 4);
        axi_quiet_to.push_back(stim_edge(axi_reset_list[index]) + 2);
        low_edge = -1;
      end
    end
    low_edge = -1;
    foreach (core_list[index]) begin
      if (stim_op(core_list[index]) == OP_CORE_RESET_LOW)
        low_edge = stim_edge(core_list[index]);
      else if (stim_op(core_list[index]) == OP_CORE_RESET_HIGH && low_edge >= 0) begin
        ready_low_from.push_back(low_edge + 6);
        ready_low_to.push_back(stim_edge(core_list[index]));
        low_edge = -1;
      end
    end
  endtask

  // BEAM CHECK
  // Called for the cycle that starts at edge_now; outputs are read a quarter
  // period after the edge, when they are settled and stay so until the next one.
  task automatic check_beam();
    bit beam_expected;
    logic [127:0] beam_word;
    beam_expected = 1'b0;
    beam_word = '0;
    while (expect_pointer < expect_count && int'(expected[expect_pointer][159:128]) <= edge_now) begin
      if (int'(expected[expect_pointer][159:128]) == edge_now) begin
        case (expected[expect_pointer][167:160])
          EXP_START: checking = 1'b1;
          EXP_CLEAR: held_data = '0;
          EXP_BEAM: begin
            beam_expected = 1'b1;
            beam_word = expected[expect_pointer][127:0];
          end
          default: fail($sformatf("unknown expected record %0d", expect_pointer));
        endcase
      end
      else
        fail($sformatf("expected record %0d out of order", expect_pointer));
      expect_pointer++;
    end

    if (beam_valid === 1'b1) begin
      beams_seen++;
      if (first_beam_edge < 0)
        first_beam_edge = edge_now;
      last_beam_edge = edge_now;
    end

    if (!checking)
      return;

    if (beam_expected) begin
      if (beam_valid !== 1'b1)
        fail($sformatf("beam_valid low, expected a beam at this edge (%h)", beam_word));
      else begin
        if (beam_data !== beam_word)
          fail($sformatf("beam_data %h, expected %h", beam_data, beam_word));
        held_data = beam_data;
      end
    end
    else begin
      if (beam_valid !== 1'b0)
        fail($sformatf("beam_valid %b, expected low", beam_valid));
      if (beam_data !== held_data)
        fail($sformatf("beam_data %h changed without beam_valid, expected %h held", beam_data, held_data));
    end
  endtask

  // AXI OUTPUT CHECKS IN RESET
  task automatic check_reset_windows();
    foreach (axi_quiet_from[index]) begin
      if (edge_now >= axi_quiet_from[index] && edge_now <= axi_quiet_to[index]) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
            s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_bresp !== 2'b00 ||
            s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0)
          fail($sformatf("AXI output not low in AXI reset (awready %b wready %b bvalid %b arready %b rvalid %b rdata %h)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_rdata));
      end
    end
    foreach (ready_low_from[index]) begin
      if (edge_now >= ready_low_from[index] && edge_now <= ready_low_to[index]) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("AXI ready high in core reset (awready %b wready %b arready %b)",
                         s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  endtask

  // WRITE ENGINE STEP
  // Handshakes at this edge use the valid we drove and the ready we saw in
  // the previous axi_aclk cycle, because both hold until the edge.
  task automatic step_write_engine(bit ignore_responses);
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    int record;
    aw_handshake = s_axi_awvalid && awready_seen === 1'b1;
    w_handshake = s_axi_wvalid && wready_seen === 1'b1;
    b_handshake = s_axi_bready && bvalid_seen === 1'b1;

    if (write_busy) begin
      record = write_record;
      if (aw_handshake)
        aw_done = 1'b1;
      if (w_handshake)
        w_done = 1'b1;
      if (bvalid_seen === 1'b1 && !(aw_done && w_done) && !ignore_responses)
        fail($sformatf("write response before address and data of write to %h", stim_address(record)));
      if (b_handshake && aw_done && w_done) begin
        if (bresp_seen !== stim_response(record))
          fail($sformatf("write to %h: bresp %b, expected %b", stim_address(record), bresp_seen, stim_response(record)));
        if (edge_now > stim_limit(record))
          fail($sformatf("write to %h: response at edge %0d, later than edge %0d assumed by the vectors",
                         stim_address(record), edge_now, stim_limit(record)));
        if (stim_flag(record, FLAG_CUTTABLE))
          last_write_cut = 1'b0;
        if (edge_now - write_started > write_latency_max)
          write_latency_max = edge_now - write_started;
        writes_done++;
        write_busy = 1'b0;
      end
      else if (edge_now > stim_limit(record) + 64) begin
        fail($sformatf("write to %h: no response by edge %0d", stim_address(record), stim_limit(record) + 64));
        write_busy = 1'b0;
      end
    end
    else if (bvalid_seen === 1'b1 && !ignore_responses)
      fail("write response with no write outstanding");

    if (aw_handshake && s_axi_wvalid && !w_handshake)
      fail("awready without wready while both valid");
    if (w_handshake && s_axi_awvalid && !aw_handshake)
      fail("wready without awready while both valid");
  endtask

  task automatic drive_write_engine();
    int record;
    if (!write_busy && axi_live && write_pointer < write_list.size()) begin
      record = write_list[write_pointer];
      if (stim_edge(record) <= edge_now + 2) begin
        write_record = record;
        write_started = edge_now + 2;
        write_pointer++;
        write_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        aw_wait = stim_address_delay(record);
        w_wait = stim_data_delay(record);
        b_wait = stim_ready_delay(record);
        b_seen = 0;
        s_axi_awaddr = stim_address(record);
        s_axi_wdata = stim[record][31:0];
        s_axi_wstrb = stim_strobe(record);
      end
    end

    if (write_busy) begin
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_wvalid = !w_done && w_wait == 0;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (s_axi_bvalid === 1'b1)
        b_seen++;
      s_axi_bready = aw_done && w_done && (b_wait == 0 || b_seen > b_wait);
    end
    else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  // READ ENGINE STEP
  task automatic step_read_engine(bit ignore_responses);
    bit ar_handshake;
    bit r_handshake;
    int record;
    logic [31:0] mask;
    logic [31:0] primary;
    logic [31:0] alternative;
    bit primary_match;
    bit alternative_match;
    ar_handshake = s_axi_arvalid && arready_seen === 1'b1;
    r_handshake = s_axi_rready && rvalid_seen === 1'b1;

    if (read_busy) begin
      record = read_record;
      if (ar_handshake)
        ar_done = 1'b1;
      if (rvalid_seen === 1'b1 && !ar_done && !ignore_responses)
        fail($sformatf("read response before the address of read of %h", stim_address(record)));
      if (r_handshake && ar_done) begin
        mask = stim[record][63:32];
        primary = stim[record][31:0];
        alternative = stim[record][95:64];
        primary_match = (rdata_seen & mask) === (primary & mask);
        alternative_match = stim_flag(record, FLAG_ALTERNATIVE) && last_write_cut &&
                            (rdata_seen & mask) === (alternative & mask);
        if (stim_flag(record, FLAG_GROUP_START))
          group_choice = 0;
        if (!primary_match && !alternative_match)
          fail($sformatf("read of %h: rdata %h, expected %h (mask %h)%s", stim_address(record), rdata_seen,
                         primary, mask,
                         stim_flag(record, FLAG_ALTERNATIVE) && last_write_cut ? $sformatf(" or %h", alternative) : ""));
        else if (stim_flag(record, FLAG_GROUP_START) || stim_flag(record, FLAG_GROUP_MEMBER)) begin
          if (primary_match && !alternative_match) begin
            if (group_choice == 2)
              fail($sformatf("read of %h: entry partly written (new word after old ones)", stim_address(record)));
            group_choice = 1;
          end
          else if (alternative_match && !primary_match) begin
            if (group_choice == 1)
              fail($sformatf("read of %h: entry partly written (old word after new ones)", stim_address(record)));
            group_choice = 2;
          end
        end
        if (rresp_seen !== stim_response(record))
          fail($sformatf("read of %h: rresp %b, expected %b", stim_address(record), rresp_seen, stim_response(record)));
        if (edge_now > stim_limit(record))
          fail($sformatf("read of %h: response at edge %0d, later than edge %0d assumed by the vectors",
                         stim_address(record), edge_now, stim_limit(record)));
        if (edge_now - read_started > read_latency_max)
          read_latency_max = edge_now - read_started;
        reads_done++;
        read_busy = 1'b0;
      end
      else if (edge_now > stim_limit(record) + 64) begin
        fail($sformatf("read of %h: no response by edge %0d", stim_address(record), stim_limit(record) + 64));
        read_busy = 1'b0;
      end
    end
    else if (rvalid_seen === 1'b1 && !ignore_responses)
      fail("read response with no read outstanding");
  endtask

  task automatic drive_read_engine();
    int record;
    if (!read_busy && axi_live && read_pointer < read_list.size()) begin
      record = read_list[read_pointer];
      if (stim_edge(record) <= edge_now + 2) begin
        read_record = record;
        read_started = edge_now + 2;
        read_pointer++;
        read_busy = 1'b1;
        ar_done = 1'b0;
        ar_wait = stim_address_delay(record);
        r_wait = stim_ready_delay(record);
        r_seen = 0;
        s_axi_araddr = stim_address(record);
      end
    end

    if (read_busy) begin
      s_axi_arvalid = !ar_done && ar_wait == 0;
      if (ar_wait > 0)
        ar_wait--;
      if (s_axi_rvalid === 1'b1)
        r_seen++;
      s_axi_rready = ar_done && (r_wait == 0 || r_seen > r_wait);
    end
    else begin
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  // AXI STEP
  task automatic step_axi();
    bit ignore_responses;
    int record;
    ignore_responses = edge_now >= response_ignore_from && edge_now <= response_ignore_to;

    step_write_engine(ignore_responses);
    step_read_engine(ignore_responses);
    if (s_axi_bvalid !== 1'b1 && bvalid_seen === 1'b1 && !s_axi_bready_at_edge && !ignore_responses)
      fail("bvalid dropped before bready");
    if (s_axi_rvalid !== 1'b1 && rvalid_seen === 1'b1 && !s_axi_rready_at_edge && !ignore_responses)
      fail("rvalid dropped before rready");

    // AXI reset for the next axi_aclk edge
    axi_live = !axi_in_reset;
    while (axi_reset_pointer < axi_reset_list.size() &&
           stim_edge(axi_reset_list[axi_reset_pointer]) <= edge_now + 2) begin
      record = axi_reset_list[axi_reset_pointer];
      if (stim_op(record) == OP_AXI_RESET_LOW) begin
        axi_aresetn = 1'b0;
        axi_in_reset = 1'b1;
        axi_live = 1'b0;
        response_ignore_from = edge_now;
        response_ignore_to = stim_edge(record) + 4;
        if (write_busy) begin
          if (!stim_flag(write_record, FLAG_CUTTABLE))
            fail($sformatf("write to %h still open at the AXI reset", stim_address(write_record)));
          else begin
            last_write_cut = 1'b1;
            writes_cut++;
          end
          write_busy = 1'b0;
        end
        if (read_busy) begin
          fail($sformatf("read of %h still open at the AXI reset", stim_address(read_record)));
          read_busy = 1'b0;
        end
      end
      else begin
        axi_aresetn = 1'b1;
        axi_in_reset = 1'b0;
      end
      axi_reset_pointer++;
    end

    drive_write_engine();
    drive_read_engine();
    s_axi_bready_at_edge = s_axi_bready;
    s_axi_rready_at_edge = s_axi_rready;

    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;
  endtask

  // CORE STIMULUS FOR THE NEXT EDGE
  task automatic drive_core();
    int record;
    bit beat;
    beat = 1'b0;
    while (core_pointer < core_list.size() && stim_edge(core_list[core_pointer]) <= edge_now + 1) begin
      record = core_list[core_pointer];
      if (stim_edge(record) == edge_now + 1) begin
        case (stim_op(record))
          OP_BEAT: begin
            beat = 1'b1;
            smp_data = stim[record][511:0];
          end
          OP_BURST: begin
            burst_left = stim_limit(record);
            burst_data = stim[record][511:0];
          end
          OP_CORE_RESET_LOW: rst_n = 1'b0;
          OP_CORE_RESET_HIGH: rst_n = 1'b1;
          default: ;
        endcase
      end
      else if (edge_now >= 0)
        fail($sformatf("stimulus record %0d at edge %0d out of order", record, stim_edge(record)));
      core_pointer++;
    end
    if (burst_left > 0) begin
      beat = 1'b1;
      smp_data = burst_data;
      burst_left--;
    end
    smp_valid = beat;
    if (!beat) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      smp_data = {16{noise}};
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    real spacing;
    if (write_busy || write_pointer < write_list.size())
      fail($sformatf("%0d AXI writes not done at the end", write_list.size() - write_pointer + int'(write_busy)));
    if (read_busy || read_pointer < read_list.size())
      fail($sformatf("%0d AXI reads not done at the end", read_list.size() - read_pointer + int'(read_busy)));
    if (expect_pointer != expect_count)
      fail($sformatf("%0d expected records beyond the last edge", expect_count - expect_pointer));
    if (beams_seen > 1) begin
      spacing = real'(last_beam_edge - first_beam_edge) / real'(beams_seen - 1);
      if (test_name == "workload")
        $display("FIGURE beam_cycles_per_sample %0.3f", spacing);
    end
    $display("SUMMARY test=%s edges=%0d beams=%0d writes=%0d (cut %0d) reads=%0d latency_max=%0d/%0d errors=%0d",
             test_name, end_edge + 1, beams_seen, writes_done, writes_cut, reads_done, write_latency_max,
             read_latency_max, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  // axi_aclk toggles on every rising edge of clk, so its rising edges fall on
  // the even clk edges of the run.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // MAIN LOOP
  bit loaded;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    drive_ns = period_ns / 4.0;
    stim_file = {"tests/cases/", test_name, ".stim"};
    expect_file = {"tests/cases/", test_name, ".beam"};
    response_ignore_from = -1;
    response_ignore_to = -1;
    load_vectors(loaded);
    if (!loaded) begin
      $display("BENCH FAIL");
      $finish;
    end
    else
      run_edges();
  end

  task automatic run_edges();
    build_windows();
    $display("RUN test=%s period_ns=%0.4f records=%0d expected=%0d last_edge=%0d",
             test_name, period_ns, stim_count, expect_count, end_edge);

    // Records for edge 0 are applied before the first edge
    drive_core();
    step_axi();

    forever begin
      @(posedge clk);
      edge_now++;
      #(drive_ns);
      check_beam();
      if (edge_now % 2 == 0) begin
        check_reset_windows();
        step_axi();
      end
      drive_core();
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
