module hn_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_start,
  input  logic       bist_request,
  input  logic [7:0] slice_done,
  input  logic [7:0] slice_fail,
  output logic       bist_start,
  output logic       busy,
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic [7:0] fail
);

  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic pin_q;
  logic pin_previous;
  logic start;
  logic [7:0] done_q;
  logic [3:0] settle;

  // start pin, rising edge
  always_ff @(posedge clk) begin
    pin_q <= mbist_start;
    pin_previous <= pin_q;
  end

  assign start = !busy && ((pin_q && !pin_previous) || bist_request);

  always_ff @(posedge clk) begin
    done_q <= slice_done;
    fail <= slice_fail;
  end

  // run
  // the done flags still show the previous run for a few cycles after the
  // start pulse and are ignored until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      busy <= 1'b0;
      settle <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_start <= start;
      if (start) begin
        busy <= 1'b1;
        settle <= SETTLE_CYCLES;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (busy && settle != '0) begin
        settle <= settle - 4'd1;
      end else if (busy && &done_q) begin
        busy <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |fail;
      end
    end
  end

endmodule
