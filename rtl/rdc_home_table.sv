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
  output logic [15:0]          home_match,
  output logic [15:0]          chain_match,
  output logic [15:0]          chain_tail,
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
  input  logic [3:0]           release_index,

  output home_entry_t [15:0]   entries
);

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
  logic [15:0] ready;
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
  always_comb begin
    first_now  = '0;
    second_now = '0;
    free_count = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        second_now = first_now;
        first_now  = '0;
        first_now[i] = 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      free_count = free_count + {4'd0, !entry_valid[i]};
    end
  end

  // LOOKUP RESULTS
  always_ff @(posedge clk) begin
    if (capture) begin
      socket_match <= is_socket & key_match_now;
      home_match   <= is_home & key_match_now;
      chain_match  <= (is_home | is_queued) & key_match_now;
      chain_tail   <= (is_home | is_queued) & key_match_now & ~successor;
      for (int w = 0; w < 4; w++) begin
        socket_way_busy[w] <= |(is_socket & set_match_now & way_now[w]);
      end
      for (int d = 0; d < 2; d++) begin
        home_way_busy[d] <= |(is_home & set_match_now & way_now[d]);
      end
      free_first  <= first_now;
      free_second <= second_now;
      free_one    <= free_count >= 5'd1;
      free_three  <= free_count >= 5'd3;
      free_four   <= free_count >= 5'd4;
    end
  end

  // REPLAY CANDIDATE
  assign ready        = is_queued & ~waiting_now & ~{16{replay_block}};
  assign replay_valid = |ready;
  assign replay_index = lowest_index16(ready);

  always_comb begin
    replay_message            = '0;
    replay_message.opcode     = (entries[replay_index].kind == KIND_QUEUED_GETM) ? OP_GETM : OP_GETS;
    replay_message.class_id   = CLASS_REQUEST;
    replay_message.link       = 1'b1;
    replay_message.src_node   = entries[replay_index].node;
    replay_message.req_node   = entries[replay_index].node;
    replay_message.key        = entries[replay_index].key;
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
    logic        released;
    home_entry_t next_entry;

    assign released = release_waiters && entries[i].waiting && (entries[i].waits_on == release_index);

    always_comb begin
      next_entry = entries[i];
      if (load0[i]) begin
        next_entry = write0_entry;
      end else if (load1[i]) begin
        next_entry = write1_entry;
      end else if (released) begin
        next_entry.waiting = 1'b0;
      end
    end

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load0[i] || load1[i] || released),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    home_entry_t entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= next_entry;
    end

    assign entries[i] = entry_q;
  end

endmodule
