// Pending-request buffer holding the own misses of the slice.
module rdc_pending_buffer #(
  parameter int PENDING_ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // LOOKUP
  input  logic                              capture,
  input  logic [6:0]                        lookup_set,
  output logic [PENDING_ENTRIES-1:0]        set_match,
  output logic [3:0]                        way_found,
  output logic [3:0]                        way_getm,
  output logic [3:0][1:0]                   way_socket,
  output logic [PENDING_ENTRIES-1:0]        free_first,
  output logic                              any_free,

  // DECISION
  input  logic                              allocate,
  input  logic [6:0]                        allocate_set,
  input  logic [1:0]                        allocate_way,
  input  logic                              allocate_getm,
  input  logic [1:0]                        allocate_socket,
  input  logic [PENDING_ENTRIES-1:0]        release_entries,

  output logic [PENDING_ENTRIES-1:0][1:0]   entry_way
);

  logic [PENDING_ENTRIES-1:0]      valid;
  logic [PENDING_ENTRIES-1:0][6:0] entry_set;
  logic [PENDING_ENTRIES-1:0]      first_free_now;
  logic [PENDING_ENTRIES-1:0]      load;
  logic [PENDING_ENTRIES-1:0]      entry_getm;
  logic [PENDING_ENTRIES-1:0][1:0] entry_socket;

  // FIRST FREE ENTRY
  // Only decisions change the valid bits, so the free entry is found in the decision cycle itself.
  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      first_free_now[i] = !valid[i] && ((~valid & ((PENDING_ENTRIES'(1) << i) - PENDING_ENTRIES'(1))) == '0);
    end
  end

  assign free_first = first_free_now;

  // LOOKUP RESULTS
  // Kind and socket of the entry waiting on each way of the set, the highest matching entry winning,
  // so that a fill only has to pick its hit way.
  logic [PENDING_ENTRIES-1:0] set_match_now;
  logic [3:0]                 way_found_now;
  logic [3:0]                 way_getm_now;
  logic [3:0][1:0]            way_socket_now;

  always_comb begin
    way_found_now  = '0;
    way_getm_now   = '0;
    way_socket_now = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      set_match_now[i] = valid[i] && (entry_set[i] == lookup_set);
      for (int w = 0; w < 4; w++) begin
        if (set_match_now[i] && (entry_way[i] == 2'(w))) begin
          way_found_now[w]  = 1'b1;
          way_getm_now[w]   = entry_getm[i];
          way_socket_now[w] = entry_socket[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      set_match  <= set_match_now;
      way_found  <= way_found_now;
      way_getm   <= way_getm_now;
      way_socket <= way_socket_now;
      any_free   <= |first_free_now;
    end
  end

  // VALID BITS
  assign load = allocate ? free_first : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_entries) | load;
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < PENDING_ENTRIES; i++) begin : g_entry
    logic gated_clk;

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [6:0] set_q;
    logic [1:0] way_q;
    logic       getm_q;
    logic [1:0] socket_q;

    always_ff @(posedge gated_clk) begin
      set_q    <= allocate_set;
      way_q    <= allocate_way;
      getm_q   <= allocate_getm;
      socket_q <= allocate_socket;
    end

    assign entry_set[i]    = set_q;
    assign entry_way[i]    = way_q;
    assign entry_getm[i]   = getm_q;
    assign entry_socket[i] = socket_q;
  end

endmodule
