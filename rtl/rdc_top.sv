// Top level of Irkutsk-RDC around its eight address slices.
module rdc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ls_in_valid,
  input  logic [351:0] ls_in_flit,
  output logic [2:0]   ls_in_credit,
  input  logic         rf_in_valid,
  input  logic [351:0] rf_in_flit,
  output logic [2:0]   rf_in_credit,
  output logic         ls_out_valid,
  output logic [351:0] ls_out_flit,
  input  logic [2:0]   ls_out_credit,
  output logic         rf_out_valid,
  output logic [351:0] rf_out_flit,
  input  logic [2:0]   rf_out_credit,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic         scan_en,
  input  logic [187:0] scan_in,
  output logic [187:0] scan_out
);

  logic                    reset;
  logic [7:0]              slice_reset_n;
  logic [3:0]              node_id;

  logic [1:0][2:0]         pop;
  logic [1:0][351:0]       push_flit;
  logic [1:0][2:0][351:0]  head_flit;
  logic [1:0][2:0]         head_stored;
  logic [1:0][2:0][7:0]    candidate_target;
  logic [1:0][2:0]         candidate_data_head;
  logic [1:0][7:0][2:0]    request_credit;
  logic                    ls_drop;
  logic                    rf_drop;
  logic                    slices_ready;

  logic [7:0]              slice_ls_valid;
  logic [351:0]            slice_ls_flit;
  logic [7:0]              slice_rf_valid;
  logic [351:0]            slice_rf_flit;
  logic [7:0][5:0]         slice_grant;
  logic [7:0]              slice_out_valid;
  logic [7:0][351:0]       slice_out_flit;
  logic [7:0][5:0]         slice_ready;
  logic [7:0][3:0]         slice_credit;
  logic [7:0]              slice_error;
  logic [7:0][19:0]        slice_scan_out;
  logic [7:0]              slice_sent;
  logic [7:0]              socket_full;

  logic                    request;
  logic                    request_write;
  logic [11:0]             request_address;
  logic [9:0]              request_data;
  logic                    acknowledge;
  logic [31:0]             response_data;
  logic                    response_error;
  logic                    in_reset;
  logic [27:0]             unused_scan_in;

  // RESETS
  rdc_reset_sync u_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (reset)
  );

  // One more stage for each slice copy. The keep stops synthesis from
  // merging the eight flops, so each copy can have its own near its pin.
  for (genvar k = 0; k < 8; k++) begin : g_slice_reset
    logic stage;

    (* keep *)
    always_ff @(posedge clk) begin
      stage <= ~reset;
    end

    assign slice_reset_n[k] = stage;
  end

  // WEST
  rdc_link_ingress #(
    .REQUEST_DATA_CREDITS(3)
  ) u_ls_ingress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .link_valid         (ls_in_valid),
    .link_flit          (ls_in_flit),
    .link_credit        (ls_in_credit),
    .slices_ready       (slices_ready),
    .request_credit     (request_credit[0]),
    .pop                (pop[0]),
    .push_flit          (push_flit[0]),
    .head_flit          (head_flit[0]),
    .head_stored        (head_stored[0]),
    .candidate_target   (candidate_target[0]),
    .candidate_data_head(candidate_data_head[0]),
    .drop               (ls_drop)
  );

  rdc_link_ingress #(
    .REQUEST_DATA_CREDITS(2)
  ) u_rf_ingress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .link_valid         (rf_in_valid),
    .link_flit          (rf_in_flit),
    .link_credit        (rf_in_credit),
    .slices_ready       (slices_ready),
    .request_credit     (request_credit[1]),
    .pop                (pop[1]),
    .push_flit          (push_flit[1]),
    .head_flit          (head_flit[1]),
    .head_stored        (head_stored[1]),
    .candidate_target   (candidate_target[1]),
    .candidate_data_head(candidate_data_head[1]),
    .drop               (rf_drop)
  );

  rdc_steer u_steer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .push_flit          (push_flit),
    .head_flit          (head_flit),
    .head_stored        (head_stored),
    .candidate_target   (candidate_target),
    .candidate_data_head(candidate_data_head),
    .pop                (pop),
    .request_credit     (request_credit),
    .slice_credit       (slice_credit),
    .slice_ls_valid     (slice_ls_valid),
    .slice_ls_flit      (slice_ls_flit),
    .slice_rf_valid     (slice_rf_valid),
    .slice_rf_flit      (slice_rf_flit),
    .slices_ready       (slices_ready),
    .socket_full        (socket_full)
  );

  // REGISTERS
  rdc_register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .in_reset       (in_reset)
  );

  rdc_register_block u_register_block (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .in_reset       (in_reset),
    .slices_ready   (slices_ready),
    .slice_error    (slice_error),
    .ls_drop        (ls_drop),
    .rf_drop        (rf_drop),
    .slice_steered  (slice_ls_valid | slice_rf_valid),
    .slice_sent     (slice_sent),
    .node_id        (node_id)
  );

  // EAST
  rdc_egress_scheduler u_egress_scheduler (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .slice_ready    (slice_ready),
    .slice_grant    (slice_grant),
    .slice_out_valid(slice_out_valid),
    .slice_out_flit (slice_out_flit),
    .ls_out_credit  (ls_out_credit),
    .rf_out_credit  (rf_out_credit),
    .ls_out_valid   (ls_out_valid),
    .ls_out_flit    (ls_out_flit),
    .rf_out_valid   (rf_out_valid),
    .rf_out_flit    (rf_out_flit),
    .slice_sent     (slice_sent),
    .socket_full     (socket_full)
  );

  // SLICES

  rdc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_reset_n[0]),
    .node_id    (node_id),
    .slice_id   (3'd0),
    .in_ls_valid(slice_ls_valid[0]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[0]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:0]),
    .out_valid  (slice_out_valid[0]),
    .out_flit   (slice_out_flit[0]),
    .ready      (slice_ready[0]),
    .in_credit  (slice_credit[0]),
    .error      (slice_error[0]),
    .scan_out   (slice_scan_out[0])
  );

  rdc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_reset_n[1]),
    .node_id    (node_id),
    .slice_id   (3'd1),
    .in_ls_valid(slice_ls_valid[1]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[1]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:20]),
    .out_valid  (slice_out_valid[1]),
    .out_flit   (slice_out_flit[1]),
    .ready      (slice_ready[1]),
    .in_credit  (slice_credit[1]),
    .error      (slice_error[1]),
    .scan_out   (slice_scan_out[1])
  );

  rdc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_reset_n[2]),
    .node_id    (node_id),
    .slice_id   (3'd2),
    .in_ls_valid(slice_ls_valid[2]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[2]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[59:40]),
    .out_valid  (slice_out_valid[2]),
    .out_flit   (slice_out_flit[2]),
    .ready      (slice_ready[2]),
    .in_credit  (slice_credit[2]),
    .error      (slice_error[2]),
    .scan_out   (slice_scan_out[2])
  );

  rdc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_reset_n[3]),
    .node_id    (node_id),
    .slice_id   (3'd3),
    .in_ls_valid(slice_ls_valid[3]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[3]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[79:60]),
    .out_valid  (slice_out_valid[3]),
    .out_flit   (slice_out_flit[3]),
    .ready      (slice_ready[3]),
    .in_credit  (slice_credit[3]),
    .error      (slice_error[3]),
    .scan_out   (slice_scan_out[3])
  );

  rdc_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_reset_n[4]),
    .node_id    (node_id),
    .slice_id   (3'd4),
    .in_ls_valid(slice_ls_valid[4]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[4]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[99:80]),
    .out_valid  (slice_out_valid[4]),
    .out_flit   (slice_out_flit[4]),
    .ready      (slice_ready[4]),
    .in_credit  (slice_credit[4]),
    .error      (slice_error[4]),
    .scan_out   (slice_scan_out[4])
  );

  rdc_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_reset_n[5]),
    .node_id    (node_id),
    .slice_id   (3'd5),
    .in_ls_valid(slice_ls_valid[5]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[5]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[119:100]),
    .out_valid  (slice_out_valid[5]),
    .out_flit   (slice_out_flit[5]),
    .ready      (slice_ready[5]),
    .in_credit  (slice_credit[5]),
    .error      (slice_error[5]),
    .scan_out   (slice_scan_out[5])
  );

  rdc_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_reset_n[6]),
    .node_id    (node_id),
    .slice_id   (3'd6),
    .in_ls_valid(slice_ls_valid[6]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[6]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[139:120]),
    .out_valid  (slice_out_valid[6]),
    .out_flit   (slice_out_flit[6]),
    .ready      (slice_ready[6]),
    .in_credit  (slice_credit[6]),
    .error      (slice_error[6]),
    .scan_out   (slice_scan_out[6])
  );

  rdc_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_reset_n[7]),
    .node_id    (node_id),
    .slice_id   (3'd7),
    .in_ls_valid(slice_ls_valid[7]),
    .in_ls_flit (slice_ls_flit),
    .in_rf_valid(slice_rf_valid[7]),
    .in_rf_flit (slice_rf_flit),
    .grant      (slice_grant[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[159:140]),
    .out_valid  (slice_out_valid[7]),
    .out_flit   (slice_out_flit[7]),
    .ready      (slice_ready[7]),
    .in_credit  (slice_credit[7]),
    .error      (slice_error[7]),
    .scan_out   (slice_scan_out[7])
  );

  // SCAN
  // Top chains 160 to 187 are stitched after placement
  assign scan_out = {28'b0, slice_scan_out};
  assign unused_scan_in = scan_in[187:160];

endmodule
