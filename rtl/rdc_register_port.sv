// reg_clk side of the register port and its four-phase handshake.
module rdc_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  // to and from the clk side
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [9:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        in_reset
);

  logic reset;
  logic acknowledge_sync;
  logic in_reset_sync;
  logic start;
  logic [21:0] unused_write_data;

  rdc_reset_sync u_reset_sync (
    .clk    (reg_clk),
    .reset_n(reg_rst_n),
    .reset  (reset)
  );

  rdc_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  rdc_sync u_in_reset_sync (
    .clk(reg_clk),
    .d  (in_reset),
    .q  (in_reset_sync)
  );

  // A new transfer waits until the clk side has dropped its acknowledge
  assign start = reg_req & ~request & ~reg_ack & ~acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'b0;
    end else if ((start | request) & in_reset_sync) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_error <= 1'b1;
      reg_rdata <= 32'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (request & acknowledge_sync) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_error <= response_error;
      reg_rdata <= response_data;
    end else if (reg_ack & ~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata[9:0];
    end
  end

  // Bits above the ERROR field are never stored
  assign unused_write_data = reg_wdata[31:10];

endmodule
