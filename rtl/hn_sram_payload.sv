module hn_sram_payload (
  input  logic        clk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(rdata_out),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in)
  );

endmodule
