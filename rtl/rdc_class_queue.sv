// Input queue of one message class, holding each message until it is decided and its data has moved.
module rdc_class_queue
  import rdc_pkg::*;
#(
  parameter int DEPTH      = 3,
  parameter int DATA_WIDTH = 256
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // ARRIVAL
  input  logic                        flit_valid,         // a flit of any class on the queue's inputs
  input  logic                        arrive,
  input  logic                        arrive_with_data,   // arrive, with an opcode that carries data
  input  message_t                    arrive_message,
  input  logic [DATA_WIDTH-1:0]       arrive_data,

  // SELECTION
  output logic                        head_valid,
  output message_t                    head_message,
  input  logic                        select,

  // DECISION
  input  logic                        decide,
  input  logic                        decide_wait,
  input  logic [1:0]                  decide_job,
  input  logic [8:0]                  decide_target,

  // DATA MOVE OF THE DECIDED DATA MESSAGE
  output logic                        job_valid,
  output logic [1:0]                  job_kind,
  output logic [8:0]                  job_target,
  output logic [DATA_WIDTH-1:0]       job_data0,
  output logic [DATA_WIDTH-1:0]       job_data1,
  input  logic                        job_done,

  output logic                        pending_array,
  output logic [8:0]                  pending_target,
  output logic [1:0]                  released
);

  logic [DEPTH-1:0]                   valid;
  logic [DEPTH-1:0]                   issued;
  logic [DEPTH-1:0]                   decided;
  message_t [DEPTH-1:0]               slot_message;

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] issue_pointer;
  logic [POINTER_WIDTH-1:0] decide_pointer;
  logic [POINTER_WIDTH-1:0] release_pointer;
  logic [POINTER_WIDTH-1:0] issue_second;
  logic [POINTER_WIDTH-1:0] decide_second;
  logic [POINTER_WIDTH-1:0] release_second;
  logic       head_two;
  logic       decide_two;
  logic       release_two;
  logic       accept;
  logic       consume;
  logic       can_release;
  logic [DEPTH-1:0] slot_open;

  // Slot that takes the next arrival, known before the flit is
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_open[i] = (write_pointer == POINTER_WIDTH'(i)) && !valid[i];
    end
  end

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer, input logic two);
    logic [2:0] sum;
    sum = 3'(pointer) + (two ? 3'd2 : 3'd1);
    if (sum >= 3'(DEPTH)) begin
      sum = sum - 3'(DEPTH);
    end
    return POINTER_WIDTH'(sum);
  endfunction

  // HEAD OF THE CLASS
  // Every slot is judged as a possible head from its own state, and the issue pointer only picks one,
  // because the head feeds the lookup address.
  logic [DEPTH-1:0] slot_two;
  logic [DEPTH-1:0] slot_issuable;
  logic [DEPTH-1:0] slot_head_ok;
  logic [DEPTH-1:0] at_issue;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_two[i]      = has_data(slot_message[i].opcode);
      slot_issuable[i] = valid[i] && !issued[i] && !decided[i];
      at_issue[i]      = issue_pointer == POINTER_WIDTH'(i);
    end
    for (int i = 0; i < DEPTH; i++) begin
      slot_head_ok[i] = slot_issuable[i] && (!slot_two[i] || slot_issuable[(i + 1) % DEPTH]);
    end
  end

  assign issue_second = advance(issue_pointer, 1'b0);
  assign head_two     = |(at_issue & slot_two);
  assign head_message = slot_message[issue_pointer];
  assign head_valid   = |(at_issue & slot_head_ok);

  // DATA MESSAGE
  // The top sends a data message only when all but one of the queue's slots are free, and never
  // against fewer than two credits, so a queue never holds two data messages. Their beats therefore
  // share one pair of registers, and the single data move is kept once per queue rather than per slot.
  logic                  second_due;
  logic                  write_first;
  logic                  write_second;
  logic                  beat_held;
  logic                  load_first;
  logic                  load_second;
  logic                  job_open;
  logic [1:0]            job_kind_q;
  logic [8:0]            job_target_q;
  logic [DATA_WIDTH-1:0] beat_first;
  logic [DATA_WIDTH-1:0] beat_second;

  assign write_first  = arrive_with_data && (|slot_open) && !second_due;
  assign write_second = arrive && (|slot_open) && second_due;

  // The beat gates load on any flit while their beat is not needed, so that the enables see the
  // valid pin and registered state but not the flit decode. Only the data move of a held data
  // message reads the beats. The first beat stops loading once the header's slot is valid and the
  // second once its own flit has cleared second_due, so the last load is always the wanted one.
  assign beat_held   = |(valid & slot_two);
  assign load_first  = flit_valid && !beat_held;
  assign load_second = flit_valid && second_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_due <= 1'b0;
    end else begin
      second_due <= write_first || (second_due && !(arrive && (|slot_open)));
    end
  end

  // DECISION AND RELEASE
  assign decide_second  = advance(decide_pointer, 1'b0);
  assign decide_two     = has_data(slot_message[decide_pointer].opcode);
  assign release_second = advance(release_pointer, 1'b0);
  assign release_two    = has_data(slot_message[release_pointer].opcode);
  assign accept         = arrive && |slot_open;
  assign consume        = decide && !decide_wait;
  assign can_release    = valid[release_pointer] && decided[release_pointer] &&
                          (!release_two || !job_open || job_done);
  assign released       = can_release ? (release_two ? 2'd2 : 2'd1) : 2'd0;

  assign job_valid      = job_open && valid[release_pointer] && decided[release_pointer] && release_two;
  assign job_kind       = job_kind_q;
  assign job_target     = job_target_q;
  assign job_data0      = beat_first;
  assign job_data1      = beat_second;
  assign pending_array  = job_open && (job_kind_q == JOB_ARRAY);
  assign pending_target = job_target_q;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid           <= '0;
      issued          <= '0;
      decided         <= '0;
      job_open        <= 1'b0;
      write_pointer   <= '0;
      issue_pointer   <= '0;
      decide_pointer  <= '0;
      release_pointer <= '0;
    end else begin
      if (accept) begin
        valid[write_pointer] <= 1'b1;
        write_pointer        <= advance(write_pointer, 1'b0);
      end

      if (select) begin
        issued[issue_pointer] <= 1'b1;
        if (head_two) begin
          issued[issue_second] <= 1'b1;
        end
        issue_pointer <= advance(issue_pointer, head_two);
      end

      if (consume) begin
        decided[decide_pointer] <= 1'b1;
        if (decide_two) begin
          decided[decide_second] <= 1'b1;
          job_open               <= decide_job != JOB_NONE;
        end
        decide_pointer <= advance(decide_pointer, decide_two);
      end

      // A waiting message is issued again, and so is everything behind it.
      if (decide && decide_wait) begin
        issued        <= '0;
        issue_pointer <= decide_pointer;
      end

      if (can_release) begin
        valid[release_pointer]   <= 1'b0;
        issued[release_pointer]  <= 1'b0;
        decided[release_pointer] <= 1'b0;
        if (release_two) begin
          valid[release_second]   <= 1'b0;
          issued[release_second]  <= 1'b0;
          decided[release_second] <= 1'b0;
          job_open                <= 1'b0;
        end
        release_pointer <= advance(release_pointer, release_two);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && decide_two) begin
      job_kind_q   <= decide_job;
      job_target_q <= decide_target;
    end
  end

  // SLOT CONTENTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic     gated_clk;
    message_t message_q;

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive && slot_open[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      message_q <= arrive_message;
    end

    assign slot_message[i] = message_q;
  end

  // BEAT REGISTERS
  logic first_clk;
  logic second_clk;

  rdc_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (load_first),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  rdc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (load_second),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk) begin
    beat_first <= arrive_data;
  end

  always_ff @(posedge second_clk) begin
    beat_second <= arrive_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_first && beat_held));
      assert (!write_first || load_first);
      assert (!write_second || load_second);
      assert (!(job_valid && (load_first || load_second)));
    end
  end

endmodule
