// Whitby-BF top level: capture, schedules, seeds, four partitions, combiner and AXI4-Lite.
module whitby_bf (
  input  logic         clk,
  input  logic         axi_aclk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         smp_valid,
  input  logic [511:0] smp_data,
  output logic         beam_valid,
  output logic [127:0] beam_data,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chain 8 runs through the AXI registers, which are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic              core_reset_n;
  logic              core_reset_ahead_n;
  logic              axi_reset_n;
  logic              beat_valid;
  logic [511:0]      beat_data;
  logic              drop;
  logic              clamp;
  logic              seed_saturated;
  logic [3:0]        status;
  logic [3:0]        late_start;
  logic [15:0]       drop_count;
  logic [31:0]       frame;
  logic [3:0]        armed;
  logic [3:0]        active;
  logic [3:0]        seed_read;
  logic [3:0][7:0]   seed_entry;
  logic [3:0]        enable;
  logic [3:0][7:0]   length;
  logic [3:0][15:0]  dwell;
  logic [3:0][31:0]  start;
  logic [3:0]        clear_toggle;
  logic              request;
  logic              request_arm;
  logic              request_write;
  logic [1:0]        request_user;
  logic [7:0]        request_entry;
  logic [1:0]        request_word;
  logic [127:0]      request_data;
  logic              acknowledge;
  logic [31:0]       core_read_data;
  logic [3:0]        arm;
  logic [3:0]        access;
  logic              access_write;
  logic [7:0]        access_entry;
  logic [127:0]      write_data;
  logic [3:0][127:0] table_data;
  logic              seed_valid;
  logic [1:0]        seed_lane;
  logic              seed_half;
  logic [3:0][63:0]  seed_data;
  logic [3:0]        partition_reset_n;
  logic [3:0]        part_seed_valid;
  logic [3:0][1:0]   part_seed_lane;
  logic [3:0]        part_seed_half;
  logic [3:0][63:0]  part_seed_data;
  logic [3:0]        psum_valid;
  logic [3:0][1:0]   psum_lane;
  logic [3:0]        psum_clamp;
  logic [3:0][39:0]  psum_data;
  logic [3:0]        partial_valid;
  // Every partition gives the same lane in the same cycle, so partition 0 steers the combiner.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]   partial_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        partial_clamp;
  logic [3:0][39:0]  partial_data;
  logic [3:0][7:0]   chain;

  // RESETS
  core_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n),
    .reset_ahead_n(core_reset_ahead_n)
  );

  reset_sync u_axi_reset (
    .clk(axi_aclk),
    .reset_pin_n(axi_aresetn),
    .test_mode(test_mode),
    .reset_n(axi_reset_n)
  );

  // SAMPLE CAPTURE
  bf_capture u_capture (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .drop(drop)
  );

  // STATUS
  bf_status u_status (
    .clk(clk),
    .reset_n(core_reset_n),
    .axi_reset_n(axi_reset_n),
    .beat_valid(beat_valid),
    .drop(drop),
    .clamp(clamp),
    .seed_saturated(seed_saturated),
    .late_start(late_start != '0),
    .clear_toggle(clear_toggle),
    .status(status),
    .drop_count(drop_count),
    .frame(frame)
  );

  // SCHEDULES
  for (genvar user = 0; user < 4; user++) begin : gen_schedule
    bf_schedule u_schedule (
      .clk(clk),
      .reset_n(core_reset_n),
      .axi_reset_n(axi_reset_n),
      .decide(beat_valid),
      .arm(arm[user]),
      .enable(enable[user]),
      .length(length[user]),
      .dwell(dwell[user]),
      .start(start[user]),
      .frame(frame),
      .armed(armed[user]),
      .active(active[user]),
      .late(late_start[user]),
      .read(seed_read[user]),
      .read_entry(seed_entry[user])
    );
  end

  // FOCUS TABLES
  bf_access u_access (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_arm(request_arm),
    .request_write(request_write),
    .request_user(request_user),
    .request_entry(request_entry),
    .request_word(request_word),
    .request_data(request_data),
    .seed_slot(beat_valid),
    .table_data(table_data),
    .acknowledge(acknowledge),
    .read_data(core_read_data),
    .arm(arm),
    .access(access),
    .access_write(access_write),
    .access_entry(access_entry),
    .write_data(write_data)
  );

  for (genvar user = 0; user < 4; user++) begin : gen_table
    bf_table_port u_table_port (
      .clk(clk),
      .reset_n(core_reset_n),
      .seed_read(seed_read[user]),
      .seed_entry(seed_entry[user]),
      .access(access[user]),
      .access_write(access_write),
      .access_entry(access_entry),
      .write_data(write_data),
      .read_data(table_data[user])
    );
  end

  // SEED GENERATOR
  bf_seed_gen u_seed_gen (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .decide(beat_valid),
    .active(active),
    .table_data(table_data),
    .seed_valid(seed_valid),
    .seed_lane(seed_lane),
    .seed_half(seed_half),
    .seed_data(seed_data),
    .seed_saturated(seed_saturated)
  );

  // SOUTH EDGE REGISTERS
  for (genvar partition = 0; partition < 4; partition++) begin : gen_south
    bf_south_port u_south_port (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .seed_valid_in(seed_valid),
      .seed_lane_in(seed_lane),
      .seed_half_in(seed_half),
      .seed_data_in(seed_data[partition]),
      .psum_valid(psum_valid[partition]),
      .psum_lane(psum_lane[partition]),
      .psum_clamp(psum_clamp[partition]),
      .psum_data(psum_data[partition]),
      .partition_reset_n(partition_reset_n[partition]),
      .seed_valid(part_seed_valid[partition]),
      .seed_lane(part_seed_lane[partition]),
      .seed_half(part_seed_half[partition]),
      .seed_data(part_seed_data[partition]),
      .partial_valid(partial_valid[partition]),
      .partial_lane(partial_lane[partition]),
      .partial_clamp(partial_clamp[partition]),
      .partial_data(partial_data[partition])
    );
  end

  // PARTITIONS
  bf_partition u_part0 (
    .clk(clk),
    .rst_n(partition_reset_n[0]),
    .smp_valid(beat_valid),
    .smp_data(beat_data[127:0]),
    .seed_valid(part_seed_valid[0]),
    .seed_lane(part_seed_lane[0]),
    .seed_half(part_seed_half[0]),
    .seed_data(part_seed_data[0]),
    .psum_valid(psum_valid[0]),
    .psum_lane(psum_lane[0]),
    .psum_clamp(psum_clamp[0]),
    .psum_data(psum_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(chain[0])
  );

  bf_partition u_part1 (
    .clk(clk),
    .rst_n(partition_reset_n[1]),
    .smp_valid(beat_valid),
    .smp_data(beat_data[255:128]),
    .seed_valid(part_seed_valid[1]),
    .seed_lane(part_seed_lane[1]),
    .seed_half(part_seed_half[1]),
    .seed_data(part_seed_data[1]),
    .psum_valid(psum_valid[1]),
    .psum_lane(psum_lane[1]),
    .psum_clamp(psum_clamp[1]),
    .psum_data(psum_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  bf_partition u_part2 (
    .clk(clk),
    .rst_n(partition_reset_n[2]),
    .smp_valid(beat_valid),
    .smp_data(beat_data[383:256]),
    .seed_valid(part_seed_valid[2]),
    .seed_lane(part_seed_lane[2]),
    .seed_half(part_seed_half[2]),
    .seed_data(part_seed_data[2]),
    .psum_valid(psum_valid[2]),
    .psum_lane(psum_lane[2]),
    .psum_clamp(psum_clamp[2]),
    .psum_data(psum_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  bf_partition u_part3 (
    .clk(clk),
    .rst_n(partition_reset_n[3]),
    .smp_valid(beat_valid),
    .smp_data(beat_data[511:384]),
    .seed_valid(part_seed_valid[3]),
    .seed_lane(part_seed_lane[3]),
    .seed_half(part_seed_half[3]),
    .seed_data(part_seed_data[3]),
    .psum_valid(psum_valid[3]),
    .psum_lane(psum_lane[3]),
    .psum_clamp(psum_clamp[3]),
    .psum_data(psum_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  // COMBINER
  bf_combiner u_combiner (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .partial_valid(partial_valid),
    .partial_lane(partial_lane[0]),
    .partial_clamp(partial_clamp),
    .partial_data(partial_data),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .clamp(clamp)
  );

  // AXI4-LITE
  bf_axi_regs u_axi (
    .axi_aclk(axi_aclk),
    .reset_n(axi_reset_n),
    .scan_en(scan_en),
    .core_reset_ahead_n(core_reset_ahead_n),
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
    .status(status),
    .drop_count(drop_count),
    .frame(frame),
    .user_state({active, armed}),
    .acknowledge(acknowledge),
    .core_read_data(core_read_data),
    .enable(enable),
    .length(length),
    .dwell(dwell),
    .start(start),
    .clear_toggle(clear_toggle),
    .request(request),
    .request_arm(request_arm),
    .request_write(request_write),
    .request_user(request_user),
    .request_entry(request_entry),
    .request_word(request_word),
    .request_data(request_data)
  );

  // SCAN
  // The top's own chains are stitched in the layout, so chain 8 has no cells in the RTL.
  assign scan_out[7:0] = chain[3];
  assign scan_out[8] = 1'b0;

endmodule
