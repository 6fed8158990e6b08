`timescale 1ns/1ps

module ec4_reg_reset_tb;

  import hn_tb_pkg::*;

  localparam int TARGET = 6;
  localparam int REG_INJECT = 4;
  localparam int REG_OCCUPANCY = 5;
  localparam int REG_REQ_COUNT = 6;
  localparam int RESET_EDGES = 3;
  localparam int ACK_BOUND = 200;
  localparam int GRANT_BOUND = 4000;

  // forwarded reads held open per slice, and how many of them stay open through the sweep
  localparam int HELD_TOTAL[8] = '{4, 6, 3, 5, 2, 7, 9, 3};
  localparam int HELD_KEPT[8] = '{1, 2, 1, 3, 1, 4, 5, 2};

  // clocks
  real period_ns;
  logic clk;
  logic reg_clk;

  initial begin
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

  // bench state
  string test_name;
  bit hold_request;
  bit failed;
  bit judge;
  bit link;
  int cycle;
  int watchdog_cycles;

  // mesh stop
  request_t req_queue[$];
  logic [47:0] rsp_queue[$];
  int req_credits;
  int lane_credits[2];
  int snp_owed;
  int rsp_owed;
  bit lane_turn;
  int next_txn[CORES];
  int sent_per_slice[8];

  typedef struct packed {
    logic [2:0] opcode;
    logic granted_unique;
    logic [45:0] line;
  } grant_t;

  grant_t grant_due[bit [13:0]];
  int owner_of[bit [45:0]];
  int reader_of[bit [45:0]];
  int reader_txn[bit [45:0]];
  logic [79:0] snoop_of[bit [45:0]];
  int snoops_seen;

  logic next_req_valid;
  logic [95:0] next_req_flit;
  logic next_rspin0_valid;
  logic [47:0] next_rspin0_flit;
  logic next_rspin1_valid;
  logic [47:0] next_rspin1_flit;
  logic next_snp_credit;
  logic next_rspout_credit;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1;
    $finish;
  endfunction

  // lines and cores
  function automatic logic [45:0] held_line(int slice, int index);
    return make_line(slice, 8 + index, 64'h1000 + index);
  endfunction

  function automatic int held_owner(int index);
    return index;
  endfunction

  function automatic int held_reader(int index);
    return 16 + index;
  endfunction

  function automatic logic [45:0] fresh_line(int index);
    return make_line(TARGET, 64 + index, 64'h2000 + index);
  endfunction

  // requests and their grants
  function automatic int issue(int core, logic [2:0] op, logic [45:0] line, logic [2:0] grant_op,
                               bit granted_unique);
    request_t request;
    grant_t grant;
    request = '0;
    request.core = core[5:0];
    request.op = op;
    request.line = line;
    request.txn = next_txn[core][7:0];
    next_txn[core]++;
    grant.opcode = grant_op;
    grant.granted_unique = granted_unique;
    grant.line = line;
    grant_due[{request.core, request.txn}] = grant;
    req_queue.push_back(request);
    sent_per_slice[slice_of(line)]++;
    return int'(request.txn);
  endfunction

  function automatic void take_grant(logic [47:0] flit);
    bit [13:0] key;
    grant_t grant;
    rsp_owed++;
    key = {flit[8:3], flit[16:9]};
    if (flit[47:40] != xor_bytes({48'd0, flit[39:0]}, 5))
      fail($sformatf("RSP-out flit %h with a wrong check byte", flit));
    if (flit[39:27] != '0 || flit[23:21] != '0 || flit[26:24] != '0)
      fail($sformatf("RSP-out flit %h with reserved bits, a hazard entry or an epoch set", flit));
    if (!grant_due.exists(key))
      fail($sformatf("grant %0d to core %0d txn %0d, which has no open request", flit[2:0], flit[8:3], flit[16:9]));
    grant = grant_due[key];
    if (flit[2:0] != grant.opcode || flit[17] != grant.granted_unique || flit[20:18] != slice_of(grant.line))
      fail($sformatf("grant %0d unique %b slice %0d to core %0d line %h, expected %0d unique %b slice %0d",
                     flit[2:0], flit[17], flit[20:18], flit[8:3], grant.line, grant.opcode, grant.granted_unique,
                     slice_of(grant.line)));
    grant_due.delete(key);
  endfunction

  function automatic void take_snoop(logic [79:0] flit);
    logic [45:0] line;
    snp_owed++;
    line = flit[54:9];
    if (!reader_of.exists(line) || snoop_of.exists(line))
      fail($sformatf("snoop %0d of line %h to core %0d, which no held read waits for", flit[2:0], line, flit[8:3]));
    if (flit[2:0] != SNP_SHARED_FWD || flit[8:3] != owner_of[line] || flit[71:66] != reader_of[line] ||
        flit[79:72] != reader_txn[line] || flit[57:55] != slice_of(line) || flit[65:63] != '0)
      fail($sformatf("snoop flit %h for line %h, expected SnpSharedFwd to core %0d for core %0d txn %0d", flit, line,
                     owner_of[line], reader_of[line], reader_txn[line]));
    snoop_of[line] = flit;
    snoops_seen++;
  endfunction

  function automatic void answer(logic [45:0] line);
    logic [79:0] snoop;
    snoop = snoop_of[line];
    rsp_queue.push_back(make_rsp_flit(RSP_SNP, snoop[8:3], snoop[57:55], snoop[62:58], snoop[65:63]));
  endfunction

  // clock engine
  always @(posedge clk) begin
    cycle++;
    next_req_valid = 0;
    next_req_flit = '0;
    next_rspin0_valid = 0;
    next_rspin0_flit = '0;
    next_rspin1_valid = 0;
    next_rspin1_flit = '0;
    next_snp_credit = 0;
    next_rspout_credit = 0;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));

    if (judge) begin
      if ($isunknown({mesh_link_up, snp_valid, rspout_valid, req_credit, rspin0_credit, rspin1_credit, err_irq}))
        fail("a mesh output or err_irq is unknown after reset");
      if (err_irq)
        fail("err_irq is high with no error injected");
      if (mbist_done || mbist_fail)
        fail("a BIST output is high with no BIST run");
      if (link && !mesh_link_up)
        fail("mesh_link_up fell, so the core domain saw the register-port reset");
      if (!link && mesh_link_up) begin
        snp_owed = 15;
        rsp_owed = 15;
      end
      link = mesh_link_up;

      if (link) begin
        if (req_credit)
          req_credits++;
        if (rspin0_credit)
          lane_credits[0]++;
        if (rspin1_credit)
          lane_credits[1]++;
        if (req_credits > 8 || lane_credits[0] > 4 || lane_credits[1] > 4)
          fail("a REQ or RSP-in credit counter above its depth");
        if (rspout_valid)
          take_grant(rspout_flit);
        if (snp_valid)
          take_snoop(snp_flit);

        if (req_credits > 0 && req_queue.size() > 0) begin
          req_credits--;
          next_req_valid = 1;
          next_req_flit = make_req_flit(req_queue.pop_front());
        end

        if (rsp_queue.size() > 0 && lane_credits[lane_turn] > 0) begin
          lane_credits[lane_turn]--;
          if (lane_turn) begin
            next_rspin1_valid = 1;
            next_rspin1_flit = rsp_queue.pop_front();
          end else begin
            next_rspin0_valid = 1;
            next_rspin0_flit = rsp_queue.pop_front();
          end
          lane_turn = ~lane_turn;
        end

        if (snp_owed > 0) begin
          snp_owed--;
          next_snp_credit = 1;
        end
        if (rsp_owed > 0) begin
          rsp_owed--;
          next_rspout_credit = 1;
        end
      end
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

  always @(negedge reg_clk)
    if (judge && $isunknown(reg_ack))
      fail("reg_ack is unknown after reset");

  // waits
  task automatic wait_grants(int left, string what);
    int waited;
    waited = 0;
    while (grant_due.num() > left || req_queue.size() > 0 || rsp_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > GRANT_BOUND)
        fail($sformatf("%s: %0d grants still missing after %0d cycles", what, grant_due.num() - left, GRANT_BOUND));
    end
  endtask

  task automatic wait_snoops(int count, string what);
    int waited;
    waited = 0;
    while (snoops_seen < count) begin
      @(negedge clk);
      waited++;
      if (waited > GRANT_BOUND)
        fail($sformatf("%s: %0d of %0d snoops after %0d cycles", what, snoops_seen, count, GRANT_BOUND));
    end
  endtask

  // register port master
  // outputs are sampled on the falling edge of reg_clk, half a cycle after they change
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_BOUND)
        fail($sformatf("register access to %h never acknowledged", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_BOUND)
        fail($sformatf("reg_ack stays high after the access to %h", address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(0, address, 32'h0, rdata);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [15:0] slice_reg(int slice, int register);
    return 16'h1000 | 16'(slice << 8) | 16'(register);
  endfunction

  function automatic logic [31:0] occupancy_word(int count, int peak);
    return {10'd0, peak[5:0], 10'd0, count[5:0]};
  endfunction

  function automatic logic [7:0] inject_value(int slice);
    return {6'(slice * 7 + 3), 2'b01};
  endfunction

  task automatic occupancy_expect(int slice, int count, int peak, string what);
    reg_expect(slice_reg(slice, REG_OCCUPANCY), occupancy_word(count, peak), what);
  endtask

  // resets
  task automatic power_up();
    int waited;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    judge = 1;
    waited = 0;
    while (!(link && req_credits > 0)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail("mesh_link_up or the REQ credits never came");
    end
  endtask

  // each owner takes its line unique, and a reader's ReadShared then waits on the owner's
  // forward until the bench answers it
  task automatic open_held_reads();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < HELD_TOTAL[s]; k++) begin
        void'(issue(held_owner(k), OP_READ_UNIQUE, held_line(s, k), OUT_MEM_GO, 1));
        total++;
      end
    wait_grants(0, "owners' ReadUnique");

    for (int s = 0; s < 8; s++)
      for (int k = 0; k < HELD_TOTAL[s]; k++) begin
        logic [45:0] line;
        line = held_line(s, k);
        owner_of[line] = held_owner(k);
        reader_of[line] = held_reader(k);
        reader_txn[line] = issue(held_reader(k), OP_READ_SHARED, line, OUT_MEM_GO, 0);
      end
    wait_snoops(total, "forwards of the held reads");
    for (int s = 0; s < 8; s++)
      occupancy_expect(s, HELD_TOTAL[s], HELD_TOTAL[s], "OCCUPANCY with every read held");
  endtask

  // answer the forwards of the reads kept open through the sweep, or of the others
  task automatic release_held(bit kept);
    int left;
    left = 0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < HELD_TOTAL[s]; k++)
        if ((k < HELD_KEPT[s]) == kept)
          answer(held_line(s, k));
        else if (k < HELD_KEPT[s])
          left++;
    wait_grants(left, "released reads");
  endtask

  // the cut writes of the target slice
  int fresh_lines;
  int kept_total;
  int target_peak;
  logic [45:0] extra_line;

  // one more forwarded read held open in the target slice, released during the reset, so that
  // the count differs before and after the reset
  task automatic hold_extra();
    int seen;
    extra_line = fresh_line(fresh_lines);
    fresh_lines++;
    void'(issue(44, OP_READ_UNIQUE, extra_line, OUT_MEM_GO, 1));
    wait_grants(kept_total, "ReadUnique of the extra held line");
    owner_of[extra_line] = 44;
    reader_of[extra_line] = 45;
    seen = snoops_seen;
    reader_txn[extra_line] = issue(45, OP_READ_SHARED, extra_line, OUT_MEM_GO, 0);
    wait_snoops(seen + 1, "forward of the extra held read");
  endtask

  // a peak above the count, from two short reads of fresh lines
  task automatic raise_peak(output int peak);
    logic [31:0] value;
    int open;
    for (int k = 0; k < 2; k++) begin
      void'(issue(40 + k, OP_READ_SHARED, fresh_line(fresh_lines), OUT_MEM_GO, 0));
      fresh_lines++;
    end
    wait_grants(kept_total + 1, "reads that raise the peak");
    open = HELD_KEPT[TARGET] + 1;
    reg_read(slice_reg(TARGET, REG_OCCUPANCY), value);
    peak = value[21:16];
    if (value[15:0] != 16'(open) || value[31:22] != '0 || peak <= open || peak > open + 2)
      fail($sformatf("OCCUPANCY of slice %0d reads %h after two short reads, expected %0d open and a peak of %0d or %0d",
                     TARGET, value, open, open + 1, open + 2));
  endtask

  // a write of OCCUPANCY with reg_rst_n asserted `delay` clk periods after reg_req rises, for
  // RESET_EDGES rising edges of reg_clk; the master either holds its request or is reset with the port
  task automatic cut_write(int delay, output bit acked_first);
    bit acked;
    bit cut;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = slice_reg(TARGET, REG_OCCUPANCY);
    reg_wdata = 32'hFFFF_FFFF;
    acked = 0;
    acked_first = 0;
    cut = 0;
    fork
      begin
        // kept 0.3 ns off the reg_clk edges, where the order of events in the simulator would
        // decide whether the edge already saw the reset
        #(delay * period_ns + 0.3);
        reg_rst_n = 1'b0;
        cut = 1;
        if (!hold_request)
          reg_req = 1'b0;
        answer(extra_line);
        @(posedge reg_clk);
        repeat (RESET_EDGES) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack is not low during a register-port reset %0d cycles into a write", delay));
        end
        if (grant_due.exists({6'd45, 8'(reader_txn[extra_line])}))
          fail("bench: the extra held read was not granted before the register-port reset ended");
        reg_rst_n = 1'b1;
      end
      begin
        int waited;
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (cut && !hold_request)
            break;
          // an acknowledge seen in the reset is not trusted, so the request is held through it
          if (!acked && reg_ack === 1'b1 && reg_rst_n === 1'b1) begin
            acked = 1;
            acked_first = !cut;
            reg_req = 1'b0;
          end else if (acked && reg_ack === 1'b0) begin
            break;
          end
          waited++;
          if (waited > ACK_BOUND)
            fail($sformatf("write cut %0d cycles in: reg_ack %s", delay,
                           acked ? "stays high" : "never rises after the register-port reset"));
        end
      end
    join
  endtask

  // uncut write, timed from reg_req rising to reg_ack falling
  task automatic timed_write(output int cycles);
    realtime start;
    @(negedge reg_clk);
    start = $realtime + 10.0;
    reg_write_word(slice_reg(TARGET, REG_OCCUPANCY), 32'hFFFF_FFFF);
    cycles = int'(($realtime - start) / period_ns);
  endtask

  // before the reset the count is one above `kept`, after it `kept`
  task automatic sweep();
    int span;
    int kept;
    int peak;
    int expected;
    int replays;
    int dropped;
    int landed_before;
    int landed_after;
    bit acked_first;
    logic [31:0] value;
    logic [31:0] again;
    kept = HELD_KEPT[TARGET];
    timed_write(span);
    occupancy_expect(TARGET, kept, kept, "OCCUPANCY after an uncut write");
    $display("note: a write of OCCUPANCY takes %0d clk cycles from reg_req rising to reg_ack falling", span);

    replays = 0;
    dropped = 0;
    landed_before = 0;
    landed_after = 0;
    for (int delay = 0; delay <= span + 8; delay++) begin
      hold_extra();
      raise_peak(peak);
      cut_write(delay, acked_first);
      reg_read(slice_reg(TARGET, REG_OCCUPANCY), value);
      if (value[15:0] != 16'(kept) || value[31:22] != '0)
        fail($sformatf("write cut %0d cycles in: OCCUPANCY reads %h, expected %0d open and no other field", delay,
                       value, kept));
      if (acked_first || hold_request) begin
        expected = acked_first ? kept + 1 : kept;
        if (value[21:16] != expected)
          fail($sformatf("write cut %0d cycles in, %s: peak reads %0d, expected %0d (%0d before the write)", delay,
                         acked_first ? "acknowledged before the reset" : "request held through the reset",
                         value[21:16], expected, peak));
        if (!acked_first)
          replays++;
      end else begin
        if (value[21:16] == peak)
          dropped++;
        else if (value[21:16] == kept + 1)
          landed_before++;
        else if (value[21:16] == kept)
          landed_after++;
        else
          fail($sformatf("write cut %0d cycles in, request dropped: peak reads %0d, expected %0d, %0d or %0d", delay,
                         value[21:16], peak, kept + 1, kept));
      end

      // nothing of the cut write may land later
      reg_read(slice_reg(TARGET, REG_OCCUPANCY), again);
      if (again !== value)
        fail($sformatf("write cut %0d cycles in: OCCUPANCY reads %h, then %h with no write between", delay, value,
                       again));
      target_peak = value[21:16];
    end
    if (hold_request)
      $display("note: %0d cuts, %0d carried out after the reset", span + 9, replays);
    else
      $display("note: %0d cuts, %0d dropped, %0d carried out before and %0d after the count fell in the reset",
               span + 9, dropped, landed_before, landed_after);
  endtask

  task automatic check_others(string what);
    for (int s = 0; s < 8; s++) begin
      if (s == TARGET)
        occupancy_expect(s, HELD_KEPT[s], target_peak, what);
      else
        occupancy_expect(s, HELD_KEPT[s], HELD_TOTAL[s], what);
      reg_expect(slice_reg(s, 0), 32'h0, what);
      reg_expect(slice_reg(s, 1), 32'h0, what);
      reg_expect(slice_reg(s, 2), 32'h0, what);
      reg_expect(slice_reg(s, 3), 32'h0, what);
      reg_expect(slice_reg(s, REG_INJECT), s == TARGET ? 32'h0 : {24'd0, inject_value(s)}, what);
      reg_expect(slice_reg(s, REG_REQ_COUNT), sent_per_slice[s], what);
    end
    reg_expect(16'h0000, 32'h4D48_0001, what);
    reg_expect(16'h0001, 32'h0, what);
    reg_expect(16'h0002, 32'h00FF_0003, what);
    reg_expect(16'h0003, 32'h0, what);
    reg_expect(16'h0004, 32'h0, what);
    reg_expect(16'h0005, 32'h0, what);
  endtask

  task automatic run_test();
    kept_total = 0;
    for (int s = 0; s < 8; s++)
      kept_total += HELD_KEPT[s];
    open_held_reads();
    release_held(0);
    for (int s = 0; s < 8; s++)
      occupancy_expect(s, HELD_KEPT[s], HELD_TOTAL[s], "OCCUPANCY once the first reads are released");

    // values that the register-port resets must leave alone
    reg_write_word(16'h0001, 32'h0);
    for (int s = 0; s < 8; s++)
      if (s != TARGET)
        reg_write_word(slice_reg(s, REG_INJECT), {24'd0, inject_value(s)});

    sweep();
    check_others("registers after the register-port resets");

    // clear injection before any directory write, then close the rest
    for (int s = 0; s < 8; s++)
      reg_write_word(slice_reg(s, REG_INJECT), 32'h0);
    reg_write_word(16'h0001, 32'h2);
    release_held(1);
    for (int s = 0; s < 8; s++)
      occupancy_expect(s, 0, s == TARGET ? target_peak : HELD_TOTAL[s], "OCCUPANCY with every read closed");
    for (int s = 0; s < 8; s++)
      reg_expect(slice_reg(s, REG_REQ_COUNT), sent_per_slice[s], "REQ_COUNT at the end");
  endtask

  initial begin
    failed = 0;
    judge = 0;
    link = 0;
    cycle = 0;
    watchdog_cycles = 200000;
    req_credits = 0;
    lane_credits[0] = 0;
    lane_credits[1] = 0;
    snp_owed = 0;
    rsp_owed = 0;
    lane_turn = 0;
    snoops_seen = 0;
    fresh_lines = 0;
    foreach (next_txn[i])
      next_txn[i] = 0;
    foreach (sent_per_slice[s])
      sent_per_slice[s] = 0;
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
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hold";
    if (test_name == "hold")
      hold_request = 1;
    else if (test_name == "drop")
      hold_request = 0;
    else
      fail($sformatf("unknown test %s", test_name));
    power_up();
    run_test();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
