// Egress grants against downstream credit, and the east port registers.
module rdc_egress_scheduler (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [7:0][5:0]        slice_ready,      // bit output * 3 + class
  output logic [7:0][5:0]        slice_grant,
  input  logic [7:0]             slice_out_valid,
  input  logic [7:0][351:0]      slice_out_flit,
  input  logic [2:0]             ls_out_credit,
  input  logic [2:0]             rf_out_credit,
  output logic                   ls_out_valid,
  output logic [351:0]           ls_out_flit,
  output logic                   rf_out_valid,
  output logic [351:0]           rf_out_flit,
  output logic [7:0]             slice_sent,       // one flit of the slice reached an east port register
  input  logic [7:0]             socket_full       // every socket request slot of the slice is taken
);

  logic [7:0][5:0]        ready_capture;
  logic [7:0][5:0][3:0]   ready_count;
  logic [7:0][5:0]        pending;
  logic [1:0][2:0]        credit_stage1;
  logic [1:0][2:0]        credit_stage2;
  logic [1:0][2:0][3:0]   credit_count;
  logic [1:0][2:0]        credit_ok;
  logic [1:0][2:0]        refund;

  logic [1:0][7:0]        granted;          // slice granted in this cycle, per output
  logic [1:0][2:0]        granted_class;
  logic [1:0]             busy;
  logic [7:0]             blocked;
  logic [1:0][7:0][2:0]   eligible;
  logic [1:0][7:0][2:0]   choice;
  logic [1:0][7:0]        request;
  logic [1:0][7:0]        rotate_mask;
  logic [1:0][7:0]        plain_pick;
  logic [1:0][7:0][7:0]   spare_pick;       // pick without slice k
  logic [1:0][7:0]        second_pick;
  logic [1:0][7:0]        pick;
  logic [1:0][2:0]        pick_class;
  logic                   winner;           // output whose pick stands on a conflict
  logic [7:0]             slice_full;       // socket_full one cycle later, in the east strip
  logic [7:0]             full_first;       // ls_out round that starts at the lowest full slice
  logic [1:0]             favoured;         // ls_out grants in a row after such a start
  logic [7:0]             backlog;          // three or more rf_out responses wait
  logic [7:0]             backlog_first;    // rf_out round that starts at the lowest such slice
  logic [1:0]             relieved;         // rf_out grants in a row after such a start
  logic [7:0][5:0]        grant_next;

  logic [1:0][7:0]        slot1;
  logic [1:0][7:0]        slot2;
  logic [1:0][7:0]        slot3;
  logic [1:0][2:0]        class1;
  logic [1:0][2:0]        class2;
  logic [1:0][2:0]        class3;
  logic [1:0][2:0]        class4;
  logic [1:0][7:0]        select;
  logic [1:0]             east_valid;
  logic [1:0][351:0]      east_flit;
  logic [1:0][351:0]      east_next;
  logic [1:0]             east_has_data;

  // READY COUNTS
  // A grant is taken off its count one cycle late. The slice and the output
  // are both blocked in that cycle, so the stale count is never used.
  always_ff @(posedge clk) begin
    ready_capture <= slice_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          if (ready_capture[s][i] & ~slice_grant[s][i]) begin
            if (ready_count[s][i] != 4'd15) begin
              ready_count[s][i] <= ready_count[s][i] + 4'd1;
            end
          end else if (~ready_capture[s][i] & slice_grant[s][i]) begin
            ready_count[s][i] <= ready_count[s][i] - 4'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 6; i++) begin
        pending[s][i] = (ready_count[s][i] != 4'd0) | ready_capture[s][i];
      end
    end
  end

  // DOWNSTREAM CREDITS
  // Credit pins pass two flops, so that a credit returned in the first cycle
  // after rst_n rises still finds the counts out of reset.
  always_ff @(posedge clk) begin
    credit_stage1[0] <= ls_out_credit;
    credit_stage1[1] <= rf_out_credit;
    credit_stage2 <= credit_stage1;
  end

  for (genvar o = 0; o < 2; o++) begin : g_credit
    assign east_has_data[o] = (east_flit[o][3:0] == 4'd3) | (east_flit[o][3:0] == 4'd4)
                            | (east_flit[o][3:0] == 4'd9) | (east_flit[o][3:0] == 4'd10);

    for (genvar c = 0; c < 3; c++) begin : g_class
      logic [4:0] credit_sum;

      // Two credits are taken at the grant and one comes back when the
      // first flit shows a packet without data.
      assign refund[o][c] = class4[o][c] & ~(east_valid[o] & east_has_data[o]);
      assign credit_sum = {1'b0, credit_count[o][c]} + {4'b0, credit_stage2[o][c]} + {4'b0, refund[o][c]}
                        - {3'b0, granted_class[o][c], 1'b0};
      assign credit_ok[o][c] = |credit_count[o][c][3:1];

      always_ff @(posedge clk) begin
        if (reset) begin
          credit_count[o][c] <= 4'd0;
        end else begin
          credit_count[o][c] <= credit_sum[4] ? 4'd15 : credit_sum[3:0];
        end
      end
    end
  end

  // ARBITRATION
  // Each output grants at most every other cycle, a slice is never granted
  // in two consecutive cycles, and never on both outputs at once.
  assign blocked = granted[0] | granted[1];

  for (genvar o = 0; o < 2; o++) begin : g_output
    assign busy[o] = |granted[o];

    for (genvar s = 0; s < 8; s++) begin : g_slice
      for (genvar c = 0; c < 3; c++) begin : g_class
        assign eligible[o][s][c] = pending[s][o*3+c] & credit_ok[o][c] & ~blocked[s] & ~busy[o];
      end

      assign request[o][s] = |eligible[o][s];

      // Responses first, then forwards, then requests
      assign choice[o][s][2] = eligible[o][s][2];
      assign choice[o][s][1] = eligible[o][s][1] & ~eligible[o][s][2];
      assign choice[o][s][0] = eligible[o][s][0] & ~eligible[o][s][1] & ~eligible[o][s][2];
    end

    rdc_round_robin u_plain (
      .request      (request[o]),
      .priority_mask(rotate_mask[o]),
      .grant        (plain_pick[o])
    );

    // The picks without each slice are ready before the other output's
    // pick is known, so the losing output still gets its next slice.
    for (genvar k = 0; k < 8; k++) begin : g_spare
      rdc_round_robin u_spare (
        .request      (request[o] & ~(8'b1 << k)),
        .priority_mask(rotate_mask[o]),
        .grant        (spare_pick[o][k])
      );
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      second_pick[o] = (|plain_pick[1-o]) ? 8'b0 : plain_pick[o];
      for (int k = 0; k < 8; k++) begin
        second_pick[o] = second_pick[o] | (spare_pick[o][k] & {8{plain_pick[1-o][k]}});
      end
    end
  end

  // A slice that both outputs pick goes to the output where it has two or
  // more packets waiting if the other has fewer, else to each in turn. With
  // turns alone, a slice kept busy on one output lost half of its grants on
  // the other, filled that egress queue and then held up the socket requests
  // queued behind its own at the top.
  logic [1:0][7:0] deep;
  logic            fabric_first;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < 8; s++) begin
        deep[o][s] = (ready_count[s][o*3] > 4'd1) | (ready_count[s][o*3+1] > 4'd1) | (ready_count[s][o*3+2] > 4'd1);
      end
    end
  end

  assign fabric_first = (|(plain_pick[1] & deep[1] & ~deep[0])) |
                        (winner & ~(|(plain_pick[0] & deep[0] & ~deep[1])));
  assign pick[0] = fabric_first ? second_pick[0] : plain_pick[0];
  assign pick[1] = fabric_first ? plain_pick[1] : second_pick[1];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      pick_class[o] = 3'b0;
      for (int s = 0; s < 8; s++) begin
        pick_class[o] = pick_class[o] | (choice[o][s] & {3{pick[o][s]}});
        for (int c = 0; c < 3; c++) begin
          grant_next[s][o*3+c] = pick[o][s] & choice[o][s][c];
        end
      end
    end
  end

  // LS_OUT ROUND START
  // A slice with no free socket request slot holds up ls_in, and its hits
  // wait for room in its ls_out queue. After a grant ls_out therefore starts
  // its next round at the lowest such slice, for three grants in a row at
  // most, so that the other slices still get their turn.
  // The flags are registered once more here, so that the wire from the
  // steer's flops in the west strip runs from flop to flop. The round start
  // sees a flag one cycle after the steer sets it.
  assign full_first = ~((slice_full & (~slice_full + 8'd1)) - 8'd1);

  // RF_OUT ROUND START
  // After a grant rf_out starts its next round at the lowest slice with three
  // or more responses waiting, for three grants in a row at most. The slice
  // that ls_out favours is blocked for rf_out after each of those grants, and
  // once its response queue is full it takes no forward, which holds up the
  // forwards for every other slice in the in-order rf_in forward buffer.
  for (genvar s = 0; s < 8; s++) begin : g_backlog
    assign backlog[s] = ready_count[s][5] > 4'd2;
  end

  assign backlog_first = ~((backlog & (~backlog + 8'd1)) - 8'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_grant <= '0;
      granted <= '0;
      granted_class <= '0;
      winner <= 1'b0;
      rotate_mask <= '1;
      favoured <= 2'd0;
      relieved <= 2'd0;
      slice_full <= 8'hff;
    end else begin
      slice_full <= socket_full;
      slice_grant <= grant_next;
      granted <= pick;
      granted_class <= pick_class;
      if (|(plain_pick[0] & plain_pick[1])) begin
        winner <= ~winner;
      end
      for (int o = 0; o < 2; o++) begin
        if (busy[o]) begin
          for (int s = 0; s < 8; s++) begin
            rotate_mask[o][s] <= (granted[o] & ((8'b1 << s) - 8'b1)) != 8'b0;
          end
        end
      end
      if (busy[0] & (full_first != 8'b0) & (favoured != 2'd3)) begin
        rotate_mask[0] <= full_first;
      end
      if (busy[0]) begin
        favoured <= ((full_first != 8'b0) && (favoured != 2'd3)) ? favoured + 2'd1 : 2'd0;
      end
      if (busy[1] & (backlog != 8'b0) & (relieved != 2'd3)) begin
        rotate_mask[1] <= backlog_first;
      end
      if (busy[1]) begin
        relieved <= ((backlog != 8'b0) && (relieved != 2'd3)) ? relieved + 2'd1 : 2'd0;
      end
    end
  end

  // EAST SELECT
  // The first flit leaves the slice three cycles after the grant and a
  // second one, if any, in the cycle after.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot1 <= '0;
      slot2 <= '0;
      slot3 <= '0;
      select <= '0;
      class1 <= '0;
      class2 <= '0;
      class3 <= '0;
      class4 <= '0;
    end else begin
      slot1 <= granted;
      slot2 <= slot1;
      slot3 <= slot2;
      select[0] <= slot2[0] | slot3[0];
      select[1] <= slot2[1] | slot3[1];
      class1 <= granted_class;
      class2 <= class1;
      class3 <= class2;
      class4 <= class3;
    end
  end

  // EAST PORT REGISTERS
  for (genvar o = 0; o < 2; o++) begin : g_east
    logic         east_clk;
    logic [351:0] east_value;

    always_comb begin
      east_next[o] = '0;
      for (int s = 0; s < 8; s++) begin
        east_next[o] = east_next[o] | (slice_out_flit[s] & {352{select[o][s]}});
      end
    end

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (|select[o]),
      .test_enable(scan_en),
      .gated_clk  (east_clk)
    );

    always_ff @(posedge east_clk) begin
      east_value <= east_next[o];
    end

    assign east_flit[o] = east_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        east_valid[o] <= 1'b0;
      end else begin
        east_valid[o] <= |(select[o] & slice_out_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_sent <= (select[0] | select[1]) & slice_out_valid;
  end

  assign ls_out_valid = east_valid[0];
  assign ls_out_flit = east_flit[0];
  assign rf_out_valid = east_valid[1];
  assign rf_out_flit = east_flit[1];

endmodule
