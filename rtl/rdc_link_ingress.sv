// Receive side of one link with its port register, class buffers and credits.
module rdc_link_ingress #(
  parameter int REQUEST_DATA_CREDITS = 2     // slice credits that a data request needs
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 link_valid,
  input  logic [351:0]         link_flit,
  output logic [2:0]           link_credit,
  input  logic                 slices_ready,         // every slice has ended its reset walk
  input  logic [7:0][2:0]      request_credit,       // each slice's request credits at the next edge
  input  logic [2:0]           pop,
  output logic [351:0]         push_flit,            // port register, the candidate of an empty buffer
  output logic [2:0][351:0]    head_flit,
  output logic [2:0]           head_stored,
  output logic [2:0][7:0]      candidate_target,
  output logic [2:0]           candidate_data_head,
  output logic                 drop                  // flit without credit
);

  logic [2:0]       link_class;
  logic [7:0]       link_target;
  logic             link_data_head;
  logic             unused_link_has_data;
  logic [2:0][2:0]  held;            // credits the sender holds
  logic [2:0]       accept;
  logic             port_clk;
  logic             port_data_head;
  logic             port_data_head_next;
  logic [2:0]       port_push;
  logic [2:0][7:0]  port_target;
  logic [2:0][7:0]  port_target_next;
  logic [95:0]      forward_head;
  logic [2:0][2:0]  owed;            // credits waiting for a pulse
  logic [2:0]       owed_nonzero;
  logic             released;
  logic             release_now;

  // CREDIT CHECK AT THE PINS
  assign link_class[0] = link_flit[5:4] == 2'd0;
  assign link_class[1] = link_flit[5:4] == 2'd1;
  assign link_class[2] = link_flit[5:4] == 2'd2;

  rdc_flit_decode u_link_decode (
    .opcode   (link_flit[3:0]),
    .beat     (link_flit[6]),
    .line_low (link_flit[28:26]),
    .line_high(link_flit[38:36]),
    .target   (link_target),
    .has_data (unused_link_has_data),
    .data_head(link_data_head)
  );

  // A flit of class 3 has no credit and is dropped with the others
  for (genvar c = 0; c < 3; c++) begin : g_accept
    assign accept[c] = link_valid & link_class[c] & (held[c] != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        held[c] <= held[c] + {2'b0, link_credit[c]} - {2'b0, accept[c]};
      end
    end
  end

  // PORT REGISTER
  // Bit 7, the destination fields (19:14) and bits 95:66 are read neither here
  // nor in a slice, so they are not stored and reach the slices as zero.
  localparam logic [351:0] STORED_BITS = {{256{1'b1}}, 30'd0, {46{1'b1}}, 6'd0, 6'h3f, 1'b0, 7'h7f};

  rdc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (link_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    push_flit <= link_flit & STORED_BITS;
    port_data_head <= link_data_head;
  end

  // The buffers load their candidate registers from the port register's next state
  assign port_data_head_next = link_valid ? link_data_head : port_data_head;

  for (genvar c = 0; c < 3; c++) begin : g_port_target
    assign port_target_next[c] = accept[c] ? link_target : 8'b0;
  end

  always_ff @(posedge clk) begin
    port_push <= accept;
    port_target <= port_target_next;
    drop <= link_valid & ~(|accept);
  end

  // CLASS BUFFERS
  // A request whose slice has no credit lets requests for other slices pass
  rdc_ingress_buffer #(
    .WIDTH       (352),
    .REORDER     (1'b1),
    .DATA_CREDITS(REQUEST_DATA_CREDITS)
  ) u_request (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .push               (port_push[0]),
    .push_flit          (push_flit),
    .push_target        (port_target[0]),
    .push_data_head     (port_data_head),
    .push_target_next   (port_target_next[0]),
    .push_data_head_next(port_data_head_next),
    .target_credit      (request_credit),
    .pop                (pop[0]),
    .head_flit          (head_flit[0]),
    .head_stored        (head_stored[0]),
    .candidate_target   (candidate_target[0]),
    .candidate_data_head(candidate_data_head[0])
  );

  // Forwards carry no data, so only the header is kept
  rdc_ingress_buffer #(
    .WIDTH(96)
  ) u_forward (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .push               (port_push[1]),
    .push_flit          (push_flit[95:0]),
    .push_target        (port_target[1]),
    .push_data_head     (port_data_head),
    .push_target_next   (port_target_next[1]),
    .push_data_head_next(port_data_head_next),
    .target_credit      ('0),
    .pop                (pop[1]),
    .head_flit          (forward_head),
    .head_stored        (head_stored[1]),
    .candidate_target   (candidate_target[1]),
    .candidate_data_head(candidate_data_head[1])
  );

  assign head_flit[1] = {256'b0, forward_head};

  rdc_ingress_buffer #(
    .WIDTH(352)
  ) u_response (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .push               (port_push[2]),
    .push_flit          (push_flit),
    .push_target        (port_target[2]),
    .push_data_head     (port_data_head),
    .push_target_next   (port_target_next[2]),
    .push_data_head_next(port_data_head_next),
    .target_credit      ('0),
    .pop                (pop[2]),
    .head_flit          (head_flit[2]),
    .head_stored        (head_stored[2]),
    .candidate_target   (candidate_target[2]),
    .candidate_data_head(candidate_data_head[2])
  );

  // CREDIT RETURN
  // Four credits per class are owed once every slice has ended its walk.
  // A flit leaving a buffer pulses its credit at once unless older credits
  // are still owed, in which case it joins them.
  assign release_now = slices_ready & ~released;

  for (genvar c = 0; c < 3; c++) begin : g_owed
    assign owed_nonzero[c] = owed[c] != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
      owed <= '0;
      link_credit <= 3'b0;
    end else begin
      released <= released | slices_ready;
      for (int c = 0; c < 3; c++) begin
        link_credit[c] <= pop[c] | owed_nonzero[c];
        if (release_now) begin
          owed[c] <= 3'd4;
        end else if (owed_nonzero[c] & ~pop[c]) begin
          owed[c] <= owed[c] - 3'd1;
        end
      end
    end
  end

endmodule
