`timescale 1ns/1ps

// Reset crossings of the register bridge (runs/reset_crossing_1.rst).
//
// Each reset is applied at every phase of the other clock, and of its own,
// while a register access is under way, and the flops that see the reset
// change in that cycle take their old or their new value, each on its own.
// Two copies of hn_reset_ctrl and hn_reg_bridge, wired as in mastic_hn, run
// side by side. At the chosen clock edge the reset pin of dut_new changes a
// little before the edge and that of dut_old a little after it. Once both
// have changed, every flop that differs between the copies takes the value
// of one copy or the other at random, bit by bit, and both copies go on from
// that state. An access follows, and must be acknowledged with the right data
// within ACK_BOUND reg_clk cycles.
//
// Six families of trials, each swept over the edges that it names and run
// REPEATS times with fresh draws: a register-port reset alone across an edge
// of clk and of reg_clk during an access, its request held or dropped; a core
// reset alone across an edge of reg_clk and of clk, with a request raised
// before it or during it and held; and, for the epoch, a register-port reset
// across the clk edges around a core reset's end, and a core reset across
// those around a register-port reset's end (and within one held). A trial
// fails on a missing or late acknowledge, wrong read data, reg_ack high while
// the register-port reset is held or after the request falls, a core access
// whose fields no request had, a second start while one is served, an epoch
// other than a clear or an advance allows, or copies left apart.
//
// make check-reset-crossing runs it (scripts/checks.mk); it passes on the
// line RESET CROSSING PASS.

// the reset control and the register bridge, connected as in mastic_hn
module reset_crossing_pair (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        core_rst_n,
  output logic [2:0]  epoch
);

  logic [7:0] slice_rst_n;
  logic reg_domain_rst_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;

  hn_reset_ctrl u_reset (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .slice_rst_n       (slice_rst_n),
    .reg_domain_rst_n  (reg_domain_rst_n),
    .core_rst_in_reg_n (core_rst_in_reg_n),
    .reg_rst_in_core_n (reg_rst_in_core_n),
    .epoch             (epoch)
  );

  hn_reg_bridge u_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_domain_rst_n),
    .core_rst_in_reg_n (core_rst_in_reg_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_rst_in_core_n (reg_rst_in_core_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

endmodule

// Every clocked flop of the pair, with its width. The asynchronously cleared
// stages of the two reset synchronizers are listed too: by the time the flops
// are shared out both copies hold them cleared, so they never differ. The
// second stage of each crossing synchronizer is left out, as it is named
// second_stage in an asynchronously cleared synchronizer and sync_out in a
// plain one; it takes its own domain's first stage, which is equal in both
// copies before every edge, so it cannot differ either. A flop missing from
// this list would leave the copies apart, which the end of every trial checks.
`define RESET_CROSSING_FLOPS \
  `RESET_CROSSING_FLOP(u_reset.core_pipe_n, 2) \
  `RESET_CROSSING_FLOP(u_reset.core_rst_n, 1) \
  `RESET_CROSSING_FLOP(u_reset.slice_rst_n, 8) \
  `RESET_CROSSING_FLOP(u_reset.epoch, 3) \
  `RESET_CROSSING_FLOP(u_reset.with_reg_reset, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_core_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_core_sync.second_stage, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_reg_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_reg_sync.second_stage, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_reg_in_core_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_reset.u_core_in_reg_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_bridge.req_q, 1) \
  `RESET_CROSSING_FLOP(u_bridge.write_q, 1) \
  `RESET_CROSSING_FLOP(u_bridge.addr_q, 16) \
  `RESET_CROSSING_FLOP(u_bridge.wdata_q, 32) \
  `RESET_CROSSING_FLOP_ENUM(u_bridge.port_state, 2) \
  `RESET_CROSSING_FLOP(u_bridge.transfer, 1) \
  `RESET_CROSSING_FLOP(u_bridge.reg_ack, 1) \
  `RESET_CROSSING_FLOP(u_bridge.hold_write, 1) \
  `RESET_CROSSING_FLOP(u_bridge.hold_addr, 16) \
  `RESET_CROSSING_FLOP(u_bridge.hold_wdata, 32) \
  `RESET_CROSSING_FLOP(u_bridge.reg_rdata, 32) \
  `RESET_CROSSING_FLOP(u_bridge.u_transfer_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_bridge.u_transfer_sync.sync_out, 1) \
  `RESET_CROSSING_FLOP(u_bridge.u_busy_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_bridge.u_busy_sync.sync_out, 1) \
  `RESET_CROSSING_FLOP(u_bridge.u_ack_sync.first_stage, 1) \
  `RESET_CROSSING_FLOP(u_bridge.u_ack_sync.sync_out, 1) \
  `RESET_CROSSING_FLOP(u_bridge.core_busy, 1) \
  `RESET_CROSSING_FLOP(u_bridge.core_ack, 1) \
  `RESET_CROSSING_FLOP(u_bridge.access_start, 1) \
  `RESET_CROSSING_FLOP(u_bridge.access_write, 1) \
  `RESET_CROSSING_FLOP(u_bridge.access_addr, 16) \
  `RESET_CROSSING_FLOP(u_bridge.access_wdata, 32) \
  `RESET_CROSSING_FLOP(u_bridge.core_rdata, 32)

