module rdc_issued_flag_check
  import rdc_pkg::*;
(
  input logic     clk,
  input logic     flit_valid,
  input logic     arrive,
  input logic     arrive_has_data,
  input message_t arrive_message,
  input logic     take_this,
  input logic     take_other,
  input logic     other_wait,
  input logic     decide_wait,
  input logic [1:0] decide_job,
  input logic     job_done
);

  logic reset = 1'b1;

  always_ff @(posedge clk) begin
    reset <= 1'b0;
  end

  // ENGINE PIPELINE
  // The engine's own rules, with every other source folded into one. Array
  // writes and the reset walk only withhold selections, which take_this and
  // take_other already may do.
  logic       head_valid;
  message_t   head_message;
  logic       a_valid;
  logic       a_this;
  logic       r_valid;
  logic       r_this;
  logic       allow;
  logic       select_this;
  logic       select_other;
  logic       squash;
  logic       decide;

`ifdef LOOSE_SELECT
  assign allow = !reset;
`else
  assign allow = !reset && !a_valid;
`endif
  assign select_this  = allow && head_valid && take_this;
  assign select_other = allow && take_other && !select_this;
  assign decide       = r_valid && r_this;
  assign squash       = r_valid && (r_this ? (decide_wait && select_this) : (other_wait && select_other));

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      a_valid <= (select_this || select_other) && !squash;
      r_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_this || select_other) begin
      a_this <= select_this;
    end
    r_this <= a_this;
  end

  // QUEUE UNDER TEST
  logic [1:0] released;

  rdc_class_queue #(
    .DEPTH     (2),
    .DATA_WIDTH(1)
  ) u_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .flit_valid     (flit_valid),
    .arrive         (arrive),
    .arrive_with_data(arrive && arrive_has_data),
    .arrive_message (arrive_message),
    .arrive_data    (1'b0),
    .head_valid     (head_valid),
    .head_message   (head_message),
    .select         (select_this),
    .decide         (decide),
    .decide_wait    (decide_wait),
    .decide_job     (decide_job),
    .decide_target  (9'd0),
    .job_valid      (),
    .job_kind       (),
    .job_target     (),
    .job_data0      (),
    .job_data1      (),
    .job_done       (job_done),
    .pending_array  (),
    .pending_target (),
    .released       (released)
  );

  // LINK PARTNER
  // Credits come back in the cycle of their release, earlier than the top
  // returns them, so every arrival order of the top is covered.
  logic [1:0] credits;
  logic       second_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits     <= 2'd2;
      second_next <= 1'b0;
    end else begin
      credits     <= credits - {1'b0, arrive} + released;
      second_next <= arrive && arrive_has_data && !second_next;
    end
  end

  // The data flag and the opcode come from the same flit bits, beat two included.
  // A flit of another class also raises flit_valid, so it is left free beside arrive.
  always_comb begin
    assume (arrive_has_data == has_data(arrive_message.opcode));
    if (arrive) assume (flit_valid);
    if (reset) assume (!arrive);
    if (arrive) assume (credits != 2'd0);
    if (arrive && arrive_has_data && !second_next) assume (credits == 2'd2);
    if (second_next) assume (arrive);
  end

  // PROPERTIES
  // The issued flags are read only through slot_issuable, and only head_valid
  // leaves the queue from there. The head is rebuilt here with slot 0's flag
  // stuck at zero, and it must match the queue's own in every cycle.
  logic [1:0] issuable_stuck;
  logic [1:0] head_ok_stuck;
  logic       head_valid_stuck;

  always_comb begin
    issuable_stuck[0] = u_queue.valid[0] && !u_queue.decided[0];
    issuable_stuck[1] = u_queue.slot_issuable[1];
    for (int i = 0; i < 2; i++) begin
      head_ok_stuck[i] = issuable_stuck[i] && (!u_queue.slot_two[i] || issuable_stuck[(i + 1) % 2]);
    end
    head_valid_stuck = |(u_queue.at_issue & head_ok_stuck);
  end

  always_comb begin
    if (!reset) assert (head_valid_stuck == head_valid);
  end

endmodule

// Behavioural model of the kit's latch-based clock gate for the proof.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
