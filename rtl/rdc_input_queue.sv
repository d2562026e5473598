// Input queue of the slice: class queues, selection of the next message, and input credits.
module rdc_input_queue
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // INPUT STREAMS
  input  logic                  in_ls_valid,
  input  logic [351:0]          in_ls_flit,
  input  logic                  in_rf_valid,
  input  logic [351:0]          in_rf_flit,
  input  logic                  walk_done,

  // SELECTION
  input  logic                  select_allow,
  input  logic                  replay_valid,
  input  logic [3:0]            replay_index,
  input  message_t              replay_message,
  output logic                  select_valid,
  output logic [1:0]            select_source,
  output logic [3:0]            select_index,
  output message_t              select_message,

  // DECISION
  input  logic                  decide_valid,
  input  logic                  decide_wait,
  input  logic [1:0]            decide_source,
  input  logic [1:0]            decide_job,
  input  logic [8:0]            decide_target,

  // DATA MOVES, INDEX 0 REQUESTS AND 1 RESPONSES
  output logic [1:0]            job_valid,
  output logic [1:0][1:0]       job_kind,
  output logic [1:0][8:0]       job_target,
  output logic [1:0][255:0]     job_data0,
  output logic [1:0][255:0]     job_data1,
  input  logic [1:0]            job_done,

  // ARRAY WRITES STILL TO DO
  input  logic                  capture,
  input  logic [6:0]            lookup_set,
  output logic [3:0]            write_pending_way,
  output logic [5:0]            pending_array,
  output logic [5:0][8:0]       pending_target,

  output logic [2:0]            in_credit,
  output logic                  arrival_error
);

  // ARRIVAL
  logic [351:0] flit;
  message_t     arrive_message;
  logic [2:0]   arrive_class;

  assign flit           = in_rf_valid ? in_rf_flit : in_ls_flit;
  assign arrive_message = flit_message(flit, in_rf_valid);

  // The class is decoded on each link apart and the fabric valid picks one late, to keep the wide flit
  // select out of the slot enables.
  logic [3:0] ls_class;
  logic [3:0] rf_class;
  logic [3:0] class_arriving;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ls_class[c]       = in_ls_valid && (in_ls_flit[5:4] == 2'(c));
      rf_class[c]       = in_rf_flit[5:4] == 2'(c);
      class_arriving[c] = in_rf_valid ? rf_class[c] : ls_class[c];
    end
    arrive_class  = class_arriving[2:0];
    arrival_error = class_arriving[CLASS_INVALID];
  end

  // CLASS QUEUES
  logic [2:0]       head_valid;
  message_t [2:0]   head_message;
  logic [2:0]       select_class;
  logic [2:0]       decide_class;
  logic [2:0][1:0]  released;
  logic             forward_job_valid;
  logic [1:0]       forward_job_kind;
  logic [8:0]       forward_job_target;
  logic             forward_job_data0;
  logic             forward_job_data1;
  logic [1:0]       forward_pending_array;
  logic [1:0][8:0]  forward_pending_target;
  logic [2:0]       request_pending_array;
  logic [2:0][8:0]  request_pending_target;
  logic [2:0]       response_pending_array;
  logic [2:0][8:0]  response_pending_target;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      decide_class[c] = decide_valid && (decide_source == 2'(c));
    end
  end

  rdc_class_queue #(
    .DEPTH     (3),
    .DATA_WIDTH(256)
  ) u_request (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .arrive        (arrive_class[CLASS_REQUEST]),
    .arrive_message(arrive_message),
    .arrive_data   (flit[351:96]),
    .head_valid    (head_valid[CLASS_REQUEST]),
    .head_message  (head_message[CLASS_REQUEST]),
    .select        (select_class[CLASS_REQUEST]),
    .decide        (decide_class[CLASS_REQUEST]),
    .decide_wait   (decide_wait),
    .decide_job    (decide_job),
    .decide_target (decide_target),
    .job_valid     (job_valid[0]),
    .job_kind      (job_kind[0]),
    .job_target    (job_target[0]),
    .job_data0     (job_data0[0]),
    .job_data1     (job_data1[0]),
    .job_done      (job_done[0]),
    .pending_array (request_pending_array),
    .pending_target(request_pending_target),
    .released      (released[CLASS_REQUEST])
  );

  // Forwards carry no data, so their slots keep headers only.
  rdc_class_queue #(
    .DEPTH     (2),
    .DATA_WIDTH(1)
  ) u_forward (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .arrive        (arrive_class[CLASS_FORWARD]),
    .arrive_message(arrive_message),
    .arrive_data   (1'b0),
    .head_valid    (head_valid[CLASS_FORWARD]),
    .head_message  (head_message[CLASS_FORWARD]),
    .select        (select_class[CLASS_FORWARD]),
    .decide        (decide_class[CLASS_FORWARD]),
    .decide_wait   (decide_wait),
    .decide_job    (JOB_NONE),
    .decide_target (9'd0),
    .job_valid     (forward_job_valid),
    .job_kind      (forward_job_kind),
    .job_target    (forward_job_target),
    .job_data0     (forward_job_data0),
    .job_data1     (forward_job_data1),
    .job_done      (1'b0),
    .pending_array (forward_pending_array),
    .pending_target(forward_pending_target),
    .released      (released[CLASS_FORWARD])
  );

  rdc_class_queue #(
    .DEPTH     (3),
    .DATA_WIDTH(256)
  ) u_response (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .arrive        (arrive_class[CLASS_RESPONSE]),
    .arrive_message(arrive_message),
    .arrive_data   (flit[351:96]),
    .head_valid    (head_valid[CLASS_RESPONSE]),
    .head_message  (head_message[CLASS_RESPONSE]),
    .select        (select_class[CLASS_RESPONSE]),
    .decide        (decide_class[CLASS_RESPONSE]),
    .decide_wait   (decide_wait),
    .decide_job    (decide_job),
    .decide_target (decide_target),
    .job_valid     (job_valid[1]),
    .job_kind      (job_kind[1]),
    .job_target    (job_target[1]),
    .job_data0     (job_data0[1]),
    .job_data1     (job_data1[1]),
    .job_done      (job_done[1]),
    .pending_array (response_pending_array),
    .pending_target(response_pending_target),
    .released      (released[CLASS_RESPONSE])
  );

  // SELECTION
  // Responses go first, then forwards, then requests and replays. A request that has just waited
  // lets a ready replay go ahead of it, because replays can free the home table entries it waits for.
  logic request_waited;
  logic take_replay;

  assign take_replay = replay_valid && (request_waited || !head_valid[CLASS_REQUEST]);

  // One-hot source, the response head when nothing is taken
  logic select_replay;
  logic pick_forward;
  logic pick_replay;
  logic pick_request;
  logic pick_response;

  always_comb begin
    pick_forward  = !head_valid[CLASS_RESPONSE] && head_valid[CLASS_FORWARD];
    pick_replay   = !head_valid[CLASS_RESPONSE] && !head_valid[CLASS_FORWARD] && take_replay;
    pick_request  = !head_valid[CLASS_RESPONSE] && !head_valid[CLASS_FORWARD] && !take_replay &&
                    head_valid[CLASS_REQUEST];
    pick_response = !pick_forward && !pick_replay && !pick_request;

    select_class[CLASS_RESPONSE] = select_allow && head_valid[CLASS_RESPONSE];
    select_class[CLASS_FORWARD]  = select_allow && pick_forward;
    select_class[CLASS_REQUEST]  = select_allow && pick_request;
    select_replay                = select_allow && pick_replay;
    select_valid                 = (|select_class) || select_replay;
    select_source                = select_replay ? SOURCE_REPLAY :
                                   select_class[CLASS_FORWARD] ? CLASS_FORWARD :
                                   select_class[CLASS_REQUEST] ? CLASS_REQUEST : CLASS_RESPONSE;

    select_message = (head_message[CLASS_RESPONSE] & {$bits(message_t){pick_response}}) |
                     (head_message[CLASS_FORWARD] & {$bits(message_t){pick_forward}}) |
                     (head_message[CLASS_REQUEST] & {$bits(message_t){pick_request}}) |
                     (replay_message & {$bits(message_t){pick_replay}});
  end

  assign select_index = replay_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_waited <= 1'b0;
    end else if (select_replay) begin
      request_waited <= 1'b0;
    end else if (decide_class[CLASS_REQUEST]) begin
      request_waited <= decide_wait;
    end
  end

  // PENDING ARRAY WRITES
  assign pending_array  = {response_pending_array, request_pending_array};
  assign pending_target = {response_pending_target, request_pending_target};

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int w = 0; w < 4; w++) begin
        write_pending_way[w] <= 1'b0;
        for (int i = 0; i < 6; i++) begin
          if (pending_array[i] && (pending_target[i] == {lookup_set, 2'(w)})) begin
            write_pending_way[w] <= 1'b1;
          end
        end
      end
    end
  end

  // INPUT CREDITS
  logic [2:0][2:0] credit_count;
  logic [2:0][2:0] initial_credits;

  assign initial_credits = {3'd3, 3'd2, 3'd3};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      in_credit    <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        in_credit[c]    <= credit_count[c] != 3'd0;
        credit_count[c] <= credit_count[c] + {1'b0, released[c]} + (walk_done ? initial_credits[c] : 3'd0) -
                           {2'd0, credit_count[c] != 3'd0};
      end
    end
  end

endmodule