// a flop that the two copies disagree on takes, bit by bit, one copy's value
`define RESET_CROSSING_SPLIT(path, width) \
  if (64'(dut_new.path) !== 64'(dut_old.path)) begin \
    split_new = 64'(dut_new.path); \
    split_old = 64'(dut_old.path); \
    split_pick = {$urandom, $urandom}; \
    split_value = (split_new & split_pick) | (split_old & ~split_pick); \
    split_bits += $countones((split_new ^ split_old) & ((64'd1 << width) - 64'd1)); \
    force dut_new.path = split_value[width-1:0]; \
    force dut_old.path = split_value[width-1:0]; \
    release dut_new.path; \
    release dut_old.path; \
  end

// the same for a state register of an enumerated type, which takes a cast
// (the simulator warns of the hierarchical name in type())
`define RESET_CROSSING_SPLIT_ENUM(path, width) \
  if (64'(dut_new.path) !== 64'(dut_old.path)) begin \
    split_new = 64'(dut_new.path); \
    split_old = 64'(dut_old.path); \
    split_pick = {$urandom, $urandom}; \
    split_value = (split_new & split_pick) | (split_old & ~split_pick); \
    split_bits += $countones((split_new ^ split_old) & ((64'd1 << width) - 64'd1)); \
    force dut_new.path = type(dut_new.path)'(split_value[width-1:0]); \
    force dut_old.path = type(dut_old.path)'(split_value[width-1:0]); \
    release dut_new.path; \
    release dut_old.path; \
  end

`define RESET_CROSSING_SAME(path, width) \
  if (64'(dut_new.path) !== 64'(dut_old.path)) \
    fail($sformatf("the two copies differ in %s (%h against %h) after the trial", `"path`", \
                   64'(dut_new.path), 64'(dut_old.path)));

