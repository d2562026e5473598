// Four-slot ingress buffer of one message class, bypassed when empty.
module rdc_ingress_buffer #(
  parameter int WIDTH = 352,
  parameter bit REORDER = 1'b0,          // a flit whose slice has no credit lets other slices pass
  parameter int DATA_CREDITS = 2         // slice credits that a data message needs
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_flit,
  input  logic [7:0]       push_target,          // zero without push
  input  logic             push_data_head,
  input  logic [7:0]       push_target_next,     // what push_target holds after the next edge
  input  logic             push_data_head_next,
  input  logic [7:0][2:0]  target_credit,        // each slice's credits at the next edge before any take
  input  logic             pop,
  output logic [WIDTH-1:0] head_flit,
  output logic             head_stored,          // head_flit holds the candidate, else the push does
  output logic [7:0]       candidate_target,     // zero without candidate
  output logic             candidate_data_head
);

  logic [3:0]       write_slot;  // one-hot
  logic [3:0]       read_slot;   // one-hot
  logic             nonempty;
  logic             bypass;      // copy of the empty flag for the steer decision
  logic             bypass_next;
  logic [7:0]       head_target_next;
  logic             head_data_head_next;
  logic [WIDTH-1:0] slot_flit [4];

  // SLOTS
  // Every accepted flit is written, also when it bypasses an empty buffer,
  // so that the slot enables do not wait for the steer decision.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & write_slot[i]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= push_flit;
    end

    assign slot_flit[i] = stored;
  end

  // HEAD AND CANDIDATE
  always_comb begin
    head_flit = '0;
    for (int i = 0; i < 4; i++) begin
      head_flit = head_flit | (slot_flit[i] & {WIDTH{read_slot[i]}});
    end
  end

  // The steer picks between the head and the push for the wide flit, merged
  // into its class select. The decision uses a separate copy of the flag, so
  // that the select's fanout stays off the decision path.
  assign head_stored = nonempty;

  // The candidate's target and data flag are registered as they will be seen,
  // port register or head, so that the steer decision starts at a flop rather
  // than behind a select on the bypass flag. While the buffer is bypassed the
  // candidate register stands in for the head, whose own value is not read.
  always_ff @(posedge clk) begin
    if (reset | bypass_next) begin
      candidate_target <= push_target_next;
      candidate_data_head <= push_data_head_next;
    end else begin
      candidate_target <= head_target_next;
      candidate_data_head <= head_data_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!bypass || ((candidate_target == push_target) && (candidate_data_head == push_data_head)));
    end
  end

  if (!REORDER) begin : g_in_order
    logic [3:0]  next_slot;
    logic [2:0]  count;
    logic [38:0] next_header;
    logic [7:0]  next_target;
    logic        unused_next_has_data;
    logic        next_data_head;
    logic        head_from_push;
    logic [7:0][2:0] unused_target_credit;

    assign unused_target_credit = target_credit;

    // Decode of the entry behind the head
    assign next_slot = {read_slot[2:0], read_slot[3]};

    always_comb begin
      next_header = '0;
      for (int i = 0; i < 4; i++) begin
        next_header = next_header | (slot_flit[i][38:0] & {39{next_slot[i]}});
      end
    end

    rdc_flit_decode u_next_decode (
      .opcode   (next_header[3:0]),
      .beat     (next_header[6]),
      .line_low (next_header[28:26]),
      .line_high(next_header[38:36]),
      .target   (next_target),
      .has_data (unused_next_has_data),
      .data_head(next_data_head)
    );

    // POINTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        write_slot <= 4'b0001;
        read_slot <= 4'b0001;
        count <= 3'd0;
        nonempty <= 1'b0;
        bypass <= 1'b1;
      end else begin
        if (push) begin
          write_slot <= {write_slot[2:0], write_slot[3]};
        end
        if (pop) begin
          read_slot <= next_slot;
        end
        count <= count + {2'b0, push} - {2'b0, pop};
        nonempty <= (count > 3'd1) | ((count == 3'd1) & (push | ~pop)) | ((count == 3'd0) & push & ~pop);
        bypass <= bypass_next;
      end
    end

    assign bypass_next = ((count == 3'd1) & pop & ~push) | ((count == 3'd0) & (pop | ~push));

    // HEAD DECODE
    // The head's target and data flag are kept in the candidate flops to keep
    // the decode out of the steer decision.
    assign head_from_push = bypass | ((count == 3'd1) & pop);

    always_comb begin
      if (head_from_push) begin
        head_target_next = push_target;
        head_data_head_next = push_data_head;
      end else if (pop) begin
        head_target_next = next_target;
        head_data_head_next = next_data_head;
      end else begin
        head_target_next = candidate_target;
        head_data_head_next = candidate_data_head;
      end
    end
  end else begin : g_reorder
    logic [3:0]            valid;
    logic [3:0][3:0]       older;          // older[i][j]: slot i arrived before slot j
    logic [3:0][3:0]       older_next;
    logic [3:0][7:0]       slot_target;
    logic [3:0]            slot_data_head;
    logic [3:0][7:0]       entry_target;   // what each slot holds at the next edge
    logic [3:0]            entry_data_head;
    logic [3:0][3:0]       same_slice;     // same_slice[j][i]: slot j is older and for the slice of slot i
    logic [1:0][3:0]       valid_next;     // index 1 if the candidate leaves in this cycle
    logic [1:0][3:0]       pick;
    logic [1:0][7:0]       pick_target;
    logic [1:0]            pick_data_head;
    logic [1:0]            empty_next;
    logic [3:0]            valid_after;
    logic [3:0]            free_slot;

    // Slot decode
    for (genvar i = 0; i < 4; i++) begin : g_decode
      logic unused_has_data;

      rdc_flit_decode u_decode (
        .opcode   (slot_flit[i][3:0]),
        .beat     (slot_flit[i][6]),
        .line_low (slot_flit[i][28:26]),
        .line_high(slot_flit[i][38:36]),
        .target   (slot_target[i]),
        .has_data (unused_has_data),
        .data_head(slot_data_head[i])
      );
    end

    // ENTRIES AT THE NEXT EDGE
    // The pushed flit enters the free slot that write_slot names and is
    // younger than every entry. A pushed flit that bypasses an empty buffer
    // is written but never becomes an entry.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        entry_target[i] = (push & write_slot[i]) ? push_target : slot_target[i];
        entry_data_head[i] = (push & write_slot[i]) ? push_data_head : slot_data_head[i];
        for (int j = 0; j < 4; j++) begin
          if (push & write_slot[j]) begin
            older_next[i][j] = i != j;
          end else if (push & write_slot[i]) begin
            older_next[i][j] = 1'b0;
          end else begin
            older_next[i][j] = older[i][j];
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          same_slice[j][i] = older_next[j][i] & (|(entry_target[j] & entry_target[i]));
        end
      end
    end

    assign valid_next[0] = valid | (write_slot & {4{push}});
    assign valid_next[1] = (valid & ~(read_slot & {4{~bypass}})) | (write_slot & {4{push & ~bypass}});

    // NEXT CANDIDATE
    // Both outcomes of this cycle's pop are worked out ahead, so that the pop
    // reaches the flops through one select. A slot is picked when its slice
    // will have the credits it needs and no older entry is for that slice,
    // oldest first. After a data head leaves, its second flit must follow.
    for (genvar v = 0; v < 2; v++) begin : g_outcome
      logic [7:0][2:0] credit;
      logic [7:0]      room_one;
      logic [7:0]      room_data;
      logic [3:0]      first;
      logic [3:0]      ready;
      logic [3:0]      oldest_ready;
      logic [3:0]      oldest;
      logic [3:0]      beat;

      always_comb begin
        for (int s = 0; s < 8; s++) begin
          credit[s] = target_credit[s] - {2'b0, (v == 1) & candidate_target[s]};
          room_one[s] = credit[s] != 3'd0;
          room_data[s] = credit[s] >= 3'(DATA_CREDITS);
        end
        for (int i = 0; i < 4; i++) begin
          first[i] = valid_next[v][i] & ~(|(valid_next[v] & {same_slice[3][i], same_slice[2][i], same_slice[1][i], same_slice[0][i]}));
          ready[i] = first[i] & (|(entry_target[i] & (entry_data_head[i] ? room_data : room_one)));
          beat[i] = first[i] & (|(entry_target[i] & candidate_target));
        end
        for (int i = 0; i < 4; i++) begin
          oldest_ready[i] = ready[i];
          oldest[i] = valid_next[v][i];
          for (int j = 0; j < 4; j++) begin
            oldest_ready[i] = oldest_ready[i] & ~(ready[j] & older_next[j][i]);
            oldest[i] = oldest[i] & ~(valid_next[v][j] & older_next[j][i]);
          end
        end
        if ((v == 1) & candidate_data_head) begin
          pick[v] = beat;
        end else if (|ready) begin
          pick[v] = oldest_ready;
        end else begin
          pick[v] = oldest;
        end
        pick_target[v] = '0;
        pick_data_head[v] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          pick_target[v] = pick_target[v] | (entry_target[i] & {8{pick[v][i]}});
          pick_data_head[v] = pick_data_head[v] | (entry_data_head[i] & pick[v][i]);
        end
        empty_next[v] = valid_next[v] == 4'b0;
      end
    end

    // POINTERS
    // The next write goes to the lowest free slot. The link credits keep a
    // push from arriving while all four slots hold entries.
    assign valid_after = pop ? valid_next[1] : valid_next[0];

    always_comb begin
      free_slot = 4'b0001;
      for (int i = 3; i >= 0; i--) begin
        if (!valid_after[i]) begin
          free_slot = 4'b0001 << i;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 4'b0;
        older <= '0;
        write_slot <= 4'b0001;
        read_slot <= 4'b0001;
        nonempty <= 1'b0;
        bypass <= 1'b1;
      end else begin
        valid <= valid_after;
        older <= older_next;
        write_slot <= free_slot;
        read_slot <= pop ? pick[1] : pick[0];
        nonempty <= ~bypass_next;
        bypass <= bypass_next;
      end
    end

    assign bypass_next = pop ? empty_next[1] : empty_next[0];
    assign head_target_next = pop ? pick_target[1] : pick_target[0];
    assign head_data_head_next = pop ? pick_data_head[1] : pick_data_head[0];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(push && (write_slot & valid) != 4'b0));
      end
    end
  end

endmodule
