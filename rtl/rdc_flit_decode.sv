// Header decode of the target slice and the data flag of a flit.
module rdc_flit_decode (
  input  logic [3:0] opcode,
  input  logic       beat,
  input  logic [2:0] line_low,   // line[2:0]
  input  logic [2:0] line_high,  // line[12:10]
  output logic [7:0] target,     // one-hot slice
  output logic       has_data,
  output logic       data_head   // first flit of a two-flit message
);

  logic [2:0] slice;

  assign slice = line_low ^ line_high;

  always_comb begin
    target = 8'b0;
    target[slice] = 1'b1;
  end

  // PutM, MemWr, Data and CopyBack carry a line
  assign has_data = (opcode == 4'd3) | (opcode == 4'd4) | (opcode == 4'd9) | (opcode == 4'd10);
  assign data_head = has_data & ~beat;

endmodule
