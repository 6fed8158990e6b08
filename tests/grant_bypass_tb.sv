`timescale 1ns/1ps

// hn_grant alone. Each credit comes back in a cycle in which a snoop or
// replay read holds the payload port and a decision asks to bypass the
// picker, which starves a waiting entry under release 1.3's bypass rule
// (runs/number_reuse_1.rst).

module grant_bypass_tb;
  import hn_slice_pkg::*;

  localparam int PT_DEPTH = 32;
  localparam int WAITING = 5;
  localparam int ROUNDS = 40;
  localparam int SPACING = 16;
  localparam int PICK_CREDITS = 1;
  localparam logic [7:0] ENTRY_TXN_BASE = 8'h40;
  localparam logic [7:0] BYPASS_TXN = 8'hAA;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic                rst_n;
  logic                ready;
  logic [PT_DEPTH-1:0] grant_ready;
  logic [PT_DEPTH-1:0] entry_fwded;
  logic                grant_close;
  logic [4:0]          grant_close_entry;
  logic                payload_read;
  logic [4:0]          payload_read_entry;
  logic                payload_read_grant;
  request_payload_t    request_payload;
  decision_payload_t   decision_payload;
  logic                bypass_allowed;
  logic                bypass_valid;
  logic                credit;
  logic                rspout_valid;
  logic [26:0]         rspout_flit;

  hn_grant #(.PT_DEPTH(PT_DEPTH)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ready              (ready),
    .slice_id           (3'd2),
    .epoch              (3'd1),
    .grant_ready        (grant_ready),
    .entry_fwded        (entry_fwded),
    .grant_close        (grant_close),
    .grant_close_entry  (grant_close_entry),
    .payload_read       (payload_read),
    .payload_read_entry (payload_read_entry),
    .payload_read_grant (payload_read_grant),
    .request_payload    (request_payload),
    .decision_payload   (decision_payload),
    .bypass_allowed     (bypass_allowed),
    .bypass_valid       (bypass_valid),
    .bypass_op          (GNT_MEM_GO),
    .bypass_target      (6'd9),
    .bypass_txn         (BYPASS_TXN),
    .bypass_unique      (1'b0),
    .bypass_hazard_entry(3'd0),
    .credit             (credit),
    .rspout_valid       (rspout_valid),
    .rspout_flit        (rspout_flit)
  );

  // payload of the entry read in the cycle before, as the macros give it
  logic [4:0] read_entry_q;
  always_ff @(posedge clk) if (payload_read & payload_read_grant) read_entry_q <= payload_read_entry;

  always_comb begin
    request_payload = '0;
    request_payload.txn_id = ENTRY_TXN_BASE + 8'(read_entry_q);
    request_payload.src_id = 6'd3;
    request_payload.opcode = 3'd0;
    decision_payload = '0;
    decision_payload.plain_op = GNT_MEM_GO;
  end

  // the pending table: an entry closes when its grant is sent
  int waiting_since[PT_DEPTH];
  int credits_seen[PT_DEPTH];
  int cycle;
  int failures;
  int entry_flits;
  bit count_credits;
  int bypass_flits;

  task automatic fail(string message);
    if (failures == 0)
      $display("GRANT BYPASS FAIL cycle %0d: %s", cycle, message);
    failures++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && grant_close)
      grant_ready[grant_close_entry] <= 1'b0;
  end

  // flits leaving the grant unit
  always @(posedge clk) begin
    if (rst_n && rspout_valid) begin
      logic [7:0] txn;
      txn = rspout_flit[16:9];
      if (txn == BYPASS_TXN) begin
        bypass_flits++;
        for (int e = 0; e < PT_DEPTH; e++)
          if (grant_ready[e] && waiting_since[e] >= 0 && cycle - waiting_since[e] > 1)
            fail($sformatf("a bypassed grant left while entry %0d had waited %0d cycles", e, cycle - waiting_since[e]));
      end else begin
        entry_flits++;
      end
    end
    if (rst_n && credit && count_credits)
      for (int e = 0; e < PT_DEPTH; e++)
        if (grant_ready[e]) begin
          credits_seen[e]++;
          if (credits_seen[e] > PICK_CREDITS)
            fail($sformatf("entry %0d waits after %0d credits", e, credits_seen[e]));
        end
  end

  // one credit, then a payload-port conflict and a bypass request in the cycle
  // in which it can first be used
  task automatic unkind_round();
    @(negedge clk);
    credit = 1'b1;
    @(negedge clk);
    credit = 1'b0;
    payload_read_grant = 1'b0;
    bypass_valid = 1'b1;
    @(negedge clk);
    payload_read_grant = 1'b1;
    bypass_valid = 1'b0;
    repeat (SPACING - 3) @(negedge clk);
  endtask

  task automatic make_waiting(int entry);
    @(negedge clk);
    grant_ready[entry] = 1'b1;
    waiting_since[entry] = cycle;
    credits_seen[entry] = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    ready = 1'b0;
    grant_ready = '0;
    entry_fwded = '0;
    payload_read_grant = 1'b1;
    bypass_valid = 1'b0;
    credit = 1'b0;
    cycle = 0;
    failures = 0;
    count_credits = 1'b0;
    entry_flits = 0;
    bypass_flits = 0;
    foreach (waiting_since[e]) waiting_since[e] = -1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    ready = 1'b1;
    repeat (5) @(negedge clk);

    // one waiting entry against a bypass at every credit
    count_credits = 1'b1;
    make_waiting(WAITING);
    for (int round = 0; round < ROUNDS && grant_ready[WAITING]; round++)
      unkind_round();
    if (grant_ready[WAITING])
      fail($sformatf("entry %0d still waits after %0d credits", WAITING, ROUNDS));
    if (entry_flits != 1)
      fail($sformatf("%0d entry grants left, expected 1", entry_flits));

    count_credits = 1'b0;

    // no entry waiting: the decision bypasses
    begin
      int bypass_count;
      bypass_count = bypass_flits;
      unkind_round();
      if (bypass_flits != bypass_count + 1)
        fail("a decision with no entry waiting did not bypass the picker");
    end

    // a full table waiting: every entry leaves before any bypassed grant
    for (int e = 0; e < PT_DEPTH; e++)
      make_waiting(e);
    for (int round = 0; round < 4 * PT_DEPTH && grant_ready != '0; round++)
      unkind_round();
    if (grant_ready != '0)
      fail($sformatf("%0d entries still wait after %0d credits", $countones(grant_ready), 4 * PT_DEPTH));
    if (entry_flits != 1 + PT_DEPTH)
      fail($sformatf("%0d entry grants left, expected %0d", entry_flits, 1 + PT_DEPTH));

    repeat (8) @(negedge clk);
    $display("entry grants %0d, bypassed grants %0d", entry_flits, bypass_flits);
    if (failures == 0)
      $display("GRANT BYPASS PASS");
    $finish;
  end

endmodule
