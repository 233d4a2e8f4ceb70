// Core side of the AXI requests: table accesses and START arms.
module bf_access (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              request,
  input  logic              request_arm,
  input  logic              request_write,
  input  logic [1:0]        request_user,
  input  logic [7:0]        request_entry,
  input  logic [1:0]        request_word,
  input  logic [127:0]      request_data,
  input  logic              seed_slot,
  input  logic [3:0][127:0] table_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic [3:0]        arm,
  output logic [3:0]        access,
  output logic              access_write,
  output logic [7:0]        access_entry,
  output logic [127:0]      write_data
);

  typedef enum logic [1:0] {
    IDLE,
    MACRO,
    CAPTURE,
    DONE
  } state_t;

  state_t state;
  logic   start_access;
  logic   read_clk;
  logic   write_clk;

  // ISSUE
  // The seed generator owns the table ports in its slot, so an access waits one edge there.
  assign start_access = (state == IDLE) && request && !request_arm && !seed_slot;
  assign access = start_access ? (4'b0001 << request_user) : 4'b0000;
  assign access_write = request_write;
  assign access_entry = request_entry;
  assign arm = ((state == IDLE) && request && request_arm) ? (4'b0001 << request_user) : 4'b0000;

  // HANDSHAKE
  // The acknowledge is raised only while the request still stands, so a request cut by an
  // AXI reset leaves no acknowledge behind.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && request_arm) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end else if (start_access) begin
            state <= MACRO;
          end
        end
        MACRO: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          acknowledge <= request;
          state <= request ? DONE : IDLE;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // WRITE DATA
  clock_gate u_write_gate (
    .clk(clk),
    .enable((start_access && request_write) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= request_data;
  end

  // READ DATA
  // The macro output is valid only in the cycle after its read, which is the CAPTURE state.
  clock_gate u_read_gate (
    .clk(clk),
    .enable((state == CAPTURE) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= table_data[request_user][32*request_word +: 32];
  end

endmodule
