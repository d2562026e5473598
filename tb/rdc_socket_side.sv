package rdc_socket_pkg;
  import rdc_tb_pkg::*;
  import rdc_ref_pkg::*;
  import rdc_link_pkg::*;

  // The four local sockets: caches of remote lines, and memory sockets of
  // local lines (socket line[1:0]).
  class SocketSide;
    RefModel   ref_model;
    LinkSender tx;

    // random traffic
    line_t pool[$];
    int    request_percent;
    int    getm_percent;
    int    write_percent;
    int    putm_percent;
    int    drop_percent;
    int    max_open;
    bit    write_back_at_once;    // take M, write, then PutM at once
    bit    hold_memory;           // memory sockets keep their Data until released
    msg_t  memory_held[$];

    // activity
    int    open;                  // requests and writebacks not yet answered
    longint unsigned data_in;
    longint unsigned inv_in[4];
    longint unsigned recall_in;
    longint unsigned memory_reads;
    longint unsigned memory_writes;
    longint unsigned last_data_cycle[4];

    function new(RefModel ref_model, LinkSender tx);
      this.ref_model = ref_model;
      this.tx = tx;
      request_percent = 0;
      getm_percent = 30;
      write_percent = 50;
      putm_percent = 30;
      drop_percent = 10;
      max_open = 12;
      write_back_at_once = 0;
      hold_memory = 0;
      reset();
    endfunction

    function void reset();
      open = 0;
      memory_held.delete();
      data_in = 0;
      recall_in = 0;
      memory_reads = 0;
      memory_writes = 0;
      for (int s = 0; s < 4; s++) begin
        inv_in[s] = 0;
        last_data_cycle[s] = 0;
      end
    endfunction

    function msg_t socket_msg(bit [3:0] op, int s, line_t line);
      msg_t m;
      m = make_msg(op, line);
      m.src_node = ref_model.node;
      m.dst_node = ref_model.node;
      m.req_node = ref_model.node;
      m.src_socket = 2'(s);
      m.req_socket = 2'(s);
      return m;
    endfunction

    // REQUESTS
    function bit request(int s, line_t line, bit [1:0] kind);
      holder_t h;
      h = ref_model.sock(s, line);
      if (ref_model.is_local(line)) tb_fail("bench: socket request for a local line");
      if (h.pending != REQ_NONE || h.putm) return 0;
      if (kind == REQ_GETS && h.state != ST_I) return 0;
      if (kind == REQ_GETM && h.state == ST_M) return 0;
      h.pending = kind;
      h.req_ver = ref_model.cur(line);
      h.req_seq = ref_model.new_seq();
      h.early_inv = 0;
      h.recall_wait = 0;
      ref_model.set_sock(s, line, h);
      open++;
      tx.push(socket_msg(kind == REQ_GETS ? OP_GETS : OP_GETM, s, line));
      return 1;
    endfunction

    // A read of a line the socket may already share: drop the copy quietly, then ask again.
    function bit read_again(int s, line_t line);
      holder_t h;
      h = ref_model.sock(s, line);
      if (h.pending != REQ_NONE || h.putm || h.state == ST_M) return 0;
      if (h.state == ST_S) begin
        h.state = ST_I;
        ref_model.set_sock(s, line, h);
      end
      return request(s, line, REQ_GETS);
    endfunction

    function bit write_back(int s, line_t line);
      holder_t h;
      msg_t m;
      h = ref_model.sock(s, line);
      if (h.state != ST_M || h.pending != REQ_NONE || h.putm) return 0;
      h.state = ST_I;
      h.putm = 1;
      h.putm_answered = 0;
      h.putm_ver = h.held_ver;
      ref_model.set_sock(s, line, h);
      open++;
      m = socket_msg(OP_PUTM, s, line);
      m.data = value_of(line, h.putm_ver);
      tx.push(m);
      return 1;
    endfunction

    function void socket_write(int s, line_t line);
      holder_t h;
      home_t home;
      h = ref_model.sock(s, line);
      ref_model.expect_sockets_clear(line, 0, s, $sformatf("write by socket %0d", s));
      home = ref_model.home(line);
      if (home.node_state != ST_M)
        tb_fail($sformatf("socket %0d owns line %010h while its home has not granted M to this node", s, line));
      h.held_ver = ref_model.write(line);
      ref_model.set_sock(s, line, h);
    endfunction

    function void answer(int s, msg_t cause, bit [3:0] op, int unsigned version);
      msg_t m;
      m = socket_msg(op, s, cause.line);
      m.req_node = cause.req_node;
      m.req_socket = cause.req_socket;
      if (has_data(op)) m.data = value_of(cause.line, version);
      tx.push(m);
    endfunction

    // MESSAGES FROM THE BLOCK
    function void receive(msg_t m);
      int s;
      s = int'(m.dst_socket);
      case (m.op)
        OP_DATA:                 take_data(s, m);
        OP_INV:                  take_inv(s, m);
        OP_RECALL:               take_recall(s, m);
        OP_PUTACK:               take_putack(s, m);
        OP_FWDGETS, OP_FWDGETM:  memory_read(m);
        OP_MEMWR:                memory_write(m);
        default: tb_fail($sformatf("ls_out: unexpected %s", msg_text(m)));
      endcase
    endfunction

    function void expect_remote(msg_t m);
      if (ref_model.is_local(m.line))
        tb_fail($sformatf("ls_out: %s names a local line", msg_text(m)));
    endfunction

    function void take_data(int s, msg_t m);
      holder_t h;
      home_t home;
      int unsigned version;
      string where;
      expect_remote(m);
      where = $sformatf("Data to socket %0d", s);
      h = ref_model.sock(s, m.line);
      if (h.pending == REQ_NONE)
        tb_fail($sformatf("ls_out: %s, but the socket asked for nothing", msg_text(m)));
      ref_model.expect_socket_first(m.line, s, where);
      version = ref_model.check_data(m.line, m.data, where);
      home = ref_model.home(m.line);
      data_in++;
      last_data_cycle[s] = cycle;

      if (h.pending == REQ_GETM) begin
        ref_model.expect_latest(m.line, version, where);
        ref_model.expect_sockets_clear(m.line, 0, s, $sformatf("GetM of socket %0d served", s));
        if (home.node_state != ST_M)
          tb_fail($sformatf("%s: socket given M while the home has not granted M to this node (line %010h)", where, m.line));
        h.state = ST_M;
        h.held_ver = version;
        h.pending = REQ_NONE;
        ref_model.set_sock(s, m.line, h);
        open--;
        if (write_back_at_once || h.recall_wait || chance(write_percent)) socket_write(s, m.line);
        h = ref_model.sock(s, m.line);
        if (h.recall_wait) begin
          h.recall_wait = 0;
          h.state = ST_I;
          ref_model.set_sock(s, m.line, h);
          answer(s, m, OP_DATA, h.held_ver);
        end else if (write_back_at_once) begin
          void'(write_back(s, m.line));
        end
      end else begin
        if (h.early_inv) begin
          if (version < h.req_ver || version > ref_model.cur(m.line))
            tb_fail($sformatf("%s after an early Inv: version %0d is outside %0d to %0d (line %010h)",
                              where, version, h.req_ver, ref_model.cur(m.line), m.line));
        end else begin
          ref_model.expect_latest(m.line, version, where);
          if (home.node_state == ST_I)
            tb_fail($sformatf("%s: socket given S while this node holds nothing at the home (line %010h)", where, m.line));
        end
        ref_model.expect_sockets_clear(m.line, 1, s, $sformatf("GetS of socket %0d served", s));
        h.state = h.early_inv ? ST_I : ST_S;
        h.held_ver = version;
        h.pending = REQ_NONE;
        h.early_inv = 0;
        ref_model.set_sock(s, m.line, h);
        open--;
      end
    endfunction

    // A socket answers every Inv at once, also for a line it no longer holds.
    function void take_inv(int s, msg_t m);
      holder_t h;
      expect_remote(m);
      h = ref_model.sock(s, m.line);
      inv_in[s]++;
      if (h.state == ST_M)
        tb_fail($sformatf("ls_out: Inv to socket %0d, which owns line %010h (Recall expected)", s, m.line));
      if (h.state == ST_S) h.state = ST_I;
      if (h.pending == REQ_GETS) h.early_inv = 1;
      ref_model.set_sock(s, m.line, h);
      answer(s, m, OP_INVACK, 0);
    endfunction

    function void take_recall(int s, msg_t m);
      holder_t h;
      expect_remote(m);
      h = ref_model.sock(s, m.line);
      recall_in++;
      if (h.state == ST_M) begin
        ref_model.expect_latest(m.line, h.held_ver, $sformatf("Recall of socket %0d", s));
        h.state = ST_I;
        ref_model.set_sock(s, m.line, h);
        answer(s, m, OP_DATA, h.held_ver);
      end else if (h.putm && !h.putm_answered) begin
        h.putm_answered = 1;
        ref_model.set_sock(s, m.line, h);
        answer(s, m, OP_DATA, h.putm_ver);
      end else if (h.pending == REQ_GETM && !h.recall_wait) begin
        // Recall overtook the Data that makes this socket the owner: answer once the Data is in.
        h.recall_wait = 1;
        ref_model.set_sock(s, m.line, h);
      end else begin
        tb_fail($sformatf("ls_out: Recall to socket %0d, which does not own line %010h", s, m.line));
      end
    endfunction

    function void take_putack(int s, msg_t m);
      holder_t h;
      expect_remote(m);
      h = ref_model.sock(s, m.line);
      if (!h.putm)
        tb_fail($sformatf("ls_out: PutAck to socket %0d, which has no writeback of line %010h", s, m.line));
      h.putm = 0;
      h.putm_answered = 0;
      ref_model.set_sock(s, m.line, h);
      open--;
    endfunction

    // MEMORY SOCKETS
    function void memory_read(msg_t m);
      msg_t d;
      bit [1:0] kind;
      if (!ref_model.is_local(m.line))
        tb_fail($sformatf("ls_out: %s names a remote line", msg_text(m)));
      if (m.dst_socket != memory_socket_of(m.line))
        tb_fail($sformatf("ls_out: %s is not addressed to the line's memory socket %0d", msg_text(m), memory_socket_of(m.line)));
      kind = m.op == OP_FWDGETS ? REQ_GETS : REQ_GETM;
      if (!ref_model.node_wants(m.line, kind, -1))
        tb_fail($sformatf("ls_out: %s, but no remote node has a %s open for the line", msg_text(m), kind == REQ_GETS ? "GetS" : "GetM"));
      ref_model.expect_nodes_clear(m.line, 1, -1, "read from memory");
      if (ref_model.mem(m.line) != ref_model.cur(m.line))
        tb_fail($sformatf("ls_out: %s reads memory version %0d, but version %0d has not been written back (MemWr behind)",
                          msg_text(m), ref_model.mem(m.line), ref_model.cur(m.line)));
      memory_reads++;
      d = socket_msg(OP_DATA, int'(m.dst_socket), m.line);
      d.req_node = m.req_node;
      d.req_socket = m.req_socket;
      d.data = value_of(m.line, ref_model.mem(m.line));
      if (hold_memory) memory_held.push_back(d);
      else tx.push(d);
    endfunction

    // The held answers leave in the order their forwards arrived.
    function void release_memory();
      hold_memory = 0;
      while (memory_held.size() > 0) tx.push(memory_held.pop_front());
    endfunction

    function void memory_write(msg_t m);
      int unsigned version;
      if (!ref_model.is_local(m.line))
        tb_fail($sformatf("ls_out: %s names a remote line", msg_text(m)));
      if (m.dst_socket != memory_socket_of(m.line))
        tb_fail($sformatf("ls_out: %s is not addressed to the line's memory socket %0d", msg_text(m), memory_socket_of(m.line)));
      version = ref_model.check_data(m.line, m.data, "MemWr");
      ref_model.expect_latest(m.line, version, "MemWr");
      ref_model.mem_ver[m.line] = version;
      memory_writes++;
    endfunction

    // RANDOM TRAFFIC
    function void tick();
      int s;
      line_t line;
      holder_t h;
      if (request_percent == 0 || pool.size() == 0 || !chance(request_percent)) return;
      s = urand_range(0, 3);
      line = pool[urand_range(0, pool.size() - 1)];
      h = ref_model.sock(s, line);
      if (h.pending != REQ_NONE || h.putm) return;
      case (h.state)
        ST_I: begin
          if (open >= max_open) return;
          void'(request(s, line, chance(getm_percent) ? REQ_GETM : REQ_GETS));
        end
        ST_S: begin
          if (chance(drop_percent)) begin
            h.state = ST_I;
            ref_model.set_sock(s, line, h);
          end else if (open < max_open && chance(getm_percent)) begin
            void'(request(s, line, REQ_GETM));
          end
        end
        default: begin
          if (chance(putm_percent)) void'(write_back(s, line));
          else if (chance(write_percent)) socket_write(s, line);
        end
      endcase
    endfunction

    function bit idle();
      return open == 0 && memory_held.size() == 0;
    endfunction

    function void report_open();
      bit [41:0] key;
      holder_t h;
      if (ref_model.sockets.first(key)) begin
        do begin
          h = ref_model.sockets[key];
          if (h.pending != REQ_NONE || h.putm)
            tb_note($sformatf("open: socket %0d line %010h state %0d pending %0d putm %0d early_inv %0d recall_wait %0d",
                              key[41:40], key[39:0], h.state, h.pending, h.putm, h.early_inv, h.recall_wait));
        end while (ref_model.sockets.next(key));
      end
    endfunction

  endclass

endpackage
