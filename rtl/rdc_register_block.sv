// Registers of the clk domain and the clk side of the register handshake.
module rdc_register_block (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  // reg_clk side, held stable while the request is high
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [9:0]  request_data,  // only CONTROL and ERROR bits are writable
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        in_reset,          // high until the request is seen low after reset
  // events and status
  input  logic        slices_ready,
  input  logic [7:0]  slice_error,
  input  logic        ls_drop,
  input  logic        rf_drop,
  input  logic [7:0]  slice_steered,
  input  logic [7:0]  slice_sent,
  output logic [3:0]  node_id
);

  localparam logic [31:0] IDENTIFIER = 32'h5244_4331;

  logic              request_sync;
  logic              idle;
  logic              access;
  logic              capture_clk;
  logic              response_clk;
  logic              write;
  logic [11:0]       address;
  logic [9:0]        write_data;
  logic [7:0]        error_capture;
  logic [9:0]        error_bits;
  logic [9:0]        error_clear;
  logic [7:0][31:0]  in_count;
  logic [7:0][31:0]  out_count;
  logic              counter_address;
  logic [2:0]        counter_slice;
  logic              mapped;
  logic              writable;
  logic [31:0]       read_data;
  logic              write_control;
  logic              write_error;

  // HANDSHAKE
  rdc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // After reset the request must be seen low before a rise counts
  always_ff @(posedge clk) begin
    if (reset) begin
      in_reset <= 1'b1;
      idle <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      in_reset <= in_reset & request_sync;
      idle <= ~request_sync & (in_reset | idle | acknowledge);
      access <= idle & request_sync;
      acknowledge <= access | (acknowledge & request_sync);
    end
  end

  // Request fields cross on a synchronized request rise
  rdc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (idle & request_sync),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= request_write;
    address <= request_address;
    write_data <= request_data;
  end

  // DECODE
  assign counter_address = (address[11:6] == 6'b000100) & (address[1:0] == 2'b00);
  assign counter_slice = address[5:3];
  assign mapped = counter_address | (address == 12'h000) | (address == 12'h004)
                | (address == 12'h008) | (address == 12'h00C);
  assign writable = (address == 12'h004) | (address == 12'h00C);

  always_comb begin
    read_data = 32'b0;
    if (counter_address) begin
      read_data = address[2] ? out_count[counter_slice] : in_count[counter_slice];
    end else begin
      case (address)
        12'h000: read_data = IDENTIFIER;
        12'h004: read_data = {28'b0, node_id};
        12'h008: read_data = {30'b0, |error_bits, slices_ready};
        12'h00C: read_data = {22'b0, error_bits};
        default: read_data = 32'b0;
      endcase
    end
  end

  assign write_control = access & write & (address == 12'h004);
  assign write_error = access & write & (address == 12'h00C);

  // Held for the reg_clk side until the next access
  rdc_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= ~mapped | (write & ~writable);
    response_data <= (mapped & ~write) ? read_data : 32'b0;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      node_id <= 4'd0;
    end else if (write_control) begin
      node_id <= write_data[3:0];
    end
  end

  // ERROR
  // A new error wins over a clear of the same bit in one cycle
  always_ff @(posedge clk) begin
    error_capture <= slice_error;
  end

  assign error_clear = write_error ? write_data[9:0] : 10'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_bits <= 10'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | {rf_drop, ls_drop, error_capture};
    end
  end

  // SLICE COUNTERS
  // slice_sent comes from the east strip and cannot reach the out gates' enables in one cycle, so it
  // is registered here first and the out counters count one cycle after the flit leaves.
  logic [7:0] sent_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= 8'b0;
    end else begin
      sent_q <= slice_sent;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        in_clk;
    logic        out_clk;
    logic [31:0] in_value;
    logic [31:0] out_value;

    rdc_clock_gate u_in_gate (
      .clk        (clk),
      .enable     (slice_steered[k] | reset),
      .test_enable(scan_en),
      .gated_clk  (in_clk)
    );

    rdc_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (sent_q[k] | reset),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    always_ff @(posedge in_clk) begin
      if (reset) begin
        in_value <= 32'd0;
      end else begin
        in_value <= in_value + 32'd1;
      end
    end

    always_ff @(posedge out_clk) begin
      if (reset) begin
        out_value <= 32'd0;
      end else begin
        out_value <= out_value + 32'd1;
      end
    end

    assign in_count[k] = in_value;
    assign out_count[k] = out_value;
  end

endmodule
