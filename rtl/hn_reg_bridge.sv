module hn_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_in_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_in_core_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    WAIT,
    DONE
  } port_state_t;

  port_state_t port_state;
  logic req_q;
  logic write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic transfer;
  logic transfer_sync;
  logic core_busy;
  logic core_ack;
  logic [31:0] core_rdata;
  logic busy_sync;
  logic ack_sync;
  logic core_idle;
  logic core_start;

  // port registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // register-port half
  // after a reset of either domain, and after every access, no request is
  // taken until the core half is idle, because an access cut off by a reset
  // still finishes there and its acknowledge must not complete a new one
  assign core_idle = !ack_sync && !busy_sync && core_rst_in_reg_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= DRAIN;
      transfer <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        DRAIN: begin
          if (core_idle) begin
            port_state <= IDLE;
          end
        end
        IDLE: begin
          if (req_q && core_rst_in_reg_n) begin
            port_state <= WAIT;
            transfer <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_rst_in_reg_n) begin
            port_state <= DRAIN;
            transfer <= 1'b0;
          end else if (ack_sync) begin
            port_state <= DONE;
            transfer <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_q) begin
            port_state <= DRAIN;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == IDLE) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == WAIT && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  // crossings
  hn_sync u_transfer_sync (
    .clk      (clk),
    .async_in (transfer),
    .sync_out (transfer_sync)
  );

  hn_sync u_busy_sync (
    .clk      (reg_clk),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  hn_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // core half
  assign core_start = !core_busy && transfer_sync && reg_rst_in_core_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= core_start;
      if (core_start) begin
        core_busy <= 1'b1;
      end else if (core_busy && !core_ack && access_done) begin
        core_ack <= 1'b1;
      end else if (core_ack && !transfer_sync) begin
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_busy && !core_ack && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
