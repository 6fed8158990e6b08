// Release 1.2's reset control, a bad input of the reset-crossing check's self-test
// (scripts/checks_selftest.sh): each domain takes the other's reset from a
// synchronizer that the reset pin clears asynchronously (runs/reset_crossing_1.rst).
module hn_reset_ctrl (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       reg_domain_rst_n,
  output logic       core_rst_in_reg_n,
  output logic       reg_rst_in_core_n,
  output logic [2:0] epoch
);

  logic core_sync_n;
  logic core_sync_previous_n;
  logic [1:0] core_pipe_n;
  logic with_reg_reset;

  // synchronizers, each reset in each domain
  hn_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  hn_reset_sync u_reg_in_core_sync (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_in_core_n)
  );

  hn_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_domain_rst_n)
  );

  hn_reset_sync u_core_in_reg_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_in_reg_n)
  );

  // core reset pipeline, one last stage per slice
  always_ff @(posedge clk) begin
    core_pipe_n <= {core_pipe_n[0], core_sync_n};
    core_rst_n <= core_pipe_n[1];
    slice_rst_n <= {8{core_pipe_n[1]}};
  end

  // epoch
  // cleared only while both resets are asserted, and moved on by a core reset
  // alone to make the slices drop responses sent before it
  always_ff @(posedge clk) begin
    core_sync_previous_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!core_sync_n && !reg_rst_in_core_n) begin
      epoch <= 3'd0;
      with_reg_reset <= 1'b1;
    end else if (core_sync_n && !core_sync_previous_n) begin
      if (!with_reg_reset) begin
        epoch <= epoch + 3'd1;
      end
      with_reg_reset <= 1'b0;
    end
  end

endmodule
