module hn_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  input  logic        link_up,
  input  logic [7:0]  slice_ready,
  input  logic [7:0]  slice_irq,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_slice_fail,
  input  logic        flit_error,
  input  logic        credit_overflow,
  input  logic [15:0] flit_error_count,
  input  logic [2:0]  epoch,
  output logic        bist_request,
  output logic        err_irq,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [10:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_ack,
  input  logic [31:0] ring_in_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D48_0001;

  logic top_region;
  logic slice_region;
  logic top_write;
  logic ctrl_write;
  logic error_write;
  logic irq_enable;
  logic error_flit;
  logic error_credit;
  logic [7:0] irq_q;
  logic ring_busy;
  logic ring_valid_q;
  logic ring_ack_q;
  logic [31:0] ring_data_q;
  logic [31:0] top_rdata;
  logic [31:0] status;
  logic [31:0] error_status;

  // address decode
  assign top_region = access_addr[15:12] == 4'd0 && access_addr[11:3] == '0;
  assign slice_region = access_addr[15:12] == 4'd1 && !access_addr[11];
  assign top_write = access_start && access_write && top_region;
  assign ctrl_write = top_write && access_addr[2:0] == 3'd1;
  assign error_write = top_write && access_addr[2:0] == 3'd3;

  // top registers
  assign status = {8'd0, slice_ready, bist_slice_fail, 3'd0, bist_fail, bist_done, bist_busy, &slice_ready, link_up};
  assign error_status = {16'd0, irq_q, 6'd0, error_credit, error_flit};

  always_comb begin
    case (access_addr[2:0])
      3'd0: top_rdata = ID_VALUE;
      3'd1: top_rdata = {30'd0, irq_enable, 1'b0};
      3'd2: top_rdata = status;
      3'd3: top_rdata = error_status;
      3'd4: top_rdata = {16'd0, flit_error_count};
      3'd5: top_rdata = {29'd0, epoch};
      default: top_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b1;
      bist_request <= 1'b0;
      error_flit <= 1'b0;
      error_credit <= 1'b0;
      irq_q <= '0;
      err_irq <= 1'b0;
    end else begin
      if (ctrl_write) begin
        irq_enable <= access_wdata[1];
      end
      bist_request <= ctrl_write && access_wdata[0];
      error_flit <= flit_error || (error_flit && !(error_write && access_wdata[0]));
      error_credit <= credit_overflow || (error_credit && !(error_write && access_wdata[1]));
      irq_q <= slice_irq;
      err_irq <= irq_enable && (error_flit || error_credit || irq_q != '0);
    end
  end

  // register ring master, one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_busy <= 1'b0;
      ring_valid_q <= 1'b0;
      access_done <= 1'b0;
    end else begin
      ring_out_valid <= access_start && slice_region;
      ring_valid_q <= ring_in_valid;
      if (access_start && slice_region) begin
        ring_busy <= 1'b1;
      end else if (ring_valid_q) begin
        ring_busy <= 1'b0;
      end
      access_done <= (access_start && !slice_region) || (ring_busy && ring_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      ring_out_write <= access_write;
      ring_out_addr <= access_addr[10:0];
      ring_out_data <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    ring_ack_q <= ring_in_ack;
    ring_data_q <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (access_start && top_region) begin
      access_rdata <= top_rdata;
    end else if (access_start) begin
      access_rdata <= '0;
    end else if (ring_busy && ring_valid_q) begin
      access_rdata <= ring_ack_q ? ring_data_q : '0;
    end
  end

endmodule