module reset_crossing_tb;

  // an access is acknowledged within this many reg_clk cycles of its request,
  // or of the end of a reset that it was held through
  localparam int ACK_BOUND = 40;
  localparam int REPEATS = 2;
  localparam int FAMILIES = 6;
  localparam int SHOWN_FAILURES = 40;
  // epochs before the trials of the epoch, each with a bit that a clear and
  // an advance both change
  localparam int EPOCHS_BEFORE[4] = '{2, 3, 5, 6};

  // clk at 1.25 ns. reg_clk at 10.01 ns, whose edges fall 1 ps past a
  // multiple of 5 ps and so never on a clk edge; its phase against clk moves
  // by 10 ps a cycle. The bench changes pins 2 ps past or before a multiple
  // of 5 ps, never on an edge of either clock.
  localparam int CLK_PS = 1250;
  localparam int REG_PS = 10010;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.311;
    forever #5.005 reg_clk = ~reg_clk;
  end

  // the reset pins of each copy, and what the copies share
  logic rst_n_new = 1'b0;
  logic rst_n_old = 1'b0;
  logic reg_rst_n_new = 1'b0;
  logic reg_rst_n_old = 1'b0;
  logic test_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic access_done = 1'b0;
  logic [31:0] access_rdata = '0;

  wire reg_ack_new;
  wire reg_ack_old;
  wire [31:0] reg_rdata_new;
  wire [31:0] reg_rdata_old;
  wire access_start_new;
  wire access_start_old;
  wire access_write_new;
  wire access_write_old;
  wire [15:0] access_addr_new;
  wire [15:0] access_addr_old;
  wire [31:0] access_wdata_new;
  wire [31:0] access_wdata_old;
  wire core_rst_n_new;
  wire core_rst_n_old;
  wire [2:0] epoch_new;
  wire [2:0] epoch_old;

  reset_crossing_pair dut_new (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n_new),
    .reg_rst_n    (reg_rst_n_new),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack_new),
    .reg_rdata    (reg_rdata_new),
    .access_start (access_start_new),
    .access_write (access_write_new),
    .access_addr  (access_addr_new),
    .access_wdata (access_wdata_new),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .core_rst_n   (core_rst_n_new),
    .epoch        (epoch_new)
  );

  reset_crossing_pair dut_old (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n_old),
    .reg_rst_n    (reg_rst_n_old),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack_old),
    .reg_rdata    (reg_rdata_old),
    .access_start (access_start_old),
    .access_write (access_write_old),
    .access_addr  (access_addr_old),
    .access_wdata (access_wdata_old),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .core_rst_n   (core_rst_n_old),
    .epoch        (epoch_old)
  );

  // bookkeeping
  string family_name[FAMILIES] = '{"reg reset, split on clk", "reg reset, split on reg_clk",
                                   "core reset, split on reg_clk", "core reset, split on clk",
                                   "epoch, reg reset at the core reset's end",
                                   "epoch, core reset at the reg reset's end"};
  int family_trials[FAMILIES];
  int family_failed[FAMILIES];
  int family_split[FAMILIES];
  int trials;
  int failed_trials;
  int shown;
  int split_bits;
  bit trial_failed;
  string trial_text;
  bit window_open;
  bit reset_begun;
  bit reset_over;
  logic [63:0] split_new;
  logic [63:0] split_old;
  logic [63:0] split_pick;
  logic [63:0] split_value;

  function automatic void fail(string message);
    if (!trial_failed) begin
      trial_failed = 1;
      if (shown < SHOWN_FAILURES)
        $display("reset_crossing: FAIL %s at %0t ps: %s", trial_text, $time, message);
      else if (shown == SHOWN_FAILURES)
        $display("reset_crossing: further failures not shown");
      shown++;
    end
  endfunction

  // the flops of both copies once a reset pin has passed a clock edge
`define RESET_CROSSING_FLOP(path, width) `RESET_CROSSING_SPLIT(path, width)
`define RESET_CROSSING_FLOP_ENUM(path, width) `RESET_CROSSING_SPLIT_ENUM(path, width)
  task automatic share_out();
    `RESET_CROSSING_FLOPS
  endtask
`undef RESET_CROSSING_FLOP
`undef RESET_CROSSING_FLOP_ENUM

`define RESET_CROSSING_FLOP(path, width) `RESET_CROSSING_SAME(path, width)
`define RESET_CROSSING_FLOP_ENUM(path, width) `RESET_CROSSING_SAME(path, width)
  task automatic check_same();
    `RESET_CROSSING_FLOPS
  endtask
