`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 2;
`endif

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  // scan_in starts unknown, so the first known bit at scan_out comes one cycle per flop after the first driven one
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  int cycles;
  int seed;

  // shift clock, both domains in phase
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

`ifdef SCAN_TOP
  mastic_hn dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .req_valid    (1'b0),
    .req_flit     ('0),
    .req_credit   (),
    .snp_valid    (),
    .snp_flit     (),
    .snp_credit   (1'b0),
    .rspin0_valid (1'b0),
    .rspin0_flit  ('0),
    .rspin0_credit(),
    .rspin1_valid (1'b0),
    .rspin1_flit  ('0),
    .rspin1_credit(),
    .rspout_valid (),
    .rspout_flit  (),
    .rspout_credit(1'b0),
    .mesh_link_up (),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .err_irq      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (),
    .mbist_fail   ()
  );
`else
  hn_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .slice_id     (3'd0),
    .cfg_epoch    (3'd0),
    .req_valid    (1'b0),
    .req_flit     ('0),
    .req_credit   (),
    .rspin0_valid (1'b0),
    .rspin0_flit  ('0),
    .rspin1_valid (1'b0),
    .rspin1_flit  ('0),
    .snp_valid    (),
    .snp_flit     (),
    .snp_credit   (1'b0),
    .rspout_valid (),
    .rspout_flit  (),
    .rspout_credit(1'b0),
    .cfg_in_valid (1'b0),
    .cfg_in_write (1'b0),
    .cfg_in_ack   (1'b0),
    .cfg_in_addr  ('0),
    .cfg_in_data  ('0),
    .cfg_out_valid(),
    .cfg_out_write(),
    .cfg_out_ack  (),
    .cfg_out_addr (),
    .cfg_out_data (),
    .cfg_irq      (),
    .cfg_ready    (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  // each line holds the outputs after a rising edge and the inputs for the next
  // one, from which the calling script finds every chain's length and polarity
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan: +cycles=N is required");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("SCAN chains %0d cycles %0d", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      $display("SCAN %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
