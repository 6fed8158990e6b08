package hn_ref_model_pkg;

  import hn_tb_pkg::*;

  class hn_ref_model;

    typedef struct packed {
      logic [45:0] line;
      logic [2:0] op;
      logic [31:0] issue_cycle;
      logic got_comp;
      logic got_write_back;
      logic got_memory;
      logic got_data;
      logic forward_named;
      logic forward_data;
    } transaction_t;

    transaction_t open_transactions[bit [13:0]];
    int golden[bit [45:0]];
    logic [191:0] holders[bit [45:0]];
    int last_version;
    int cycle;
    int completed;
    int completed_by_op[5];
    longint latency_sum_by_op[5];
    bit failed;

    function new();
      last_version = 0;
      cycle = 0;
      completed = 0;
      failed = 0;
      foreach (completed_by_op[i]) begin
        completed_by_op[i] = 0;
        latency_sum_by_op[i] = 0;
      end
    endfunction

    function void fail(string message);
      if (!failed)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      failed = 1;
      $finish;
    endfunction

    function bit [13:0] key(logic [5:0] core, logic [7:0] txn);
      return {core, txn};
    endfunction

    function bit is_open(logic [5:0] core, logic [7:0] txn);
      return open_transactions.exists(key(core, txn));
    endfunction

    function int open_count();
      return open_transactions.num();
    endfunction

    // request placed on REQ
    function void issue(logic [5:0] core, logic [7:0] txn, logic [2:0] op, logic [45:0] line);
      transaction_t entry;
      if (is_open(core, txn))
        fail($sformatf("core %0d reuses open transaction %0d", core, txn));
      entry = '0;
      entry.line = line;
      entry.op = op;
      entry.issue_cycle = cycle;
      open_transactions[key(core, txn)] = entry;
    endfunction

    function transaction_t lookup(logic [5:0] core, logic [7:0] txn, string what);
      if (!is_open(core, txn))
        fail($sformatf("%s names core %0d transaction %0d, which is not open", what, core, txn));
      return open_transactions[key(core, txn)];
    endfunction

    function void try_close(logic [5:0] core, logic [7:0] txn);
      transaction_t entry;
      bit done;
      entry = open_transactions[key(core, txn)];
      case (entry.op)
        OP_READ_SHARED, OP_READ_UNIQUE: done = entry.got_data && entry.got_memory;
        OP_CLEAN_UNIQUE: done = entry.got_comp || entry.got_data;
        OP_WRITE_BACK: done = entry.got_write_back;
        default: done = entry.got_comp;
      endcase
      if (done) begin
        completed++;
        completed_by_op[entry.op]++;
        latency_sum_by_op[entry.op] += cycle - entry.issue_cycle;
        open_transactions.delete(key(core, txn));
      end
    endfunction

    // RSP-out grants
    function void comp(logic [5:0] core, logic [7:0] txn, logic [45:0] line);
      transaction_t entry;
      entry = lookup(core, txn, "Comp");
      if (entry.op != OP_CLEAN_UNIQUE && entry.op != OP_EVICT)
        fail($sformatf("Comp for a %s of core %0d", op_name(entry.op), core));
      if (entry.got_comp || entry.forward_data)
        fail($sformatf("second grant for the %s of core %0d transaction %0d", op_name(entry.op), core, txn));
      entry.got_comp = 1;
      open_transactions[key(core, txn)] = entry;
      try_close(core, txn);
    endfunction

    function void write_back_answer(logic [5:0] core, logic [7:0] txn);
      transaction_t entry;
      entry = lookup(core, txn, "WbGo or WbCancel");
      if (entry.op != OP_WRITE_BACK)
        fail($sformatf("WbGo or WbCancel for a %s of core %0d", op_name(entry.op), core));
      entry.got_write_back = 1;
      open_transactions[key(core, txn)] = entry;
      try_close(core, txn);
    endfunction

    function void memory_release(logic [5:0] core, logic [7:0] txn, bit go, bit unique_grant);
      transaction_t entry;
      entry = lookup(core, txn, go ? "MemGo" : "MemCancel");
      if (entry.op != OP_READ_SHARED && entry.op != OP_READ_UNIQUE)
        fail($sformatf("memory release for a %s of core %0d", op_name(entry.op), core));
      if (entry.got_memory)
        fail($sformatf("second memory release for core %0d transaction %0d", core, txn));
      if (go && unique_grant != (entry.op == OP_READ_UNIQUE))
        fail($sformatf("MemGo unique=%0d for a %s of core %0d", unique_grant, op_name(entry.op), core));
      if (go && entry.forward_data)
        fail($sformatf("MemGo after a forward for core %0d transaction %0d", core, txn));
      if (!go && !entry.forward_data)
        fail($sformatf("MemCancel with no forwarded data for core %0d transaction %0d", core, txn));
      entry.got_memory = 1;
      open_transactions[key(core, txn)] = entry;
      try_close(core, txn);
    endfunction

    // a forward names the requester
    function void forward(logic [5:0] core, logic [7:0] txn, logic [2:0] opcode, logic [45:0] line);
      transaction_t entry;
      entry = lookup(core, txn, "forward");
      if (entry.line != line)
        fail($sformatf("forward for line %h names core %0d transaction %0d of line %h", line, core, txn, entry.line));
      if (opcode == SNP_SHARED_FWD && entry.op != OP_READ_SHARED)
        fail($sformatf("SnpSharedFwd for a %s", op_name(entry.op)));
      if (opcode == SNP_UNIQUE_FWD && entry.op != OP_READ_UNIQUE && entry.op != OP_CLEAN_UNIQUE)
        fail($sformatf("SnpUniqueFwd for a %s", op_name(entry.op)));
      if (entry.forward_named || entry.got_memory || entry.got_comp)
        fail($sformatf("forward for core %0d transaction %0d after its grant", core, txn));
      entry.forward_named = 1;
      open_transactions[key(core, txn)] = entry;
    endfunction

    function void forward_data(logic [5:0] core, logic [7:0] txn);
      transaction_t entry;
      entry = lookup(core, txn, "forwarded data");
      entry.forward_data = 1;
      open_transactions[key(core, txn)] = entry;
    endfunction

    function void data_arrived(logic [5:0] core, logic [7:0] txn);
      transaction_t entry;
      entry = lookup(core, txn, "data");
      if (entry.got_data)
        fail($sformatf("second data for core %0d transaction %0d", core, txn));
      entry.got_data = 1;
      open_transactions[key(core, txn)] = entry;
      try_close(core, txn);
    endfunction

    // versions
    function int latest(logic [45:0] line);
      if (!golden.exists(line))
        return 0;
      return golden[line];
    endfunction

    function int write(logic [45:0] line);
      last_version++;
      golden[line] = last_version;
      return last_version;
    endfunction

    function void set_latest(logic [45:0] line, int version);
      golden[line] = version;
    endfunction

    function void check_data(logic [45:0] line, int version, string what);
      if (version != latest(line))
        fail($sformatf("%s of line %h holds version %0d, the latest is %0d", what, line, version, latest(line)));
    endfunction

    // holders of a line, one 3-bit state per core
    function void set_state(logic [5:0] core, logic [45:0] line, logic [2:0] state);
      logic [191:0] states;
      int owners;
      int with_data;
      int sharers;
      states = '0;
      if (holders.exists(line))
        states = holders[line];
      states[core*3 +: 3] = state;
      holders[line] = states;
      owners = 0;
      with_data = 0;
      sharers = 0;
      for (int c = 0; c < CORES; c++) begin
        case (states[c*3 +: 3])
          ST_S: sharers++;
          ST_UC, ST_UD: begin
            owners++;
            with_data++;
          end
          ST_UE: owners++;
          default: ;
        endcase
      end
      if (owners > 1)
        fail($sformatf("line %h has %0d owners", line, owners));
      if (with_data > 0 && sharers > 0)
        fail($sformatf("line %h is held unique by one core and shared by %0d", line, sharers));
    endfunction

    function void forget_holders();
      holders.delete();
      golden.delete();
    endfunction

    // age of open transactions
    function void check_age(int bound);
      foreach (open_transactions[k])
        if (cycle - int'(open_transactions[k].issue_cycle) > bound)
          fail($sformatf("core %0d transaction %0d (%s of line %h) open for %0d cycles", k[13:8], k[7:0],
                         op_name(open_transactions[k].op), open_transactions[k].line,
                         cycle - int'(open_transactions[k].issue_cycle)));
    endfunction

    function void drop_all();
      open_transactions.delete();
    endfunction

    function void report_latency();
      for (int op = 0; op < 5; op++)
        if (completed_by_op[op] > 0)
          $display("%s: %0d completed, %0d cycles on average", op_name(op[2:0]), completed_by_op[op],
                   latency_sum_by_op[op] / completed_by_op[op]);
    endfunction

    function void report_open();
      foreach (open_transactions[k])
        $display("open: core %0d transaction %0d %s line %h since %0d comp=%0d mem=%0d data=%0d fwd=%0d",
                 k[13:8], k[7:0], op_name(open_transactions[k].op), open_transactions[k].line,
                 open_transactions[k].issue_cycle, open_transactions[k].got_comp,
                 open_transactions[k].got_memory, open_transactions[k].got_data,
                 open_transactions[k].forward_data);
    endfunction

  endclass

endpackage
