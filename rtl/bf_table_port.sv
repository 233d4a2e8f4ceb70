// Port register stage and macro of one focus table.
module bf_table_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         seed_read,
  input  logic [7:0]   seed_entry,
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_entry,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= seed_read || access;
      write_q <= access && access_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= seed_read ? seed_entry : access_entry;
  end

  // MACRO
  table_ram u_table (
    .clk(clk),
    .ce(enable_q),
    .we(write_q),
    .addr(address_q),
    .wdata(write_data),
    .rdata(read_data)
  );

endmodule
