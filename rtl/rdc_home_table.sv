// Home and forward table: home transactions, queued requests and socket operations.
module rdc_home_table
  import rdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // LOOKUP
  input  logic                 capture,
  input  logic [36:0]          lookup_key,
  output logic [15:0]          socket_match,
  output logic                 socket_busy,
  output home_entry_t          socket_entry,
  output logic [15:0]          home_match,
  output logic                 home_open,
  output logic [3:0]           home_index,
  output home_entry_t          home_entry,
  output logic                 chain_exists,
  output logic [15:0]          chain_tail,
  output logic [3:0]           tail_index,
  output logic [3:0]           socket_way_busy,
  output logic [1:0]           home_way_busy,
  output logic [15:0]          free_first,
  output logic [15:0]          free_second,
  output logic                 free_one,
  output logic                 free_three,
  output logic                 free_four,

  // REPLAY CANDIDATE
  input  logic                 replay_block,
  output logic                 replay_valid,
  output logic [3:0]           replay_index,
  output message_t             replay_message,

  // DECISION
  input  logic                 write0,
  input  logic [15:0]          write0_entries,
  input  logic                 write0_valid,
  input  home_entry_t          write0_entry,
  input  logic                 write1,
  input  logic [15:0]          write1_entries,
  input  logic                 write1_valid,
  input  home_entry_t          write1_entry,
  input  logic [15:0]          successor_set,
  input  logic                 release_waiters,
  input  logic [3:0]           release_index
);

  home_entry_t [15:0] entries;

  logic [15:0] entry_valid;

  logic [15:0] successor;
  logic [15:0] is_socket;
  logic [15:0] is_home;
  logic [15:0] is_queued;
  logic [15:0] key_match_now;
  logic [15:0] set_match_now;
  logic [15:0] first_now;
  logic [15:0] second_now;
  logic [4:0]  free_count;
  logic [15:0] load0;
  logic [15:0] load1;
  logic [15:0] replay_ready;
  logic [15:0] released;
  logic [15:0] waiting_now;
  logic [3:0][15:0] way_now;

  // KINDS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      is_socket[i] = entry_valid[i] && ((entries[i].kind == KIND_SOCKET_INV) || (entries[i].kind == KIND_SOCKET_RECALL));
      is_home[i]   = entry_valid[i] && ((entries[i].kind == KIND_HOME_GETS) || (entries[i].kind == KIND_HOME_GETM) ||
                                        (entries[i].kind == KIND_HOME_EVICT));
      is_queued[i] = entry_valid[i] && ((entries[i].kind == KIND_QUEUED_GETS) || (entries[i].kind == KIND_QUEUED_GETM));
      key_match_now[i] = entries[i].key == lookup_key;
      set_match_now[i] = entries[i].key[6:0] == lookup_key[6:0];
      waiting_now[i]   = entries[i].waiting;
      for (int w = 0; w < 4; w++) begin
        way_now[w][i] = entries[i].way == 2'(w);
      end
    end
  end

  // FREE ENTRIES
  // Only decisions change the valid bits, so the free entries are found in the decision cycle itself.
  always_comb begin
    first_now  = lowest_one16(~entry_valid);
    second_now = lowest_one16(~entry_valid & ~first_now);
    free_count = '0;
    for (int i = 0; i < 16; i++) begin
      free_count = free_count + {4'd0, !entry_valid[i]};
    end
  end

  assign free_first  = first_now;
  assign free_second = second_now;

  // MATCHED ENTRIES
  // The decision reads the lowest matching socket operation and home transaction from registers
  // loaded here. Only decisions write the table, and none falls between a lookup and its decision.
  logic [15:0] socket_match_now;
  logic [15:0] home_match_now;
  logic [15:0] chain_match_now;
  logic [15:0] socket_first_now;
  logic [15:0] home_first_now;
  home_entry_t socket_entry_now;
  home_entry_t home_entry_now;

  assign socket_match_now = is_socket & key_match_now;
  assign home_match_now   = is_home & key_match_now;
  assign chain_match_now  = (is_home | is_queued) & key_match_now;
  assign socket_first_now = lowest_one16(socket_match_now);
  assign home_first_now   = lowest_one16(home_match_now);

  // CHAIN TAIL
  // An eviction opened for a line that still has queued requests is a second entry without a successor.
  // The last queued request is the true end of the chain, so a new request queues behind it and keeps
  // the arrival order.
  logic [15:0] open_end_now;
  logic [15:0] queued_end_now;
  logic        queued_end_any;

  assign open_end_now   = chain_match_now & ~successor;
  assign queued_end_now = key_match_now & is_queued & ~successor;
  assign queued_end_any = queued_end_now != 16'd0;

  always_comb begin
    socket_entry_now = '0;
    home_entry_now   = '0;
    for (int i = 0; i < 16; i++) begin
      socket_entry_now = socket_entry_now | (entries[i] & {$bits(home_entry_t){socket_first_now[i]}});
      home_entry_now   = home_entry_now | (entries[i] & {$bits(home_entry_t){home_first_now[i]}});
    end
  end

  // Socket operations hold only a kind, a way and a socket vector, and home transactions never wait,
  // so the other fields are not kept. Both keys equal the lookup key.
  logic        socket_recall;
  logic [1:0]  socket_way;
  logic [3:0]  socket_vector;
  logic [2:0]  home_kind;
  logic [1:0]  home_way;
  logic [3:0]  home_node;
  logic [15:0] home_vector;
  logic [2:0]  home_buffer_entry;
  logic [3:0]  home_due;           // done, copy, relay, forward after Inv

  always_ff @(posedge clk) begin
    if (capture) begin
      socket_busy       <= |socket_match_now;
      socket_recall     <= socket_entry_now.kind[0];
      socket_way        <= socket_entry_now.way;
      socket_vector     <= socket_entry_now.vector[3:0];
      home_open         <= |home_match_now;
      home_index        <= lowest_index16(home_match_now);
      home_kind         <= home_entry_now.kind;
      home_way          <= home_entry_now.way;
      home_node         <= home_entry_now.node;
      home_vector       <= home_entry_now.vector;
      home_buffer_entry <= home_entry_now.entry;
      home_due          <= {home_entry_now.done_due, home_entry_now.copy_due, home_entry_now.relay_due,
                            home_entry_now.forward_after_inv};
      chain_exists      <= |chain_match_now;
      tail_index        <= queued_end_any ? lowest_index16(queued_end_now) : lowest_index16(open_end_now);
    end
  end

  always_comb begin
    socket_entry        = '0;
    socket_entry.kind   = {2'd0, socket_recall};
    socket_entry.key    = lookup_key;
    socket_entry.way    = socket_way;
    socket_entry.vector = {12'd0, socket_vector};

    home_entry                   = '0;
    home_entry.kind              = home_kind;
    home_entry.key               = lookup_key;
    home_entry.way               = home_way;
    home_entry.node              = home_node;
    home_entry.vector            = home_vector;
    home_entry.entry             = home_buffer_entry;
    home_entry.done_due          = home_due[3];
    home_entry.copy_due          = home_due[2];
    home_entry.relay_due         = home_due[1];
    home_entry.forward_after_inv = home_due[0];
  end

  // LOOKUP RESULTS
  always_ff @(posedge clk) begin
    if (capture) begin
      socket_match <= socket_match_now;
      home_match   <= home_match_now;
      chain_tail   <= queued_end_any ? lowest_one16(queued_end_now) : lowest_one16(open_end_now);
      for (int w = 0; w < 4; w++) begin
        socket_way_busy[w] <= |(is_socket & set_match_now & way_now[w]);
      end
      for (int d = 0; d < 2; d++) begin
        home_way_busy[d] <= |(is_home & set_match_now & way_now[d]);
      end
      free_one    <= free_count >= 5'd1;
      free_three  <= free_count >= 5'd3;
      free_four   <= free_count >= 5'd4;
    end
  end

  // REPLAY CANDIDATE
  // The candidate feeds the lookup address, so the queued requests that may replay are kept in a register
  // of their own, and the candidate is picked without the block, which only withholds it.
  // Ready entries take turns: after a pick the first ready entry above it goes next, so that a replay
  // which keeps waiting cannot hide the others. A pick shows as the rise of replay_block.
  logic [15:0] candidate;
  home_entry_t candidate_entry;
  logic [15:0] turn;               // entries above the last pick
  logic [15:0] ready_turn;
  logic [3:0]  picked_index;
  logic        block_last;

  assign ready_turn   = replay_ready & turn;
  assign candidate    = (|ready_turn) ? lowest_one16(ready_turn) : lowest_one16(replay_ready);
  assign replay_valid = (|replay_ready) && !replay_block;
  assign replay_index = (|ready_turn) ? lowest_index16(ready_turn) : lowest_index16(replay_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      turn       <= '0;
      block_last <= 1'b0;
    end else begin
      block_last <= replay_block;
      if (replay_block && !block_last) begin
        for (int i = 0; i < 16; i++) begin
          turn[i] <= 4'(i) > picked_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    picked_index <= replay_index;
  end

  always_comb begin
    candidate_entry = '0;
    for (int i = 0; i < 16; i++) begin
      candidate_entry = candidate_entry | (entries[i] & {$bits(home_entry_t){candidate[i]}});
    end
    replay_message            = '0;
    replay_message.opcode     = (candidate_entry.kind == KIND_QUEUED_GETM) ? OP_GETM : OP_GETS;
    replay_message.class_id   = CLASS_REQUEST;
    replay_message.link       = 1'b1;
    replay_message.src_node   = candidate_entry.node;
    replay_message.req_node   = candidate_entry.node;
    replay_message.key        = candidate_entry.key;
  end

  // VALID AND CHAIN BITS
  assign load0 = write0 ? write0_entries : '0;
  assign load1 = write1 ? write1_entries : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (load0[i]) begin
          entry_valid[i] <= write0_valid;
        end else if (load1[i]) begin
          entry_valid[i] <= write1_valid;
        end
      end
    end
  end

  // QUEUED REQUESTS READY TO REPLAY
  function automatic logic replayable(input logic valid, input logic [2:0] kind, input logic waiting);
    return valid && ((kind == KIND_QUEUED_GETS) || (kind == KIND_QUEUED_GETM)) && !waiting;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_ready <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (load0[i]) begin
          replay_ready[i] <= replayable(write0_valid, write0_entry.kind, write0_entry.waiting);
        end else if (load1[i]) begin
          replay_ready[i] <= replayable(write1_valid, write1_entry.kind, write1_entry.waiting);
        end else if (released[i]) begin
          replay_ready[i] <= is_queued[i];
        end
      end
    end
  end

  // A new entry starts without a successor, a rewritten one keeps its own.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if ((load0[i] || load1[i]) && !entry_valid[i]) begin
        successor[i] <= 1'b0;
      end else if (successor_set[i]) begin
        successor[i] <= 1'b1;
      end
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        gated_clk;
    home_entry_t next_entry;

    assign released[i] = release_waiters && entries[i].waiting && (entries[i].waits_on == release_index);

    always_comb begin
      next_entry = entries[i];
      if (load0[i]) begin
        next_entry = write0_entry;
      end else if (load1[i]) begin
        next_entry = write1_entry;
      end else if (released[i]) begin
        next_entry.waiting = 1'b0;
      end
    end

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load0[i] || load1[i] || released[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    home_entry_t entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= next_entry;
    end

    assign entries[i] = entry_q;
  end

  // CHECKS
  // The replay register must follow the entries, and the fields that the matched-entry registers
  // leave out must be zero.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (replay_ready == (is_queued & ~waiting_now));
      for (int i = 0; i < 16; i++) begin
        if (is_home[i]) begin
          assert (!entries[i].waiting && (entries[i].waits_on == 4'd0));
        end
        if (is_socket[i]) begin
          assert ((entries[i].node == 4'd0) && (entries[i].vector[15:4] == 12'd0) && (entries[i].entry == 3'd0) &&
                  !entries[i].done_due && !entries[i].copy_due && !entries[i].relay_due &&
                  !entries[i].forward_after_inv && (entries[i].waits_on == 4'd0) && !entries[i].waiting);
        end
      end
    end
  end

endmodule
