package rdc_link_pkg;
  import rdc_tb_pkg::*;
  import rdc_ref_pkg::*;

  localparam int RECEIVE_SLOTS = 4;  // flit slots per class on each receive side
  localparam int MAX_CREDITS = 15;   // most credits a transmit side counts

  // Drives one of the block's receive sides (ls_in, rf_in) against the
  // credits that the block returns.
  class LinkSender;
    string   name;
    RefModel ref_model;

    msg_t    queue0[$];
    msg_t    queue1[$];
    msg_t    queue2[$];
    msg_t    uncredited[$];           // sent on purpose without a credit
    int      credits[3];
    longint unsigned sent[3];
    longint unsigned returned[3];
    longint unsigned credits_full_cycle;
    bit      second_beat;
    msg_t    current;
    int      next_class;
    int      idle_percent;
    bit      enable;

    // send log for latency probes
    line_t   probe_line;
    bit      probe_armed;
    longint unsigned probe_cycle;

    function new(string name, RefModel ref_model);
      this.name = name;
      this.ref_model = ref_model;
      idle_percent = 0;
      enable = 1;
      probe_line = '0;
      probe_armed = 0;
      probe_cycle = 0;
      reset();
    endfunction

    function void reset();
      queue0.delete();
      queue1.delete();
      queue2.delete();
      uncredited.delete();
      for (int c = 0; c < 3; c++) begin
        credits[c] = 0;
        sent[c] = 0;
        returned[c] = 0;
      end
      second_beat = 0;
      current = '0;
      next_class = 0;
      credits_full_cycle = 0;
    endfunction

    function void push(msg_t m);
      case (m.cls)
        2'd0: queue0.push_back(m);
        2'd1: queue1.push_back(m);
        default: queue2.push_back(m);
      endcase
    endfunction

    function int depth(int c);
      case (c)
        0: return queue0.size();
        1: return queue1.size();
        default: return queue2.size();
      endcase
    endfunction

    function msg_t head(int c);
      case (c)
        0: return queue0[0];
        1: return queue1[0];
        default: return queue2[0];
      endcase
    endfunction

    function void pop(int c);
      case (c)
        0: void'(queue0.pop_front());
        1: void'(queue1.pop_front());
        default: void'(queue2.pop_front());
      endcase
    endfunction

    function bit idle();
      return queue0.size() == 0 && queue1.size() == 0 && queue2.size() == 0 && !second_beat && uncredited.size() == 0;
    endfunction

    function bit all_credits_home();
      for (int c = 0; c < 3; c++) if (credits[c] != RECEIVE_SLOTS) return 0;
      return 1;
    endfunction

    // The block never holds more than its slots, so it can never return more
    // credits than it was given flits, plus the initial four.
    function void take_credits(bit [2:0] pulse);
      for (int c = 0; c < 3; c++) begin
        if (!pulse[c]) continue;
        if (trace) tb_note($sformatf("%s credit class %0d", name, c));
        credits[c]++;
        returned[c]++;
        if (credits[c] > RECEIVE_SLOTS)
          tb_fail($sformatf("%s: class %0d credit returned without a flit (%0d credits held, %0d flits sent, %0d credits returned)",
                            name, c, credits[c], sent[c], returned[c]));
      end
      if (credits_full_cycle == 0 && returned[0] >= RECEIVE_SLOTS && returned[1] >= RECEIVE_SLOTS && returned[2] >= RECEIVE_SLOTS)
        credits_full_cycle = cycle;
    endfunction

    function void count_flit(msg_t m, int c);
      if (trace) tb_note($sformatf("%s flit %s", name, msg_text(m)));
      credits[c]--;
      sent[c]++;
      ref_model.slice_in[slice_of(m.line)]++;
    endfunction

    // One flit per cycle. A data message starts only with both of its credits
    // in hand, so its second flit always follows in the next cycle.
    function bit [352:0] next();
      msg_t m;
      int c;
      if (second_beat) begin
        second_beat = 0;
        count_flit(current, int'(current.cls));
        return {1'b1, flit_of(current, 1'b1)};
      end
      if (uncredited.size() > 0) begin
        m = uncredited.pop_front();
        return {1'b1, flit_of(m, 1'b0)};
      end
      if (!enable || chance(idle_percent)) return '0;
      for (int k = 0; k < 3; k++) begin
        c = (next_class + k) % 3;
        if (depth(c) == 0) continue;
        m = head(c);
        if (credits[c] < (has_data(m.op) ? 2 : 1)) continue;
        pop(c);
        next_class = (c + 1) % 3;
        count_flit(m, c);
        if (probe_armed && m.line == probe_line) begin
          probe_cycle = cycle;
          probe_armed = 0;
        end
        if (has_data(m.op)) begin
          second_beat = 1;
          current = m;
        end
        return {1'b1, flit_of(m, 1'b0)};
      end
      return '0;
    endfunction

  endclass

  // Takes one of the block's transmit sides (ls_out, rf_out), checks every
  // flit, and returns credits.
  class LinkReceiver;
    string   name;
    bit      socket_link;
    RefModel ref_model;

    int      initial_credits[3];
    int      held[3];                 // credits the block holds
    int      owed[3];                 // credits still to return
    int      to_give[3];              // initial credits not yet returned
    int      stall_percent;
    bit      stall_class[3];
    bit      have_first;
    bit [351:0] first_flit;
    longint unsigned first_cycle;
    longint unsigned flits[3];
    longint unsigned total_flits;
    longint unsigned opcode_count[16];

    msg_t    inbox[$];
    longint unsigned inbox_cycle[$];  // cycle of each message's first flit

    function new(string name, bit socket_link, RefModel ref_model);
      this.name = name;
      this.socket_link = socket_link;
      this.ref_model = ref_model;
      stall_percent = 0;
      for (int c = 0; c < 3; c++) begin
        initial_credits[c] = MAX_CREDITS;
        stall_class[c] = 0;
      end
      foreach (opcode_count[i]) opcode_count[i] = 0;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 3; c++) begin
        held[c] = 0;
        owed[c] = 0;
        to_give[c] = 0;
        flits[c] = 0;
      end
      total_flits = 0;
      have_first = 0;
      first_flit = '0;
      first_cycle = 0;
      inbox.delete();
      inbox_cycle.delete();
    endfunction

    function void give_initial_credits();
      for (int c = 0; c < 3; c++) to_give[c] = initial_credits[c];
    endfunction

    function void give_credits(int c, int count);
      to_give[c] += count;
    endfunction

    // Returns some of the credits held back by stall_class.
    function void return_owed(int c, int count);
      if (count > owed[c]) count = owed[c];
      owed[c] -= count;
      to_give[c] += count;
    endfunction

    function bit idle();
      return !have_first && inbox.size() == 0;
    endfunction

    function bit legal_here(bit [3:0] op);
      if (socket_link)
        return op inside {OP_MEMWR, OP_INV, OP_FWDGETS, OP_FWDGETM, OP_RECALL, OP_DATA, OP_PUTACK};
      return op inside {OP_GETS, OP_GETM, OP_PUTM, OP_INV, OP_FWDGETS, OP_FWDGETM, OP_DATA, OP_COPYBACK, OP_INVACK, OP_PUTACK, OP_DONE};
    endfunction

    function void check_header(bit [351:0] f);
      msg_t m;
      m = msg_of_header(f);
      if (class_of(m.op) < 0 || !legal_here(m.op))
        tb_fail($sformatf("%s: opcode %0d is not sent on this link: %s", name, m.op, msg_text(m)));
      if (int'(m.cls) != class_of(m.op))
        tb_fail($sformatf("%s: class %0d does not match %s", name, m.cls, msg_text(m)));
      if (f[7] != 1'b0 || f[95:66] != '0)
        tb_fail($sformatf("%s: reserved header bits not zero (%h): %s", name, f[95:0], msg_text(m)));
      if (!has_data(m.op) && f[6])
        tb_fail($sformatf("%s: beat bit set in a message without data: %s", name, msg_text(m)));
      if (m.src_node != ref_model.node)
        tb_fail($sformatf("%s: src_node %0d is not this node (%0d): %s", name, m.src_node, ref_model.node, msg_text(m)));
      if (socket_link) begin
        if (m.dst_node != ref_model.node)
          tb_fail($sformatf("%s: dst_node %0d is not this node on the socket link: %s", name, m.dst_node, msg_text(m)));
      end else begin
        if (m.dst_node == ref_model.node)
          tb_fail($sformatf("%s: fabric message addressed to this node: %s", name, msg_text(m)));
        if (m.src_socket != 0 || m.dst_socket != 0 || m.req_socket != 0)
          tb_fail($sformatf("%s: socket fields not zero on the fabric: %s", name, msg_text(m)));
      end
    endfunction

    function void sample(bit valid, bit [351:0] f);
      int c;
      msg_t m;
      if (!valid) begin
        if (have_first)
          tb_fail($sformatf("%s: second flit of %s missing in the next cycle", name, msg_text(msg_of_header(first_flit))));
        return;
      end
      if (trace) tb_note($sformatf("%s flit %s beat %0d", name, msg_text(msg_of_header(f)), f[6]));
      check_header(f);
      c = int'(f[5:4]);
      if (held[c] <= 0)
        tb_fail($sformatf("%s: flit sent without a class %0d credit: %s", name, c, msg_text(msg_of_header(f))));
      held[c]--;
      owed[c]++;
      flits[c]++;
      total_flits++;
      ref_model.slice_out[slice_of(f[65:26])]++;

      if (have_first) begin
        if (!f[6] || f[95:0] != (first_flit[95:0] | 96'h40))
          tb_fail($sformatf("%s: second flit header %h does not repeat the first %h", name, f[95:0], first_flit[95:0]));
        m = msg_of_header(first_flit);
        m.data = {f[351:96], first_flit[351:96]};
        have_first = 0;
        inbox.push_back(m);
        inbox_cycle.push_back(first_cycle);
        opcode_count[m.op]++;
        return;
      end
      if (f[6])
        tb_fail($sformatf("%s: second flit without a first: %s", name, msg_text(msg_of_header(f))));
      if (has_data(f[3:0])) begin
        have_first = 1;
        first_flit = f;
        first_cycle = cycle;
        return;
      end
      m = msg_of_header(f);
      inbox.push_back(m);
      inbox_cycle.push_back(cycle);
      opcode_count[m.op]++;
    endfunction

    // One pulse per class and cycle. Initial credits go first.
    function bit [2:0] credit_out();
      bit [2:0] pulse;
      pulse = '0;
      for (int c = 0; c < 3; c++) begin
        if (to_give[c] > 0) begin
          to_give[c]--;
          pulse[c] = 1;
        end else if (owed[c] > 0 && !stall_class[c] && !chance(stall_percent)) begin
          owed[c]--;
          pulse[c] = 1;
        end
        if (pulse[c]) begin
          held[c]++;
          if (held[c] > MAX_CREDITS)
            tb_fail($sformatf("%s: bench would give more than %0d credits", name, MAX_CREDITS));
        end
      end
      return pulse;
    endfunction

  endclass

endpackage
