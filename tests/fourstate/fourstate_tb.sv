`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 40;
  localparam int IDLE_CYCLES = 1500;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire req_credit;
  wire snp_valid;
  wire [79:0] snp_flit;
  wire rspin0_credit;
  wire rspin1_credit;
  wire rspout_valid;
  wire [47:0] rspout_flit;
  wire mesh_link_up;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire err_irq;
  wire [18:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  mastic_hn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (1'b0),
    .req_flit     (96'd0),
    .req_credit   (req_credit),
    .snp_valid    (snp_valid),
    .snp_flit     (snp_flit),
    .snp_credit   (1'b0),
    .rspin0_valid (1'b0),
    .rspin0_flit  (48'd0),
    .rspin0_credit(rspin0_credit),
    .rspin1_valid (1'b0),
    .rspin1_flit  (48'd0),
    .rspin1_credit(rspin1_credit),
    .rspout_valid (rspout_valid),
    .rspout_flit  (rspout_flit),
    .rspout_credit(1'b0),
    .mesh_link_up (mesh_link_up),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .err_irq      (err_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (19'd0),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  wire [9:0] controls = {req_credit, snp_valid, rspin0_credit, rspin1_credit, rspout_valid, mesh_link_up,
                         reg_ack, err_irq, mbist_done, mbist_fail};
  localparam string NAMES[10] = '{"req_credit", "snp_valid", "rspin0_credit", "rspin1_credit", "rspout_valid",
                                  "mesh_link_up", "reg_ack", "err_irq", "mbist_done", "mbist_fail"};

  int errors = 0;
  int checked = 0;
  bit judge = 0;

  // checked at every falling edge once the resets have had time to act, still
  // inside the reset and then through the idle time that follows
  always @(negedge clk)
    if (judge) begin
      checked++;
      for (int bit_index = 0; bit_index < 10; bit_index++)
        if ($isunknown(controls[9 - bit_index])) begin
          errors++;
          if (errors <= 20)
            $error("fourstate: %s is %b at %0.3f ns", NAMES[bit_index], controls[9 - bit_index], $realtime);
        end
    end

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    judge = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("fourstate: %0d cycles checked, link %s, %0d unknown control outputs", checked,
             mesh_link_up === 1'b1 ? "up" : "not up", errors);
    if (errors == 0 && checked == IDLE_CYCLES + RESET_CYCLES - SETTLE_CYCLES)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
