// Pending-request buffer holding the own misses of the slice.
module rdc_pending_buffer #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // LOOKUP
  input  logic                              capture,
  input  logic [6:0]                        lookup_set,
  output logic [PENDING_ENTRIES-1:0]        set_match,
  output logic [PENDING_ENTRIES-1:0]        free_first,
  output logic                              any_free,

  // DECISION
  input  logic                              allocate,
  input  logic [6:0]                        allocate_set,
  input  logic [1:0]                        allocate_way,
  input  logic                              allocate_getm,
  input  logic [1:0]                        allocate_socket,
  input  logic [PENDING_ENTRIES-1:0]        release_entries,

  output logic [PENDING_ENTRIES-1:0][1:0]   entry_way,
  output logic [PENDING_ENTRIES-1:0]        entry_getm,
  output logic [PENDING_ENTRIES-1:0][1:0]   entry_socket
);

  logic [PENDING_ENTRIES-1:0]      valid;
  logic [PENDING_ENTRIES-1:0][6:0] entry_set;
  logic [PENDING_ENTRIES-1:0]      first_free_now;
  logic [PENDING_ENTRIES-1:0]      load;

  // FIRST FREE ENTRY
  always_comb begin
    first_free_now = '0;
    for (int i = PENDING_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        first_free_now = '0;
        first_free_now[i] = 1'b1;
      end
    end
  end

  // LOOKUP RESULTS
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        set_match[i] <= valid[i] && (entry_set[i] == lookup_set);
      end
      free_first <= first_free_now;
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
