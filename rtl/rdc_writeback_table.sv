// Entries of the writeback buffer, whose data sits in the two-port macro.
module rdc_writeback_table
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // LOOKUP
  input  logic                  capture,
  input  logic [36:0]           lookup_key,
  output logic [7:0]            evict_match,
  output logic                  evict_open,       // evict entry of the line still without PutAck
  output logic                  data_held,
  output logic [7:0]            free_first,
  output logic                  any_free,
  output logic                  two_free,

  // DECISION
  input  logic                  allocate,
  input  logic                  allocate_evict,
  input  logic [36:0]           allocate_key,
  input  logic [1:0]            allocate_pending,
  input  logic                  allocate_closed,
  input  logic                  allocate_copy,
  input  logic [1:0]            allocate_way,
  input  logic [7:0]            add_entries,
  input  logic [1:0]            add_count,
  input  logic [7:0]            close_entries,

  // DATA MOVES AND EGRESS
  input  logic                  sent,
  input  logic [2:0]            sent_entry,
  input  logic                  data_written,
  input  logic [2:0]            data_written_entry,
  input  logic                  copy_done,
  input  logic [2:0]            copy_done_entry,

  output logic [7:0]            entry_valid,
  output logic [7:0][36:0]      entry_key,
  output logic [7:0]            data_ready,
  output logic [7:0]            copy_pending,
  output logic [7:0][1:0]       copy_way
);

  logic [7:0]      evict;
  logic [7:0][1:0] pending;
  logic [7:0]      closed;
  logic [7:0]      first_free_now;
  logic [7:0]      load;
  logic [7:0]      retire;

  // FIRST FREE ENTRY
  always_comb begin
    first_free_now = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free_now = '0;
        first_free_now[i] = 1'b1;
      end
    end
  end

  // LOOKUP RESULTS
  // A home entry of the line (relay, copy or memory write) holds data that must leave before a forward
  // of the line may go to the memory socket.
  logic [7:0] key_equal;
  logic [7:0] held_now;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      key_equal[i] = entry_key[i] == lookup_key;
      held_now[i]  = entry_valid[i] && !evict[i] && key_equal[i];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int i = 0; i < 8; i++) begin
        evict_match[i] <= entry_valid[i] && evict[i] && key_equal[i];
      end
      evict_open <= |(entry_valid & evict & ~closed & key_equal);
      data_held  <= |held_now;
      free_first <= first_free_now;
      any_free   <= |first_free_now;
      two_free   <= |(~entry_valid & ~first_free_now);
    end
  end

  assign load = allocate ? free_first : '0;

  // An entry retires once it is closed and its last packet has left.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      retire[i] = entry_valid[i] && closed[i] && (pending[i] == 2'd0) && !copy_pending[i];
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= '0;
      copy_pending <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (load[i]) begin
          entry_valid[i]  <= 1'b1;
          evict[i]        <= allocate_evict;
          pending[i]      <= allocate_pending;
          closed[i]       <= allocate_closed;
          data_ready[i]   <= 1'b0;
          copy_pending[i] <= allocate_copy;
          copy_way[i]     <= allocate_way;
        end else begin
          if (retire[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (close_entries[i]) begin
            closed[i] <= 1'b1;
          end
          pending[i] <= pending[i] + (add_entries[i] ? add_count : 2'd0) - {1'b0, sent && (sent_entry == 3'(i))};
          if ((data_written && (data_written_entry == 3'(i))) || (copy_done && (copy_done_entry == 3'(i)))) begin
            data_ready[i] <= 1'b1;
          end
          if (copy_done && (copy_done_entry == 3'(i))) begin
            copy_pending[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY LINES
  for (genvar i = 0; i < 8; i++) begin : g_key
    logic gated_clk;

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [36:0] key_q;

    always_ff @(posedge gated_clk) begin
      key_q <= allocate_key;
    end

    assign entry_key[i] = key_q;
  end

endmodule
