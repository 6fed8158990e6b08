`timescale 1ns/1ps

module mastic_hn_tb;

  import hn_tb_pkg::*;
  import hn_ref_model_pkg::*;

  localparam int WHEEL = 4096;

  // clocks
  real period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // design ports
  logic rst_n;
  logic reg_rst_n;
  logic req_valid;
  logic [95:0] req_flit;
  wire req_credit;
  wire snp_valid;
  wire [79:0] snp_flit;
  logic snp_credit;
  logic rspin0_valid;
  logic [47:0] rspin0_flit;
  wire rspin0_credit;
  logic rspin1_valid;
  logic [47:0] rspin1_flit;
  wire rspin1_credit;
  wire rspout_valid;
  wire [47:0] rspout_flit;
  logic rspout_credit;
  wire mesh_link_up;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire err_irq;
  logic scan_en;
  logic test_mode;
  logic [18:0] scan_in;
  wire [18:0] scan_out;
  logic mbist_start;
  wire mbist_done;
  wire mbist_fail;

  mastic_hn dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(snp_credit),
    .rspin0_valid(rspin0_valid),
    .rspin0_flit(rspin0_flit),
    .rspin0_credit(rspin0_credit),
    .rspin1_valid(rspin1_valid),
    .rspin1_flit(rspin1_flit),
    .rspin1_credit(rspin1_credit),
    .rspout_valid(rspout_valid),
    .rspout_flit(rspout_flit),
    .rspout_credit(rspout_credit),
    .mesh_link_up(mesh_link_up),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .err_irq(err_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  hn_ref_model ref_model;

  // bench state
  int cycle;
  bit judge;
  bit link;
  int link_up_cycle;
  int generation;
  logic [2:0] epoch;
  int watchdog_cycles;
  int age_bound;
  string test_name;

  event_t wheel[WHEEL][$];
  core_line_t lines[bit [51:0]];
  logic [45:0] txn_line[bit [13:0]];
  int sent_cycle[bit [13:0]];
  int grant_cycle[bit [13:0]];
  int next_txn[CORES];
  int open_per_core[CORES];
  request_t req_queue[$];
  event_t held[$];

  // RSP-in flits waiting for a lane credit
  typedef struct packed {
    logic [31:0] cycle;
    logic [45:0] line;
    logic invalid_answer;
    logic evict_answer;
    logic [47:0] flit;
  } rsp_entry_t;
  rsp_entry_t rsp_queue[$];

  // snoop targets by line, per upgrade and logged for directed checks, and the
  // SnpInvalid answers not yet sent on RSP in
  logic [63:0] invalid_round[bit [45:0]];
  logic [63:0] invalid_log[bit [45:0]];
  logic [63:0] evict_log[bit [45:0]];
  int evict_cycle[bit [45:0]];
  int invalid_unanswered[bit [45:0]];
  int evict_unanswered[bit [45:0]];
  int snoop_entry[bit [45:0]];
  int req_per_slice[8];

  // outputs judged in every cycle
  bit irq_expected_low;
  int bist_phase;

  // memory controller
  typedef struct packed {
    logic [45:0] line;
    logic [31:0] start;
  } spec_read_t;
  spec_read_t spec_reads[bit [13:0]];
  int memory[bit [45:0]];
  int writes_in_flight;
  int answers_in_flight;
  int hazard_live[8];
  int write_done_owed[bit [45:0]];
  int write_due[bit [45:0]];

  // reads served by forward: the reader named in each pending entry's forward, the edge
  // that sampled its SnpRespFwded, and the cycle in which each read's data arrived
  logic [13:0] forward_reader[bit [7:0]];
  int forward_answered[bit [13:0]];
  int arrival_cycle[bit [13:0]];
  bit cancel_watch;
  int cancel_wait_worst;
  int cancel_count;

  // mesh stop settings
  int snoop_delay[CORES];
  int mem_read_latency;
  int mem_write_latency;
  int forward_latency;
  int credit_return_delay;
  int rspout_credits;
  int rspout_hold;
  int answer_release[bit [45:0]];
  int reuse_cycles;
  int hazard_stagger;
  bit pair_responses;
  bit snp_credit_stall;
  bit rsp_credit_stall;
  bit extra_snp_credit;
  bit extra_rsp_credit;

  // credit accounting
  int req_credits;
  int lane_credits[2];
  int snp_at_design;
  int snp_to_return;
  int rsp_at_design;
  int rsp_to_return;

  // statistics
  int snoops_by_line[bit [45:0]];
  int snoops_by_opcode[8];
  int snoop_flits;
  int rspout_flits;
  int requests_sent;
  int rspin_flits;
  int rspin_by_epoch[2][8];
  int both_lanes_cycles;
  int same_entry_pairs;

  // next input values, applied at the falling edge
  logic next_req_valid;
  logic [95:0] next_req_flit;
  logic next_rspin0_valid;
  logic [47:0] next_rspin0_flit;
  logic next_rspin1_valid;
  logic [47:0] next_rspin1_flit;
  logic next_snp_credit;
  logic next_rspout_credit;

  bit failed;
  bit trace;
  bit in_reset;
  bit lane_turn;
  logic [63:0] noise;

  function automatic void fail(string message);
    if (!failed && !ref_model.failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1;
    $finish;
  endfunction

  function automatic bit [51:0] line_key(int core, logic [45:0] line);
    return {core[5:0], line};
  endfunction

  function automatic core_line_t get_line(int core, logic [45:0] line);
    core_line_t rec;
    if (lines.exists(line_key(core, line)))
      return lines[line_key(core, line)];
    rec = '0;
    rec.state = ST_I;
    return rec;
  endfunction

  function automatic void put_line(int core, logic [45:0] line, core_line_t rec);
    lines[line_key(core, line)] = rec;
    ref_model.set_state(core[5:0], line, rec.state);
  endfunction

  function automatic void schedule(event_t ev, int delay);
    if (delay < 1 || delay >= WHEEL)
      fail($sformatf("bench event delay %0d out of range", delay));
    wheel[(cycle + delay) % WHEEL].push_back(ev);
  endfunction

  // requests
  function automatic bit legal(logic [2:0] op, logic [2:0] state);
    case (op)
      OP_READ_SHARED: return state == ST_I;
      OP_READ_UNIQUE: return state == ST_I || state == ST_S;
      OP_CLEAN_UNIQUE: return state == ST_S;
      OP_WRITE_BACK: return state == ST_UC || state == ST_UD;
      OP_EVICT: return state == ST_S || state == ST_UC || state == ST_UE;
      default: return 0;
    endcase
  endfunction

  function automatic bit line_busy(int core, logic [45:0] line);
    core_line_t rec;
    rec = get_line(core, line);
    return rec.open;
  endfunction

  function automatic logic [2:0] state_of(int core, logic [45:0] line);
    core_line_t rec;
    rec = get_line(core, line);
    return rec.state;
  endfunction

  // A number chosen by the core is checked only against the core's own open
  // transactions, as a core knows no more, and the model takes the request when its
  // flit is sent, because memory may still hold an earlier read with that number.
  function automatic int issue(int core, logic [2:0] op, logic [45:0] line, bit bad_check = 0, int number = -1);
    core_line_t rec;
    request_t request;
    int txn;
    rec = get_line(core, line);
    if (rec.open || !legal(op, rec.state))
      return -1;
    txn = -1;
    if (number >= 0) begin
      if (number < 256 && !txn_line.exists({core[5:0], number[7:0]}))
        txn = number;
    end else begin
      for (int k = 0; k < 256; k++) begin
        logic [13:0] candidate;
        candidate = {core[5:0], 8'(next_txn[core] + k)};
        if (!txn_line.exists(candidate) && !spec_reads.exists(candidate) &&
            !ref_model.is_open(candidate[13:8], candidate[7:0])) begin
          txn = (next_txn[core] + k) % 256;
          break;
        end
      end
    end
    if (txn < 0)
      return -1;
    if (number < 0)
      next_txn[core] = (txn + 1) % 256;
    rec.open = 1;
    rec.op = op;
    rec.txn = txn[7:0];
    rec.granted = 0;
    rec.invalidated = 0;
    if (op == OP_WRITE_BACK) begin
      rec.wb_data = rec.data;
      rec.wb_dirty = rec.state == ST_UD;
      rec.wb_taken = 0;
      rec.state = ST_I;
    end
    if (op == OP_EVICT)
      rec.state = ST_I;
    put_line(core, line, rec);
    txn_line[{core[5:0], txn[7:0]}] = line;
    open_per_core[core]++;
    if (number < 0)
      ref_model.issue(core[5:0], txn[7:0], op, line);
    request.core = core[5:0];
    request.op = op;
    request.line = line;
    request.txn = txn[7:0];
    request.bad_check = bad_check;
    request.chosen_number = number >= 0;
    req_queue.push_back(request);
    return txn;
  endfunction

  function automatic void silent_drop(int core, logic [45:0] line);
    core_line_t rec;
    rec = get_line(core, line);
    if (rec.open || !(rec.state == ST_S || rec.state == ST_UC))
      return;
    rec.state = ST_I;
    put_line(core, line, rec);
  endfunction

  function automatic void close_line(int core, logic [45:0] line);
    core_line_t rec;
    event_t keep[$];
    event_t release_now[$];
    rec = get_line(core, line);
    txn_line.delete({core[5:0], rec.txn});
    rec.open = 0;
    put_line(core, line, rec);
    open_per_core[core]--;
    foreach (held[i]) begin
      if (held[i].core == core[5:0] && held[i].line == line)
        release_now.push_back(held[i]);
      else
        keep.push_back(held[i]);
    end
    held = keep;
    foreach (release_now[i])
      take_snoop(release_now[i]);
  endfunction

  // answers and memory writes
  // a shared copy is dropped when the answer leaves, so an early grant meets it
  function automatic void answer(event_t snoop, logic [1:0] opcode, int delay, bit drop = 0);
    event_t ev;
    ev = snoop;
    ev.kind = EV_ANSWER;
    ev.snoop_op = snoop.opcode;
    ev.opcode = {1'b0, opcode};
    ev.flag = drop;
    answers_in_flight++;
    if (opcode == RSP_SNP_FWDED && answer_release.exists(snoop.line) && answer_release[snoop.line] > cycle)
      delay = answer_release[snoop.line] - cycle;
    schedule(ev, delay < 1 ? 1 : delay);
  endfunction

  function automatic void memory_write(event_t origin, logic [45:0] line, int version, logic [1:0] kind,
                                       logic [1:0] answer_opcode, int extra = 0);
    event_t ev;
    ev = origin;
    if (kind == WR_SNOOP)
      ev.snoop_op = origin.opcode;
    ev.kind = EV_MEM_WRITE;
    ev.line = line;
    ev.data = version;
    ev.write_kind = kind;
    ev.opcode = {1'b0, answer_opcode};
    writes_in_flight++;
    schedule(ev, mem_write_latency + extra);
  endfunction

  function automatic void send_forward(event_t snoop, int version, bit dirty);
    event_t ev;
    ev = snoop;
    ev.kind = EV_FWD_DATA;
    ev.core = snoop.fwd_id;
    ev.txn = snoop.fwd_txn;
    ev.data = version;
    ev.flag = dirty;
    ref_model.forward_data(snoop.fwd_id, snoop.fwd_txn);
    schedule(ev, forward_latency);
  endfunction

  // a core takes a snoop
  function automatic void take_snoop(event_t snoop);
    core_line_t rec;
    int core;
    bit owner_open;
    bit unique_fwd;
    core = snoop.core;
    rec = get_line(core, snoop.line);
    owner_open = rec.open && (rec.op == OP_READ_UNIQUE || rec.op == OP_CLEAN_UNIQUE);
    unique_fwd = snoop.opcode == SNP_UNIQUE_FWD;
    case (snoop.opcode)
      SNP_INVALID: begin
        if (rec.state == ST_UC || rec.state == ST_UD)
          fail($sformatf("SnpInvalid to core %0d, the %s owner of line %h", core, state_name(rec.state), snoop.line));
        if (rec.open && rec.op != OP_WRITE_BACK && rec.op != OP_EVICT)
          rec.invalidated = 1;
        put_line(core, snoop.line, rec);
        answer(snoop, RSP_SNP, snoop_delay[core], 1);
      end
      SNP_EVICT, SNP_EVICT_OWNER: begin
        if (snoop.opcode == SNP_EVICT_OWNER && owner_open) begin
          held.push_back(snoop);
          return;
        end
        if (rec.open && rec.op == OP_WRITE_BACK && !rec.wb_taken) begin
          rec.wb_taken = 1;
          put_line(core, snoop.line, rec);
          if (rec.wb_dirty)
            memory_write(snoop, snoop.line, rec.wb_data, WR_SNOOP, RSP_SNP);
          else
            answer(snoop, RSP_SNP, snoop_delay[core]);
          return;
        end
        if (rec.open && rec.op != OP_WRITE_BACK && rec.op != OP_EVICT)
          rec.invalidated = 1;
        if (rec.state == ST_UD) begin
          ref_model.check_data(snoop.line, rec.data, "evicted owner copy");
          memory_write(snoop, snoop.line, rec.data, WR_SNOOP, RSP_SNP);
          rec.state = ST_I;
          put_line(core, snoop.line, rec);
          return;
        end
        if (rec.state == ST_UC)
          rec.state = ST_I;
        put_line(core, snoop.line, rec);
        answer(snoop, RSP_SNP, snoop_delay[core], 1);
      end
      default: begin
        if (owner_open) begin
          held.push_back(snoop);
          return;
        end
        if (rec.open && rec.op == OP_WRITE_BACK && !rec.wb_taken) begin
          rec.wb_taken = 1;
          put_line(core, snoop.line, rec);
          ref_model.check_data(snoop.line, rec.wb_data, "writeback buffer");
          send_forward(snoop, rec.wb_data, rec.wb_dirty && unique_fwd);
          if (!unique_fwd && rec.wb_dirty)
            memory_write(snoop, snoop.line, rec.wb_data, WR_SNOOP, RSP_SNP_FWDED);
          else
            answer(snoop, RSP_SNP_FWDED, snoop_delay[core]);
          return;
        end
        if (rec.state == ST_UC || rec.state == ST_UD) begin
          ref_model.check_data(snoop.line, rec.data, "forwarding owner copy");
          send_forward(snoop, rec.data, rec.state == ST_UD && unique_fwd);
          if (unique_fwd) begin
            rec.state = ST_I;
            put_line(core, snoop.line, rec);
            answer(snoop, RSP_SNP_FWDED, snoop_delay[core]);
          end else if (rec.state == ST_UD) begin
            rec.state = ST_S;
            put_line(core, snoop.line, rec);
            memory_write(snoop, snoop.line, rec.data, WR_SNOOP, RSP_SNP_FWDED);
          end else begin
            rec.state = ST_S;
            put_line(core, snoop.line, rec);
            answer(snoop, RSP_SNP_FWDED, snoop_delay[core]);
          end
          return;
        end
        if (unique_fwd || rec.state == ST_UE)
          rec.state = ST_I;
        put_line(core, snoop.line, rec);
        answer(snoop, RSP_SNP, snoop_delay[core]);
      end
    endcase
  endfunction

  // a SnpInvalid serves an open upgrade of another core and reaches each core once
  function automatic void check_invalid(logic [5:0] target, logic [45:0] line);
    int upgraders;
    int upgrader;
    logic [63:0] round;
    upgraders = 0;
    upgrader = -1;
    for (int c = 0; c < CORES; c++) begin
      core_line_t rec;
      rec = get_line(c, line);
      if (rec.open && !rec.granted && (rec.op == OP_CLEAN_UNIQUE || rec.op == OP_READ_UNIQUE)) begin
        upgraders++;
        upgrader = c;
      end
    end
    if (upgraders == 0)
      fail($sformatf("SnpInvalid to core %0d for line %h, which no core is upgrading", target, line));
    if (upgraders == 1 && upgrader == int'(target))
      fail($sformatf("SnpInvalid for line %h to core %0d, its own upgrader", line, target));
    round = invalid_round.exists(line) ? invalid_round[line] : 64'd0;
    if (round[target])
      fail($sformatf("core %0d snooped twice for one upgrade of line %h", target, line));
    round[target] = 1'b1;
    invalid_round[line] = round;
    invalid_log[line] = (invalid_log.exists(line) ? invalid_log[line] : 64'd0) | (64'd1 << target);
    invalid_unanswered[line] = (invalid_unanswered.exists(line) ? invalid_unanswered[line] : 0) + 1;
  endfunction

  // SNP flits from the design
  function automatic void snoop_flit(logic [79:0] flit);
    event_t ev;
    logic [45:0] line;
    if (snp_at_design <= 0)
      fail("SNP flit sent without a credit");
    snp_at_design--;
    ev = '0;
    ev.kind = EV_SNP_CREDIT;
    schedule(ev, credit_return_delay);
    snoop_flits++;
    line = flit[54:9];
    if (flit[2:0] > SNP_EVICT_OWNER)
      fail($sformatf("SNP flit with reserved opcode %0d", flit[2:0]));
    if (flit[57:55] != slice_of(line))
      fail($sformatf("SNP flit for line %h names slice %0d", line, flit[57:55]));
    if (flit[65:63] != epoch)
      fail($sformatf("SNP flit with epoch %0d, expected %0d", flit[65:63], epoch));
    if ((flit[2:0] == SNP_INVALID || flit[2:0] == SNP_EVICT || flit[2:0] == SNP_EVICT_OWNER) && flit[79:66] != 0)
      fail("SNP flit with forward fields set on a non-forward");
    ev = '0;
    ev.kind = EV_SNOOP;
    ev.core = flit[8:3];
    ev.line = line;
    ev.opcode = flit[2:0];
    ev.slice = flit[57:55];
    ev.entry = flit[62:58];
    ev.epoch = flit[65:63];
    ev.fwd_id = flit[71:66];
    ev.fwd_txn = flit[79:72];
    ev.generation = generation[15:0];
    if (trace)
      $display("%0d SNP op %0d to %0d line %h entry %0d.%0d fwd %0d.%0d", cycle, flit[2:0], ev.core, line, ev.slice,
               ev.entry, ev.fwd_id, ev.fwd_txn);
    if (flit[2:0] == SNP_SHARED_FWD || flit[2:0] == SNP_UNIQUE_FWD) begin
      core_line_t owner_rec;
      if (ev.fwd_id == ev.core)
        fail($sformatf("forward of line %h to its own requester %0d", line, ev.core));
      owner_rec = get_line(ev.core, line);
      if (owner_rec.open && !owner_rec.granted && invalid_unanswered.exists(line) && invalid_unanswered[line] > 0 &&
          (owner_rec.op == OP_CLEAN_UNIQUE || owner_rec.op == OP_READ_UNIQUE))
        fail($sformatf("forward of line %h to core %0d, whose own upgrade still waits for %0d answers", line, ev.core,
                       invalid_unanswered[line]));
      ref_model.forward(ev.fwd_id, ev.fwd_txn, flit[2:0], line);
      forward_reader[{ev.entry, ev.slice}] = {ev.fwd_id, ev.fwd_txn};
    end
    if (flit[2:0] == SNP_INVALID)
      check_invalid(ev.core, line);
    snoop_entry[line] = ev.entry;
    if (flit[2:0] == SNP_EVICT || flit[2:0] == SNP_EVICT_OWNER) begin
      if (invalid_unanswered.exists(line) && invalid_unanswered[line] > 0)
        fail($sformatf("eviction of line %h, whose upgrade still waits for %0d SnpInvalid answers", line,
                       invalid_unanswered[line]));
      evict_log[line] = (evict_log.exists(line) ? evict_log[line] : 64'd0) | (64'd1 << ev.core);
      evict_cycle[line] = cycle;
      evict_unanswered[line] = (evict_unanswered.exists(line) ? evict_unanswered[line] : 0) + 1;
    end
    snoops_by_opcode[flit[2:0]]++;
    if (snoops_by_line.exists(line))
      snoops_by_line[line]++;
    else
      snoops_by_line[line] = 1;
    take_snoop(ev);
  endfunction

  // MemCancel after a SnpRespFwded, timed between the edges that sample them
  function automatic bit rspout_obligation_kept();
    return rspout_credits == RSPOUT_CREDITS && rspout_hold <= RSPOUT_CREDIT_RETURN_CYCLES;
  endfunction

  function automatic void forward_answer_sampled(logic [7:0] place);
    if (!forward_reader.exists(place))
      return;
    if (spec_reads.exists(forward_reader[place]))
      forward_answered[forward_reader[place]] = cycle + 1;
    forward_reader.delete(place);
  endfunction

  function automatic void cancel_waited(logic [5:0] core, logic [7:0] txn, int waited);
    if (!cancel_watch)
      return;
    cancel_count++;
    if (waited > cancel_wait_worst)
      cancel_wait_worst = waited;
    if (waited > MEMCANCEL_BOUND_CYCLES && rspout_obligation_kept())
      fail($sformatf("MemCancel to core %0d transaction %0d left %0d cycles after its SnpRespFwded, above %0d", core,
                     txn, waited, MEMCANCEL_BOUND_CYCLES));
  endfunction

  // RSP-out flits from the design
  function automatic void grant_flit(logic [47:0] flit);
    event_t ev;
    core_line_t rec;
    logic [2:0] opcode;
    logic [5:0] target;
    logic [7:0] txn;
    logic [45:0] line;
    bit [13:0] key;
    int version;
    int due;
    if (rsp_at_design <= 0)
      fail("RSP-out flit sent without a credit");
    rsp_at_design--;
    // A credit is sampled at the edge after the cycle of its event, so a hold between
    // the edges that sample the flit and the credit is scheduled one cycle short.
    ev = '0;
    ev.kind = EV_RSP_CREDIT;
    schedule(ev, rspout_hold > 0 ? rspout_hold - 1 : credit_return_delay);
    rspout_flits++;
    opcode = flit[2:0];
    target = flit[8:3];
    txn = flit[16:9];
    key = {target, txn};
    if (flit[47:40] != xor_bytes({48'b0, flit[39:0]}, 5))
      fail($sformatf("RSP-out flit %h has a wrong check byte", flit));
    if (flit[39:27] != 0)
      fail($sformatf("RSP-out flit %h has reserved bits set", flit));
    if (opcode > OUT_MEM_CANCEL)
      fail($sformatf("RSP-out flit with reserved opcode %0d", opcode));
    if (flit[26:24] != epoch)
      fail($sformatf("RSP-out flit with epoch %0d, expected %0d", flit[26:24], epoch));
    if (opcode != OUT_WB_GO && flit[23:21] != 0)
      fail("RSP-out flit with a hazard entry on other than WbGo");
    if (opcode == OUT_COMP && !flit[17])
      fail("Comp without the unique bit");
    if ((opcode == OUT_WB_GO || opcode == OUT_WB_CANCEL || opcode == OUT_MEM_CANCEL) && flit[17])
      fail("unique bit set on WbGo, WbCancel or MemCancel");
    if (opcode == OUT_MEM_GO || opcode == OUT_MEM_CANCEL) begin
      if (!spec_reads.exists(key)) begin
        fail($sformatf("%s names no open speculative read (core %0d transaction %0d)",
                       opcode == OUT_MEM_GO ? "MemGo" : "MemCancel", target, txn));
        return;
      end
      line = spec_reads[key].line;
    end else begin
      if (!txn_line.exists(key)) begin
        fail($sformatf("grant %0d names core %0d transaction %0d, which is not open", opcode, target, txn));
        return;
      end
      line = txn_line[key];
    end
    if (flit[20:18] != slice_of(line))
      fail($sformatf("grant for line %h names slice %0d", line, flit[20:18]));
    if (evict_unanswered.exists(line) && evict_unanswered[line] > 0 && sent_cycle.exists(key) &&
        sent_cycle[key] > evict_cycle[line])
      fail($sformatf("grant %0d to core %0d for line %h, sent after its eviction began, with %0d answers to the eviction still outside the block",
                     opcode, target, line, evict_unanswered[line]));
    if (opcode != OUT_WB_GO && opcode != OUT_WB_CANCEL && write_done_owed.exists(line))
      fail($sformatf("grant %0d to core %0d for line %h before the WriteDone of its WriteBack was sent", opcode,
                     target, line));
    grant_cycle[key] = cycle;
    rec = get_line(target, line);
    if (rec.open && rec.txn == txn &&
        ((opcode == OUT_COMP && rec.op == OP_CLEAN_UNIQUE) ||
         ((opcode == OUT_MEM_GO || opcode == OUT_MEM_CANCEL) && rec.op == OP_READ_UNIQUE))) begin
      if (invalid_unanswered.exists(line) && invalid_unanswered[line] != 0)
        fail($sformatf("unique grant for line %h with %0d SnpInvalid answers still outside the block", line,
                       invalid_unanswered[line]));
      invalid_round.delete(line);
    end
    if (trace)
      $display("%0d RSPOUT op %0d to %0d txn %0d line %h unique %0d hazard %0d", cycle, opcode, target, txn, line,
               flit[17], flit[23:21]);
    case (opcode)
      OUT_COMP: begin
        ref_model.comp(target, txn, line);
        if (rec.op == OP_CLEAN_UNIQUE) begin
          if (rec.state == ST_S) begin
            ref_model.check_data(line, rec.data, "upgraded copy");
            rec.data = ref_model.write(line);
            rec.state = ST_UD;
          end else begin
            rec.state = ST_UE;
          end
        end
        put_line(target, line, rec);
        close_line(target, line);
      end
      OUT_WB_GO, OUT_WB_CANCEL: begin
        ref_model.write_back_answer(target, txn);
        if (opcode == OUT_WB_GO) begin
          if (rec.wb_taken)
            fail($sformatf("WbGo to core %0d for line %h after its data was snooped", target, line));
          if (hazard_live[flit[20:18]] >= 8)
            fail($sformatf("slice %0d has a ninth hazard entry live", flit[20:18]));
          hazard_live[flit[20:18]]++;
          write_done_owed[line] = write_done_owed.exists(line) ? write_done_owed[line] + 1 : 1;
          due = 0;
          if (write_due.exists(line)) begin
            due = write_due[line] - cycle - mem_write_latency;
            write_due.delete(line);
          end
          ev = '0;
          ev.core = target;
          ev.slice = flit[20:18];
          ev.entry = {2'b0, flit[23:21]};
          ev.epoch = flit[26:24];
          ev.generation = generation[15:0];
          memory_write(ev, line, rec.wb_data, WR_WRITE_BACK, RSP_WRITE_DONE,
                       hazard_stagger * int'(3'(flit[23:21] - flit[20:18])) + (due > 0 ? due : 0));
        end else if (!rec.wb_taken) begin
          fail($sformatf("WbCancel to core %0d drops the only copy of line %h", target, line));
        end
        close_line(target, line);
      end
      default: begin
        ref_model.memory_release(target, txn, opcode == OUT_MEM_GO, flit[17]);
        if (rec.open && rec.txn == txn) begin
          rec.granted = 1;
          put_line(target, line, rec);
        end
        if (opcode == OUT_MEM_GO) begin
          version = 0;
          if (memory.exists(line))
            version = memory[line];
          ref_model.check_data(line, version, "data released by MemGo");
          due = int'(spec_reads[key].start) + mem_read_latency - cycle;
          ev = '0;
          ev.kind = EV_MEM_DATA;
          ev.core = target;
          ev.txn = txn;
          ev.line = line;
          ev.data = version;
          ev.flag = flit[17];
          ev.generation = generation[15:0];
          schedule(ev, due < 2 ? 2 : due);
        end
        if (opcode == OUT_MEM_CANCEL && forward_answered.exists(key))
          cancel_waited(target, txn, cycle - forward_answered[key]);
        forward_answered.delete(key);
        spec_reads.delete(key);
      end
    endcase
  endfunction

  // data reaches a requester
  function automatic void data_arrival(event_t ev, bit forwarded);
    core_line_t rec;
    rec = get_line(ev.core, ev.line);
    if (trace)
      $display("%0d DATA to %0d txn %0d line %h version %0d forwarded %0d", cycle, ev.core, ev.txn, ev.line, ev.data,
               forwarded);
    if (!rec.open || rec.txn != ev.txn)
      fail($sformatf("data for core %0d line %h without its transaction", ev.core, ev.line));
    ref_model.data_arrived(ev.core, ev.txn);
    arrival_cycle[{ev.core, ev.txn}] = cycle;
    if (rec.op == OP_CLEAN_UNIQUE) begin
      ref_model.check_data(ev.line, ev.data, "forwarded data for an upgrade");
      rec.data = ref_model.write(ev.line);
      rec.state = ST_UD;
    end else if (rec.op == OP_READ_UNIQUE) begin
      ref_model.check_data(ev.line, ev.data, "unique data");
      rec.data = ev.data;
      rec.state = (forwarded && ev.flag) ? ST_UD : ST_UC;
    end else if (rec.invalidated) begin
      rec.state = ST_I;
    end else begin
      ref_model.check_data(ev.line, ev.data, "shared data");
      rec.data = ev.data;
      rec.state = ST_S;
    end
    rec.granted = 1;
    put_line(ev.core, ev.line, rec);
    close_line(ev.core, ev.line);
  endfunction

  function automatic void run_event(event_t ev);
    logic [47:0] flit;
    case (ev.kind)
      EV_ANSWER: begin
        if (ev.generation == generation[15:0])
          answers_in_flight--;
        if (ev.flag && ev.generation == generation[15:0]) begin
          core_line_t rec;
          rec = get_line(ev.core, ev.line);
          if (rec.state == ST_S || rec.state == ST_UE) begin
            rec.state = ST_I;
            put_line(ev.core, ev.line, rec);
          end
        end
        flit = make_rsp_flit(ev.opcode[1:0], ev.core, ev.slice, ev.entry, ev.epoch);
        rsp_queue.push_back({cycle[31:0], ev.line, ev.snoop_op == SNP_INVALID && ev.generation == generation[15:0],
                             (ev.snoop_op == SNP_EVICT || ev.snoop_op == SNP_EVICT_OWNER) &&
                             ev.generation == generation[15:0], flit});
        if (trace)
          $display("%0d RSPIN op %0d from %0d entry %0d.%0d epoch %0d", cycle, ev.opcode, ev.core, ev.slice, ev.entry,
                   ev.epoch);
      end
      EV_MEM_WRITE: begin
        if (ev.generation == generation[15:0])
          writes_in_flight--;
        memory[ev.line] = ev.data;
        if (trace)
          $display("%0d MEMWRITE line %h version %0d kind %0d entry %0d.%0d", cycle, ev.line, ev.data, ev.write_kind,
                   ev.slice, ev.entry);
        if (ev.write_kind == WR_WRITE_BACK)
          flit = make_rsp_flit(RSP_WRITE_DONE, 6'd0, ev.slice, ev.entry, ev.epoch);
        else
          flit = make_rsp_flit(ev.opcode[1:0], ev.core, ev.slice, ev.entry, ev.epoch);
        rsp_queue.push_back({cycle[31:0], ev.line, 1'b0,
                             ev.write_kind == WR_SNOOP && (ev.snoop_op == SNP_EVICT || ev.snoop_op == SNP_EVICT_OWNER) &&
                             ev.generation == generation[15:0], flit});
      end
      EV_MEM_DATA: begin
        if (ev.generation == generation[15:0])
          data_arrival(ev, 0);
      end
      EV_FWD_DATA: begin
        if (ev.generation == generation[15:0])
          data_arrival(ev, 1);
      end
      EV_SNP_CREDIT: snp_to_return++;
      EV_RSP_CREDIT: rsp_to_return++;
      default: fail("unknown bench event");
    endcase
  endfunction

  // link loss: both sides clear their credits
  function automatic void link_down();
    req_credits = 0;
    lane_credits[0] = 0;
    lane_credits[1] = 0;
    snp_at_design = 0;
    rsp_at_design = 0;
    snp_to_return = 0;
    rsp_to_return = 0;
    for (int i = 0; i < WHEEL; i++) begin
      event_t keep[$];
      foreach (wheel[i][j])
        if (wheel[i][j].kind != EV_SNP_CREDIT && wheel[i][j].kind != EV_RSP_CREDIT)
          keep.push_back(wheel[i][j]);
      wheel[i] = keep;
    end
  endfunction

  // the directory is lost: every core drops its lines and every open transaction ends
  function automatic void directory_lost();
    int pending_version[bit [45:0]];
    generation++;
    ref_model.drop_all();
    ref_model.forget_holders();
    ref_model.ecc_forget();
    foreach (memory[line])
      ref_model.set_latest(line, memory[line]);
    for (int i = 0; i < WHEEL; i++)
      foreach (wheel[i][j])
        if (wheel[i][j].kind == EV_MEM_WRITE)
          pending_version[wheel[i][j].line] = wheel[i][j].data;
    foreach (pending_version[line])
      ref_model.set_latest(line, pending_version[line]);
    answers_in_flight = 0;
    writes_in_flight = 0;
    invalid_round.delete();
    invalid_unanswered.delete();
    evict_unanswered.delete();
    invalid_log.delete();
    evict_log.delete();
    lines.delete();
    txn_line.delete();
    spec_reads.delete();
    held.delete();
    req_queue.delete();
    foreach (open_per_core[i])
      open_per_core[i] = 0;
    foreach (hazard_live[i])
      hazard_live[i] = 0;
    write_done_owed.delete();
    write_due.delete();
    forward_reader.delete();
    forward_answered.delete();
  endfunction

  // clock engine
  always @(posedge clk) begin
    int bucket;
    rsp_entry_t entry;
    cycle++;
    ref_model.cycle = cycle;
    // an idle flit bus carries noise, since only the valid bit qualifies it; the noise
    // has its own generator so that the traffic of every run stays as it was
    noise = noise * 64'd6364136223846793005 + 64'd1442695040888963407;
    next_req_valid = 0;
    next_req_flit = {noise[63:32], noise[31:0] ^ noise[63:32], noise[31:0]};
    next_rspin0_valid = 0;
    next_rspin0_flit = noise[47:0];
    next_rspin1_valid = 0;
    next_rspin1_flit = noise[63:16];
    next_snp_credit = 0;
    next_rspout_credit = 0;
    if (cycle > watchdog_cycles) begin
      ref_model.report_open();
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    end

    if (judge) begin
      if ($isunknown({mesh_link_up, snp_valid, rspout_valid, req_credit, rspin0_credit, rspin1_credit}))
        fail("a mesh control output is unknown after reset");
      if ($isunknown({err_irq, mbist_done, mbist_fail}))
        fail("err_irq or a BIST output is unknown after reset");
      if (irq_expected_low && err_irq)
        fail("err_irq is high with no error injected");
      if (mbist_fail)
        fail("mbist_fail is high");
      if (bist_phase == 0 && mbist_done)
        fail("mbist_done is high before any BIST run");
      if (bist_phase == 2 && !mbist_done)
        fail("mbist_done fell after the BIST run finished");

      // link and credits from the design
      if (link && !mesh_link_up)
        link_down();
      if (!link && mesh_link_up) begin
        link_up_cycle = cycle;
        snp_to_return = 15;
        rsp_to_return = rspout_credits;
      end
      link = mesh_link_up;
      if (!link && (req_credit || rspin0_credit || rspin1_credit))
        fail("credit returned while mesh_link_up is low");
      if (!link && (snp_valid || rspout_valid))
        fail("flit sent while mesh_link_up is low");
      if (link) begin
        if (req_credit)
          req_credits++;
        if (rspin0_credit)
          lane_credits[0]++;
        if (rspin1_credit)
          lane_credits[1]++;
        if (req_credits > 8)
          fail("REQ credit counter above 8");
        if (lane_credits[0] > 4 || lane_credits[1] > 4)
          fail("RSP-in credit counter above 4");
        if (rspout_valid)
          grant_flit(rspout_flit);
        if (snp_valid)
          snoop_flit(snp_flit);
      end

      // due events
      bucket = cycle % WHEEL;
      while (wheel[bucket].size() > 0)
        run_event(wheel[bucket].pop_front());

      if (link && !in_reset) begin
        // REQ
        if (req_credits > 0 && req_queue.size() > 0) begin
          request_t request;
          request = req_queue.pop_front();
          req_credits--;
          next_req_valid = 1;
          next_req_flit = make_req_flit(request);
          sent_cycle[{request.core, request.txn}] = cycle + 1;
          if (trace)
            $display("%0d REQ %s core %0d txn %0d line %h", cycle, op_name(request.op), request.core, request.txn,
                     request.line);
          requests_sent++;
          req_per_slice[slice_of(request.line)]++;
          if (request.op == OP_READ_SHARED || request.op == OP_READ_UNIQUE) begin
            spec_read_t read;
            if (spec_reads.exists({request.core, request.txn})) begin
              fail($sformatf("memory holds two reads of core %0d transaction %0d", request.core, request.txn));
            end else begin
              read.line = request.line;
              read.start = cycle + 1;
              spec_reads[{request.core, request.txn}] = read;
            end
          end
          if (request.chosen_number && !failed)
            ref_model.issue(request.core, request.txn, request.op, request.line);
        end

        // RSP in, two lanes, the first lane taken in turn
        if (!pair_responses || rsp_queue.size() >= 2 ||
            (rsp_queue.size() == 1 && cycle - int'(rsp_queue[0].cycle) > 24)) begin
          for (int k = 0; k < 2; k++) begin
            int lane;
            lane = k ^ int'(lane_turn);
            if (lane_credits[lane] > 0 && rsp_queue.size() > 0) begin
              entry = rsp_queue.pop_front();
              lane_credits[lane]--;
              if (lane == 0) begin
                next_rspin0_valid = 1;
                next_rspin0_flit = entry.flit;
              end else begin
                next_rspin1_valid = 1;
                next_rspin1_flit = entry.flit;
              end
              rspin_flits++;
              rspin_by_epoch[lane][entry.flit[18:16]]++;
              if (entry.flit[1:0] == RSP_SNP_FWDED && entry.flit[18:16] == epoch)
                forward_answer_sampled(entry.flit[15:8]);
              if (entry.invalid_answer)
                invalid_unanswered[entry.line]--;
              if (entry.evict_answer)
                evict_unanswered[entry.line]--;
              if (entry.flit[1:0] == RSP_WRITE_DONE && entry.flit[18:16] == epoch &&
                  write_done_owed.exists(entry.line)) begin
                write_done_owed[entry.line]--;
                if (write_done_owed[entry.line] == 0)
                  write_done_owed.delete(entry.line);
              end
            end
          end
          if (next_rspin0_valid || next_rspin1_valid)
            lane_turn = ~lane_turn;
          if (next_rspin0_valid && next_rspin1_valid) begin
            both_lanes_cycles++;
            if (next_rspin0_flit[15:8] == next_rspin1_flit[15:8] && next_rspin0_flit[1:0] != RSP_WRITE_DONE &&
                next_rspin1_flit[1:0] != RSP_WRITE_DONE)
              same_entry_pairs++;
          end
        end
        if (next_rspin0_valid && next_rspin0_flit[1:0] == RSP_WRITE_DONE && next_rspin0_flit[18:16] == epoch)
          hazard_live[next_rspin0_flit[10:8]]--;
        if (next_rspin1_valid && next_rspin1_flit[1:0] == RSP_WRITE_DONE && next_rspin1_flit[18:16] == epoch)
          hazard_live[next_rspin1_flit[10:8]]--;

        // SNP and RSP-out credits from the mesh stop
        if (snp_to_return > 0 && !snp_credit_stall && cycle > link_up_cycle) begin
          snp_to_return--;
          snp_at_design++;
          next_snp_credit = 1;
        end
        if (rsp_to_return > 0 && !rsp_credit_stall && cycle > link_up_cycle) begin
          rsp_to_return--;
          rsp_at_design++;
          next_rspout_credit = 1;
        end

        // a credit beyond those the design can hold, left out of the count
        if (extra_snp_credit && !next_snp_credit) begin
          extra_snp_credit = 0;
          next_snp_credit = 1;
        end
        if (extra_rsp_credit && !next_rspout_credit) begin
          extra_rsp_credit = 0;
          next_rspout_credit = 1;
        end
      end
      if (cycle % 256 == 0)
        ref_model.check_age(age_bound);
    end
  end

  always @(negedge clk) begin
    req_valid <= next_req_valid;
    req_flit <= next_req_flit;
    rspin0_valid <= next_rspin0_valid;
    rspin0_flit <= next_rspin0_flit;
    rspin1_valid <= next_rspin1_valid;
    rspin1_flit <= next_rspin1_flit;
    snp_credit <= next_snp_credit;
    rspout_credit <= next_rspout_credit;
  end

  // register port master
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("register access to %h never acknowledged", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("reg_ack stays high after the access to %h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(0, address, 32'h0, rdata);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  function automatic logic [15:0] slice_reg(int slice, int register);
    return 16'h1000 | 16'(slice << 8) | 16'(register);
  endfunction

  // occupancy reads
  // in workload the peak also stays within the most requests that the ports have shown
  // open in the slice, plus the entry kept for evictions once an eviction has been seen
  int port_slice_peak[8];
  bit peak_port_bound;

  function automatic int peak_bound(int slice);
    int bound;
    int port_bound;
    bound = ref_model.peak_bound(slice);
    port_bound = port_slice_peak[slice];
    if (snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER] > 0)
      port_bound++;
    if (peak_port_bound && port_bound < bound)
      bound = port_bound;
    return bound;
  endfunction

  task automatic occupancy_read(int slice, output logic [31:0] value);
    reg_read(slice_reg(slice, 5), value);
    ref_model.occupancy(slice, value[5:0], value[21:16], peak_bound(slice));
  endtask

  // where every open transaction of the slice holds an entry throughout, the model's
  // count and maximum are exact
  task automatic occupancy_model(int slice, string what);
    occupancy_expect(slice, ref_model.slice_open[slice], ref_model.slice_open_max[slice], what);
  endtask

  task automatic occupancy_expect(int slice, int count, int peak, string what);
    logic [31:0] value;
    occupancy_read(slice, value);
    if (value[5:0] != count || value[21:16] != peak)
      fail($sformatf("%s: slice %0d reads %0d open entries and a peak of %0d, expected %0d and %0d", what, slice,
                     value[5:0], value[21:16], count, peak));
  endtask

  // any data restarts the peak, so none of it may reach the field
  task automatic occupancy_restart(int slice);
    ref_model.peak_restart(slice);
    reg_write_word(slice_reg(slice, 5), 32'hFFFF_FFFF);
  endtask

  // cycle waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (!(link && snp_at_design + snp_to_return > 0 && req_credits > 0)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail("mesh_link_up or the REQ credits never came");
    end
  endtask

  function automatic bit idle();
    return ref_model.open_count() == 0 && req_queue.size() == 0 && rsp_queue.size() == 0 &&
           writes_in_flight == 0 && answers_in_flight == 0 && spec_reads.num() == 0 && held.size() == 0;
  endfunction

  task automatic drain(int bound, string what);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > bound) begin
        ref_model.report_open();
        $display("queued requests %0d, responses %0d, writes %0d, answers %0d, speculative reads %0d, held %0d",
                 req_queue.size(), rsp_queue.size(), writes_in_flight, answers_in_flight, spec_reads.num(),
                 held.size());
        fail($sformatf("%s did not drain within %0d cycles", what, bound));
      end
    end
  endtask

  task automatic wait_done(int core, logic [45:0] line, int bound);
    int waited;
    waited = 0;
    while (line_busy(core, line)) begin
      @(negedge clk);
      waited++;
      if (waited > bound)
        fail($sformatf("core %0d line %h open for more than %0d cycles", core, line, bound));
    end
  endtask

  task automatic must_issue(int core, logic [2:0] op, logic [45:0] line);
    if (issue(core, op, line) < 0)
      fail($sformatf("bench could not issue %s for core %0d line %h in state %s", op_name(op), core, line,
                     state_name(state_of(core, line))));
  endtask

  task automatic set_delays(int cycles);
    foreach (snoop_delay[i])
      snoop_delay[i] = cycles;
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    judge = 1;
    wait_link();
  endtask

  // flits that leave before mesh_link_up falls still belong to the old epoch
  task automatic core_reset(int length);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1;
    waited = 0;
    while (link) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail("mesh_link_up did not fall after rst_n was asserted");
    end
    directory_lost();
    ref_model.peak_reset();
    epoch = epoch + 3'd1;
    foreach (req_per_slice[s])
      req_per_slice[s] = 0;
    if (bist_phase != 0)
      bist_phase = 3;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  // random traffic over a pool of lines
  logic [45:0] pool[$];
  bit traffic_on;
  int traffic_percent;
  int traffic_limit;

  function automatic void random_request();
    int core;
    logic [45:0] line;
    logic [2:0] state;
    int pick;
    core = $urandom_range(CORES - 1);
    line = pool[$urandom_range(pool.size() - 1)];
    if (line_busy(core, line) || open_per_core[core] >= 6)
      return;
    state = state_of(core, line);
    pick = $urandom_range(99);
    case (state)
      ST_I: void'(issue(core, pick < 60 ? OP_READ_SHARED : OP_READ_UNIQUE, line));
      ST_S: begin
        if (pick < 45)
          void'(issue(core, OP_CLEAN_UNIQUE, line));
        else if (pick < 60)
          void'(issue(core, OP_READ_UNIQUE, line));
        else if (pick < 80)
          void'(issue(core, OP_EVICT, line));
        else
          silent_drop(core, line);
      end
      ST_UC: begin
        if (pick < 40)
          void'(issue(core, OP_WRITE_BACK, line));
        else
          void'(issue(core, OP_EVICT, line));
      end
      ST_UD: void'(issue(core, OP_WRITE_BACK, line));
      default: void'(issue(core, OP_EVICT, line));
    endcase
  endfunction

  always @(negedge clk) begin
    if (traffic_on && link && pool.size() > 0 && ref_model.open_count() < traffic_limit &&
        req_queue.size() < 4 && $urandom_range(99) < traffic_percent)
      random_request();
  end

  task automatic make_pool(int count, int slices);
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back(make_line(i % slices, $urandom_range(511), 1000 + i));
  endtask

  // leave every line of a list invalid in every core
  task automatic clean_lines(ref logic [45:0] list[$]);
    bit busy;
    int rounds;
    rounds = 0;
    do begin
      busy = 0;
      foreach (list[i]) begin
        for (int c = 0; c < CORES; c++) begin
          logic [2:0] state;
          state = state_of(c, list[i]);
          if (line_busy(c, list[i])) begin
            busy = 1;
          end else if (state == ST_UD || state == ST_UC) begin
            void'(issue(c, OP_WRITE_BACK, list[i]));
            busy = 1;
          end else if (state == ST_S || state == ST_UE) begin
            void'(issue(c, OP_EVICT, list[i]));
            busy = 1;
          end
        end
      end
      drain(6000, "line clean-up");
      rounds++;
      if (rounds > 8)
        fail("line clean-up does not settle");
    end while (busy);
  endtask

  // latency: an upgrade with no other sharer on every slice
  task automatic test_latency();
    int worst;
    worst = 0;
    for (int s = 0; s < 8; s++) begin
      logic [45:0] line;
      int core;
      int txn;
      int latency;
      bit [13:0] key;
      line = make_line(s, 16 + s * 3, 200 + s);
      core = (s * 9) % CORES;
      must_issue(core, OP_READ_SHARED, line);
      drain(2000, "latency read");
      wait_cycles(20);
      txn = issue(core, OP_CLEAN_UNIQUE, line);
      if (txn < 0)
        fail("latency upgrade could not be issued");
      key = {core[5:0], txn[7:0]};
      drain(2000, "latency upgrade");
      latency = grant_cycle[key] - sent_cycle[key];
      $display("slice %0d upgrade latency %0d cycles", s, latency);
      if (snoops_by_line.exists(line))
        fail($sformatf("upgrade of line %h with no other sharer sent a snoop", line));
      if (latency > worst)
        worst = latency;
    end
    if (worst > 13)
      fail($sformatf("grant latency %0d cycles is above 13", worst));
    $display("FIGURE grant_latency_cycles %0d", worst);
  endtask

  // workload: upgrades that each invalidate one sharer, slices in turn
  typedef struct packed {
    logic [45:0] line;
    logic [5:0] upgrader;
    logic [5:0] sharer;
  } upgrade_t;

  // same cluster or same position, so the snoop set is the pair
  function automatic int partner(int core);
    int other;
    if ($urandom_range(1)) begin
      other = (core & 56) | ((core + 1 + $urandom_range(6)) & 7);
    end else begin
      other = (core & 7) | ((core + 8 * (1 + $urandom_range(6))) & 56);
    end
    return other;
  endfunction

  // open requests per slice and snoop round trips, seen at the ports
  bit port_watch;
  int port_cycle;
  int port_open[8];
  int port_peak;
  int snoop_sent[bit [7:0]];
  int trip_min;
  int trip_max;

  function automatic void snoop_answered(logic [47:0] flit);
    int trip;
    if (!snoop_sent.exists(flit[15:8]))
      return;
    trip = port_cycle - snoop_sent[flit[15:8]];
    snoop_sent.delete(flit[15:8]);
    if (trip < trip_min)
      trip_min = trip;
    if (trip > trip_max)
      trip_max = trip;
  endfunction

  always @(posedge clk) begin
    if (port_watch) begin
      port_cycle++;
      if (req_valid)
        port_open[slice_of(req_flit[62:17])]++;
      if (rspout_valid)
        port_open[rspout_flit[20:18]]--;
      foreach (port_open[s]) begin
        if (port_open[s] > port_peak)
          port_peak = port_open[s];
        if (port_open[s] > port_slice_peak[s])
          port_slice_peak[s] = port_open[s];
      end
      if (snp_valid && snp_flit[2:0] == SNP_INVALID)
        snoop_sent[snp_flit[62:55]] = port_cycle;
      if (rspin0_valid)
        snoop_answered(rspin0_flit);
      if (rspin1_valid)
        snoop_answered(rspin1_flit);
    end
  end

  task automatic test_workload();
    upgrade_t upgrades[$];
    int count;
    int next;
    int warm;
    int window;
    int elapsed;
    int start_count;
    int end_count;
    int rate;
    warm = 500;
    window = 4000;
    count = warm + window + 64;
    for (int i = 0; i < count; i++) begin
      upgrade_t upgrade;
      upgrade.upgrader = $urandom_range(CORES - 1);
      upgrade.sharer = partner(upgrade.upgrader);
      upgrade.line = make_line(i % 8, (i / 8) % 512, 5000 + i);
      upgrades.push_back(upgrade);
    end
    foreach (port_open[s]) begin
      port_open[s] = 0;
      port_slice_peak[s] = 0;
    end
    port_peak = 0;
    port_cycle = 0;
    trip_min = 1 << 30;
    trip_max = 0;
    port_watch = 1;

    // sharers, outside the window
    foreach (upgrades[i]) begin
      while (req_queue.size() >= 4)
        @(negedge clk);
      must_issue(upgrades[i].upgrader, OP_READ_SHARED, upgrades[i].line);
    end
    foreach (upgrades[i]) begin
      while (req_queue.size() >= 4)
        @(negedge clk);
      must_issue(upgrades[i].sharer, OP_READ_SHARED, upgrades[i].line);
    end
    drain(2000, "workload sharers");

    // one upgrade a cycle with a 200-cycle snoop round trip at the ports
    set_delays(199);
    age_bound = 3000;
    next = 0;
    elapsed = 0;
    start_count = 0;
    peak_port_bound = 1;
    occupancy_watch = 1;
    occupancy_reading = 1;
    fork
      watch_occupancy();
    join_none
    while (elapsed < warm + window) begin
      @(negedge clk);
      elapsed++;
      if (elapsed == warm)
        start_count = requests_sent;
      if (req_queue.size() < 2) begin
        if (next == count)
          fail("workload ran out of upgrades");
        must_issue(upgrades[next].upgrader, OP_CLEAN_UNIQUE, upgrades[next].line);
        next++;
      end
    end
    end_count = requests_sent;
    occupancy_watch = 0;
    drain(3000, "workload upgrades");
    port_watch = 0;

    for (int i = 0; i < next; i++) begin
      logic [45:0] line;
      line = upgrades[i].line;
      if (!snoops_by_line.exists(line) || snoops_by_line[line] != 1 || invalid_log[line] != 64'd1 << upgrades[i].sharer)
        fail($sformatf("workload upgrade of line %h by core %0d did not invalidate core %0d alone", line,
                       upgrades[i].upgrader, upgrades[i].sharer));
      if (state_of(upgrades[i].upgrader, line) != ST_UD || state_of(upgrades[i].sharer, line) != ST_I)
        fail($sformatf("workload line %h not left with core %0d as its only owner", line, upgrades[i].upgrader));
    end
    rate = (end_count - start_count) * 1000 / window;
    $display("workload: %0d upgrades, %0d in the %0d-cycle window, snoop round trip %0d to %0d cycles", next,
             end_count - start_count, window, trip_min, trip_max);
    $display("FIGURE req_per_kcycle %0d", rate);
    $display("FIGURE pending_peak_entries %0d", port_peak);
    if (trip_min != 200 || trip_max != 200)
      fail($sformatf("snoop round trip %0d to %0d cycles, not 200", trip_min, trip_max));
    if (port_peak > 32)
      fail($sformatf("%0d requests open in one slice, above the 32 pending entries", port_peak));
    wait (!occupancy_reading);
    peaks_after_traffic();
    peak_port_bound = 0;
    held_peaks();
    peak_sweep();
  endtask

  // occupancy reads during the workload's window, slices in turn
  bit occupancy_watch;
  bit occupancy_reading;
  int count_read[8];

  task automatic watch_occupancy();
    logic [31:0] value;
    int slice;
    slice = 0;
    while (occupancy_watch) begin
      occupancy_read(slice, value);
      if (value[5:0] > count_read[slice])
        count_read[slice] = value[5:0];
      slice = (slice + 1) % 8;
    end
    occupancy_reading = 0;
  endtask

  // the ports cannot give the exact peak of random traffic, because requests wait in the
  // intake and grants wait for the shared RSP-out port for varying times
  task automatic peaks_after_traffic();
    logic [31:0] value;
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      occupancy_read(s, value);
      if (value[5:0] != 0)
        fail($sformatf("slice %0d shows %0d open entries after the workload drained", s, value[5:0]));
      if (value[21:16] < count_read[s])
        fail($sformatf("peak of slice %0d reads %0d after the workload, below the %0d entries read open", s,
                       value[21:16], count_read[s]));
      text = {text, $sformatf(" %0d (%0d to %0d)", value[21:16], count_read[s], peak_bound(s))};
    end
    $display("note: peak of each slice after the workload, with its bounds:%s", text);
  endtask

  // upgrades held open by late SnpInvalid answers, of which the first kept_count stay
  // open past a restart
  int held_count[8] = '{31, 27, 22, 13, 30, 19, 9, 25};
  int kept_count[8] = '{21, 10, 5, 12, 19, 3, 8, 17};

  function automatic logic [45:0] held_line(int s, int k);
    return make_line(s, 300 + k, 20000 + 32 * s + k);
  endfunction

  // kept upgrades come from clusters 4 to 7, whose sharers answer last
  function automatic int held_core(int s, int k);
    return (k < kept_count[s] ? 32 : 0) + (8 * s + k) % 32;
  endfunction

  // the first `count` held upgrades of a slice still wait for their answers
  function automatic bit held_waiting(int s, int count);
    for (int k = 0; k < count; k++)
      if (!invalid_unanswered.exists(held_line(s, k)) || invalid_unanswered[held_line(s, k)] == 0)
        return 0;
    return 1;
  endfunction

  function automatic bit early_closed(int s);
    for (int k = kept_count[s]; k < held_count[s]; k++)
      if (line_busy(held_core(s, k), held_line(s, k)))
        return 0;
    return 1;
  endfunction

  task automatic wait_snoops(int first, int count, string what);
    int waited;
    waited = 0;
    while (snoop_flits - first < count) begin
      @(negedge clk);
      waited++;
      if (waited > 1000)
        fail($sformatf("%s: %0d of %0d snoops sent", what, snoop_flits - first, count));
    end
  endtask

  task automatic held_peaks();
    int total;
    int snoops_before;
    int waited;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < held_count[s]; k++) begin
        must_issue(held_core(s, k), OP_READ_SHARED, held_line(s, k));
        must_issue(cluster_mate(held_core(s, k)), OP_READ_SHARED, held_line(s, k));
      end
    drain(3000, "sharers of held upgrades");

    // restart with no entry open
    for (int s = 0; s < 8; s++)
      occupancy_restart(s);
    occupancy_model(0, "restart with no entry open");
    occupancy_model(5, "restart with no entry open");

    // every upgrade open at once, the kept ones sent first
    for (int c = 0; c < CORES; c++)
      snoop_delay[c] = c < 32 ? 900 : 1900;
    snoops_before = snoop_flits;
    total = 0;
    for (int early = 0; early < 2; early++)
      for (int s = 0; s < 8; s++)
        for (int k = early ? kept_count[s] : 0; k < (early ? held_count[s] : kept_count[s]); k++) begin
          must_issue(held_core(s, k), OP_CLEAN_UNIQUE, held_line(s, k));
          total++;
        end
    wait_snoops(snoops_before, total, "held upgrades");
    for (int s = 0; s < 8; s++) begin
      occupancy_model(s, "upgrades held open");
      if (!held_waiting(s, held_count[s]))
        fail($sformatf("a held upgrade of slice %0d was answered before its occupancy was read", s));
    end

    // restart once the early ones have closed
    for (int s = 0; s < 8; s++) begin
      waited = 0;
      while (!early_closed(s)) begin
        @(negedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("early held upgrades of slice %0d did not close", s));
      end
      occupancy_restart(s);
      if (!held_waiting(s, kept_count[s]))
        fail($sformatf("a kept upgrade of slice %0d was answered before the restart", s));
    end
    drain(4000, "held upgrades");

    // neither the closes, nor a write of another register, nor a read may move it
    reg_write_word(slice_reg(0, 0), 32'h0);
    reg_write_word(slice_reg(1, 4), 32'h0);
    for (int s = 0; s < 8; s++)
      occupancy_model(s, "restart with kept upgrades open, after they closed");
    occupancy_model(0, "second read after the kept upgrades closed");
    occupancy_model(1, "second read after the kept upgrades closed");
    set_delays(8);
  endtask

  // peak sweep
  // a ReadShared miss in slice 0 is sent offset cycles after a fixed point, and the access
  // starts on the next falling edge of reg_clk, eight cycles a period, so each offset
  // moves the request one cycle against the register node's cycle of the access
  int sweep_requests_sent;

  task automatic sweep_point(bit write, int offset, output logic [31:0] value);
    logic [45:0] line;
    line = make_line(0, 400 + sweep_requests_sent % 64, 21000 + sweep_requests_sent);
    sweep_requests_sent++;
    @(posedge reg_clk);
    @(negedge clk);
    fork
      if (write)
        occupancy_restart(0);
      else
        occupancy_read(0, value);
      begin
        wait_cycles(offset);
        must_issue(1, OP_READ_SHARED, line);
      end
    join
    wait_done(1, line, 1000);
  endtask

  function automatic logic [45:0] sweep_held_line(int k);
    return make_line(0, 470 + k, 21200 + k);
  endfunction

  task automatic peak_sweep();
    logic [31:0] value;
    int first;
    int last;
    int offset;
    int snoops_before;
    int peak;
    string text;

    // reads, with the table otherwise empty
    first = -1;
    last = -1;
    offset = 6;
    while (last < 0 || offset < last + 3) begin
      sweep_point(0, offset, value);
      if (value[5:0] > 1)
        fail($sformatf("slice 0 shows %0d open entries with one request sent", value[5:0]));
      if (value[5:0] == 1) begin
        if (first < 0)
          first = offset;
        else if (last != offset - 1)
          fail($sformatf("reads counted the sweep's request at offsets %0d to %0d and again at %0d", first, last,
                         offset));
        last = offset;
      end
      offset++;
      if (offset > 64)
        fail("no read of the peak sweep counted its request");
    end
    if (first < 8)
      fail($sformatf("the peak sweep's reads counted its request from offset %0d, before the sweep's start", first));

    // restarts with 30 entries held, so that a restart at 31 needs every low bit
    for (int k = 0; k < 30; k++) begin
      must_issue(24 + k % 8, OP_READ_SHARED, sweep_held_line(k));
      must_issue(cluster_mate(24 + k % 8), OP_READ_SHARED, sweep_held_line(k));
    end
    drain(2000, "sharers of the sweep's held upgrades");
    set_delays(1600);
    snoops_before = snoop_flits;
    for (int k = 0; k < 30; k++)
      must_issue(24 + k % 8, OP_CLEAN_UNIQUE, sweep_held_line(k));
    wait_snoops(snoops_before, 30, "held upgrades of the peak sweep");
    text = "";
    for (offset = first - 2; offset <= last + 3; offset++) begin
      sweep_point(1, offset, value);
      occupancy_read(0, value);
      peak = value[21:16];
      text = {text, $sformatf(" %0d", peak)};
      if (value[5:0] != 30 || peak != (offset < first ? 30 : 31))
        fail($sformatf("restart at offset %0d of the peak sweep: %0d open entries and a peak of %0d, expected 30 and %0d",
                       offset, value[5:0], peak, offset < first ? 30 : 31));
    end
    for (int k = 0; k < 30; k++)
      if (!invalid_unanswered.exists(sweep_held_line(k)) || invalid_unanswered[sweep_held_line(k)] == 0)
        fail("a held upgrade of the peak sweep was answered during the sweep");
    drain(3000, "held upgrades of the peak sweep");
    occupancy_expect(0, 0, 31, "after the peak sweep");
    $display("note: peak sweep counted its request at offsets %0d to %0d; restarts from offset %0d read%s", first,
             last, first - 2, text);
    set_delays(8);
  endtask

  // storm: upgrades of lines held by every cluster, then three-snoop upgrades
  task automatic test_storm();
    logic [45:0] storm_lines[$];
    logic [45:0] three_lines[$];
    int first_cycle;
    int snoops_before;
    int rate;
    set_delays(4);
    pair_responses = 1;
    for (int i = 0; i < 24; i++)
      storm_lines.push_back(make_line(i % 8, 100 + i, 9000 + i));
    foreach (storm_lines[i])
      for (int k = 0; k < 8; k++)
        must_issue(9 * k, OP_READ_SHARED, storm_lines[i]);
    drain(3000, "storm reads");
    first_cycle = cycle;
    snoops_before = snoop_flits;
    foreach (storm_lines[i])
      must_issue(9 * (i % 8), OP_CLEAN_UNIQUE, storm_lines[i]);
    drain(6000, "storm upgrades");
    foreach (storm_lines[i])
      if (snoops_by_line[storm_lines[i]] != 63)
        fail($sformatf("all-cluster upgrade of line %h sent %0d snoops, expected 63", storm_lines[i],
                       snoops_by_line[storm_lines[i]]));
    $display("note: %0d SNP flits in %0d cycles, %0d cycles with both RSP-in lanes busy",
             snoop_flits - snoops_before, cycle - first_cycle, both_lanes_cycles);
    for (int i = 0; i < 48; i++) begin
      logic [45:0] line;
      int a;
      int b;
      line = make_line(i % 8, 200 + i, 9100 + i);
      a = i % CORES;
      b = ((a & 56) + 8 + 8 * (i % 3)) % CORES | (((a & 7) + 1 + (i % 5)) & 7);
      three_lines.push_back(line);
      must_issue(a, OP_READ_SHARED, line);
      must_issue(b, OP_READ_SHARED, line);
    end
    drain(3000, "three-snoop reads");
    first_cycle = cycle;
    foreach (three_lines[i])
      must_issue(i % CORES, OP_CLEAN_UNIQUE, three_lines[i]);
    drain(3000, "three-snoop upgrades");
    foreach (three_lines[i])
      if (snoops_by_line[three_lines[i]] != 3)
        fail($sformatf("upgrade of line %h with one far sharer sent %0d snoops, expected 3", three_lines[i],
                       snoops_by_line[three_lines[i]]));
    rate = three_lines.size() * 1000 / (cycle - first_cycle);
    $display("note: three-snoop upgrade rate %0d per 1000 cycles", rate);
    pair_responses = 0;
    picker_wraps();
    audit_ecc_clean();
  endtask

  function automatic logic [45:0] wrap_line(int s, int j, int batch);
    return make_line(s, 300 + 40 * batch + j, 34'h3_FFFF_FFFF ^ longint'(64 * s + 32 * batch + j));
  endfunction

  // 31 upgrades a slice fill entries 0 to 30 in order, and the one sharer of entry j
  // answers 40 j cycles sooner than that of entry 0, so the entries close from 30 down.
  // A second 31 upgrades a slice, whose sharers answer late, wait at the intake and take
  // each entry as it closes; the picker's pointer is then above every request, and it
  // wraps onto entries 30 down to 0 in turn. The tags are all ones but for their low
  // bits, so every entry holds an address with its high bits set.
  task automatic picker_wraps();
    for (int j = 0; j < 31; j++) begin
      snoop_delay[j] = 1400 - 40 * j;
      snoop_delay[32 + j] = 1800;
    end
    for (int j = 0; j < 31; j++)
      for (int s = 0; s < 8; s++)
        for (int batch = 0; batch < 2; batch++) begin
          must_issue(32 * batch + j, OP_READ_SHARED, wrap_line(s, j, batch));
          must_issue(cluster_mate(32 * batch + j), OP_READ_SHARED, wrap_line(s, j, batch));
        end
    drain(4000, "sharers for the picker wraps");
    for (int batch = 0; batch < 2; batch++)
      for (int j = 0; j < 31; j++)
        for (int s = 0; s < 8; s++)
          must_issue(cluster_mate(32 * batch + j), OP_CLEAN_UNIQUE, wrap_line(s, j, batch));
    drain(6000, "upgrades for the picker wraps");
    for (int batch = 0; batch < 2; batch++)
      for (int j = 0; j < 31; j++)
        for (int s = 0; s < 8; s++)
          expect_invalidated(wrap_line(s, j, batch), 64'd1 << (32 * batch + j), "upgrade in the picker wraps");
    set_delays(4);
  endtask

  // logged snoops against a directed expectation
  task automatic expect_invalidated(logic [45:0] line, logic [63:0] expected, string what);
    logic [63:0] seen;
    seen = invalid_log.exists(line) ? invalid_log[line] : 64'd0;
    if (seen !== expected)
      fail($sformatf("%s: line %h had SnpInvalid to cores %h, expected %h", what, line, seen, expected));
    invalid_log.delete(line);
  endtask

  task automatic expect_evicted(logic [45:0] line, logic [63:0] expected, string what);
    logic [63:0] seen;
    seen = evict_log.exists(line) ? evict_log[line] : 64'd0;
    if (seen !== expected)
      fail($sformatf("%s: line %h had SnpEvict to cores %h, expected %h", what, line, seen, expected));
    evict_log.delete(line);
  endtask

  // register audits at the end of a run
  task automatic audit_ecc_clean();
    drain(4000, "traffic before the ECC audit");
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 0), 32'h3, 32'h0, $sformatf("ECC_STATUS of slice %0d with no injection", s));
  endtask

  task automatic audit_request_counts();
    drain(4000, "traffic before the request audit");
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 6), 32'hFFFF_FFFF, req_per_slice[s], $sformatf("REQ_COUNT of slice %0d", s));
  endtask

  // two sharers of one cluster, so an upgrade sends one snoop
  function automatic int cluster_mate(int core);
    return (core & 56) | ((core + 1) & 7);
  endfunction

  // the 33 upgrades a slice hold every entry but the one kept for evictions, and no set
  // of this run fills
  task automatic expect_usable_peak(int slice, logic [31:0] value, string what);
    int evictions;
    evictions = snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER];
    if (evictions != 0)
      fail($sformatf("%0d evictions in conflicts, whose sets never fill", evictions));
    if (value[21:16] != 31)
      fail($sformatf("peak of slice %0d reads %0d after %s, expected the 31 entries beside the reserved one", slice,
                     value[21:16], what));
  endtask

  // conflicts: gaps of 1 to 4 cycles, hazards, both lanes, full tables, on every slice
  task automatic test_conflicts();
    logic [45:0] list[$];
    logic [31:0] value;

    // one line, four sharers, two upgrades and a ReadUnique
    for (int s = 0; s < 8; s++) begin
      logic [45:0] line;
      logic [63:0] readers;
      int g;
      g = s % 4 + 1;
      line = make_line(s, 40 + s, 300 + s);
      readers = '0;
      for (int k = 0; k < 4; k++) begin
        must_issue((s + 9 * k) % CORES, OP_READ_SHARED, line);
        readers[(s + 9 * k) % CORES] = 1'b1;
        wait_cycles(g);
      end
      drain(2000, "same-line reads");
      must_issue(s, OP_CLEAN_UNIQUE, line);
      wait_cycles(g);
      must_issue(s + 9, OP_CLEAN_UNIQUE, line);
      wait_cycles(g);
      must_issue(s + 18, OP_READ_UNIQUE, line);
      drain(2000, "same-line upgrades");
      readers[s] = 1'b0;
      expect_invalidated(line, cover_set(readers | (64'd1 << s)) & ~(64'd1 << s), "upgrade of a line with four sharers");
      list.push_back(line);
    end

    // three lines of one set and one of the same bank, at two gaps on every slice
    for (int s = 0; s < 8; s++) begin
      for (int round = 0; round < 2; round++) begin
        logic [45:0] lines_here[4];
        int first[4];
        int g;
        g = (s + 2 * round) % 4 + 1;
        for (int k = 0; k < 4; k++) begin
          lines_here[k] = make_line(s, k == 3 ? 66 + 2 * g : 64 + 2 * g, 400 + 40 * s + 10 * round + k);
          first[k] = (8 * (k + 2 * round) + s) % CORES;
        end
        for (int k = 0; k < 4; k++) begin
          must_issue(first[k], OP_READ_SHARED, lines_here[k]);
          wait_cycles(g);
        end
        drain(2000, "same-set misses");
        for (int k = 0; k < 4; k++) begin
          must_issue(cluster_mate(first[k]), OP_READ_SHARED, lines_here[k]);
          wait_cycles(g);
        end
        drain(2000, "same-set hits");
        for (int k = 0; k < 4; k++) begin
          must_issue(first[k], OP_CLEAN_UNIQUE, lines_here[k]);
          wait_cycles(g);
        end
        drain(2000, "same-set upgrades");
        for (int k = 0; k < 4; k++)
          expect_invalidated(lines_here[k], 64'd1 << cluster_mate(first[k]), "same-set upgrade");
      end
    end

    // a forwarded read, then an upgrade of the two-core entry
    for (int s = 0; s < 8; s++) begin
      logic [45:0] line;
      line = make_line(s, 50, 350 + s);
      must_issue(9 * s % CORES, OP_READ_SHARED, line);
    end
    drain(2000, "forward setup");
    for (int s = 0; s < 8; s++)
      must_issue(9 * s % CORES, OP_CLEAN_UNIQUE, make_line(s, 50, 350 + s));
    drain(2000, "forward setup");
    for (int s = 0; s < 8; s++)
      must_issue(8 * ((s + 3) % 8) + (s + 5) % 8, OP_READ_SHARED, make_line(s, 50, 350 + s));
    drain(2000, "forwarded reads");
    for (int s = 0; s < 8; s++)
      must_issue(8 * ((s + 3) % 8) + (s + 5) % 8, OP_CLEAN_UNIQUE, make_line(s, 50, 350 + s));
    drain(2000, "upgrades after a forward");
    for (int s = 0; s < 8; s++) begin
      int owner;
      int reader;
      owner = 9 * s % CORES;
      reader = 8 * ((s + 3) % 8) + (s + 5) % 8;
      expect_invalidated(make_line(s, 50, 350 + s),
                         cover_set((64'd1 << owner) | (64'd1 << reader)) & ~(64'd1 << reader),
                         "upgrade after a shared forward");
    end

    // hazard hand-over on every slice
    mem_write_latency = 60;
    mem_read_latency = 10;
    for (int s = 0; s < 8; s++) begin
      logic [45:0] line;
      int g;
      g = s % 4 + 1;
      line = make_line(s, 90 + g, 600 + s);
      must_issue(5, OP_READ_SHARED, line);
      drain(2000, "hazard setup");
      must_issue(5, OP_CLEAN_UNIQUE, line);
      drain(2000, "hazard setup");
      must_issue(5, OP_WRITE_BACK, line);
      wait_cycles(g);
      must_issue(6, OP_READ_SHARED, line);
      wait_cycles(1);
      must_issue(7, OP_READ_UNIQUE, line);
      drain(3000, "hazard hand-over");
    end

    // both lanes on one counter
    pair_responses = 1;
    set_delays(6);
    for (int i = 0; i < 8; i++) begin
      logic [45:0] line;
      line = make_line(i, 130, 700 + i);
      must_issue(0, OP_READ_SHARED, line);
      must_issue(9, OP_READ_SHARED, line);
      must_issue(18, OP_READ_SHARED, line);
      drain(2000, "paired-response setup");
      must_issue(0, OP_CLEAN_UNIQUE, line);
      drain(2000, "paired responses");
    end
    pair_responses = 0;
    if (same_entry_pairs == 0)
      fail("no cycle carried two responses for one entry");
    $display("note: %0d cycles carried two responses for one entry", same_entry_pairs);

    // full pending table on every slice
    // two entries of each slice have a sharer that answers at once, so the two waiting
    // upgrades take entries in mid-table and the snoop picker wraps to them
    set_delays(8);
    list.delete();
    for (int k = 0; k < 33; k++)
      for (int s = 0; s < 8; s++) begin
        logic [45:0] line;
        int first;
        line = make_line(s, 140 + k, 800 + 40 * s + k);
        list.push_back(line);
        if (k == 19 || k == (4 * s + 2) % 31)
          first = 56 + s % 7;
        else
          first = 8 * ((k + s) % 7) + k % 7;
        must_issue(first, OP_READ_SHARED, line);
        must_issue(k == 19 || k == (4 * s + 2) % 31 ? 63 : 8 * ((k + s) % 7) + (k + 1) % 7, OP_READ_SHARED, line);
      end
    drain(4000, "pending-table setup");
    set_delays(400);
    snoop_delay[63] = 20;
    foreach (list[i]) begin
      int k;
      int s;
      k = i / 8;
      s = i % 8;
      must_issue(k == 19 || k == (4 * s + 2) % 31 ? 56 + s % 7 : 8 * ((k + s) % 7) + k % 7, OP_CLEAN_UNIQUE,
                 list[i]);
    end
    wait_cycles(300);
    for (int s = 0; s < 8; s++) begin
      int target;
      target = (5 * s + 22) % 31;
      foreach (list[i])
        if (i % 8 == s && snoop_entry.exists(list[i]) && snoop_entry[list[i]] == target &&
            !line_busy(48 + s, list[i]) && state_of(48 + s, list[i]) == ST_I) begin
          must_issue(48 + s, OP_READ_SHARED, list[i]);
          break;
        end
    end
    wait_cycles(20);
    occupancy_read(5, value);
    $display("note: slice 5 occupancy %0d pending entries, peak %0d, with 33 upgrades queued", value[5:0],
             value[21:16]);
    if (value[5:0] < 24)
      fail($sformatf("slice 5 holds only %0d open entries with 33 upgrades waiting", value[5:0]));
    expect_usable_peak(5, value, "33 upgrades queued");
    drain(4000, "full pending table");
    foreach (list[i]) begin
      int k;
      int s;
      k = i / 8;
      s = i % 8;
      expect_invalidated(list[i], 64'd1 << (k == 19 || k == (4 * s + 2) % 31 ? 63 : 8 * ((k + s) % 7) + (k + 1) % 7),
                         "upgrade in a full pending table");
    end
    set_delays(8);

    // full hazard table on every slice
    // write acknowledgments are staggered by hazard entry, so each read waits at the
    // intake head on its own entry
    list.delete();
    for (int k = 0; k < 9; k++)
      for (int s = 0; s < 8; s++) begin
        logic [45:0] line;
        line = make_line(s, 200 + 3 * k, 900 + 10 * s + k);
        list.push_back(line);
        must_issue(8 * s + k % 8, OP_READ_SHARED, line);
      end
    drain(2000, "hazard-table setup");
    foreach (list[i])
      must_issue(8 * (i % 8) + (i / 8) % 8, OP_CLEAN_UNIQUE, list[i]);
    drain(2000, "hazard-table setup");
    mem_write_latency = 300;
    hazard_stagger = 80;
    for (int i = 0; i < 64; i++)
      must_issue(8 * (i % 8) + i / 8, OP_WRITE_BACK, list[i]);
    wait_cycles(100);
    occupancy_read(1, value);
    expect_usable_peak(1, value, "a full hazard table");
    $display("note: slice 1 has %0d hazard entries live", value[11:8]);
    if (value[11:8] != 8)
      fail($sformatf("slice 1 shows %0d live hazard entries, expected 8", value[11:8]));
    for (int s = 0; s < 8; s++)
      must_issue(8 * s, OP_WRITE_BACK, list[64 + s]);
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 8; s++)
        must_issue(40 + (k + s) % 8 + 8 * (s % 3), OP_READ_SHARED, list[8 * ((s + k) % 8) + s]);
    drain(4000, "full hazard table");
    hazard_stagger = 0;

    // the table again, whose entries must all have come back, the first freed one
    // included after it served the ninth WriteBack
    list.delete();
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 8; s++) begin
        list.push_back(make_line(s, 230 + 3 * k, 1950 + 10 * s + k));
        must_issue(8 * s + k, OP_READ_SHARED, list[$]);
      end
    drain(2000, "second hazard-table setup");
    foreach (list[i])
      must_issue(8 * (i % 8) + i / 8, OP_CLEAN_UNIQUE, list[i]);
    drain(2000, "second hazard-table setup");
    mem_write_latency = 1500;
    foreach (list[i])
      must_issue(8 * (i % 8) + i / 8, OP_WRITE_BACK, list[i]);
    wait_cycles(150);
    for (int s = 0; s < 8; s++) begin
      occupancy_read(s, value);
      expect_usable_peak(s, value, "the second full hazard table");
      if (value[11:8] != 8 || hazard_live[s] != 8)
        fail($sformatf("slice %0d shows %0d live hazard entries in the second fill, expected 8 (bench %0d)", s,
                       value[11:8], hazard_live[s]));
    end
    drain(4000, "second full hazard table");
    mem_write_latency = 30;
    mem_read_latency = 20;
    hazard_rounds();
    queued_behind_writeback();
    pending_bursts();
    audit_ecc_clean();
  endtask

  function automatic logic [45:0] hazard_line(int round, int s, int e);
    return make_line(s, 260 + 8 * e + round, 3000 + 100 * round + 10 * s + e);
  endfunction

  task automatic wait_hazards(int count, string what);
    int waited;
    waited = 0;
    for (int s = 0; s < 8; s++)
      while (hazard_live[s] != count) begin
        @(negedge clk);
        waited++;
        if (waited > 1000)
          fail($sformatf("%s: slice %0d has %0d WriteBacks granted, expected %0d", what, s, hazard_live[s], count));
      end
  endtask

  // eight WriteBacks per slice wait for memory while a read of each line queues at the
  // intake; the writes end in the order of the reads, so each read reaches the head with
  // its own entry live. Round r reads entry (p + r) mod 8 at queue position p, so over
  // the rounds every queue slot carries a read against every hazard entry.
  task automatic hazard_rounds();
    int release_base;
    for (int round = 0; round < 8; round++) begin
      for (int e = 0; e < 8; e++)
        for (int s = 0; s < 8; s++)
          must_issue(8 * s + e, OP_READ_UNIQUE, hazard_line(round, s, e));
      drain(3000, "hazard round setup");
      release_base = cycle + 320;
      for (int e = 0; e < 8; e++)
        for (int s = 0; s < 8; s++) begin
          write_due[hazard_line(round, s, e)] = release_base + 40 * ((e - round) & 7);
          must_issue(8 * s + e, OP_WRITE_BACK, hazard_line(round, s, e));
        end
      wait_hazards(8, "hazard round");
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 8; s++)
          must_issue(8 * ((s + 1) % 8) + p, OP_READ_SHARED, hazard_line(round, s, (p + round) % 8));
      drain(3000, "reads behind live hazard entries");
    end
  endtask

  // a read held on a live entry keeps the intake queued; behind it a WriteBack, another
  // read and a read of the WriteBack's line (in a slot when the entry is reserved), then
  // a second WriteBack with a read of its line right behind it. Each pass moves the
  // queue pointers on by five slots, so over seven passes the read two places behind its
  // WriteBack sits in every slot.
  task automatic queued_behind_writeback();
    logic [45:0] owned[8][4];
    logic [45:0] other[8];
    for (int pass = 0; pass < 7; pass++) begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          owned[s][k] = make_line(s, 330 + k, 3900 + 100 * pass + 10 * s + k);
          must_issue(8 * s + k, OP_READ_UNIQUE, owned[s][k]);
        end
        other[s] = make_line(s, 335, 3990 + 100 * pass + s);
      end
      drain(2000, "queued WriteBack setup");
      for (int k = 0; k < 2; k++)
        for (int s = 0; s < 8; s++) begin
          write_due[owned[s][k]] = cycle + (k == 0 ? 700 : 250);
          must_issue(8 * s + k, OP_WRITE_BACK, owned[s][k]);
        end
      wait_hazards(2, "queued WriteBack setup");
      for (int s = 0; s < 8; s++) begin
        int reader;
        reader = 8 * ((s + 1) % 8) + 4;
        write_due[owned[s][2]] = cycle + 450;
        write_due[owned[s][3]] = cycle + 600;
        must_issue(reader, OP_READ_SHARED, owned[s][1]);
        must_issue(8 * s + 2, OP_WRITE_BACK, owned[s][2]);
        must_issue(reader + 1, OP_READ_SHARED, other[s]);
        must_issue(reader + 2, OP_READ_SHARED, owned[s][2]);
        must_issue(8 * s + 3, OP_WRITE_BACK, owned[s][3]);
        must_issue(reader + 3, OP_READ_SHARED, owned[s][3]);
      end
      drain(3000, "reads queued behind WriteBacks");
    end
  endtask

  // bursts of requests to one slice after another, so the pending table fills with
  // allocations in back-to-back cycles; the sets alternate banks in fours, which keeps
  // a lookup clear of the write four cycles ahead
  function automatic logic [45:0] burst_line(int s, int i);
    return make_line(s, 380 + 2 * i + (i / 4) % 2, 2100 + 40 * s + i);
  endfunction

  function automatic logic [45:0] owned_line(int s, int j);
    return make_line(s, 440 + 2 * j + (j / 4) % 2, 2500 + 20 * s + j);
  endfunction

  // half of the first burst answers sooner: odd entries in slices 0 to 3, even ones in 4 to 7
  function automatic bit burst_quick(int s, int i);
    return i % 2 == (s < 4 ? 1 : 0);
  endfunction

  function automatic int burst_core(int s, int i);
    return burst_quick(s, i) ? 56 + i % 8 : 8 * (i % 7) + (s + i / 7) % 8;
  endfunction

  task automatic pending_bursts();
    int txn[8];
    int core;
    int latency;
    set_delays(8);
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 30; i++) begin
        must_issue(burst_core(s, i), OP_READ_SHARED, burst_line(s, i));
        must_issue(cluster_mate(burst_core(s, i)), OP_READ_SHARED, burst_line(s, i));
      end
      for (int j = 0; j < 15; j++)
        must_issue(56 + j % 8, OP_READ_SHARED, owned_line(s, j));
    end
    drain(3000, "burst setup");
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 15; j++)
        must_issue(56 + j % 8, OP_CLEAN_UNIQUE, owned_line(s, j));
    drain(3000, "burst setup");

    // thirty upgrades a slice, each with one snoop
    set_delays(1800);
    for (int c = 56; c < 64; c++)
      snoop_delay[c] = 700;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 30; i++)
        must_issue(burst_core(s, i), OP_CLEAN_UNIQUE, burst_line(s, i));
    wait_cycles(300);

    // a read passes thirty open entries of other sets at the idle latency
    for (int s = 0; s < 8; s++) begin
      core = 40 + s;
      txn[s] = issue(core, OP_READ_SHARED, make_line(s, 470 + s, 2900 + s));
      if (txn[s] < 0)
        fail("read beside a full pending table could not be issued");
      wait_done(core, make_line(s, 470 + s, 2900 + s), 400);
      latency = grant_cycle[{core[5:0], txn[s][7:0]}] - sent_cycle[{core[5:0], txn[s][7:0]}];
      if (latency > 13)
        fail($sformatf("read in slice %0d beside 30 open entries granted after %0d cycles", s, latency));
    end

    // once the quick half has closed, forwarded reads fill the holes it left, and a
    // read right behind them takes the last free entry
    wait_cycles(700);
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 15; j++)
        must_issue(8 * (j % 7) + (s + 3) % 8, OP_READ_SHARED, owned_line(s, j));
      must_issue(48 + s, OP_READ_SHARED, make_line(s, 478, 2950 + s));
    end
    drain(4000, "bursts into a pending table with holes");
    set_delays(8);
  endtask

  // evictions and parking on every slice
  function automatic int evict_owner(int index);
    return 8 * (index % 8) + index / 16;
  endfunction

  int park_depths[8] = '{8, 12, 16, 21, 25, 17, 0, 4};
  int filler_count[8] = '{0, 4, 8, 12, 16, 20, 22, 22};

  // the first four holders of a held set take the ways whose index has bit 1 set
  int holder_way[8] = '{2, 3, 6, 7, 0, 1, 4, 5};

  function automatic int filler_core(int s, int f);
    return 8 * (f % 7) + (s + 1 + f / 7) % 8;
  endfunction

  function automatic int park_depth(int s);
    return park_depths[s];
  endfunction

  // slice and first list index of the parking set-up, by list index
  function automatic int park_slice(int index);
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += park_depths[s];
      if (index < total)
        return s;
    end
    return 7;
  endfunction

  function automatic int park_base(int index);
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      if (index < total + park_depths[s])
        return total;
      total += park_depths[s];
    end
    return total;
  endfunction

  function automatic int holder_of(logic [63:0] cores);
    for (int c = 0; c < CORES; c++)
      if (cores[c])
        return c;
    return 0;
  endfunction

  task automatic test_evict();
    logic [45:0] list[$];
    int owner_before;
    int sharer_before;
    int park_txn[8];
    int holder_txn[64];
    logic [45:0] ring_line[8][8];
    logic [63:0] ring_holders[8][8];
    int ring_last[8];

    // two full sets a slice, one in each bank, each line read by two cores of a cluster
    // the upgrades then show whether every way of every macro kept its entry
    for (int i = 0; i < 128; i++)
      list.push_back(make_line(i / 16, 24 + 4 * (i / 16) + (i / 8) % 2, 500 + i));
    foreach (list[i])
      must_issue(evict_owner(i), OP_READ_SHARED, list[i]);
    drain(3000, "set fill");
    foreach (list[i])
      must_issue(cluster_mate(evict_owner(i)), OP_READ_SHARED, list[i]);
    drain(3000, "set fill");
    foreach (list[i])
      must_issue(evict_owner(i), OP_CLEAN_UNIQUE, list[i]);
    drain(3000, "set fill upgrades");
    foreach (list[i])
      expect_invalidated(list[i], 64'd1 << cluster_mate(evict_owner(i)), "upgrade in a full set");

    // a miss in each full set, two a slice at once, so one waits for the other's eviction
    owner_before = snoops_by_opcode[SNP_EVICT_OWNER];
    sharer_before = snoops_by_opcode[SNP_EVICT];
    for (int set_index = 0; set_index < 16; set_index++)
      must_issue(8 * (set_index / 2) + 3 + 2 * (set_index % 2), OP_READ_SHARED,
                 make_line(set_index / 2, 24 + 4 * (set_index / 2) + set_index % 2, 700 + set_index));
    drain(3000, "misses in full sets");
    if (snoops_by_opcode[SNP_EVICT_OWNER] - owner_before != 16 || snoops_by_opcode[SNP_EVICT] != sharer_before)
      fail($sformatf("16 misses in full owned sets sent %0d SnpEvictOwner and %0d SnpEvict",
                     snoops_by_opcode[SNP_EVICT_OWNER] - owner_before, snoops_by_opcode[SNP_EVICT] - sharer_before));
    for (int set_index = 0; set_index < 16; set_index++) begin
      int victims;
      victims = 0;
      for (int w = 0; w < 8; w++) begin
        int i;
        i = 8 * set_index + w;
        if (evict_log.exists(list[i])) begin
          victims++;
          expect_evicted(list[i], 64'd1 << evict_owner(i), "owned victim");
          must_issue(60, OP_READ_SHARED, list[i]);
        end
      end
      if (victims != 1)
        fail($sformatf("a miss in full set %0d of slice %0d evicted %0d lines", 24 + 4 * (set_index / 2) + set_index % 2,
                       set_index / 2, victims));
    end
    drain(3000, "reads of evicted lines");

    // shared victims, back-invalidated in every core of their clusters and positions
    list.delete();
    for (int i = 0; i < 64; i++) begin
      list.push_back(make_line(i / 8, 90 + i / 8, 800 + i));
      must_issue(8 * (i % 8) + (i / 8), OP_READ_SHARED, list[i]);
      must_issue(8 * ((i + 3) % 8) + (i / 8 + 5) % 8, OP_READ_SHARED, list[i]);
    end
    drain(3000, "shared set fill");
    sharer_before = snoops_by_opcode[SNP_EVICT];
    for (int s = 0; s < 8; s++)
      must_issue(62, OP_READ_SHARED, make_line(s, 90 + s, 880 + s));
    drain(3000, "misses in full shared sets");
    for (int s = 0; s < 8; s++) begin
      int victims;
      victims = 0;
      for (int w = 0; w < 8; w++) begin
        int i;
        i = 8 * s + w;
        ring_line[s][w] = list[i];
        ring_holders[s][w] = cover_set((64'd1 << (8 * (i % 8) + s)) | (64'd1 << (8 * ((i + 3) % 8) + (s + 5) % 8)));
        if (evict_log.exists(list[i])) begin
          victims++;
          expect_evicted(list[i], ring_holders[s][w], "shared victim");
          ring_last[s] = w;
        end
      end
      if (victims != 1)
        fail($sformatf("a miss in full shared set of slice %0d evicted %0d lines", s, victims));
      ring_line[s][ring_last[s]] = make_line(s, 90 + s, 880 + s);
      ring_holders[s][ring_last[s]] = 64'd1 << 62;
    end

    // nine more misses in each of these sets, one at a time, whose victims must take
    // the ways in turn, since no way is held; each new line takes its victim's way
    for (int round = 0; round < 9; round++) begin
      for (int s = 0; s < 8; s++)
        must_issue(48 + round, OP_READ_SHARED, make_line(s, 90 + s, 1600 + 8 * round + s));
      drain(3000, "round-robin misses");
      for (int s = 0; s < 8; s++) begin
        int victims;
        int way;
        victims = 0;
        way = -1;
        for (int w = 0; w < 8; w++)
          if (evict_log.exists(ring_line[s][w])) begin
            victims++;
            way = w;
            expect_evicted(ring_line[s][w], ring_holders[s][w], "round-robin victim");
          end
        if (victims != 1 || way != (ring_last[s] + 1) % 8)
          fail($sformatf("miss %0d in full set %0d of slice %0d evicted %0d lines, from way %0d after way %0d", round,
                         90 + s, s, victims, way, ring_last[s]));
        ring_line[s][way] = make_line(s, 90 + s, 1600 + 8 * round + s);
        ring_holders[s][way] = 64'd1 << (48 + round);
        ring_last[s] = way;
      end
    end

    // six more misses with a random subset of the ways held, each by an upgrade whose
    // sharer answers late or by a read forwarded from a dirty owner, which answers once
    // its slow write is acknowledged; the victim is the first way after the previous
    // victim that no open entry holds
    for (int round = 0; round < 6; round++) begin
      logic [7:0] held_ways[8];
      for (int s = 0; s < 8; s++) begin
        do
          held_ways[s] = 8'($urandom_range(254));
        while ($countones(held_ways[s]) < 2);
        for (int w = 0; w < 8; w++) begin
          int h;
          h = holder_of(ring_holders[s][w]);
          if (held_ways[s][w] && $countones(ring_holders[s][w]) == 1 && state_of(h, ring_line[s][w]) == ST_S)
            must_issue(cluster_mate(h), OP_READ_SHARED, ring_line[s][w]);
        end
      end
      drain(3000, "sharers of held ways");
      set_delays(300);
      mem_write_latency = 300;
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 8; w++)
          if (held_ways[s][w]) begin
            int h;
            h = holder_of(ring_holders[s][w]);
            if (state_of(h, ring_line[s][w]) == ST_S) begin
              must_issue(h, OP_CLEAN_UNIQUE, ring_line[s][w]);
              ring_holders[s][w] = 64'd1 << h;
            end else begin
              must_issue(cluster_mate(h), OP_READ_SHARED, ring_line[s][w]);
              ring_holders[s][w] = (64'd1 << h) | (64'd1 << cluster_mate(h));
            end
          end
      wait_cycles(100);
      for (int s = 0; s < 8; s++)
        must_issue(40 + round, OP_READ_SHARED, make_line(s, 90 + s, 1700 + 8 * round + s));

      // in the last round a new core reads each victim as soon as its eviction is seen,
      // and must wait for the eviction to end
      if (round == 5) begin
        int waited;
        int victim[8];
        foreach (victim[s])
          victim[s] = -1;
        waited = 0;
        while (victim[0] < 0 || victim[1] < 0 || victim[2] < 0 || victim[3] < 0 || victim[4] < 0 || victim[5] < 0 ||
               victim[6] < 0 || victim[7] < 0) begin
          @(negedge clk);
          for (int s = 0; s < 8; s++)
            for (int w = 0; w < 8; w++)
              if (victim[s] < 0 && evict_log.exists(ring_line[s][w])) begin
                victim[s] = w;
                must_issue(16 + s, OP_READ_SHARED, ring_line[s][w]);
              end
          waited++;
          if (waited > 400)
            fail("a miss beside held ways sent no eviction");
        end
      end
      drain(3000, "misses beside held ways");
      set_delays(8);
      mem_write_latency = 30;
      for (int s = 0; s < 8; s++) begin
        int victims;
        int way;
        int expected;
        victims = 0;
        way = -1;
        expected = (ring_last[s] + 1) % 8;
        while (held_ways[s][expected])
          expected = (expected + 1) % 8;
        for (int w = 0; w < 8; w++)
          if (evict_log.exists(ring_line[s][w]) && (round < 5 || way < 0 || evict_cycle[ring_line[s][w]] <
                                                   evict_cycle[ring_line[s][way]])) begin
            victims = round < 5 ? victims + 1 : 1;
            way = w;
          end
        if (way >= 0)
          expect_evicted(ring_line[s][way], ring_holders[s][way], "victim beside held ways");
        if (victims != 1 || way != expected)
          fail($sformatf("miss %0d in set %0d of slice %0d with ways %b held evicted %0d lines, from way %0d, expected %0d",
                         round, 90 + s, s, held_ways[s], victims, way, expected));
        ring_line[s][way] = make_line(s, 90 + s, 1700 + 8 * round + s);
        ring_holders[s][way] = 64'd1 << (40 + round);
        ring_last[s] = way;
      end
    end

    // every way of a set held by an open upgrade, so the miss parks until one closes;
    // upgrades of other sets open first take the lowest entries, a different number in
    // each slice, so that holders of ways 2, 3, 6 and 7 sit in every entry from 0 to 29
    list.delete();
    for (int i = 0; i < 64; i++) begin
      list.push_back(make_line(i / 8, 110 + i / 8, 900 + i));
      must_issue(8 * (i % 8) + i / 8, OP_READ_SHARED, list[i]);
      must_issue(cluster_mate(8 * (i % 8) + i / 8), OP_READ_SHARED, list[i]);
    end
    for (int s = 0; s < 8; s++)
      for (int f = 0; f < filler_count[s]; f++) begin
        must_issue(filler_core(s, f), OP_READ_SHARED, make_line(s, 190 + f, 3100 + 32 * s + f));
        must_issue(cluster_mate(filler_core(s, f)), OP_READ_SHARED, make_line(s, 190 + f, 3100 + 32 * s + f));
      end
    drain(3000, "held-set setup");
    set_delays(500);
    for (int s = 0; s < 8; s++)
      for (int f = 0; f < filler_count[s]; f++)
        must_issue(filler_core(s, f), OP_CLEAN_UNIQUE, make_line(s, 190 + f, 3100 + 32 * s + f));
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 8; s++) begin
        int w;
        w = holder_way[(k + (s == 7 ? 4 : 0)) % 8];
        holder_txn[8 * s + w] = issue(8 * w + s, OP_CLEAN_UNIQUE, list[8 * s + w]);
        if (holder_txn[8 * s + w] < 0)
          fail("held-set upgrade could not be issued");
      end
    wait_cycles(200);
    for (int s = 0; s < 8; s++) begin
      park_txn[s] = issue(61, OP_READ_SHARED, make_line(s, 110 + s, 980 + s));
      if (park_txn[s] < 0)
        fail("parked read could not be issued");
    end
    drain(4000, "parked misses");
    for (int s = 0; s < 8; s++)
      if (grant_cycle[{6'd61, park_txn[s][7:0]}] < sent_cycle[{6'd61, park_txn[s][7:0]}] + 250)
        fail($sformatf("a miss in slice %0d whose set was entirely held was granted before any way was free", s));
    set_delays(8);

    // six misses parked at once in one full set of every slice, behind a different number of
    // long upgrades, so that the parked requests hold every pending entry in some slice
    list.delete();
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 8; w++)
        must_issue(62 + w % 2, OP_READ_SHARED, make_line(s, 150 + s, 1200 + 8 * s + w));
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < park_depth(s); k++) begin
        logic [45:0] line;
        line = make_line(s, 160 + k, 1300 + 32 * s + k);
        list.push_back(line);
        must_issue(8 * (k % 7) + s % 7, OP_READ_SHARED, line);
        must_issue(cluster_mate(8 * (k % 7) + s % 7), OP_READ_SHARED, line);
      end
    drain(3000, "parking setup");
    set_delays(700);
    snoop_delay[62] = 40;
    snoop_delay[63] = 40;
    foreach (list[i])
      must_issue(8 * ((i - park_base(i)) % 7) + park_slice(i) % 7, OP_CLEAN_UNIQUE, list[i]);
    wait_cycles(80);
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < 8; s++)
        must_issue(8 * k + s, OP_READ_SHARED, make_line(s, 150 + s, 1500 + 8 * s + k));
    drain(4000, "parked misses behind long upgrades");
    set_delays(8);

    // random traffic within one set of every slice
    pool.delete();
    for (int i = 0; i < 96; i++)
      pool.push_back(make_line(i % 8, 130 + i % 8, 1100 + i));
    traffic_percent = 70;
    traffic_on = 1;
    wait_cycles(2000);
    traffic_on = 0;
    drain(6000, "one-set traffic");

    // last, so that the traffic of the phases above stays as it was
    victims_sweep();
    $display("note: %0d SnpEvict and %0d SnpEvictOwner sent", snoops_by_opcode[SNP_EVICT],
             snoops_by_opcode[SNP_EVICT_OWNER]);
    audit_ecc_clean();
    full_table_peaks();
  endtask

  // in the parking phase slice 4 holds 25 long upgrades and six parked misses, the 31
  // usable entries, while an eviction holds the reserved one
  task automatic full_table_peaks();
    logic [31:0] value;
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      occupancy_read(s, value);
      text = {text, $sformatf(" %0d (at most %0d)", value[21:16], peak_bound(s))};
      if (s == 4 && value[21:16] != 32)
        fail($sformatf("peak of slice 4 reads %0d after a full pending table, expected 32", value[21:16]));
    end
    $display("note: peak of each slice after evict, with its bound:%s", text);
  endtask

  // case files
  task automatic run_case(string path);
    int fd;
    int start;
    int count;
    int number;
    int core;
    int when;
    string text;
    string word;
    string op_text;
    logic [63:0] address;
    logic [45:0] touched[$];
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("case file %s cannot be opened", path));
    start = cycle;
    number = 0;
    $display("case %s", path);
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      number++;
      word = "";
      count = $sscanf(text, "%s", word);
      if (count < 1 || word.len() == 0 || word.getc(0) == "#")
        continue;
      if (word == "delay") begin
        if ($sscanf(text, "%s %d %d", word, core, when) != 3 || core < 0 || core >= CORES || when < 1)
          fail($sformatf("%s line %0d is malformed", path, number));
        snoop_delay[core] = when;
      end else if (word == "at") begin
        int op;
        int waited;
        if ($sscanf(text, "%s %d %d %s %h", word, when, core, op_text, address) != 5 || core < 0 || core >= CORES)
          fail($sformatf("%s line %0d is malformed", path, number));
        op = op_from_name(op_text);
        if (op < 0 || address[63:46] != 0)
          fail($sformatf("%s line %0d names an unknown request or address", path, number));
        while (cycle - start < when)
          @(negedge clk);
        waited = 0;
        while (line_busy(core, address[45:0])) begin
          @(negedge clk);
          waited++;
          if (waited > 5000)
            fail($sformatf("%s line %0d: core %0d stays busy on line %h", path, number, core, address[45:0]));
        end
        if (issue(core, op[2:0], address[45:0]) < 0)
          fail($sformatf("%s line %0d is malformed: core %0d cannot issue %s from state %s", path, number, core,
                         op_text, state_name(state_of(core, address[45:0]))));
        touched.push_back(address[45:0]);
      end else if (word == "drain") begin
        if ($sscanf(text, "%s %d", word, when) != 2 || when < 1)
          fail($sformatf("%s line %0d is malformed", path, number));
        drain(when, path);
      end else if (word == "reset") begin
        if ($sscanf(text, "%s %d", word, when) != 2)
          fail($sformatf("%s line %0d is malformed", path, number));
        while (cycle - start < when)
          @(negedge clk);
        core_reset(30);
        wait_link();
        touched.delete();
      end else begin
        fail($sformatf("%s line %0d has an unknown keyword %s", path, number, word));
      end
    end
    $fclose(fd);
    drain(6000, path);
    clean_lines(touched);
    set_delays(8);
  endtask

  task automatic run_case_index();
    int fd;
    int count;
    string text;
    string path;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/index.txt";
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("%s cannot be opened", path));
    count = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      path = "";
      if ($sscanf(text, "%s", path) < 1 || path.len() == 0 || path.getc(0) == "#")
        continue;
      run_case(path);
      count++;
    end
    $fclose(fd);
    if (count == 0)
      fail("the case index lists no case");
    $display("note: %0d case files run", count);
  endtask

  // upgrades opened ahead of the holders of ways 0 to 6 in victims_sweep, by slice: the holders
  // then take entries 0-6, 6-12, 12-18, 18-24, 23-29, 3-9, 9-15 and 15-21
  int entry_fillers[8] = '{0, 6, 12, 18, 23, 3, 9, 15};

  // victims beside held ways, swept (the last phase of evict): a full set in every slice, then
  // rounds of one miss a slice with some ways held, each by an upgrade whose sharer
  // answers late or by a read forwarded from a dirty owner. The victim is the first way
  // after the previous victim that no open entry holds. The first rounds hold the k ways
  // from the slice's round-robin pointer on, until every pointer has met every k from 1
  // to 7 in some slice. In the next round every slice holds ways 0 to 6, so that way 7
  // is the victim, with holders in seven entries in a row: upgrades of other sets opened
  // first take the entries below them (the table takes the lowest free entry), so that
  // the holders sit in entries 0 to 29 over the slices. In a last round each slice holds
  // the ways from its pointer to the first way whose index has bit 1 set, and the holder
  // of that way takes entry 30 behind the upgrades opened first
  task automatic victims_sweep();
    logic [45:0] list[$];
    logic [45:0] ring_line[8][8];
    logic [63:0] ring_holders[8][8];
    int ring_last[8];
    bit swept[8][8];
    int sweep_rounds;
    int extra_rounds;

    // one holder a line, as a holder's upgrade or a forwarded read then holds its way
    for (int i = 0; i < 64; i++) begin
      list.push_back(make_line(i / 8, 100 + i / 8, 800 + i));
      must_issue(8 * (i % 8) + (i / 8), OP_READ_SHARED, list[i]);
    end
    drain(3000, "set fill");
    for (int s = 0; s < 8; s++)
      must_issue(62, OP_READ_SHARED, make_line(s, 100 + s, 880 + s));
    drain(3000, "misses in full sets");
    for (int s = 0; s < 8; s++) begin
      int victims;
      victims = 0;
      for (int w = 0; w < 8; w++) begin
        ring_line[s][w] = list[8 * s + w];
        ring_holders[s][w] = 64'd1 << (8 * w + s);
        if (evict_log.exists(ring_line[s][w])) begin
          victims++;
          expect_evicted(ring_line[s][w], ring_holders[s][w], "victim in a full set");
          ring_last[s] = w;
        end
      end
      if (victims != 1)
        fail($sformatf("a miss in the full set of slice %0d evicted %0d lines", s, victims));
      ring_line[s][ring_last[s]] = make_line(s, 100 + s, 880 + s);
      ring_holders[s][ring_last[s]] = 64'd1 << 62;
    end

    foreach (swept[p, k])
      swept[p][k] = 1'b0;
    sweep_rounds = 0;
    extra_rounds = 0;
    for (int round = 0; extra_rounds < 2; round++) begin
      logic [7:0] held_ways[8];
      int reader[8];
      int fillers[8];
      int filler_set;
      int filler_tag;
      bit sweep;
      sweep = 0;
      foreach (swept[p, k])
        if (k > 0 && !swept[p][k])
          sweep = 1;
      if (sweep && round >= 16)
        fail("the held-way sweep left a pointer and count untried after 16 rounds");
      for (int s = 0; s < 8; s++) begin
        logic [63:0] set_holders;
        if (sweep) begin
          int pointer;
          int k;
          pointer = (ring_last[s] + 1) % 8;
          k = 0;
          for (int c = 7; c >= 1; c--)
            if (!swept[pointer][c])
              k = c;
          if (k == 0) begin
            // every count was tried at this pointer: move to the pointer with most untried
            int best;
            best = -1;
            for (int c = 1; c <= 7; c++) begin
              int untried;
              untried = 0;
              for (int j = 1; j <= 7; j++)
                untried += !swept[(pointer + c + 1) % 8][j];
              if (untried > best) begin
                best = untried;
                k = c;
              end
            end
          end
          swept[pointer][k] = 1;
          held_ways[s] = '0;
          for (int j = 0; j < k; j++)
            held_ways[s][(pointer + j) % 8] = 1'b1;
          fillers[s] = 0;
        end else if (extra_rounds == 0) begin
          held_ways[s] = 8'h7F;
          fillers[s] = entry_fillers[s];
        end else begin
          // entry 30: the ways from the pointer to the first way whose index has bit 1
          // set, the last of them (issued last) in entry 30 behind 31 - k upgrades; the
          // miss takes the first entry that one of those frees
          int pointer;
          int w;
          pointer = (ring_last[s] + 1) % 8;
          w = pointer;
          while (w % 4 < 2)
            w++;
          held_ways[s] = '0;
          for (int j = pointer; j <= w; j++)
            held_ways[s][j] = 1'b1;
          fillers[s] = 31 - (w - pointer + 1);
        end
        filler_set = extra_rounds == 0 ? 240 : 280;
        filler_tag = extra_rounds == 0 ? 3400 : 3700;
        for (int f = 0; f < fillers[s]; f++) begin
          must_issue(filler_core(s, f), OP_READ_SHARED, make_line(s, filler_set + f, filler_tag + 32 * s + f));
          must_issue(cluster_mate(filler_core(s, f)), OP_READ_SHARED, make_line(s, filler_set + f, filler_tag + 32 * s + f));
        end
        // a new core for the new line, which holds no other line of the set
        set_holders = '0;
        for (int w = 0; w < 8; w++)
          set_holders |= ring_holders[s][w];
        reader[s] = -1;
        for (int c = 0; c < 60; c++)
          if (reader[s] < 0 && !set_holders[c] && !set_holders[cluster_mate(c)])
            reader[s] = c;
        if (reader[s] < 0)
          fail($sformatf("no core is free of the held set of slice %0d", s));
        for (int w = 0; w < 8; w++) begin
          int h;
          h = holder_of(ring_holders[s][w]);
          if (held_ways[s][w] && $countones(ring_holders[s][w]) == 1 && state_of(h, ring_line[s][w]) == ST_S)
            must_issue(cluster_mate(h), OP_READ_SHARED, ring_line[s][w]);
        end
      end
      drain(3000, "sharers of held ways");
      set_delays(300);
      mem_write_latency = 300;
      if (!sweep) begin
        for (int s = 0; s < 8; s++)
          for (int f = 0; f < fillers[s]; f++)
            must_issue(filler_core(s, f), OP_CLEAN_UNIQUE, make_line(s, filler_set + f, filler_tag + 32 * s + f));
        wait_cycles(40);
      end
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 8; w++)
          if (held_ways[s][w]) begin
            int h;
            h = holder_of(ring_holders[s][w]);
            if (state_of(h, ring_line[s][w]) == ST_S) begin
              must_issue(h, OP_CLEAN_UNIQUE, ring_line[s][w]);
              ring_holders[s][w] = 64'd1 << h;
            end else begin
              must_issue(cluster_mate(h), OP_READ_SHARED, ring_line[s][w]);
              ring_holders[s][w] = (64'd1 << h) | (64'd1 << cluster_mate(h));
            end
          end
      wait_cycles(100);
      for (int s = 0; s < 8; s++)
        must_issue(reader[s], OP_READ_SHARED, make_line(s, 100 + s, 1700 + 8 * round + s));
      drain(3000, "misses beside held ways");
      set_delays(8);
      mem_write_latency = 30;
      for (int s = 0; s < 8; s++) begin
        int victims;
        int way;
        int expected;
        victims = 0;
        way = -1;
        expected = (ring_last[s] + 1) % 8;
        while (held_ways[s][expected])
          expected = (expected + 1) % 8;
        for (int w = 0; w < 8; w++)
          if (evict_log.exists(ring_line[s][w])) begin
            victims++;
            way = w;
          end
        if (way >= 0)
          expect_evicted(ring_line[s][way], ring_holders[s][way], "victim beside held ways");
        if (victims != 1 || way != expected)
          fail($sformatf("miss %0d in set %0d of slice %0d with ways %b held evicted %0d lines, from way %0d, expected %0d",
                         round, 100 + s, s, held_ways[s], victims, way, expected));
        ring_line[s][way] = make_line(s, 100 + s, 1700 + 8 * round + s);
        ring_holders[s][way] = 64'd1 << reader[s];
        ring_last[s] = way;
      end
      if (sweep)
        sweep_rounds++;
      else
        extra_rounds++;
    end
    $display("note: the held-way sweep took %0d rounds", sweep_rounds);
  endtask

  // races: directed cases, then random traffic on a few lines
  task automatic test_races();
    mem_read_latency = 30;
    mem_write_latency = 60;
    run_case_index();
    set_delays(5);
    make_pool(6, 8);
    traffic_percent = 70;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
    drain(6000, "race traffic");
    audit_request_counts();
    audit_ecc_clean();
  endtask

  // ECC injection and flit errors
  task automatic check_irq(bit expected, string what);
    wait_cycles(12);
    if (err_irq !== expected)
      fail($sformatf("err_irq is %b after %s", err_irq, what));
  endtask

  task automatic test_ecc();
    logic [45:0] line;
    logic [31:0] value;
    logic [47:0] bad_rsp;
    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h4D48_0001, "ID");
    reg_expect(slice_reg(3, 8'h27), 32'hFFFF_FFFF, 32'h0, "unmapped slice register");
    reg_expect(slice_reg(4, 0), 32'h3, 32'h0, "ECC_STATUS after reset");
    reg_expect(slice_reg(4, 2), 32'hFFFF, 32'h0, "ECC_CORR_COUNT after reset");
    check_irq(0, "reset");

    // one bit flipped in way s of slice s, a tag bit in even slices and a check bit in odd ones
    // the next lookup of the set must write this entry back corrected
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < s; w++)
        must_issue(8 * w + s, OP_READ_SHARED, make_line(s, 33, 7000 + 8 * s + w));
    drain(2000, "ways below the injected one");
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, 4), 32'h1 | (32'(s % 2 == 1 ? 56 + s : (5 + 7 * s) % 34) << 2));
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 4), 32'hFF, 32'h1 | (32'(s % 2 == 1 ? 56 + s : (5 + 7 * s) % 34) << 2),
                 $sformatf("ECC_INJECT of slice %0d", s));
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + s, OP_READ_SHARED, make_line(s, 33, 7000 + 8 * s + s));
    drain(2000, "one-bit injection");
    reg_expect(slice_reg(5, 4), 32'h3, 32'h0, "ECC_INJECT after the directory write");

    // a line whose tag equals the corrupted tag must miss
    for (int s = 0; s < 8; s += 2)
      must_issue(8 * s + 7, OP_READ_SHARED, make_line(s, 33, (7000 + 9 * s) ^ (longint'(1) << ((5 + 7 * s) % 34))));
    drain(2000, "lookup of the corrupted tag");
    for (int s = 0; s < 8; s += 2)
      must_issue(8 * s + 7, OP_CLEAN_UNIQUE, make_line(s, 33, (7000 + 9 * s) ^ (longint'(1) << ((5 + 7 * s) % 34))));
    drain(2000, "upgrade of the line with the corrupted tag");
    for (int s = 0; s < 8; s += 2)
      expect_invalidated(make_line(s, 33, (7000 + 9 * s) ^ (longint'(1) << ((5 + 7 * s) % 34))), 64'd0,
                         "upgrade of a line whose tag an error made equal to another");
    for (int s = 0; s < 8; s++) begin
      int partner;
      partner = s ^ 1;
      must_issue(8 * partner + (s + 1) % 8, OP_READ_SHARED, make_line(s, 33, 7000 + 8 * s + partner));
    end
    drain(2000, "lookup next to the corrected entry");
    reg_expect(slice_reg(2, 0), 32'h3, 32'h2, "ECC_STATUS after a corrected entry");
    check_irq(0, "a corrected entry");
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + (s + 2) % 8, OP_READ_SHARED, make_line(s, 33, 7000 + 8 * s + s));
    drain(2000, "lookup of the rewritten entry");
    line = make_line(4, 33, 7000 + 8 * 4 + 4);
    must_issue(8 * 4 + 4, OP_CLEAN_UNIQUE, line);
    drain(2000, "upgrade after correction");
    expect_invalidated(line, 64'd1 << 38, "upgrade of the corrected entry");

    // two bits flipped in every slice, logged, counted once and taken as invalid
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, 4), 32'h2 | (32'(9 + 3 * s) << 2));
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 4), 32'hFF, 32'h2 | (32'(9 + 3 * s) << 2), $sformatf("ECC_INJECT of slice %0d", s));
    for (int s = 0; s < 8; s++)
      must_issue(10 + s, OP_READ_SHARED, make_line(s, 34, 7100 + s));
    drain(2000, "two-bit injection");
    for (int s = 0; s < 8; s++)
      must_issue(10 + s, OP_EVICT, make_line(s, 34, 7100 + s));
    drain(2000, "uncorrectable lookup");
    reg_expect(16'h0003, 32'hFF00, 32'hFF00, "ERR_STATUS slice bits");
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 1), 32'hF_FFFF,
                 {12'd0, secded_column(9 + 3 * s) ^ secded_column(10 + 3 * s), 3'd0, 9'd34},
                 $sformatf("ECC_LOG of slice %0d", s));
    reg_expect(slice_reg(6, 0), 32'h3, 32'h3, "ECC_STATUS after an uncorrectable entry");
    check_irq(1, "an uncorrectable entry");
    reg_write_word(16'h0001, 32'h0);
    check_irq(0, "irq_enable cleared");
    reg_write_word(16'h0001, 32'h2);
    check_irq(1, "irq_enable set");
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, 0), 32'h1);
    reg_expect(16'h0003, 32'hFF00, 32'h0, "ERR_STATUS after the slice logs were cleared");
    check_irq(0, "the slice logs were cleared");
    line = make_line(4, 34, 7100 + 4);
    must_issue(11, OP_READ_SHARED, line);
    must_issue(12, OP_READ_SHARED, make_line(4, 34, 7002));
    drain(2000, "traffic after an uncorrectable entry");

    // flit errors
    reg_expect(16'h0004, 32'hFFFF, 32'h0, "FLIT_ERR_COUNT before errors");
    if (issue(13, OP_READ_SHARED, make_line(5, 35, 7003), 1) < 0)
      fail("could not issue the request with a bad check byte");
    drain(2000, "request with a bad check byte");
    reg_expect(16'h0004, 32'hFFFF, 32'h1, "FLIT_ERR_COUNT after a bad check byte");
    reg_expect(16'h0003, 32'h1, 32'h1, "ERR_STATUS.flit");
    check_irq(1, "a flit error");
    rsp_queue.push_back({cycle[31:0], 46'd0, 1'b0, 1'b0, make_rsp_flit(2'd3, 6'd1, 3'd0, 5'd0, epoch)});
    drain(200, "reserved response opcode");
    wait_cycles(20);
    if (lane_credits[0] + lane_credits[1] != 8)
      fail("the credit of a dropped response was not returned");
    reg_expect(16'h0004, 32'hFFFF, 32'h2, "FLIT_ERR_COUNT after a reserved opcode");
    // a SnpResp with reserved bit 19 set and one with a wrong check byte, each of the
    // epoch before this one, so the slice drops them and only the count shows them
    bad_rsp = make_rsp_flit(RSP_SNP, 6'd1, 3'd0, 5'd0, epoch - 3'd1);
    bad_rsp[19] = 1'b1;
    bad_rsp[47:40] = xor_bytes({48'b0, bad_rsp[39:0]}, 5);
    rsp_queue.push_back({cycle[31:0], 46'd0, 1'b0, 1'b0, bad_rsp});
    drain(200, "response with a reserved bit set");
    reg_expect(16'h0004, 32'hFFFF, 32'h3, "FLIT_ERR_COUNT after a reserved bit of RSP in");
    bad_rsp = make_rsp_flit(RSP_SNP, 6'd1, 3'd0, 5'd0, epoch - 3'd1);
    bad_rsp[47:40] = ~bad_rsp[47:40];
    rsp_queue.push_back({cycle[31:0], 46'd0, 1'b0, 1'b0, bad_rsp});
    drain(200, "response with a bad check byte");
    reg_expect(16'h0004, 32'hFFFF, 32'h4, "FLIT_ERR_COUNT after a bad check byte on RSP in");
    reg_write_word(16'h0003, 32'h1);
    reg_expect(16'h0003, 32'h3, 32'h0, "ERR_STATUS after clearing");
    check_irq(0, "clearing ERR_STATUS");

    // every slice saw one corrected and one uncorrectable entry
    for (int s = 0; s < 8; s++) begin
      reg_expect(slice_reg(s, 2), 32'hFFFF, 32'h1, $sformatf("ECC_CORR_COUNT of slice %0d", s));
      reg_expect(slice_reg(s, 3), 32'hFFFF, 32'h1, $sformatf("ECC_UNCORR_COUNT of slice %0d", s));
      reg_expect(slice_reg(s, 0), 32'h3, 32'h2, $sformatf("ECC_STATUS of slice %0d", s));
    end
    ecc_sweep(0);
    ecc_two_uncorrectable();
  endtask

  // directory ECC by the specification's rule, which the reference model's ledger keeps:
  // each damaged entry is found by the first lookup of its set, written back corrected (or
  // as invalid) by that lookup's pass or by a repair pass of the set, and counted once
  localparam int ECC_SETTLE = 48;

  // a request whose lookup finds every damaged entry of its set
  task automatic ecc_issue(int core, logic [2:0] op, logic [45:0] line);
    must_issue(core, op, line);
    void'(ref_model.ecc_lookup(slice_of(line), line[8:0]));
  endtask

  // a request that writes its own entry into `way` while ECC_INJECT of its slice flips
  // `bits` bits: its lookup finds the damage before it, and its write leaves new damage
  task automatic ecc_issue_damaging(int core, logic [2:0] op, logic [45:0] line, int way, int bits);
    logic [7:0] found;
    must_issue(core, op, line);
    found = ref_model.ecc_lookup(slice_of(line), line[8:0]);
    ref_model.ecc_write(slice_of(line), line[8:0], way, bits, found);
  endtask

  task automatic ecc_inject(int slice, int first_bit, int bits);
    reg_write_word(slice_reg(slice, 4), (bits == 2 ? 32'h2 : 32'h1) | (32'(first_bit) << 2));
  endtask

  // the ledger starts from the counters as every slice reads them once the pipeline is idle
  task automatic ecc_ledger_start();
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    drain(2000, "traffic before the ECC counters are taken");
    wait_cycles(ECC_SETTLE);
    for (int s = 0; s < 8; s++) begin
      reg_read(slice_reg(s, 2), corrected);
      reg_read(slice_reg(s, 3), uncorrectable);
      ref_model.ecc_start(s, corrected[15:0], uncorrectable[15:0]);
    end
  endtask

  // a damaged entry is counted when its word is written back, which a repair pass may do
  // some cycles after the lookup's grant, so the counters are read once the pipeline is idle
  task automatic ecc_expect_count(int slice, int register, int low, int high, string what);
    logic [31:0] value;
    reg_read(slice_reg(slice, register), value);
    if (value[15:0] < low || value[15:0] > high)
      fail($sformatf("%s of slice %0d after %s: reads %0d, expected %s", register == 2 ? "ECC_CORR_COUNT" :
                     "ECC_UNCORR_COUNT", slice, what, value[15:0], low == high ? $sformatf("%0d", low) :
                     $sformatf("%0d to %0d", low, high)));
  endtask

  task automatic ecc_expect_counts(string what, bit corrected = 1, bit uncorrectable = 0);
    drain(2000, what);
    wait_cycles(ECC_SETTLE);
    for (int s = 0; s < 8; s++) begin
      if (corrected)
        ecc_expect_count(s, 2, ref_model.ecc_corrected[s], ref_model.ecc_corrected_max[s], what);
      if (uncorrectable)
        ecc_expect_count(s, 3, ref_model.ecc_uncorrectable[s], ref_model.ecc_uncorrectable_max[s], what);
    end
  endtask

  // two-bit errors in two words of a full fresh set, in ways 2 s + 1 and 2 s + 2 mod 8. A
  // new sharer's read writes the first; the next lookup of the set, a new sharer's read of
  // way 2 s + 4 mod 8 (a third word), meets it. Then a new sharer's read writes the second,
  // and finds nothing, and that sharer's Evict of its line meets the second. Each entry is
  // logged once (ECC_LOG holds the first uncorrectable entry since ECC_STATUS bit 0 was
  // cleared, ERR_STATUS shows the slice and err_irq follows), counted once and taken as
  // invalid: two misses take the two ways with no eviction. Those misses and the Evicts of
  // the lost lines' sharers find no error.
  function automatic int damaged_way(int s, int k);
    return (2 * s + 1 + k) % 8;
  endfunction

  function automatic int damaged_bit(int s, int k);
    return (7 * s + 2 + 29 * k) % 62;
  endfunction

  function automatic int uncorrectable_set(int s);
    return 56 + s % 2;
  endfunction

  function automatic logic [45:0] uncorrectable_line(int s, int w);
    return make_line(s, uncorrectable_set(s), 34'h2_C3A5_0000 ^ (longint'(w + 1) * 64'h1_9E37_79B1));
  endfunction

  function automatic logic [31:0] uncorrectable_log(int s, int k);
    return {12'd0, secded_column(damaged_bit(s, k)) ^ secded_column(damaged_bit(s, k) + 1), 3'(damaged_way(s, k)),
            9'(uncorrectable_set(s))};
  endfunction

  task automatic uncorrectable_logged(int k, bit logged, string what);
    reg_expect(16'h0003, 32'hFF00, logged ? 32'hFF00 : 32'h0, $sformatf("ERR_STATUS slice bits %s", what));
    check_irq(logged, what);
    if (logged)
      for (int s = 0; s < 8; s++)
        reg_expect(slice_reg(s, 1), 32'hF_FFFF, uncorrectable_log(s, k), $sformatf("ECC_LOG of slice %0d %s", s, what));
  endtask

  task automatic clear_uncorrectable(string what);
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, 0), 32'h1);
    reg_expect(16'h0003, 32'hFF00, 32'h0, $sformatf("ERR_STATUS slice bits after clearing %s", what));
    check_irq(0, $sformatf("clearing %s", what));
  endtask

  task automatic ecc_two_uncorrectable();
    int evictions;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 8; s++)
        ecc_issue(sweep_core(s, w, 0), OP_READ_SHARED, uncorrectable_line(s, w));
    drain(2000, "fill of a set for two-bit errors");
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, 0), 32'h3);
    evictions = snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER];

    // the first damaged entry, which no lookup has met yet
    for (int s = 0; s < 8; s++) begin
      ecc_inject(s, damaged_bit(s, 0), 2);
      ecc_issue_damaging(sweep_core(s, damaged_way(s, 0), 1), OP_READ_SHARED,
                         uncorrectable_line(s, damaged_way(s, 0)), damaged_way(s, 0), 2);
    end
    ecc_expect_counts("the write of the first two-bit error", 0, 1);
    uncorrectable_logged(0, 0, "before a lookup meets the first two-bit error");

    // a read that writes a third word meets it
    for (int s = 0; s < 8; s++)
      ecc_issue(sweep_core(s, (2 * s + 4) % 8, 2), OP_READ_SHARED, uncorrectable_line(s, (2 * s + 4) % 8));
    ecc_expect_counts("the read that meets the first two-bit error", 0, 1);
    uncorrectable_logged(0, 1, "the lookup that meets the first two-bit error");
    clear_uncorrectable("the first two-bit error");

    // the read that damages the second way finds nothing
    for (int s = 0; s < 8; s++) begin
      ecc_inject(s, damaged_bit(s, 1), 2);
      ecc_issue_damaging(sweep_core(s, damaged_way(s, 1), 1), OP_READ_SHARED,
                         uncorrectable_line(s, damaged_way(s, 1)), damaged_way(s, 1), 2);
    end
    ecc_expect_counts("the read that writes the second two-bit error", 0, 1);
    uncorrectable_logged(0, 0, "the read that writes the second two-bit error, after the first was written back");

    // an Evict, which writes nothing of its own, meets the second
    for (int s = 0; s < 8; s++)
      ecc_issue(sweep_core(s, (2 * s + 4) % 8, 2), OP_EVICT, uncorrectable_line(s, (2 * s + 4) % 8));
    ecc_expect_counts("the Evict that meets the second two-bit error", 0, 1);
    uncorrectable_logged(1, 1, "the Evict that meets the second two-bit error");
    clear_uncorrectable("the second two-bit error");

    // both ways are invalid: two new lines take them with no eviction, and neither these
    // lookups nor the Evicts of the lost lines' sharers find an error
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 8; s++)
        ecc_issue(sweep_core(s, 0, 4 + i), OP_READ_SHARED, uncorrectable_line(s, 8 + i));
    drain(2000, "misses into the ways of the lost entries");
    if (snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER] != evictions)
      fail("a miss evicted a line from a set whose two uncorrectable entries were taken as invalid");
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 2; k++) begin
        ecc_issue(sweep_core(s, damaged_way(s, k), 0), OP_EVICT, uncorrectable_line(s, damaged_way(s, k)));
        ecc_issue(sweep_core(s, damaged_way(s, k), 1), OP_EVICT, uncorrectable_line(s, damaged_way(s, k)));
      end
    ecc_expect_counts("the later lookups of the set with two uncorrectable entries", 1, 1);
    uncorrectable_logged(1, 0, "the later lookups of the set with two uncorrectable entries");
  endtask

  // tags whose bits differ between the ways of a set in groups of eleven or more, so a
  // damaged tag never equals another way's, and take both values in every way over the slices
  function automatic longint sweep_tag(int s, int w);
    longint tag;
    int pattern;
    tag = 0;
    pattern = w ^ (5 * (s / 2));
    for (int j = 0; j < 34; j++)
      tag |= longint'(((pattern >> (j % 3)) & 1) ^ (j % 2)) << j;
    return tag;
  endfunction

  function automatic logic [45:0] sweep_line(int s, int w);
    return make_line(s, 36 + s % 2, sweep_tag(s, w));
  endfunction

  function automatic int sweep_core(int s, int w, int k);
    return (8 * k + w + s) % CORES;
  endfunction

  task automatic sweep_requests(int k, logic [2:0] op, int w, string what);
    for (int s = 0; s < 8; s++)
      ecc_issue(sweep_core(s, w, k), op, sweep_line(s, w));
    drain(2000, what);
  endtask

  // a slice's injection is written only once its previous sweep requests are done, and
  // its read follows at once, so the write of that read takes the damage
  task automatic sweep_step(int round, int w, bit tag_read);
    drain(2000, "sweep step");
    for (int s = 0; s < 8; s++)
      if (!tag_read || 8 * round + (s + w) % 8 < 34) begin
        ecc_inject(s, 8 * round + (s + w) % 8, 1);
        ecc_issue_damaging(sweep_core(s, w, 1), OP_READ_SHARED, sweep_line(s, w), w, 1);
      end
    for (int s = 0; s < 8; s++) begin
      wait_done(sweep_core(s, w, 1), sweep_line(s, w), 400);
      if (!tag_read)
        ecc_issue(sweep_core(s, w, 1), OP_EVICT, sweep_line(s, w));
      else if (8 * round + (s + w) % 8 < 34)
        ecc_issue(sweep_core(s, w, 2), OP_READ_SHARED, sweep_line(s, w));
    end
    if (tag_read)
      for (int s = 0; s < 8; s++)
        if (8 * round + (s + w) % 8 < 34) begin
          wait_done(sweep_core(s, w, 2), sweep_line(s, w), 400);
          ecc_issue(sweep_core(s, w, 1), OP_EVICT, sweep_line(s, w));
          ecc_issue(sweep_core(s, w, 2), OP_EVICT, sweep_line(s, w));
        end
  endtask

  // one-bit errors in every way of a full set. With every_bit, in round r slice s
  // damages bit 8 r + (s + w) mod 8 of way w, so that the slices cover all 64 bits of
  // each way; a sharer's Evict looks the set up without a write of its own, so the word
  // it rewrites carries the correction alone. The low tag bits are damaged once more
  // and looked up by a new sharer, whose read must hit the damaged entry. Then four
  // entries in the four words, each damaged by a sharer's read whose lookup finds the
  // one before it in another word, and the write-back cases below.
  task automatic ecc_sweep(bit every_bit);
    int evictions;
    ecc_ledger_start();
    evictions = snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER];
    for (int w = 0; w < 8; w++) begin
      for (int s = 0; s < 8; s++)
        ecc_issue(sweep_core(s, w, 0), OP_READ_SHARED, sweep_line(s, w));
      drain(2000, "sweep set fill");
    end
    if (every_bit)
      for (int round = 0; round < 8; round++)
        for (int w = 0; w < 8; w++)
          sweep_step(round, w, 0);
    for (int w = 0; w < 8; w++)
      sweep_step(0, w, 1);
    drain(2000, "sweep");

    // four damaged entries in four words, each written by a lookup that finds the one
    // before it in another word: each is counted once, by the lookup that finds it, and the
    // last by the first Evict. The later Evicts find nothing.
    for (int w = 0; w < 8; w += 2) begin
      for (int s = 0; s < 8; s++) begin
        ecc_inject(s, 40 + w + s, 1);
        ecc_issue_damaging(sweep_core(s, w, 1), OP_READ_SHARED, sweep_line(s, w), w, 1);
      end
      ecc_expect_counts($sformatf("the read that damages way %0d of the full set", w));
    end
    sweep_requests(1, OP_EVICT, 0, "lookup after four damaged words");
    ecc_expect_counts("the Evict that finds the fourth damaged word");
    for (int w = 2; w < 8; w += 2)
      sweep_requests(1, OP_EVICT, w, "lookups after the four damaged words");
    ecc_expect_counts("the Evicts after the four damaged words");

    if (every_bit) begin
      ecc_writeback();
      ecc_two_words();
      ecc_repair_queue();
    end

    if (snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER] != evictions)
      fail("a read of a damaged entry missed and evicted a line");
    ecc_expect_counts("the sweep", 1, 1);
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, 0), 32'h1, 32'h0, $sformatf("ECC_STATUS of slice %0d after the sweep", s));
  endtask

  // the write-back case, in a fresh set of every slice a round: ReadShared misses fill ways
  // 0 to d - 1, L1 takes way d with one bit flipped, L2 takes way d + 1 and its lookup
  // corrects L1's entry, then a new sharer reads L1 and its Evict looks the set up again.
  // In round j slice s damages way (j + s) mod 7, so every slice damages ways 0 to 6; for
  // odd d L2's word is not L1's. ECC_CORR_COUNT rises once, with ECC_STATUS.corrected, and
  // neither later lookup adds to it or sets ECC_STATUS.corrected again.
  function automatic int writeback_way(int j, int s);
    return (j + s) % 7;
  endfunction

  function automatic int writeback_bit(int j, int s);
    return (9 * j + 23 * s + 4) % 64;
  endfunction

  function automatic logic [45:0] writeback_line(int j, int s, int k);
    return make_line(s, 40 + j, 34'h1_5A3C_0000 ^ (longint'(k + 1) * 64'h2_7F4A_7C15));
  endfunction

  function automatic int writeback_core(int s, int k);
    return (8 * k + s + 3) % CORES;
  endfunction

  task automatic ecc_writeback();
    int d;
    for (int j = 0; j < 7; j++) begin
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < writeback_way(j, s); k++)
          ecc_issue(writeback_core(s, k), OP_READ_SHARED, writeback_line(j, s, k));
      drain(2000, "ways below the damaged one");
      for (int s = 0; s < 8; s++) begin
        d = writeback_way(j, s);
        ecc_inject(s, writeback_bit(j, s), 1);
        ecc_issue_damaging(writeback_core(s, d), OP_READ_SHARED, writeback_line(j, s, d), d, 1);
      end
      drain(2000, "L1's miss");
      reg_expect(slice_reg(j, 4), 32'hFF, 32'h0, $sformatf("ECC_INJECT of slice %0d after L1's write", j));
      reg_write_word(slice_reg(j, 0), 32'h2);
      for (int s = 0; s < 8; s++)
        ecc_issue(writeback_core(s, writeback_way(j, s) + 1), OP_READ_SHARED,
                  writeback_line(j, s, writeback_way(j, s) + 1));
      ecc_expect_counts($sformatf("L2's miss, which corrects L1's entry (round %0d)", j));
      reg_expect(slice_reg(j, 0), 32'h3, 32'h2,
                 $sformatf("ECC_STATUS of slice %0d after the correction of way %0d", j, writeback_way(j, j)));
      reg_write_word(slice_reg(j, 0), 32'h2);
      for (int s = 0; s < 8; s++) begin
        d = writeback_way(j, s);
        ecc_issue(writeback_core(s, d) ^ 32, OP_READ_SHARED, writeback_line(j, s, d));
      end
      ecc_expect_counts($sformatf("a new sharer's read of L1, after its entry was corrected (round %0d)", j));
      for (int s = 0; s < 8; s++) begin
        d = writeback_way(j, s);
        ecc_issue(writeback_core(s, d) ^ 32, OP_EVICT, writeback_line(j, s, d));
      end
      ecc_expect_counts($sformatf("a later lookup of the corrected set (round %0d)", j));
      reg_expect(slice_reg(j, 0), 32'h3, 32'h0,
                 $sformatf("ECC_STATUS of slice %0d after the lookups that follow the correction of way %0d", j,
                           writeback_way(j, j)));
    end
  endtask

  // two damaged words: ways 0 to 3 of a fresh set filled, then one-bit errors in way 1 and
  // way 3, each written by a new sharer's read (which for way 3 finds way 1's entry), then a
  // miss into way 4, a sharer's read of way 0's line and an Evict. Each damaged entry is
  // corrected and counted once; the lookups after the one that finds way 3 find nothing, and
  // upgrades of the two lines snoop exactly their other sharer.
  function automatic logic [45:0] two_words_line(int s, int w);
    return make_line(s, 48 + s % 2, 34'h0_9B71_0000 ^ (longint'(w + 1) * 64'h1_3C6E_F373));
  endfunction

  function automatic int two_words_core(int s, int w);
    return 8 * w + s;
  endfunction

  task automatic ecc_two_words();
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 8; s++)
        ecc_issue(two_words_core(s, w), OP_READ_SHARED, two_words_line(s, w));
    drain(2000, "ways 0 to 3");
    for (int w = 1; w < 4; w += 2) begin
      for (int s = 0; s < 8; s++) begin
        ecc_inject(s, (11 * s + 17 * w + 5) % 64, 1);
        ecc_issue_damaging(cluster_mate(two_words_core(s, w)), OP_READ_SHARED, two_words_line(s, w), w, 1);
      end
      ecc_expect_counts($sformatf("the read that damages way %0d", w));
    end
    for (int s = 0; s < 8; s++)
      ecc_issue(two_words_core(s, 4), OP_READ_SHARED, two_words_line(s, 4));
    ecc_expect_counts("the miss into way 4 after two damaged words");
    for (int s = 0; s < 8; s++)
      ecc_issue(cluster_mate(two_words_core(s, 0)), OP_READ_SHARED, two_words_line(s, 0));
    ecc_expect_counts("a read of way 0 after two damaged words");
    for (int s = 0; s < 8; s++)
      ecc_issue(two_words_core(s, 4), OP_EVICT, two_words_line(s, 4));
    ecc_expect_counts("an Evict after two damaged words");
    for (int w = 1; w < 4; w += 2)
      for (int s = 0; s < 8; s++)
        ecc_issue(two_words_core(s, w), OP_CLEAN_UNIQUE, two_words_line(s, w));
    ecc_expect_counts("upgrades of the corrected lines");
    for (int w = 1; w < 4; w += 2)
      for (int s = 0; s < 8; s++)
        expect_invalidated(two_words_line(s, w), 64'd1 << cluster_mate(two_words_core(s, w)),
                           $sformatf("upgrade of the corrected entry in way %0d", w));
  endtask

  // four sets of every slice wait for a repair pass at once: set 400 + 16 q + s holds a
  // one-bit error in way 2 q + 1, the last way filled, and the requests that follow, sent back
  // to back, write another word: misses into way 2 q + 2 for q < 3, and a new sharer's read of
  // way 0's line in the full set q = 3. Each damaged entry is counted once, and Evicts of
  // those requests' lines find nothing.
  function automatic int queue_set(int s, int q);
    return 400 + 16 * q + s;
  endfunction

  function automatic logic [45:0] queue_line(int s, int q, int w);
    return make_line(s, queue_set(s, q), 34'h3_0E5D_0000 ^ (longint'(8 * q + w + 1) * 64'h0_6A09_E667));
  endfunction

  function automatic int queue_core(int s, int q, int w);
    return (8 * w + s + 2 * q) % CORES;
  endfunction

  task automatic ecc_repair_queue();
    for (int s = 0; s < 8; s++)
      for (int q = 0; q < 4; q++)
        for (int w = 0; w <= 2 * q; w++)
          ecc_issue(queue_core(s, q, w), OP_READ_SHARED, queue_line(s, q, w));
    drain(4000, "fill of the queue sets");
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 8; s++) begin
        ecc_inject(s, (13 * q + 5 * s + 30) % 64, 1);
        ecc_issue_damaging(queue_core(s, q, 2 * q + 1), OP_READ_SHARED, queue_line(s, q, 2 * q + 1), 2 * q + 1, 1);
      end
      drain(2000, "damage of a queue set");
    end
    ecc_expect_counts("the damage of four sets, which no lookup has met");
    for (int s = 0; s < 8; s++)
      for (int q = 0; q < 4; q++)
        if (q < 3)
          ecc_issue(queue_core(s, q, 2 * q + 2), OP_READ_SHARED, queue_line(s, q, 2 * q + 2));
        else
          ecc_issue(queue_core(s, q, 0) ^ 32, OP_READ_SHARED, queue_line(s, q, 0));
    ecc_expect_counts("lookups of four damaged sets back to back");
    for (int s = 0; s < 8; s++)
      for (int q = 0; q < 4; q++)
        if (q < 3)
          ecc_issue(queue_core(s, q, 2 * q + 2), OP_EVICT, queue_line(s, q, 2 * q + 2));
        else
          ecc_issue(queue_core(s, q, 0) ^ 32, OP_EVICT, queue_line(s, q, 0));
    ecc_expect_counts("later lookups of the four repaired sets");
  endtask

  // core reset with responses in flight
  task automatic seed_stale_traffic(int tag);
    logic [45:0] line;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 8; s++)
        must_issue(8 * ((s + 1) % 8) + w, OP_READ_SHARED, make_line(s, swept_set(tag, s), tag + 200 + 8 * s + w));
    drain(2000, "full sets before the reset");
    for (int s = 0; s < 8; s++) begin
      line = make_line(s, 300 + s, tag + s);
      must_issue(8 * s, OP_READ_SHARED, line);
      must_issue(8 * s + 1, OP_READ_SHARED, line);
      line = make_line(s, 310 + s, tag + 100 + s);
      must_issue(8 * s + 2, OP_READ_SHARED, line);
    end
    drain(2000, "stale-traffic setup");
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + 2, OP_CLEAN_UNIQUE, make_line(s, 310 + s, tag + 100 + s));
    drain(2000, "stale-traffic setup");
    set_delays(1500);
    mem_write_latency = 1500;
    for (int s = 0; s < 8; s++) begin
      must_issue(8 * s, OP_CLEAN_UNIQUE, make_line(s, 300 + s, tag + s));
      must_issue(8 * s + 2, OP_WRITE_BACK, make_line(s, 310 + s, tag + 100 + s));
    end
  endtask

  task automatic post_reset_traffic(int tag);
    logic [45:0] line;
    for (int s = 0; s < 8; s++) begin
      line = make_line(s, 320 + s, tag + s);
      must_issue(8 * s + 3, OP_READ_SHARED, line);
      must_issue(8 * s + 4, OP_READ_SHARED, line);
      line = make_line(s, 330 + s, tag + 100 + s);
      must_issue(8 * s + 5, OP_READ_SHARED, line);
    end
    set_delays(8);
    mem_write_latency = 30;
    drain(4000, "post-reset reads");
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + 5, OP_CLEAN_UNIQUE, make_line(s, 330 + s, tag + 100 + s));
    drain(2000, "post-reset upgrades");
    set_delays(900);
    mem_write_latency = 900;
    for (int s = 0; s < 8; s++) begin
      must_issue(8 * s + 3, OP_CLEAN_UNIQUE, make_line(s, 320 + s, tag + s));
      must_issue(8 * s + 5, OP_WRITE_BACK, make_line(s, 330 + s, tag + 100 + s));
    end
    wait_cycles(40);
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + 6, OP_READ_SHARED, make_line(s, 330 + s, tag + 100 + s));
  endtask

  // the lines of the stale traffic again, which the sweep must have left invalid
  task automatic reuse_after_reset(int tag);
    for (int s = 0; s < 8; s++) begin
      must_issue(8 * s + 5, OP_READ_SHARED, make_line(s, 300 + s, tag + s));
      must_issue(8 * s + 6, OP_READ_SHARED, make_line(s, 300 + s, tag + s));
    end
    drain(2000, "reads of lines used before the reset");
    for (int s = 0; s < 8; s++)
      must_issue(8 * s + 5, OP_CLEAN_UNIQUE, make_line(s, 300 + s, tag + s));
    drain(2000, "upgrades of lines used before the reset");
    for (int s = 0; s < 8; s++)
      expect_invalidated(make_line(s, 300 + s, tag + s), 64'd1 << (8 * s + 6), "upgrade of a line used before the reset");
  endtask

  // every way of a set filled before the reset must miss after it, so an upgrade sends no snoop
  function automatic int swept_set(int tag, int s);
    return (tag % 4000 == 0 ? 350 : 360) + s;
  endfunction

  task automatic check_swept(int tag);
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 8; s++)
        must_issue(8 * ((s + 5) % 8) + w, OP_READ_SHARED, make_line(s, swept_set(tag, s), tag + 200 + 8 * s + w));
    drain(2000, "reads of full sets from before the reset");
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 8; s++)
        must_issue(8 * ((s + 5) % 8) + w, OP_CLEAN_UNIQUE, make_line(s, swept_set(tag, s), tag + 200 + 8 * s + w));
    drain(2000, "upgrades of full sets from before the reset");
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 8; s++)
        expect_invalidated(make_line(s, swept_set(tag, s), tag + 200 + 8 * s + w), 64'd0,
                           "upgrade of a line whose set was full before the reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    make_pool(16, 8);
    traffic_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    drain(4000, "traffic before the core reset");
    seed_stale_traffic(20000);
    wait_cycles(60);
    fork
      core_reset(40);
      begin
        wait_cycles(10);
        reg_read(16'h0005, value);
        if (value[2:0] != 3'd1)
          fail($sformatf("EPOCH reads %0d after the first core reset", value[2:0]));
      end
    join
    post_reset_traffic(21000);
    wait_link();
    drain(4000, "traffic after the first core reset");
    reuse_after_reset(20000);
    check_swept(20000);
    seed_stale_traffic(22000);
    wait_cycles(60);
    occupancy_reading = 1;
    fork
      peaks_after_reset();
    join_none
    core_reset(25);
    post_reset_traffic(23000);
    drain(4000, "traffic after two core resets");
    check_swept(22000);
    wait (!occupancy_reading);
    reg_expect(16'h0005, 32'h7, 32'h2, "EPOCH after two core resets");
    set_delays(8);
    mem_write_latency = 30;
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
    audit_request_counts();
    for (int s = 0; s < 8; s++) begin
      occupancy_read(s, value);
      if (value[21:16] == 0)
        fail($sformatf("peak of slice %0d still reads 0 after traffic that followed the core reset", s));
    end
    every_epoch();
  endtask

  // six more core resets take the epoch through 3 to 7 and back to 0. Every epoch
  // carries snoop answers and WriteDone on both RSP-in lanes, and these are sound
  // flits: epochs 4 to 7 set bit 18, the top bit of the epoch field just below the
  // reserved bits 39:19, and must not count as flit errors
  task automatic every_epoch();
    logic [2:0] expected;
    for (int k = 3; k <= 8; k++) begin
      expected = 3'(k);
      core_reset(30);
      wait_link();
      reg_expect(16'h0005, 32'h7, 32'(expected), $sformatf("EPOCH after %0d core resets", k));
      post_reset_traffic(25000 + 1000 * k);
      drain(4000, $sformatf("traffic in epoch %0d", expected));
      set_delays(8);
      mem_write_latency = 30;
      for (int l = 0; l < 2; l++)
        if (rspin_by_epoch[l][expected] == 0)
          fail($sformatf("no response of epoch %0d was sent on RSP-in lane %0d", expected, l));
      reg_expect(16'h0004, 32'hFFFF, 32'h0, $sformatf("FLIT_ERR_COUNT after traffic in epoch %0d", expected));
      reg_expect(16'h0003, 32'h1, 32'h0, $sformatf("ERR_STATUS.flit after traffic in epoch %0d", expected));
    end
  endtask

  // reads from the first reg_clk edge after rst_n rises, where a slice that no request
  // has reached since the reset must read 0
  task automatic peaks_after_reset();
    logic [31:0] value;
    wait (in_reset);
    wait (!in_reset);
    for (int s = 0; s < 8; s++) begin
      occupancy_read(s, value);
      if (req_per_slice[s] == 0 && value[21:0] != 0)
        fail($sformatf("slice %0d reads %0d open entries and a peak of %0d after the core reset, expected 0", s,
                       value[5:0], value[21:16]));
      if (s == 0 && req_per_slice[s] != 0)
        fail("a request reached slice 0 before its first read after the core reset");
    end
    occupancy_reading = 0;
  endtask

  // register-port reset in the middle of an access
  int link_drops;

  always @(negedge mesh_link_up)
    if (judge)
      link_drops++;

  task automatic cut_access(bit write, logic [15:0] address, logic [31:0] wdata);
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (3) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low during the register-port reset");
    end
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    link_drops = 0;
    make_pool(16, 4);
    traffic_on = 1;
    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h4D48_0001, "ID");
    cut_access(0, slice_reg(7, 6), 0);
    reg_write_word(16'h0001, 32'h0);
    reg_expect(16'h0001, 32'h2, 32'h0, "CTRL written right after a register-port reset");
    cut_access(0, slice_reg(7, 6), 0);
    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h4D48_0001, "ID read right after a register-port reset");
    cut_access(1, 16'h0001, 32'h2);
    reg_read(16'h0001, value);
    if (value[1] !== 1'b0 && value[1] !== 1'b1)
      fail("CTRL unknown after a cut write");
    reg_write_word(16'h0001, 32'h2);
    reg_expect(16'h0001, 32'h2, 32'h2, "CTRL after a cut write");
    reg_write_word(slice_reg(6, 4), 32'hFC);
    cut_access(0, slice_reg(6, 4), 0);
    reg_expect(16'h0002, 32'h3, 32'h3, "STATUS after a register-port reset");
    reg_expect(slice_reg(6, 4), 32'hFC, 32'hFC, "ECC_INJECT position after a register-port reset");
    reg_write_word(slice_reg(6, 4), 32'h0);
    traffic_on = 0;
    drain(4000, "traffic across register-port resets");
    if (link_drops != 0)
      fail("mesh_link_up fell during a register-port reset");

    // the peak keeps its value through a register-port reset
    occupancy_read(0, value);
    if (req_per_slice[0] != 0 && value[21:16] == 0)
      fail($sformatf("peak of slice 0 reads 0 after %0d requests", req_per_slice[0]));
    cut_access(0, slice_reg(0, 5), 0);
    occupancy_expect(0, 0, value[21:16], "OCCUPANCY right after a register-port reset");
  endtask

  // memory BIST on every slice, then traffic
  // March C- makes ten passes over the 256 words of a macro with the link down
  localparam int BIST_MIN_CYCLES = 10 * 256;

  task automatic bist_run(bit from_register);
    int waited;
    int down_cycle;
    drain(4000, "traffic before BIST");
    directory_lost();
    bist_phase = 1;
    if (from_register) begin
      reg_write_word(16'h0001, 32'h3);
    end else begin
      @(negedge clk);
      mbist_start = 1'b1;
      wait_cycles(4);
      mbist_start = 1'b0;
    end
    waited = 0;
    while (link) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail("mesh_link_up did not fall for BIST");
    end
    down_cycle = cycle;
    reg_expect(16'h0002, 32'h5, 32'h4, "STATUS while BIST runs");
    waited = 0;
    while (!link) begin
      @(negedge clk);
      waited++;
      if (waited > 40000)
        fail("BIST and the directory sweep did not finish");
    end
    $display("note: link down for %0d cycles of BIST", cycle - down_cycle);
    if (cycle - down_cycle < BIST_MIN_CYCLES)
      fail($sformatf("link down for only %0d cycles of BIST, fewer than the March C- passes take",
                     cycle - down_cycle));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("BIST ended with mbist_done %b and mbist_fail %b", mbist_done, mbist_fail));
    bist_phase = 2;
    reg_expect(16'h0002, 32'h00FF_FF1F, 32'h00FF_000B, "STATUS after BIST");
    reg_expect(16'h0001, 32'h3, 32'h2, "CTRL after BIST");
    wait_link();
  endtask

  task automatic test_mbist();
    if (mbist_done !== 1'b0)
      fail("mbist_done is high before any BIST run");
    make_pool(24, 8);
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    bist_run(0);
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
    bist_run(1);
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
  endtask

  // credit starvation on SNP and RSP out
  task automatic test_credits();
    make_pool(32, 8);
    traffic_percent = 40;
    traffic_on = 1;
    wait_cycles(600);
    if (snoop_flits != 0 || rspout_flits != 0)
      fail("flits left the block before any SNP or RSP-out credit");
    rsp_credit_stall = 0;
    wait_cycles(400);
    for (int i = 0; i < 20; i++) begin
      snp_credit_stall = 0;
      @(negedge clk);
      snp_credit_stall = 1;
      wait_cycles(30);
    end
    snp_credit_stall = 0;
    wait_cycles(400);
    rsp_credit_stall = 1;
    wait_cycles(500);
    rsp_credit_stall = 0;
    wait_cycles(300);
    traffic_on = 0;
    audit_ecc_clean();
    credit_overflow(0);
    credit_overflow(1);
  endtask

  // one credit more than the 15 that the mesh stop may return, once every credit is back
  task automatic credit_overflow(bit rsp_side);
    string what;
    int waited;
    what = rsp_side ? "RSP-out" : "SNP";
    drain(4000, "traffic before a credit overflow");
    waited = 0;
    while (snp_at_design != 15 || rsp_at_design != 15) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail($sformatf("credits at the design are %0d SNP and %0d RSP-out, expected 15 each", snp_at_design,
                       rsp_at_design));
    end
    irq_expected_low = 0;
    reg_expect(16'h0003, 32'h3, 32'h0, $sformatf("ERR_STATUS before an extra %s credit", what));
    check_irq(0, $sformatf("the credits before an extra %s credit", what));
    if (rsp_side)
      extra_rsp_credit = 1;
    else
      extra_snp_credit = 1;
    check_irq(1, $sformatf("an extra %s credit", what));
    reg_expect(16'h0003, 32'h3, 32'h2, $sformatf("ERR_STATUS after an extra %s credit", what));
    wait_cycles(300);
    reg_expect(16'h0003, 32'h3, 32'h2, $sformatf("ERR_STATUS 300 cycles after an extra %s credit", what));
    reg_write_word(16'h0003, 32'h1);
    reg_expect(16'h0003, 32'h3, 32'h2, $sformatf("ERR_STATUS.credit after a write of the flit bit (%s)", what));
    check_irq(1, $sformatf("a write of the flit bit after an extra %s credit", what));
    reg_write_word(16'h0003, 32'h2);
    reg_expect(16'h0003, 32'h3, 32'h0, $sformatf("ERR_STATUS after clearing the credit bit (%s)", what));
    check_irq(0, $sformatf("clearing the credit bit (%s)", what));
    irq_expected_low = 1;
  endtask

  // number reuse after reads served by forward
  task automatic reuse_number(int core, logic [7:0] txn, logic [45:0] line);
    bit [13:0] key;
    key = {core[5:0], txn};
    while (cycle < arrival_cycle[key] + reuse_cycles - 2)
      @(negedge clk);
    if (issue(core, OP_READ_SHARED, line, 0, txn) < 0)
      fail($sformatf("core %0d could not read line %h with transaction %0d", core, line, txn));
  endtask

  task automatic reuse_after_forward();
    logic [45:0] owned;
    logic [45:0] again;
    bit [13:0] key;
    int slow;
    slow = 40 * rspout_hold;
    owned = make_line(0, 60, 7000);
    again = make_line(3, 63, 7001);
    key = {6'd15, 8'd77};

    // a clean owner
    must_issue(20, OP_READ_UNIQUE, owned);
    drain(4000 + slow, "owner's read before the reuse");
    if (state_of(20, owned) != ST_UC)
      fail($sformatf("core 20 holds line %h in %s, not UC", owned, state_name(state_of(20, owned))));

    // a forwarded read whose SnpRespFwded comes 200 cycles after the snoop
    snoop_delay[20] = 199;
    if (issue(15, OP_READ_SHARED, owned, 0, 77) != 77)
      fail("core 15 could not read with transaction 77");

    // two misses a slice, granted ahead of the MemCancel
    for (int i = 0; i < 16; i++)
      must_issue(32 + i, OP_READ_SHARED, make_line(i % 8, 61 + i / 8, 7010 + i));
    wait_done(15, owned, 400);

    // number 77 again once the reuse time has passed since the data
    reuse_number(15, 8'd77, again);
    while (req_queue.size() > 0)
      @(negedge clk);
    wait_cycles(2);
    $display("note: core 15 transaction 77 had its data at cycle %0d and MemCancel at %0d, and was sent again at %0d",
             arrival_cycle[key], grant_cycle[key], sent_cycle[key]);
    drain(4000 + slow, "read after the reuse");
    snoop_delay[20] = 8;
  endtask

  // 24 lines of every slice, each held clean by one core and read by another
  function automatic logic [45:0] loaded_line(int index);
    return make_line(index % 8, 100 + index / 8, 7100 + index);
  endfunction

  function automatic int loaded_owner(int index);
    return index % 64;
  endfunction

  function automatic int loaded_reader(int index);
    return (index + 32) % 64;
  endfunction

  function automatic int cancels_owed(ref bit [13:0] reads[$]);
    int owed;
    owed = 0;
    foreach (reads[i])
      if (spec_reads.exists(reads[i]))
        owed++;
    return owed;
  endfunction

  task automatic reuse_under_load();
    bit [13:0] reads[$];
    logic [45:0] again[bit [13:0]];
    int count;
    int misses;
    int slice;
    int started;
    int opening;
    count = 8 * 24;

    // owners, clean
    for (int i = 0; i < count; i++) begin
      while (req_queue.size() >= 4)
        @(negedge clk);
      must_issue(loaded_owner(i), OP_READ_UNIQUE, loaded_line(i));
    end
    drain(4000, "owners before the loaded reuse");

    // Every owner forwards at once. Two thirds of the SnpRespFwded answers are released
    // in one cycle, and the rest one a slice every 25 cycles from 100 cycles later, when
    // the misses have filled the tables with entries that wait for their grants.
    opening = cycle + count + 600;
    for (int i = 0; i < count; i++)
      answer_release[loaded_line(i)] = i < 128 ? opening : opening + 100 + 25 * (i / 8 - 16);
    for (int i = 0; i < count; i++) begin
      int txn;
      while (req_queue.size() >= 4)
        @(negedge clk);
      txn = issue(loaded_reader(i), OP_READ_SHARED, loaded_line(i));
      if (txn < 0)
        fail($sformatf("core %0d could not read line %h", loaded_reader(i), loaded_line(i)));
      reads.push_back({6'(loaded_reader(i)), 8'(txn)});
      again[reads[i]] = make_line(i % 8, 130 + i / 8, 7400 + i);
    end
    foreach (reads[i])
      wait_done(reads[i][13:8], loaded_line(i), 1000);
    if (cycle + 8 > opening)
      fail("reads under load had not all been snooped when their answers were released");

    // misses keep every slice's table full until the last MemCancel has left, and stop
    // after 1000 cycles so that a MemCancel held back by them still leaves and is timed
    while (cycle < opening - 4)
      @(negedge clk);
    misses = 0;
    slice = 0;
    started = cycle;
    while (cancels_owed(reads) > 0 && cycle - started < 1000) begin
      @(negedge clk);
      if (req_queue.size() < 2) begin
        for (int k = 0; k < 8; k++)
          if (ref_model.slice_open[(slice + k) % 8] < 31) begin
            slice = (slice + k) % 8;
            must_issue(misses % 64, OP_READ_SHARED, make_line(slice, 200 + misses / 8, 8000 + misses));
            misses++;
            slice = (slice + 1) % 8;
            break;
          end
      end
    end
    answer_release.delete();
    $display("note: %0d reads served by forward under load, %0d misses beside them", count, misses);
    drain(4000, "misses under load");

    // every number again, in the order of the data
    reads.sort() with (arrival_cycle[item]);
    foreach (reads[i])
      reuse_number(reads[i][13:8], reads[i][7:0], again[reads[i]]);
    drain(4000, "reads after the loaded reuse");
  endtask

  task automatic test_number_reuse();
    int single;
    int waited;
    waited = 0;
    while (rsp_at_design < rspout_credits) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail($sformatf("%0d RSP-out credits at the design after link-up, expected %0d", rsp_at_design,
                       rspout_credits));
    end
    cancel_watch = 1;
    reuse_after_forward();
    single = cancel_wait_worst;
    cancel_wait_worst = 0;
    cancel_count = 0;
    reuse_under_load();
    cancel_watch = 0;
    $display("note: worst MemCancel wait %0d cycles for the single forward, %0d for %0d under load, with %0d RSP-out credits each returned %0d cycles after its flit",
             single, cancel_wait_worst, cancel_count, rspout_credits, rspout_hold);
    $display("FIGURE memcancel_wait_cycles %0d", single > cancel_wait_worst ? single : cancel_wait_worst);
  endtask

  task automatic configure(string name);
    if (name == "ecc" || name == "ecc_two_uncorrectable")
      irq_expected_low = 0;
    if (name == "ecc_sweep")
      watchdog_cycles = 150000;
    if (name == "credits") begin
      snp_credit_stall = 1;
      rsp_credit_stall = 1;
    end
    if (name == "number_reuse" || name == "latency") begin
      if (!$value$plusargs("rspout_credits=%d", rspout_credits))
        rspout_credits = RSPOUT_CREDITS;
      if (!$value$plusargs("rspout_hold=%d", rspout_hold))
        rspout_hold = RSPOUT_CREDIT_RETURN_CYCLES;
      if (!$value$plusargs("reuse_cycles=%d", reuse_cycles))
        reuse_cycles = REUSE_CYCLES;
      if (rspout_credits < 1 || rspout_credits > RSPOUT_CREDITS || rspout_hold < 2 || rspout_hold > WHEEL)
        fail($sformatf("RSP-out credits %0d returned after %0d cycles is not a mesh stop setting", rspout_credits,
                       rspout_hold));
      age_bound = 4000 + 40 * rspout_hold;
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "latency": begin
        test_latency();
        test_number_reuse();
      end
      "workload": test_workload();
      "storm": test_storm();
      "conflicts": test_conflicts();
      "evict": test_evict();
      "races": test_races();
      "ecc": test_ecc();
      "ecc_sweep": ecc_sweep(1);
      "ecc_writeback", "ecc_two_words", "ecc_two_uncorrectable", "ecc_repair_queue": begin
        ecc_ledger_start();
        case (name)
          "ecc_writeback": ecc_writeback();
          "ecc_two_words": ecc_two_words();
          "ecc_two_uncorrectable": ecc_two_uncorrectable();
          default: ecc_repair_queue();
        endcase
      end
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "mbist": test_mbist();
      "credits": test_credits();
      "number_reuse": test_number_reuse();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    ref_model = new();
    noise = 64'h9E37_79B9_7F4A_7C15;
    failed = 0;
    in_reset = 0;
    cycle = 0;
    judge = 0;
    link = 0;
    link_up_cycle = 0;
    generation = 0;
    epoch = 3'd0;
    watchdog_cycles = 60000;
    age_bound = 4000;
    mem_read_latency = 20;
    mem_write_latency = 30;
    forward_latency = 2;
    credit_return_delay = 2;
    rspout_credits = RSPOUT_CREDITS;
    rspout_hold = 0;
    reuse_cycles = REUSE_CYCLES;
    cancel_watch = 0;
    cancel_wait_worst = 0;
    cancel_count = 0;
    hazard_stagger = 0;
    pair_responses = 0;
    snp_credit_stall = 0;
    rsp_credit_stall = 0;
    extra_snp_credit = 0;
    extra_rsp_credit = 0;
    traffic_on = 0;
    traffic_percent = 50;
    traffic_limit = 48;
    irq_expected_low = 1;
    bist_phase = 0;
    foreach (req_per_slice[s])
      req_per_slice[s] = 0;
    foreach (port_slice_peak[s])
      port_slice_peak[s] = 0;
    peak_port_bound = 0;
    occupancy_watch = 0;
    occupancy_reading = 0;
    foreach (count_read[s])
      count_read[s] = 0;
    sweep_requests_sent = 0;
    set_delays(8);
    foreach (next_txn[i]) begin
      next_txn[i] = 0;
      open_per_core[i] = 0;
    end
    foreach (hazard_live[i])
      hazard_live[i] = 0;
    req_credits = 0;
    lane_credits[0] = 0;
    lane_credits[1] = 0;
    snp_at_design = 0;
    snp_to_return = 0;
    rsp_at_design = 0;
    rsp_to_return = 0;
    writes_in_flight = 0;
    answers_in_flight = 0;
    snoop_flits = 0;
    rspout_flits = 0;
    requests_sent = 0;
    rspin_flits = 0;
    foreach (rspin_by_epoch[l, e])
      rspin_by_epoch[l][e] = 0;
    both_lanes_cycles = 0;
    same_entry_pairs = 0;
    foreach (snoops_by_opcode[i])
      snoops_by_opcode[i] = 0;
    next_req_valid = 0;
    next_req_flit = '0;
    next_rspin0_valid = 0;
    next_rspin0_flit = '0;
    next_rspin1_valid = 0;
    next_rspin1_flit = '0;
    next_snp_credit = 0;
    next_rspout_credit = 0;
    req_valid = 0;
    req_flit = '0;
    rspin0_valid = 0;
    rspin0_flit = '0;
    rspin1_valid = 0;
    rspin1_flit = '0;
    snp_credit = 0;
    rspout_credit = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    mbist_start = 0;
    rst_n = 0;
    reg_rst_n = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    configure(test_name);
    power_up();
    run_test(test_name);
    drain(8000, "final drain");
    $display("requests %0d, snoops %0d, grants %0d, responses %0d, completed %0d", requests_sent, snoop_flits,
             rspout_flits, rspin_flits, ref_model.completed);
    ref_model.report_latency();
    if (!failed && !ref_model.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
