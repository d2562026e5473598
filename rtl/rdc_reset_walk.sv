// Walk over the 128 sets after reset, clearing the tag, holder and directory rows.
module rdc_reset_walk (
  input  logic       clk,
  input  logic       reset,
  output logic       walk_active,
  output logic [6:0] walk_set,
  output logic       walk_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_set    <= 7'd0;
      walk_done   <= 1'b0;
    end else begin
      walk_done <= walk_active && (walk_set == 7'd127);
      if (walk_active) begin
        walk_set <= walk_set + 7'd1;
        if (walk_set == 7'd127) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

endmodule
