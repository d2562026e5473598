// Lookup of the tag, holder and directory rows of a message's set, with the same-set bypass.
module rdc_lookup
  import rdc_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // RESET WALK
  input  logic              walk_active,
  input  logic [6:0]        walk_set,

  // READ OF THE SELECTED MESSAGE
  input  logic              select_valid,
  input  logic [6:0]        select_set,

  // WRITE OF THE PREVIOUS DECISION
  input  logic              write_valid,
  input  logic [6:0]        write_set,
  input  logic [4:0]        write_enable,

  // LOOKUP RESULT
  input  logic              capture,
  input  logic [36:0]       lookup_key,
  input  logic [3:0]        lookup_node,
  output logic [4:0][63:0]  rows,

  // MATCHED WAYS
  output logic              hit,
  output logic [1:0]        hit_way,
  output logic [1:0]        hit_state,
  output logic [3:0]        hit_holders,
  output logic              hit_owned,
  output logic              directory_found,
  output logic              directory_way,
  output logic [1:0]        found_state,
  output logic              owner_is_source,
  output logic              others_present,
  output logic              has_free_way,
  output logic              free_way,

  // DECISION
  input  logic [4:0][63:0]  new_rows,
  input  logic [4:0]        row_update,

  // MACRO PINS
  output logic [4:0]        sram_enable,
  output logic [4:0]        sram_write,
  output logic [6:0]        sram_address,
  output logic [4:0][63:0]  sram_write_data,
  input  logic [4:0][63:0]  sram_read_data
);

  // MACRO PINS
  always_comb begin
    if (walk_active) begin
      sram_enable     = '1;
      sram_write      = '1;
      sram_address    = walk_set;
      sram_write_data = '0;
    end else if (write_valid) begin
      sram_enable     = write_enable;
      sram_write      = write_enable;
      sram_address    = write_set;
      sram_write_data = rows;
    end else begin
      sram_enable     = {5{select_valid}};
      sram_write      = '0;
      sram_address    = select_set;
      sram_write_data = rows;
    end
  end

  // SAME-SET BYPASS
  // The previous decision writes its rows in this cycle, after this lookup read them, so its rows
  // are taken from the row register instead of the macro.
  logic [4:0][63:0] fresh_rows;
  logic             same_set;

  assign same_set = write_valid && (write_set == lookup_key[6:0]);

  // Bits above the holder and directory fields are unused and kept at zero.
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      fresh_rows[m] = (same_set && write_enable[m]) ? rows[m] : sram_read_data[m];
    end
    fresh_rows[ROW_HOLDER][63:23]     = '0;
    fresh_rows[ROW_DIRECTORY0][63:53] = '0;
    fresh_rows[ROW_DIRECTORY1][63:52] = '0;
  end

  // COMPARE
  logic [3:0] cache_hit_now;
  logic [1:0] directory_hit_now;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cache_hit_now[w] = (fresh_rows[w / 2][32 * (w % 2) + 30 +: 2] != STATE_I) &&
                         (fresh_rows[w / 2][32 * (w % 2) +: 30] == lookup_key[36:7]);
    end
    for (int d = 0; d < 2; d++) begin
      directory_hit_now[d] = (fresh_rows[ROW_DIRECTORY0 + d][31:30] != STATE_I) &&
                             (fresh_rows[ROW_DIRECTORY0 + d][29:0] == lookup_key[36:7]);
    end
  end

  // MATCHED WAYS
  // The hit way and the directory entry are decoded here and registered with the compare, so that the
  // decision starts from them rather than from the rows.
  logic [1:0]       hit_way_now;
  logic [3:0][1:0]  way_state_now;
  logic [1:0][1:0]  directory_state_now;
  logic [1:0][15:0] directory_vector_now;
  logic [1:0][3:0]  directory_owner_now;
  logic             directory_way_now;
  logic             directory_lru_now;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_state_now[w] = fresh_rows[w / 2][32 * (w % 2) + 30 +: 2];
    end
    for (int d = 0; d < 2; d++) begin
      directory_state_now[d]  = fresh_rows[ROW_DIRECTORY0 + d][31:30];
      directory_vector_now[d] = fresh_rows[ROW_DIRECTORY0 + d][47:32];
      directory_owner_now[d]  = fresh_rows[ROW_DIRECTORY0 + d][51:48];
    end
    hit_way_now       = lowest_index4(cache_hit_now);
    directory_way_now = directory_hit_now[1];
    directory_lru_now = fresh_rows[ROW_DIRECTORY0][52];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      hit             <= |cache_hit_now;
      hit_way         <= hit_way_now;
      hit_state       <= (|cache_hit_now) ? way_state_now[hit_way_now] : STATE_I;
      hit_holders     <= fresh_rows[ROW_HOLDER][5 * hit_way_now +: 4];
      hit_owned       <= (|cache_hit_now) && fresh_rows[ROW_HOLDER][5 * hit_way_now + 4];
      directory_found <= |directory_hit_now;
      directory_way   <= directory_way_now;
      found_state     <= (|directory_hit_now) ? directory_state_now[directory_way_now] : STATE_I;
      owner_is_source <= directory_owner_now[directory_way_now] == lookup_node;
      others_present  <= (directory_vector_now[directory_way_now] & ~(16'h0001 << lookup_node)) != 16'd0;
      has_free_way    <= (directory_state_now[0] == STATE_I) || (directory_state_now[1] == STATE_I);
      free_way        <= (directory_state_now[directory_lru_now] == STATE_I) ? directory_lru_now : !directory_lru_now;
    end
  end

  // ROW REGISTER
  // Loaded with the lookup result, then with the rows that the decision writes back.
  logic rows_clk;

  rdc_clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (capture || (|row_update)),
    .test_enable(scan_en),
    .gated_clk  (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int m = 0; m < 5; m++) begin
      if (capture) begin
        rows[m] <= fresh_rows[m];
      end else if (row_update[m]) begin
        rows[m] <= new_rows[m];
      end
    end
  end

endmodule
