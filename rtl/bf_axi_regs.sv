// AXI4-Lite slave with the schedule registers, the table staging and the core requests.
module bf_axi_regs (
  input  logic             axi_aclk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             core_reset_n,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  input  logic [3:0]       status,
  input  logic [15:0]      drop_count,
  input  logic [31:0]      frame,
  input  logic [7:0]       user_state,
  input  logic             acknowledge,
  input  logic [31:0]      core_read_data,
  output logic [3:0]       enable,
  output logic [3:0][7:0]  length,
  output logic [3:0][15:0] dwell,
  output logic [3:0][31:0] start,
  output logic [3:0]       clear_toggle,
  output logic             request,
  output logic             request_arm,
  output logic             request_write,
  output logic [1:0]       request_user,
  output logic [7:0]       request_entry,
  output logic [1:0]       request_word,
  output logic [127:0]     request_data
);

  localparam logic [23:0] PRODUCT = 24'h574246;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_EXECUTE,
    READ_WAIT,
    READ_RESPONSE
  } state_t;

  state_t           state;
  logic [15:0]      address;
  logic [31:0]      write_data;
  logic [3:0]       strobe;
  logic             capture_clk;
  logic             config_clk;
  logic             read_clk;
  logic             aligned;
  logic             core_space;
  logic             user_space;
  logic             table_space;
  logic             mapped;
  logic [1:0]       user;
  logic [1:0]       field;
  logic [3:0][31:0] stage;
  logic [31:0]      register_value;
  logic [31:0]      merged;
  logic             read_load;
  logic [31:0]      read_value;
  logic [1:0]       read_response;
  logic             write_execute;

  // ADDRESS DECODE
  assign aligned = (address[1:0] == 2'b00);
  assign core_space = (address[15:5] == '0) && (address[4:2] <= 3'd4);
  assign user_space = (address[15:8] == 8'h01) && (address[7:6] == 2'b00);
  assign table_space = (address[15:14] == 2'b10);
  assign mapped = aligned && (core_space || user_space || table_space);
  assign user = table_space ? address[13:12] : address[5:4];
  assign field = address[3:2];
  assign write_execute = (state == WRITE_EXECUTE);

  // Requests hold their address in the captured address register until the next transfer.
  assign request_user = user;
  assign request_entry = address[11:4];
  assign request_word = field;
  assign request_data = stage;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] bytes);
    for (int index = 0; index < 4; index++)
      merge[8*index +: 8] = bytes[index] ? data[8*index +: 8] : old[8*index +: 8];
  endfunction

  // TRANSFER CONTROL
  // A new transfer waits for the core to drop the acknowledge of the previous request.
  always_ff @(posedge axi_aclk) begin
    if (!reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
      request_arm <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_reset_n && !acknowledge && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (core_reset_n && !acknowledge && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          state <= WRITE_EXECUTE;
        end
        WRITE_EXECUTE: begin
          if (mapped && ((table_space && field == 2'd3) || (user_space && field == 2'd3))) begin
            request <= 1'b1;
            request_arm <= user_space;
            request_write <= 1'b1;
            state <= WRITE_WAIT;
          end else begin
            s_axi_bresp <= mapped ? OKAY : SLVERR;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end
        WRITE_WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          state <= READ_EXECUTE;
        end
        READ_EXECUTE: begin
          if (mapped && table_space) begin
            request <= 1'b1;
            request_arm <= 1'b0;
            request_write <= 1'b0;
            state <= READ_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end
        READ_WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TRANSFER CAPTURE
  // The master holds address and data until the handshake, which is the edge that leaves the
  // accept state.
  clock_gate u_capture_gate (
    .clk(axi_aclk),
    .enable((state == WRITE_ACCEPT) || (state == READ_ACCEPT) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      address <= '0;
      write_data <= '0;
      strobe <= '0;
    end else if (state == WRITE_ACCEPT) begin
      address <= s_axi_awaddr;
      write_data <= s_axi_wdata;
      strobe <= s_axi_wstrb;
    end else begin
      address <= s_axi_araddr;
    end
  end

  // CONFIGURATION AND STAGING
  clock_gate u_config_gate (
    .clk(axi_aclk),
    .enable(write_execute || !reset_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      enable <= '0;
      length <= '0;
      dwell <= '0;
      start <= '0;
      stage <= '0;
      clear_toggle <= '0;
    end else if (mapped) begin
      if (table_space)
        stage[field] <= merged;
      if (user_space) begin
        case (field)
          2'd0: enable[user] <= merged[0];
          2'd1: length[user] <= merged[7:0];
          2'd2: dwell[user] <= merged[15:0];
          default: start[user] <= merged;
        endcase
      end
      if (core_space && (address[4:2] == 3'd1) && strobe[0])
        clear_toggle <= clear_toggle ^ write_data[3:0];
    end
  end

  // REVISION
  // The revision byte comes from tie cells that synthesis keeps, so that a metal change can alter it.
  logic [7:0] revision;

  revision_ties #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // READ DATA
  always_comb begin
    register_value = '0;
    if (core_space) begin
      case (address[4:2])
        3'd0: register_value = {PRODUCT, revision};
        3'd1: register_value = {28'd0, status};
        3'd2: register_value = {16'd0, drop_count};
        3'd3: register_value = frame;
        default: register_value = {24'd0, user_state};
      endcase
    end else if (user_space) begin
      case (field)
        2'd0: register_value = {31'd0, enable[user]};
        2'd1: register_value = {24'd0, length[user]};
        2'd2: register_value = {16'd0, dwell[user]};
        default: register_value = start[user];
      endcase
    end
  end

  // Unwritten bytes keep the register's own value, and its unused bits stay zero.
  assign merged = merge(table_space ? stage[field] : register_value, write_data, strobe);

  assign read_load = ((state == READ_EXECUTE) && !(mapped && table_space))
                   || ((state == READ_WAIT) && acknowledge);
  assign read_value = (state == READ_WAIT) ? core_read_data : (mapped ? register_value : 32'd0);
  assign read_response = (mapped || (state == READ_WAIT)) ? OKAY : SLVERR;

  clock_gate u_read_gate (
    .clk(axi_aclk),
    .enable(read_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_response;
    end
  end

endmodule
