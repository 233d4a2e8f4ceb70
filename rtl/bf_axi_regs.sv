// AXI4-Lite slave with the schedule registers, the table staging and the core requests.
module bf_axi_regs (
  input  logic             axi_aclk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             core_reset_ahead_n,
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
  logic             write_handshake;
  logic             read_handshake;
  logic             write_request;
  logic             read_request;
  state_t           running_state;
  state_t           stopping_state;
  logic             running_write_ready;
  logic             running_read_ready;
  logic             stopping_write_ready;
  logic             stopping_read_ready;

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

  // HANDSHAKES
  // The two write readies rise and fall together, and a write is taken only where both valids are high with
  // them. A master in reset drops its valids without a handshake, so nothing is taken then.
  assign write_handshake = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
  assign read_handshake = s_axi_arvalid && s_axi_arready;

  assign write_request = mapped && ((table_space && field == 2'd3) || (user_space && field == 2'd3));
  assign read_request = mapped && table_space;

  // NEXT STATE AND READIES
  // A new transfer waits for the core to drop the acknowledge of the previous request.
  always_comb begin
    running_state = state;
    running_write_ready = s_axi_awready;
    running_read_ready = s_axi_arready;
    case (state)
      IDLE: begin
        if (!acknowledge && s_axi_awvalid && s_axi_wvalid) begin
          running_state = WRITE_ACCEPT;
          running_write_ready = 1'b1;
        end else if (!acknowledge && s_axi_arvalid) begin
          running_state = READ_ACCEPT;
          running_read_ready = 1'b1;
        end
      end
      WRITE_ACCEPT: begin
        if (write_handshake) begin
          running_state = WRITE_EXECUTE;
          running_write_ready = 1'b0;
        end
      end
      WRITE_EXECUTE: running_state = write_request ? WRITE_WAIT : WRITE_RESPONSE;
      WRITE_WAIT: begin
        if (acknowledge)
          running_state = WRITE_RESPONSE;
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready)
          running_state = IDLE;
      end
      READ_ACCEPT: begin
        if (read_handshake) begin
          running_state = READ_EXECUTE;
          running_read_ready = 1'b0;
        end
      end
      READ_EXECUTE: running_state = read_request ? READ_WAIT : READ_RESPONSE;
      READ_WAIT: begin
        if (acknowledge)
          running_state = READ_RESPONSE;
      end
      READ_RESPONSE: begin
        if (s_axi_rready)
          running_state = IDLE;
      end
      default: running_state = IDLE;
    endcase
  end

  // With the core going into reset no ready is raised, and one that has had no handshake is taken back.
  always_comb begin
    stopping_state = running_state;
    stopping_write_ready = running_write_ready;
    stopping_read_ready = running_read_ready;
    if ((state == IDLE) || ((state == WRITE_ACCEPT) && !write_handshake) || ((state == READ_ACCEPT) && !read_handshake)) begin
      stopping_state = IDLE;
      stopping_write_ready = 1'b0;
      stopping_read_ready = 1'b0;
    end
  end

  // TRANSFER CONTROL
  // core_reset_ahead_n falls a clk edge before the core's logic sees its reset, so a ready raised while it is
  // high meets its handshake no later than the core's first edge in reset. It comes from the falling edge of
  // clk, with half a period to get here, so it picks between the two next states last.
  always_ff @(posedge axi_aclk) begin
    if (!reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      state <= core_reset_ahead_n ? running_state : stopping_state;
      s_axi_awready <= core_reset_ahead_n ? running_write_ready : stopping_write_ready;
      s_axi_wready <= core_reset_ahead_n ? running_write_ready : stopping_write_ready;
      s_axi_arready <= core_reset_ahead_n ? running_read_ready : stopping_read_ready;
    end
  end

  // RESPONSES AND REQUESTS
  always_ff @(posedge axi_aclk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
      request_arm <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        WRITE_EXECUTE: begin
          if (write_request) begin
            request <= 1'b1;
            request_arm <= user_space;
            request_write <= 1'b1;
          end else begin
            s_axi_bresp <= mapped ? OKAY : SLVERR;
            s_axi_bvalid <= 1'b1;
          end
        end
        WRITE_WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_bvalid <= 1'b1;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready)
            s_axi_bvalid <= 1'b0;
        end
        READ_EXECUTE: begin
          if (read_request) begin
            request <= 1'b1;
            request_arm <= 1'b0;
            request_write <= 1'b0;
          end else begin
            s_axi_rvalid <= 1'b1;
          end
        end
        READ_WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            s_axi_rvalid <= 1'b1;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready)
            s_axi_rvalid <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // TRANSFER CAPTURE
  // The lines are loaded in every cycle of an accept state, and the block moves on only from the load at
  // the handshake.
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

  assign read_load = ((state == READ_EXECUTE) && !read_request)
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