`undef RESET_CROSSING_FLOP
`undef RESET_CROSSING_FLOP_ENUM

  // a pin change 102 ps after a clk falling edge, on no edge of either clock
  task automatic pin_time();
    @(negedge clk);
    #0.102;
  endtask

  task automatic set_pins(bit core, bit value, bit on_new, bit on_old);
    if (core) begin
      if (on_new) rst_n_new = value;
      if (on_old) rst_n_old = value;
    end else begin
      if (on_new) reg_rst_n_new = value;
      if (on_old) reg_rst_n_old = value;
    end
  endtask

  // Asserts a reset across one clock edge: the edge after the (k + 1)th rising
  // edge of the chosen clock from now. dut_new's pin falls 2 to 242 ps before
  // it and dut_old's as long after it; then the flops are shared out.
  realtime split_time;

  task automatic split_reset(bit core, bit on_reg_clk, int k);
    int before_ps;
    int after_ps;
    before_ps = 5 * $urandom_range(48) + 2;
    after_ps = 5 * $urandom_range(48) + 2;
    if (on_reg_clk) begin
      repeat (k + 1) @(posedge reg_clk);
      #((REG_PS - before_ps) / 1000.0);
    end else begin
      repeat (k + 1) @(posedge clk);
      #((CLK_PS - before_ps) / 1000.0);
    end
    window_open = 1;
    reset_begun = 1;
    split_time = $realtime;
    set_pins(core, 1'b0, 1, 0);
    #((before_ps + after_ps) / 1000.0);
    set_pins(core, 1'b0, 0, 1);
    #0.001;
    share_out();
    window_open = 0;
  endtask

  // core side: answers each access after 1 to 8 cycles from 16 words, which the
  // core reset sets to a pattern, and takes only accesses the master made
  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  request_t issued[$];
  logic [31:0] words[16];
  bit serving;
  int serve_wait;
  request_t serve;
  int core_accesses;

  function automatic logic [31:0] pattern(logic [3:0] index);
    return 32'h5a00_0000 | (32'(index) * 32'h0001_0203);
  endfunction

  function automatic bit was_issued(request_t access);
    foreach (issued[i])
      if (issued[i] === access)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    access_done <= 1'b0;
    if (core_rst_n_new !== 1'b1) begin
      serving = 0;
      for (int i = 0; i < 16; i++)
        words[i] = pattern(4'(i));
    end else if (access_start_new === 1'b1) begin
      serve = '{access_write_new, access_addr_new, access_wdata_new};
      core_accesses++;
      if (serving)
        fail("access_start while the core side serves an access");
      if (!was_issued(serve))
        fail($sformatf("the core side got write %b address %h data %h, which the master never sent",
                       serve.write, serve.addr, serve.data));
      serving = 1;
      serve_wait = $urandom_range(7);
    end else if (serving) begin
      if (serve_wait == 0) begin
        access_done <= 1'b1;
        if (serve.write) begin
          words[serve.addr[3:0]] = serve.data;
          access_rdata <= $urandom;
        end else begin
          access_rdata <= words[serve.addr[3:0]];
        end
        serving = 0;
      end else begin
        serve_wait--;
      end
    end
  end

  // register side: the fields change at falling edges of reg_clk and hold
  // anything while no request is up
  bit requesting;

  always @(negedge reg_clk) begin
    if (!requesting) begin
      reg_write = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
  end

  task automatic raise(request_t access);
    @(negedge reg_clk);
    requesting = 1;
    reg_req = 1'b1;
    reg_write = access.write;
    reg_addr = access.addr;
    reg_wdata = access.data;
    issued.push_back(access);
  endtask

  // waits for reg_ack, counting from now and again from the end of a reset
  // (reset_over rising); with give_up set, stops once a reset has begun
  task automatic await_ack(string what, bit give_up, ref bit acked, ref logic [31:0] data);
    int cycles;
    bit over;
    acked = 0;
    cycles = 0;
    over = reset_over;
    while (!acked) begin
      @(posedge reg_clk);
      if (reg_ack_new === 1'b1) begin
        acked = 1;
        data = reg_rdata_new;
      end else if (give_up && reset_begun) begin
        return;
      end else begin
        cycles++;
        if (reset_over && !over) begin
          over = 1;
          cycles = 0;
        end
        if (cycles > ACK_BOUND) begin
          fail($sformatf("no reg_ack for %s within %0d reg_clk cycles", what, ACK_BOUND));
          return;
        end
      end
    end
  endtask

  task automatic lower(string what);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b0;
    requesting = 0;
    for (cycles = 0; cycles <= ACK_BOUND; cycles++) begin
      @(posedge reg_clk);
      if (reg_ack_new === 1'b0)
        return;
    end
    fail($sformatf("reg_ack stays high after %s", what));
  endtask

  // one whole access; a read must return want
  task automatic access(string what, request_t request, logic [31:0] want);
    bit acked;
    logic [31:0] data;
    raise(request);
    await_ack(what, 0, acked, data);
    if (!acked) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      requesting = 0;
      return;
    end
    if (!request.write && data !== want)
      fail($sformatf("%s read %h, expected %h", what, data, want));
    lower(what);
  endtask

  function automatic request_t make(bit write, logic [3:0] index);
    request_t request;
    request.write = write;
    request.addr = {12'($urandom), index};
    request.data = $urandom;
    return request;
  endfunction

  // reg_ack stays low while the register-port reset is held, from the second
  // reg_clk edge after the pin fell
  task automatic hold_reg_reset(int cycles);
    @(posedge reg_clk);
    repeat (cycles) begin
      @(posedge reg_clk);
      if (reg_ack_new !== 1'b0)
        fail("reg_ack is high while the register-port reset is held");
    end
  endtask

  // trial frame
  int family;
  logic [2:0] epoch_before;

  task automatic begin_trial(int which, string text);
    family = which;
    trial_text = text;
    trial_failed = 0;
    split_bits = 0;
    reset_begun = 0;
    reset_over = 0;
    // both resets, as at power-up
    pin_time();
    set_pins(1, 1'b0, 1, 1);
    set_pins(0, 1'b0, 1, 1);
    reg_req = 1'b0;
    requesting = 0;
    repeat (3) @(posedge reg_clk);
    issued.delete();
    pin_time();
    if ($urandom_range(1)) begin
      set_pins(1, 1'b1, 1, 1);
      repeat ($urandom_range(12)) @(posedge clk);
      pin_time();
      set_pins(0, 1'b1, 1, 1);
    end else begin
      set_pins(0, 1'b1, 1, 1);
      repeat ($urandom_range(12)) @(posedge clk);
      pin_time();
      set_pins(1, 1'b1, 1, 1);
    end
    repeat (6) @(posedge reg_clk);
  endtask

  // core resets alone, each advancing the epoch
  task automatic core_resets(int count);
    repeat (count) begin
      pin_time();
      set_pins(1, 1'b0, 1, 1);
      repeat (2) @(posedge clk);
      pin_time();
      set_pins(1, 1'b1, 1, 1);
      repeat (12) @(posedge clk);
    end
    repeat (6) @(posedge reg_clk);
  endtask

  // a write whose fields stand in the flops that a cut-off access would load
  task automatic warm_up();
    access("the first write", make(1, 4'h5), '0);
    epoch_before = epoch_new;
  endtask

  // after the trial's resets: a write and a read of it back
  task automatic finish_trial(bit any_epoch, logic [2:0] want_epoch, logic [2:0] other_epoch);
    request_t request;
    repeat (4) @(posedge reg_clk);
    request = make(1, 4'hc);
    access("the write after the reset", request, '0);
    request.write = 0;
    access("the read after the reset", request, request.data);
    if (epoch_new !== want_epoch && !(any_epoch && epoch_new === other_epoch))
      fail(any_epoch ? $sformatf("epoch %0d after the resets, expected %0d or %0d", epoch_new, want_epoch, other_epoch)
                     : $sformatf("epoch %0d after the resets, expected %0d", epoch_new, want_epoch));
    check_same();
    trials++;
    family_trials[family]++;
    if (split_bits > 0)
      family_split[family]++;
    if (trial_failed) begin
      failed_trials++;
      family_failed[family]++;
    end
  endtask

  // A register-port reset alone, across the (k + 2)th edge of clk or reg_clk
  // after the request rose. The master either holds its request through the
  // reset, and then its access is carried out and acknowledged after it, or
  // drops it when the reset begins.
  task automatic trial_reg_reset(bit on_reg_clk, int k, bit hold);
    request_t request;
    bit acked;
    logic [31:0] data;
    begin_trial(on_reg_clk ? 1 : 0, $sformatf("%s: edge %0d, request %s", family_name[on_reg_clk ? 1 : 0], k,
                                              hold ? "held" : "dropped"));
    core_resets($urandom_range(3));
    warm_up();
    request = make(1'($urandom), 4'h3);
    raise(request);
    fork
      begin
        split_reset(0, on_reg_clk, k);
        hold_reg_reset($urandom_range(1, 4));
        pin_time();
        set_pins(0, 1'b1, 1, 1);
        reset_over = 1;
      end
      begin
        await_ack("the request cut by the reset", !hold, acked, data);
        if (acked && !request.write && data !== pattern(4'h3))
          fail($sformatf("the request cut by the reset read %h, expected %h", data, pattern(4'h3)));
        if (acked)
          lower("the request cut by the reset");
        else begin
          @(negedge reg_clk);
          reg_req = 1'b0;
          requesting = 0;
        end
      end
    join
    finish_trial(0, epoch_before, epoch_before);
  endtask

  // A core reset alone. With request_first, the reset falls across the
  // (k + 2)th edge of reg_clk or clk after the request rose; else the request
  // rises k reg_clk cycles after the reset fell. The request is held, and must
  // be acknowledged after the reset with the word's pattern.
  task automatic trial_core_reset(bit on_reg_clk, int k, bit request_first, int cycles);
    request_t request;
    bit acked;
    logic [31:0] data;
    begin_trial(on_reg_clk ? 2 : 3, $sformatf("%s: edge %0d, request %s the reset, %0d cycles",
                                              family_name[on_reg_clk ? 2 : 3], k,
                                              request_first ? "before" : "after", cycles));
    core_resets($urandom_range(3));
    warm_up();
    request = make(1'($urandom), 4'h3);
    if (request_first)
      raise(request);
    fork
      begin
        split_reset(1, on_reg_clk, request_first ? k : 0);
        repeat (cycles) @(posedge clk);
        pin_time();
        set_pins(1, 1'b1, 1, 1);
        reset_over = 1;
      end
      begin
        if (!request_first) begin
          wait (reset_begun);
          repeat (k) @(negedge reg_clk);
          raise(request);
        end
        await_ack("the request held through the core reset", 0, acked, data);
        if (acked && !request.write && data !== pattern(4'h3))
          fail($sformatf("the request held through the core reset read %h, expected %h", data, pattern(4'h3)));
        if (acked)
          lower("the request held through the core reset");
        else begin
          @(negedge reg_clk);
          reg_req = 1'b0;
          requesting = 0;
        end
      end
    join
    finish_trial(0, epoch_before + 3'd1, epoch_before + 3'd1);
  endtask

  // A core reset alone, and a register-port reset that falls across the
  // (cycles + k + 1)th edge of clk after the core reset fell, near the core
  // reset's end. Both low at once clear the epoch; the register-port reset
  // after the core reset's end leaves it advanced. Within a few cycles of the
  // end either is right, but nothing else.
  task automatic trial_epoch(int k, int epoch_count);
    realtime core_end;
    real apart_ns;
    int cycles;
    bit any_epoch;
    logic [2:0] want;
    cycles = $urandom_range(16, 32);
    begin_trial(4, $sformatf("%s: edge %0d of the end, epoch %0d", family_name[4], k, epoch_count));
    core_resets(epoch_count);
    warm_up();
    reset_begun = 0;
    if (epoch_before !== 3'(epoch_count))
      fail($sformatf("epoch %0d after %0d core resets", epoch_before, epoch_count));
    pin_time();
    set_pins(1, 1'b0, 1, 1);
    fork
      begin
        repeat (cycles) @(posedge clk);
        pin_time();
        core_end = $realtime;
        set_pins(1, 1'b1, 1, 1);
      end
      begin
        split_reset(0, 0, cycles + k - 1);
        hold_reg_reset(2);
        pin_time();
        set_pins(0, 1'b1, 1, 1);
      end
    join
    apart_ns = split_time - core_end;
    any_epoch = apart_ns >= -2.5 && apart_ns <= 6.25;
    want = apart_ns < -2.5 ? 3'd0 : epoch_before + 3'd1;
    finish_trial(any_epoch, any_epoch ? 3'd0 : want, want);
  endtask

  // the register-port reset held, and a core reset falling across a clk edge
  // within it: the epoch is cleared
  task automatic trial_both(int k, int epoch_count);
    begin_trial(4, $sformatf("%s: core reset within it, edge %0d, epoch %0d", family_name[4], k, epoch_count));
    core_resets(epoch_count);
    warm_up();
    pin_time();
    set_pins(0, 1'b0, 1, 1);
    repeat (2) @(posedge reg_clk);
    split_reset(1, 0, k);
    repeat ($urandom_range(4, 20)) @(posedge clk);
    pin_time();
    set_pins(1, 1'b1, 1, 1);
    repeat (2) @(posedge reg_clk);
    pin_time();
    set_pins(0, 1'b1, 1, 1);
    finish_trial(0, 3'd0, 3'd0);
  endtask

  // A register-port reset, and a core reset that falls across the
  // (8 x cycles + k + 1)th edge of clk after it, near the register-port
  // reset's end. The core domain sees that end some two reg_clk cycles and
  // three clk cycles after the pin rises (its synchronizer in reg_clk, then
  // the one into clk), and until then both count as low.
  task automatic trial_epoch_reg_end(int k, int epoch_count);
    realtime reg_end;
    real apart_ns;
    int cycles;
    bit any_epoch;
    logic [2:0] want;
    cycles = $urandom_range(2, 4);
    begin_trial(5, $sformatf("%s: edge %0d of the end, epoch %0d", family_name[5], k, epoch_count));
    core_resets(epoch_count);
    warm_up();
    reset_begun = 0;
    pin_time();
    set_pins(0, 1'b0, 1, 1);
    fork
      begin
        repeat (cycles) @(posedge reg_clk);
        pin_time();
        reg_end = $realtime;
        set_pins(0, 1'b1, 1, 1);
      end
      begin
        split_reset(1, 0, 8 * cycles + k - 1);
        repeat ($urandom_range(16, 32)) @(posedge clk);
        pin_time();
        set_pins(1, 1'b1, 1, 1);
      end
    join
    apart_ns = split_time - reg_end;
    any_epoch = apart_ns >= -2.5 && apart_ns <= 26.5;
    want = apart_ns < -2.5 ? 3'd0 : epoch_before + 3'd1;
    finish_trial(any_epoch, any_epoch ? 3'd0 : want, want);
  endtask

  // in test mode the crossings carry the pins
  task automatic check_test_mode();
    test_mode = 1'b1;
    for (int value = 0; value < 4; value++) begin
      set_pins(1, value[0], 1, 1);
      set_pins(0, value[1], 1, 1);
      #0.1;
      if (dut_new.core_rst_in_reg_n !== value[0] || dut_new.reg_rst_in_core_n !== value[1])
        $display("reset_crossing: FAIL in test mode core_rst_in_reg_n %b and reg_rst_in_core_n %b with pins %b and %b",
                 dut_new.core_rst_in_reg_n, dut_new.reg_rst_in_core_n, value[0], value[1]);
      if (dut_new.core_rst_in_reg_n !== value[0] || dut_new.reg_rst_in_core_n !== value[1])
        failed_trials++;
    end
    test_mode = 1'b0;
  endtask

  initial begin
    #1000000;
    $display("reset_crossing: watchdog after %0d trials", trials);
    $display("RESET CROSSING FAIL");
    $finish;
  end

  initial begin
    check_test_mode();
    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
      for (int k = 0; k < 96; k++)
        for (int hold = 0; hold < 2; hold++)
          trial_reg_reset(0, k, 1'(hold));
      for (int k = 0; k < 12; k++)
        for (int hold = 0; hold < 2; hold++)
          trial_reg_reset(1, k, 1'(hold));
      for (int k = 0; k < 16; k++)
        for (int first = 0; first < 2; first++) begin
          trial_core_reset(1, k, 1'(first), $urandom_range(1, 3));
          trial_core_reset(1, k, 1'(first), $urandom_range(16, 48));
        end
      for (int k = 0; k < 96; k++)
        trial_core_reset(0, k, 1, $urandom_range(1, 48));
      for (int k = -8; k <= 8; k++)
        foreach (EPOCHS_BEFORE[i])
          trial_epoch(k, EPOCHS_BEFORE[i]);
      for (int k = 0; k < 8; k++)
        trial_both(k, EPOCHS_BEFORE[k % 4]);
      for (int k = -6; k <= 26; k++)
        foreach (EPOCHS_BEFORE[i])
          trial_epoch_reg_end(k, EPOCHS_BEFORE[i]);
    end
    for (int i = 0; i < FAMILIES; i++)
      $display("reset_crossing: %4d trials, %4d with split flops, %3d failed: %s", family_trials[i],
               family_split[i], family_failed[i], family_name[i]);
    $display("reset_crossing: %0d trials, %0d failed", trials, failed_trials);
    if (failed_trials == 0 && trials > 0)
      $display("RESET CROSSING PASS");
    else
      $display("RESET CROSSING FAIL");
    $finish;
  end

endmodule
