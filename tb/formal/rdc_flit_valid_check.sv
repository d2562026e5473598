// Two input queues that see other flits whenever their link's valid is low must stay alike.
module rdc_flit_valid_check
  import rdc_pkg::*;
(
  input logic           clk,
  input logic           in_ls_valid,
  input logic [351:0]   ls_flit_a,
  input logic [351:0]   ls_flit_b,
  input logic           in_rf_valid,
  input logic [351:0]   rf_flit_a,
  input logic [351:0]   rf_flit_b,
  input logic           walk_done,
  input logic           select_allow,
  input logic           replay_valid,
  input logic [3:0]     replay_index,
  input message_t       replay_message,
  input logic           decide_valid,
  input logic           decide_wait,
  input logic [2:0]     decide_source,
  input logic [1:0]     decide_job,
  input logic [8:0]     decide_target,
  input logic [2:0]     job_done,
  input logic           capture,
  input logic [6:0]     lookup_set
);

  logic reset = 1'b1;

  always_ff @(posedge clk) begin
    reset <= 1'b0;
  end

  // The flit buses of the two copies agree only in the cycles of their own valid
  always_comb begin
    if (in_ls_valid) assume (ls_flit_a == ls_flit_b);
    if (in_rf_valid) assume (rf_flit_a == rf_flit_b);
  end

  // QUEUES
  logic [1:0]            select_valid;
  logic [1:0][2:0]       select_source;
  logic [1:0][3:0]       select_index;
  message_t [1:0]        select_message;
  logic [1:0][2:0]       job_valid;
  logic [1:0][2:0][1:0]  job_kind;
  logic [1:0][2:0][8:0]  job_target;
  logic [1:0][2:0][255:0] job_data0;
  logic [1:0][2:0][255:0] job_data1;
  logic [1:0][3:0]       write_pending_way;
  logic [1:0][2:0]       pending_array;
  logic [1:0][2:0][8:0]  pending_target;
  logic [1:0][3:0]       in_credit;
  logic [1:0]            arrival_error;

  for (genvar q = 0; q < 2; q++) begin : g_copy
    rdc_input_queue u_queue (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (1'b0),
      .in_ls_valid      (in_ls_valid),
      .in_ls_flit       (q == 0 ? ls_flit_a : ls_flit_b),
      .in_rf_valid      (in_rf_valid),
      .in_rf_flit       (q == 0 ? rf_flit_a : rf_flit_b),
      .walk_done        (walk_done),
      .select_allow     (select_allow),
      .replay_valid     (replay_valid),
      .replay_index     (replay_index),
      .replay_message   (replay_message),
      .select_valid     (select_valid[q]),
      .select_source    (select_source[q]),
      .select_index     (select_index[q]),
      .select_message   (select_message[q]),
      .decide_valid     (decide_valid),
      .decide_wait      (decide_wait),
      .decide_source    (decide_source),
      .decide_job       (decide_job),
      .decide_target    (decide_target),
      .job_valid        (job_valid[q]),
      .job_kind         (job_kind[q]),
      .job_target       (job_target[q]),
      .job_data0        (job_data0[q]),
      .job_data1        (job_data1[q]),
      .job_done         (job_done),
      .capture          (capture),
      .lookup_set       (lookup_set),
      .write_pending_way(write_pending_way[q]),
      .pending_array    (pending_array[q]),
      .pending_target   (pending_target[q]),
      .in_credit        (in_credit[q]),
      .arrival_error    (arrival_error[q])
    );
  end

  // PROPERTIES
  // Every output of the queue, which holds the slice's only reads of the flit buses
  always_comb begin
    assert (select_valid[0] == select_valid[1]);
    assert (select_source[0] == select_source[1]);
    assert (select_index[0] == select_index[1]);
    assert (select_message[0] == select_message[1]);
    assert (job_valid[0] == job_valid[1]);
    assert (job_kind[0] == job_kind[1]);
    assert (job_target[0] == job_target[1]);
    assert (job_data0[0] == job_data0[1]);
    assert (job_data1[0] == job_data1[1]);
    assert (write_pending_way[0] == write_pending_way[1]);
    assert (pending_array[0] == pending_array[1]);
    assert (pending_target[0] == pending_target[1]);
    assert (in_credit[0] == in_credit[1]);
    assert (arrival_error[0] == arrival_error[1]);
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
