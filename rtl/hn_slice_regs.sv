module hn_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  // register ring
  input  logic        cfg_in_valid,
  input  logic        cfg_in_write,
  input  logic        cfg_in_ack,
  input  logic [10:0] cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_write,
  output logic        cfg_out_ack,
  output logic [10:0] cfg_out_addr,
  output logic [31:0] cfg_out_data,
  output logic        cfg_irq,

  // directory errors
  input  logic        ecc_valid,
  input  logic [3:0]  ecc_corrected_count,
  input  logic [3:0]  ecc_uncorrectable_count,
  input  logic        ecc_log_valid,
  input  logic [8:0]  ecc_log_set,
  input  logic [2:0]  ecc_log_way,
  input  logic [7:0]  ecc_log_syndrome,
  output logic [7:0]  inject_control,
  input  logic        inject_used,

  // occupancy and traffic
  input  logic [5:0]  open_count,
  input  logic [3:0]  hazard_live_count,
  input  logic        evict_open,
  input  logic        request_accepted
);

  localparam logic [7:0] ECC_STATUS = 8'h00;
  localparam logic [7:0] ECC_LOG = 8'h01;
  localparam logic [7:0] ECC_CORR_COUNT = 8'h02;
  localparam logic [7:0] ECC_UNCORR_COUNT = 8'h03;
  localparam logic [7:0] ECC_INJECT = 8'h04;
  localparam logic [7:0] OCCUPANCY = 8'h05;
  localparam logic [7:0] REQ_COUNT = 8'h06;

  logic [1:0]  ecc_status;
  logic [19:0] ecc_log;
  logic [15:0] corrected_total;
  logic [15:0] uncorrectable_total;
  logic [31:0] request_total;
  logic [5:0]  occupancy_peak;
  logic [5:0]  occupancy_seen;
  logic [31:0] read_data;
  logic        access;
  logic        write_access;

  assign access = cfg_in_valid & ~cfg_in_ack & (cfg_in_addr[10:8] == slice_id);
  assign write_access = access & cfg_in_write;

  always_comb begin
    case (cfg_in_addr[7:0])
      ECC_STATUS: read_data = {30'd0, ecc_status};
      ECC_LOG: read_data = {12'd0, ecc_log};
      ECC_CORR_COUNT: read_data = {16'd0, corrected_total};
      ECC_UNCORR_COUNT: read_data = {16'd0, uncorrectable_total};
      ECC_INJECT: read_data = {24'd0, inject_control};
      OCCUPANCY: read_data = {10'd0, occupancy_seen, 3'd0, evict_open, hazard_live_count, 2'd0, open_count};
      REQ_COUNT: read_data = request_total;
      default: read_data = '0;
    endcase
  end

  // ring stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_ack <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_ack <= cfg_in_ack | access;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_write <= cfg_in_write;
    cfg_out_addr <= cfg_in_addr;
    cfg_out_data <= (access & ~cfg_in_write) ? read_data : cfg_in_data;
  end

  // error status and log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_status <= '0;
      ecc_log <= '0;
      inject_control <= '0;
    end else begin
      if (ecc_log_valid & ~ecc_status[0]) begin
        ecc_log <= {ecc_log_syndrome, ecc_log_way, ecc_log_set};
      end
      if (write_access & (cfg_in_addr[7:0] == ECC_STATUS)) begin
        ecc_status <= ecc_status & ~cfg_in_data[1:0];
      end else begin
        if (ecc_log_valid) ecc_status[0] <= 1'b1;
        if (ecc_valid & (ecc_corrected_count != 4'd0)) ecc_status[1] <= 1'b1;
      end
      if (write_access & (cfg_in_addr[7:0] == ECC_INJECT)) begin
        inject_control <= cfg_in_data[7:0];
      end else if (inject_used) begin
        inject_control <= '0;
      end
    end
  end

  assign cfg_irq = ecc_status[0];

  // peak of open pending entries
  assign occupancy_seen = (open_count > occupancy_peak) ? open_count : occupancy_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_peak <= '0;
    end else if (write_access & (cfg_in_addr[7:0] == OCCUPANCY)) begin
      occupancy_peak <= open_count;
    end else begin
      occupancy_peak <= occupancy_seen;
    end
  end

  // counters
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  assign corrected_sum = {1'b0, corrected_total} + {13'd0, ecc_corrected_count};
  assign uncorrectable_sum = {1'b0, uncorrectable_total} + {13'd0, ecc_uncorrectable_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_total <= '0;
      uncorrectable_total <= '0;
      request_total <= '0;
    end else begin
      if (ecc_valid) begin
        corrected_total <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
        uncorrectable_total <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
      end
      if (request_accepted) request_total <= request_total + 32'd1;
    end
  end

endmodule
