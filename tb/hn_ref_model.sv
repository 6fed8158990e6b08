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

    // open transactions by slice, and the most open at once since the last peak restart
    int slice_open[8];
    int slice_open_max[8];
    int peak_read[8];

    function new();
      last_version = 0;
      cycle = 0;
      completed = 0;
      failed = 0;
      foreach (completed_by_op[i]) begin
        completed_by_op[i] = 0;
        latency_sum_by_op[i] = 0;
      end
      foreach (slice_open[i]) begin
        slice_open[i] = 0;
        slice_open_max[i] = 0;
        peak_read[i] = 0;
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
      slice_open[slice_of(line)]++;
      if (slice_open[slice_of(line)] > slice_open_max[slice_of(line)])
        slice_open_max[slice_of(line)] = slice_open[slice_of(line)];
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
        slice_open[slice_of(entry.line)]--;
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
      foreach (slice_open[i])
        slice_open[i] = 0;
    endfunction

    // peak of open pending entries
    // an entry lives within its transaction, and an eviction takes the reserved entry
    // beside the miss that caused it, so the peak is at most one above the most
    // transactions open at once since a core reset or since a write was sent
    function int peak_bound(int slice);
      return slice_open_max[slice] < 32 ? slice_open_max[slice] + 1 : 32;
    endfunction

    function void peak_restart(int slice);
      slice_open_max[slice] = slice_open[slice];
      peak_read[slice] = 0;
    endfunction

    function void peak_reset();
      foreach (slice_open_max[i]) begin
        slice_open_max[i] = slice_open[i];
        peak_read[i] = 0;
      end
    endfunction

    function void occupancy(int slice, int count, int peak, int bound);
      if (count > 32 || peak < count)
        fail($sformatf("OCCUPANCY of slice %0d reads %0d open entries and a peak of %0d", slice, count, peak));
      if (peak < peak_read[slice])
        fail($sformatf("peak of slice %0d fell from %0d to %0d with no write or core reset", slice, peak_read[slice],
                       peak));
      if (peak > bound)
        fail($sformatf("peak of slice %0d reads %0d, above the bound of %0d", slice, peak, bound));
      peak_read[slice] = peak;
    endfunction

    // directory ECC, by the specification's rule: a damaged entry is found by the first
    // lookup of its set after the damage, which writes its word back (corrected, or as
    // invalid when two bits are wrong) in the pass of that lookup or in a repair pass of the
    // set, and it is counted once, in ECC_CORR_COUNT or ECC_UNCORR_COUNT. Later lookups of
    // the set find nothing. The ledger holds the damaged entries by slice and set (way to
    // flipped bits) and the counts that every slice must read once the pipeline has drained.
    // An entry damaged by the write of a lookup that found another damaged word, which that
    // lookup does not write, is found by the repair pass of that word, which reads the set
    // again, and counts at once.
    // by slice and set, per way: the bits flipped, 0 for a sound entry
    logic [7:0][1:0] ecc_damage[bit [11:0]];
    int ecc_corrected[8];
    int ecc_corrected_max[8];
    int ecc_uncorrectable[8];
    int ecc_uncorrectable_max[8];

    function bit [11:0] ecc_key(int slice, int set);
      return {slice[2:0], set[8:0]};
    endfunction

    // counts read from the design where the ledger takes over
    function void ecc_start(int slice, int corrected, int uncorrectable);
      ecc_corrected[slice] = corrected;
      ecc_corrected_max[slice] = corrected;
      ecc_uncorrectable[slice] = uncorrectable;
      ecc_uncorrectable_max[slice] = uncorrectable;
    endfunction

    function void ecc_count(int slice, int bits, bit low, bit high);
      if (bits == 1) begin
        ecc_corrected[slice] += low;
        ecc_corrected_max[slice] += high;
      end else begin
        ecc_uncorrectable[slice] += low;
        ecc_uncorrectable_max[slice] += high;
      end
    endfunction

    // a lookup of the set: every damaged entry is written back and counted, once; returns
    // the ways found, one bit each
    function logic [7:0] ecc_lookup(int slice, int set);
      logic [7:0][1:0] ways;
      logic [7:0] found;
      found = '0;
      if (!ecc_damage.exists(ecc_key(slice, set)))
        return found;
      ways = ecc_damage[ecc_key(slice, set)];
      for (int way = 0; way < 8; way++)
        if (ways[way] != 0) begin
          found[way] = 1'b1;
          ecc_count(slice, ways[way], 1, 1);
        end
      ecc_damage.delete(ecc_key(slice, set));
      return found;
    endfunction

    // the lookup's own entry written into `way` with ECC_INJECT set, one or two bits wrong;
    // `found` are the damaged ways that the same lookup met
    function void ecc_write(int slice, int set, int way, int bits, logic [7:0] found);
      logic [7:0][1:0] ways;
      bit exposed;
      ways = '0;
      if (ecc_damage.exists(ecc_key(slice, set)))
        ways = ecc_damage[ecc_key(slice, set)];
      exposed = (found & ~(8'b11 << (2 * (way / 2)))) != 0;
      ways[way] = exposed ? 2'd0 : 2'(bits);
      if (ways != '0)
        ecc_damage[ecc_key(slice, set)] = ways;
      else
        ecc_damage.delete(ecc_key(slice, set));
      if (exposed)
        ecc_count(slice, bits, 1, 1);
    endfunction

    function bit ecc_damaged(int slice, int set);
      return ecc_damage.exists(ecc_key(slice, set));
    endfunction

    // the directory is written invalid (core reset or BIST)
    function void ecc_forget();
      ecc_damage.delete();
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
