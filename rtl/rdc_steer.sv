// Steer arbitration of both links into the eight slices.
module rdc_steer (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  // link candidates, index 0 local-socket and 1 remote-fabric
  input  logic [1:0][351:0]        push_flit,
  input  logic [1:0][2:0][351:0]   head_flit,
  input  logic [1:0][2:0]          head_stored,
  input  logic [1:0][2:0][7:0]     candidate_target,
  input  logic [1:0][2:0]          candidate_data_head,
  output logic [1:0][2:0]          pop,
  output logic [1:0][7:0][2:0]     request_credit,  // request credits per slice at the next edge, before any take
  // slice side
  input  logic [7:0][3:0]          slice_credit,    // bit 3 for requests from the fabric
  output logic [7:0]               slice_ls_valid,
  output logic [351:0]             slice_ls_flit,
  output logic [7:0]               slice_rf_valid,
  output logic [351:0]             slice_rf_flit,
  output logic                     slices_ready,
  output logic [7:0]               socket_full      // no socket request credit left
);

  logic [7:0][3:0]       credit_return;
  logic [7:0][3:0][2:0]  credit_count;
  logic [7:0][3:0][2:0]  credit_sum;       // count with this cycle's return
  logic [7:0][3:0][2:0]  credit_kept;      // next count without a take
  logic [7:0][3:0][2:0]  credit_taken;     // next count with a take
  logic [7:0][3:0]       count_nonzero;    // credit_count is not zero
  logic [7:0]            socket_data;      // socket request count holds three or more
  logic [1:0][2:0][7:0]  credit_nonzero;   // by link, class, then slice
  logic [1:0][2:0][7:0]  credit_data;      // room for a data message
  logic [7:0]            walk_done;
  logic [7:0][3:0]       take;

  logic [7:0]            local_priority;    // local-socket link wins the slice
  logic [7:0]            local_wins;
  logic [1:0][7:0]       other_wins;
  logic [1:0]            locked;
  logic [1:0][2:0]       lock_class;
  logic [1:0][7:0]       lock_target;
  logic [1:0][2:0][7:0]  credited;
  logic [1:0][7:0]       claim;
  logic [1:0][7:0]       kept_by_other;
  logic [1:0][2:0][7:0]  allowed;
  logic [1:0][2:0]       eligible;
  logic [1:0][2:0]       outranked;        // a higher class is eligible
  logic [1:0][2:0]       select;
  logic [1:0][2:0][7:0]  grant;            // select by slice, for the control flops
  logic [1:0][7:0]       target;
  logic [1:0][2:0]       from_head;
  logic [1:0]            from_push;
  logic [1:0][351:0]     steer_flit;
  logic [1:0][351:0]     stored_flit;

  localparam logic [351:0] SLICE_BITS = {{256{1'b1}}, 30'd0, {37{1'b1}}, 3'd0, 6'h3f, 6'd0, 6'h3f, 2'd0, 6'h3f};

  // SLICE CREDITS
  // A slice has ended its reset walk once it returns its first credit.
  always_ff @(posedge clk) begin
    credit_return <= slice_credit;
  end

  // The take comes last in the cycle, so it only selects between the sum
  // with the return and that sum less one.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        credit_sum[s][k] = credit_count[s][k] + {2'b0, credit_return[s][k]};
      end

      // Only the socket request count reaches four
      credit_kept[s][0] = credit_sum[s][0];
      credit_taken[s][0] = credit_sum[s][0] - 3'd1;
      for (int k = 1; k < 4; k++) begin
        credit_kept[s][k] = {1'b0, credit_sum[s][k][1:0]};
        credit_taken[s][k] = {1'b0, credit_sum[s][k][1:0] - 2'd1};
      end
    end
  end

  // The arbitration reads the counts through flags that are loaded from both
  // outcomes of the take, so that no compare on a count stands before a claim.
  // The other counts never pass three, and their bit 1 serves as the data flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      count_nonzero <= '0;
      socket_data <= 8'b0;
      walk_done <= 8'b0;
      slices_ready <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          credit_count[s][k] <= take[s][k] ? credit_taken[s][k] : credit_kept[s][k];
          count_nonzero[s][k] <= credit_kept[s][k] != {2'b0, take[s][k]};  // a take empties only a count of one
        end
        socket_data[s] <= take[s][0] ? credit_taken[s][0] >= 3'd3 : credit_kept[s][0] >= 3'd3;
        walk_done[s] <= walk_done[s] | (|credit_return[s]);
      end
      slices_ready <= &walk_done;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_count_flags
    assert property (@(posedge clk) disable iff (reset)
      (count_nonzero[s] == {credit_count[s][3] != 3'd0, credit_count[s][2] != 3'd0,
                            credit_count[s][1] != 3'd0, credit_count[s][0] != 3'd0})
      && (socket_data[s] == (credit_count[s][0] >= 3'd3)));
  end

  // Request counts for the buffers' next candidate
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request_credit[0][s] = credit_sum[s][0];
      request_credit[1][s] = credit_sum[s][3];
    end
  end

  // The ls_out round start reads the socket-full flags in the east strip. They
  // are registered from the next count, so that no logic cone of the counts
  // reaches both strips and gets placed between them.
  always_ff @(posedge clk) begin
    if (reset) begin
      socket_full <= 8'hff;
    end else begin
      for (int s = 0; s < 8; s++) begin
        socket_full[s] <= credit_sum[s][0] == {2'b0, take[s][0]};
      end
    end
  end

  // Each link's requests count against their own slice credit, the other
  // classes against the shared one. A slice queue keeps the beats of one data
  // message only, so a data message needs two credits, and three for the
  // four-slot queue of socket requests.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 8; s++) begin
          if ((l == 1) && (c == 0)) begin
            credit_nonzero[l][c][s] = count_nonzero[s][3];
            credit_data[l][c][s] = credit_count[s][3][1];
          end else if (c == 0) begin
            credit_nonzero[l][c][s] = count_nonzero[s][0];
            credit_data[l][c][s] = socket_data[s];
          end else begin
            credit_nonzero[l][c][s] = count_nonzero[s][c];
            credit_data[l][c][s] = credit_count[s][c][1];
          end
        end
      end
    end
  end

  // LINK PRIORITY PER SLICE
  // The link that last sent to a slice loses it to the other link when both
  // want it in one cycle.
  assign local_wins = ~slice_ls_valid & (slice_rf_valid | local_priority);
  assign other_wins[0] = ~local_wins;
  assign other_wins[1] = local_wins;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_priority <= 8'b0;
    end else begin
      local_priority <= local_wins;
    end
  end

  // ARBITRATION
  // A slice never takes flits from both links in one cycle, so each link
  // leaves alone the slices that the other link holds or wins.
  for (genvar l = 0; l < 2; l++) begin : g_link
    localparam int OTHER = 1 - l;

    // Only a candidate that holds its slice credit claims the slice. A head that
    // waits for credit must not keep the other link out, because the flits held
    // off may be the ones that free its credit.
    assign claim[l] = (candidate_target[l][0] & credited[l][0]) | (candidate_target[l][1] & credited[l][1])
                    | (candidate_target[l][2] & credited[l][2]);
    assign kept_by_other[l] = locked[OTHER] ? lock_target[OTHER] : (claim[OTHER] & other_wins[l]);

    // The second flit of a data message goes to the slice of the first,
    // against the credit taken with it.
    for (genvar c = 0; c < 3; c++) begin : g_class
      assign credited[l][c] = candidate_data_head[l][c] ? credit_data[l][c] : credit_nonzero[l][c];
      assign allowed[l][c] = locked[l] ? (lock_target[l] & {8{lock_class[l][c]}})
                           : (credited[l][c] & ~kept_by_other[l]);
      assign eligible[l][c] = |(candidate_target[l][c] & allowed[l][c]);
    end

    // Responses first, then forwards, then requests
    assign outranked[l][2] = 1'b0;
    assign outranked[l][1] = eligible[l][2];
    assign outranked[l][0] = eligible[l][1] | eligible[l][2];
    assign select[l] = eligible[l] & ~outranked[l];

    assign pop[l] = select[l];

    // The valids, the lock target and the credit takes read the grant, a copy
    // of the select by slice, so that they stay off the select's fanout to the
    // pops and the wide flit mux. A candidate targets one slice at most, so an
    // allowed candidate bit makes its class eligible, and the grant equals the
    // candidate target masked by the select.
    for (genvar c = 0; c < 3; c++) begin : g_grant
      assign grant[l][c] = candidate_target[l][c] & allowed[l][c] & {8{~outranked[l][c]}};

      assert property (@(posedge clk) disable iff (reset) $onehot0(candidate_target[l][c]));
      assert property (@(posedge clk) disable iff (reset)
        grant[l][c] == (candidate_target[l][c] & {8{select[l][c]}}));
    end

    // The port register stands in for every empty buffer, so its term is
    // shared by the three classes.
    assign from_head[l] = select[l] & head_stored[l];
    assign from_push[l] = |(select[l] & ~head_stored[l]);

    always_comb begin
      target[l] = 8'b0;
      steer_flit[l] = push_flit[l] & {352{from_push[l]}};
      for (int c = 0; c < 3; c++) begin
        target[l] = target[l] | grant[l][c];
        steer_flit[l] = steer_flit[l] | (head_flit[l][c] & {352{from_head[l][c]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        locked[l] <= 1'b0;
      end else begin
        locked[l] <= ~locked[l] & (|(select[l] & candidate_data_head[l]));
      end
    end

    always_ff @(posedge clk) begin
      lock_class[l] <= select[l];
      lock_target[l] <= target[l];
    end

    // STEER REGISTER
    // One register per link drives the trunks of both slice rows. Bits 6 and
    // 28:26 (beat, line[2:0]) serve only the top's slice decode.
    // The gate opens on a claim or a lock, a superset of a nonzero target, to
    // keep the cross-link arbitration off its enable. A slice reads the flit
    // only in a cycle with its own valid, and the register then holds the flit
    // selected in the cycle before, as with an exact enable.
    logic steer_clk;

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (locked[l] | (|claim[l])),
      .test_enable(scan_en),
      .gated_clk  (steer_clk)
    );

    assert property (@(posedge clk) disable iff (reset) u_gate.enable || (target[l] == 8'b0));

    always_ff @(posedge steer_clk) begin
      stored_flit[l] <= steer_flit[l] & SLICE_BITS;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take[s][0] = grant[0][0][s];
      take[s][1] = grant[0][1][s] | grant[1][1][s];
      take[s][2] = grant[0][2][s] | grant[1][2][s];
      take[s][3] = grant[1][0][s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_ls_valid <= 8'b0;
      slice_rf_valid <= 8'b0;
    end else begin
      slice_ls_valid <= target[0];
      slice_rf_valid <= target[1];
    end
  end

  assign slice_ls_flit = stored_flit[0];
  assign slice_rf_flit = stored_flit[1];

endmodule
