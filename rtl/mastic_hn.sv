module mastic_hn (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [95:0] req_flit,
  output logic        req_credit,
  output logic        snp_valid,
  output logic [79:0] snp_flit,
  input  logic        snp_credit,
  input  logic        rspin0_valid,
  input  logic [47:0] rspin0_flit,
  output logic        rspin0_credit,
  input  logic        rspin1_valid,
  input  logic [47:0] rspin1_flit,
  output logic        rspin1_credit,
  output logic        rspout_valid,
  output logic [47:0] rspout_flit,
  input  logic        rspout_credit,
  output logic        mesh_link_up,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        err_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int EGRESS_DEPTH = 3;

  // resets and epoch
  logic core_rst_n;
  logic [7:0] slice_rst_n;
  logic reg_domain_rst_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;
  logic [2:0] epoch;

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

  // slice-side nets
  logic [7:0] slice_req_valid;
  logic [7:0] slice_req_credit;
  logic [7:0] slice_snp_valid;
  logic [7:0][79:0] slice_snp_flit;
  logic [7:0] slice_snp_credit;
  logic [7:0] slice_rspout_valid;
  logic [7:0][26:0] slice_rspout_flit;
  logic [7:0] slice_rspout_credit;
  logic [7:0] slice_irq;
  logic [7:0] slice_ready;
  logic [7:0] slice_bist_done;
  logic [7:0] slice_bist_fail;
  logic bist_start;

  // register ring, entry s feeds slice s and entry 8 returns to the top
  logic [8:0] ring_valid;
  logic [7:0] ring_write;
  logic [8:0] ring_ack;
  logic [7:0][10:0] ring_addr;
  logic [8:0][31:0] ring_data;
  logic ring_far_valid;
  logic ring_far_write;
  logic ring_far_ack;
  logic [10:0] ring_far_addr;
  logic [31:0] ring_far_data;

  // register port
  logic access_start;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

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

  // mesh adapter
  logic [7:0] ready;
  logic bist_busy;
  logic head_valid;
  logic [62:0] head_flit;
  logic head_take;
  logic [1:0] lane_valid;
  logic [25:0] lane_flit;
  logic snp_out_valid;
  logic [79:0] snp_out_flit;
  logic snp_out_ready;
  logic rsp_out_valid;
  logic [26:0] rsp_out_flit;
  logic rsp_out_ready;
  logic flit_error;
  logic credit_overflow;
  logic [15:0] flit_error_count;

  hn_mesh_adapter u_adapter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_flit         (req_flit),
    .req_credit       (req_credit),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit),
    .rspin0_valid     (rspin0_valid),
    .rspin0_flit      (rspin0_flit),
    .rspin0_credit    (rspin0_credit),
    .rspin1_valid     (rspin1_valid),
    .rspin1_flit      (rspin1_flit),
    .rspin1_credit    (rspin1_credit),
    .rspout_valid     (rspout_valid),
    .rspout_flit      (rspout_flit),
    .rspout_credit    (rspout_credit),
    .mesh_link_up     (mesh_link_up),
    .slice_ready      (returned_ready),
    .bist_busy        (bist_busy),
    .ready            (ready),
    .head_valid       (head_valid),
    .head_flit        (head_flit),
    .head_take        (head_take),
    .lane_valid       (lane_valid),
    .lane_flit        (lane_flit),
    .snp_out_valid    (snp_out_valid),
    .snp_out_flit     (snp_out_flit),
    .snp_out_ready    (snp_out_ready),
    .rsp_out_valid    (rsp_out_valid),
    .rsp_out_flit     (rsp_out_flit),
    .rsp_out_ready    (rsp_out_ready),
    .flit_error       (flit_error),
    .credit_overflow  (credit_overflow),
    .flit_error_count (flit_error_count)
  );

  // top registers and BIST
  logic bist_request;
  logic [7:0] bist_slice_fail;

  hn_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .link_up          (mesh_link_up),
    .slice_ready      (ready),
    .slice_irq        (returned_irq),
    .bist_busy        (bist_busy),
    .bist_done        (mbist_done),
    .bist_fail        (mbist_fail),
    .bist_slice_fail  (bist_slice_fail),
    .flit_error       (flit_error),
    .credit_overflow  (credit_overflow),
    .flit_error_count (flit_error_count),
    .epoch            (epoch),
    .bist_request     (bist_request),
    .err_irq          (err_irq),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_write   (ring_write[0]),
    .ring_out_addr    (ring_addr[0]),
    .ring_out_data    (ring_data[0]),
    .ring_in_valid    (ring_valid[8]),
    .ring_in_ack      (ring_ack[8]),
    .ring_in_data     (ring_data[8])
  );

  assign ring_ack[0] = 1'b0;

  hn_mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_start  (mbist_start),
    .bist_request (bist_request),
    .slice_done   (returned_bist_done),
    .slice_fail   (returned_bist_fail),
    .bist_start   (bist_start),
    .busy         (bist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .fail         (bist_slice_fail)
  );

  // ring stage across the L, from the east end of row 1 to the west leg
  hn_repeater #(
    .VALIDS (1),
    .WIDTH  (45)
  ) u_ring_repeater (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (ring_far_valid),
    .in_data   ({ring_far_write, ring_far_ack, ring_far_addr, ring_far_data}),
    .out_valid (ring_valid[4]),
    .out_data  ({ring_write[4], ring_ack[4], ring_addr[4], ring_data[4]})
  );

  // steering and the spine
  logic [7:0] spine_valid;
  logic [62:0] spine_flit;
  logic [1:0] lane_spine_valid;
  logic [25:0] lane_spine_flit;

  hn_steer u_steer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .head_take    (head_take),
    .slice_credit (returned_req_credit),
    .spine_valid  (spine_valid),
    .spine_flit   (spine_flit)
  );

  hn_repeater #(
    .VALIDS (2),
    .WIDTH  (26)
  ) u_lane_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_valid),
    .in_data   (lane_flit),
    .out_valid (lane_spine_valid),
    .out_data  (lane_spine_flit)
  );

  // column drops
  // columns follow the floorplan, with slices 0, 4 and 6 and slices 1, 5
  // and 7 in the two western columns and slices 2 and 3 alone
  logic [3:0][62:0] column_req_flit;
  logic [3:0][1:0] column_lane_valid;
  logic [3:0][25:0] column_lane_flit;

  hn_repeater #(
    .VALIDS (5),
    .WIDTH  (89)
  ) u_drop0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({lane_spine_valid, spine_valid[6], spine_valid[4], spine_valid[0]}),
    .in_data   ({lane_spine_flit, spine_flit}),
    .out_valid ({column_lane_valid[0], slice_req_valid[6], slice_req_valid[4], slice_req_valid[0]}),
    .out_data  ({column_lane_flit[0], column_req_flit[0]})
  );

  hn_repeater #(
    .VALIDS (5),
    .WIDTH  (89)
  ) u_drop1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({lane_spine_valid, spine_valid[7], spine_valid[5], spine_valid[1]}),
    .in_data   ({lane_spine_flit, spine_flit}),
    .out_valid ({column_lane_valid[1], slice_req_valid[7], slice_req_valid[5], slice_req_valid[1]}),
    .out_data  ({column_lane_flit[1], column_req_flit[1]})
  );

  hn_repeater #(
    .VALIDS (3),
    .WIDTH  (89)
  ) u_drop2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({lane_spine_valid, spine_valid[2]}),
    .in_data   ({lane_spine_flit, spine_flit}),
    .out_valid ({column_lane_valid[2], slice_req_valid[2]}),
    .out_data  ({column_lane_flit[2], column_req_flit[2]})
  );

  hn_repeater #(
    .VALIDS (3),
    .WIDTH  (89)
  ) u_drop3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({lane_spine_valid, spine_valid[3]}),
    .in_data   ({lane_spine_flit, spine_flit}),
    .out_valid ({column_lane_valid[3], slice_req_valid[3]}),
    .out_data  ({column_lane_flit[3], column_req_flit[3]})
  );

  // column returns, registered at each column to cut the runs from the far slices
  logic [7:0] returned_req_credit;
  logic [7:0] returned_ready;
  logic [7:0] returned_irq;
  logic [7:0] returned_bist_done;
  logic [7:0] returned_bist_fail;

  hn_repeater #(
    .VALIDS (3),
    .WIDTH  (12)
  ) u_return0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({slice_req_credit[6], slice_req_credit[4], slice_req_credit[0]}),
    .in_data   ({slice_ready[6], slice_ready[4], slice_ready[0], slice_irq[6], slice_irq[4], slice_irq[0], slice_bist_done[6], slice_bist_done[4], slice_bist_done[0], slice_bist_fail[6], slice_bist_fail[4], slice_bist_fail[0]}),
    .out_valid ({returned_req_credit[6], returned_req_credit[4], returned_req_credit[0]}),
    .out_data  ({returned_ready[6], returned_ready[4], returned_ready[0], returned_irq[6], returned_irq[4], returned_irq[0], returned_bist_done[6], returned_bist_done[4], returned_bist_done[0], returned_bist_fail[6], returned_bist_fail[4], returned_bist_fail[0]})
  );

  hn_repeater #(
    .VALIDS (3),
    .WIDTH  (12)
  ) u_return1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({slice_req_credit[7], slice_req_credit[5], slice_req_credit[1]}),
    .in_data   ({slice_ready[7], slice_ready[5], slice_ready[1], slice_irq[7], slice_irq[5], slice_irq[1], slice_bist_done[7], slice_bist_done[5], slice_bist_done[1], slice_bist_fail[7], slice_bist_fail[5], slice_bist_fail[1]}),
    .out_valid ({returned_req_credit[7], returned_req_credit[5], returned_req_credit[1]}),
    .out_data  ({returned_ready[7], returned_ready[5], returned_ready[1], returned_irq[7], returned_irq[5], returned_irq[1], returned_bist_done[7], returned_bist_done[5], returned_bist_done[1], returned_bist_fail[7], returned_bist_fail[5], returned_bist_fail[1]})
  );

  hn_repeater #(
    .VALIDS (1),
    .WIDTH  (4)
  ) u_return2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_req_credit[2]),
    .in_data   ({slice_ready[2], slice_irq[2], slice_bist_done[2], slice_bist_fail[2]}),
    .out_valid (returned_req_credit[2]),
    .out_data  ({returned_ready[2], returned_irq[2], returned_bist_done[2], returned_bist_fail[2]})
  );

  hn_repeater #(
    .VALIDS (1),
    .WIDTH  (4)
  ) u_return3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_req_credit[3]),
    .in_data   ({slice_ready[3], slice_irq[3], slice_bist_done[3], slice_bist_fail[3]}),
    .out_valid (returned_req_credit[3]),
    .out_data  ({returned_ready[3], returned_irq[3], returned_bist_done[3], returned_bist_fail[3]})
  );

  // egress, column arbiters then one arbiter at the adapter
  logic [3:0] snp_column_valid;
  logic [3:0][79:0] snp_column_flit;
  logic [3:0] snp_column_credit;
  logic [3:0] rsp_column_valid;
  logic [3:0][26:0] rsp_column_flit;
  logic [3:0] rsp_column_credit;

  hn_col_arb #(
    .SLICES  (3),
    .WIDTH   (80),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_snp_column0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   ({ready[6], ready[4], ready[0]}),
    .in_valid   ({slice_snp_valid[6], slice_snp_valid[4], slice_snp_valid[0]}),
    .in_flit    ({slice_snp_flit[6], slice_snp_flit[4], slice_snp_flit[0]}),
    .in_credit  ({slice_snp_credit[6], slice_snp_credit[4], slice_snp_credit[0]}),
    .out_valid  (snp_column_valid[0]),
    .out_flit   (snp_column_flit[0]),
    .out_credit (snp_column_credit[0])
  );

  hn_col_arb #(
    .SLICES  (3),
    .WIDTH   (80),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_snp_column1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   ({ready[7], ready[5], ready[1]}),
    .in_valid   ({slice_snp_valid[7], slice_snp_valid[5], slice_snp_valid[1]}),
    .in_flit    ({slice_snp_flit[7], slice_snp_flit[5], slice_snp_flit[1]}),
    .in_credit  ({slice_snp_credit[7], slice_snp_credit[5], slice_snp_credit[1]}),
    .out_valid  (snp_column_valid[1]),
    .out_flit   (snp_column_flit[1]),
    .out_credit (snp_column_credit[1])
  );

  hn_col_arb #(
    .SLICES  (1),
    .WIDTH   (80),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_snp_column2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   (ready[2]),
    .in_valid   (slice_snp_valid[2]),
    .in_flit    (slice_snp_flit[2]),
    .in_credit  (slice_snp_credit[2]),
    .out_valid  (snp_column_valid[2]),
    .out_flit   (snp_column_flit[2]),
    .out_credit (snp_column_credit[2])
  );

  hn_col_arb #(
    .SLICES  (1),
    .WIDTH   (80),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_snp_column3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   (ready[3]),
    .in_valid   (slice_snp_valid[3]),
    .in_flit    (slice_snp_flit[3]),
    .in_credit  (slice_snp_credit[3]),
    .out_valid  (snp_column_valid[3]),
    .out_flit   (snp_column_flit[3]),
    .out_credit (snp_column_credit[3])
  );

  hn_egress_arb #(
    .COLUMNS (4),
    .WIDTH   (80),
    .DEPTH   (EGRESS_DEPTH)
  ) u_snp_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (snp_column_valid),
    .in_flit   (snp_column_flit),
    .in_credit (snp_column_credit),
    .out_valid (snp_out_valid),
    .out_flit  (snp_out_flit),
    .out_ready (snp_out_ready)
  );

  hn_col_arb #(
    .SLICES  (3),
    .WIDTH   (27),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_rsp_column0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   ({ready[6], ready[4], ready[0]}),
    .in_valid   ({slice_rspout_valid[6], slice_rspout_valid[4], slice_rspout_valid[0]}),
    .in_flit    ({slice_rspout_flit[6], slice_rspout_flit[4], slice_rspout_flit[0]}),
    .in_credit  ({slice_rspout_credit[6], slice_rspout_credit[4], slice_rspout_credit[0]}),
    .out_valid  (rsp_column_valid[0]),
    .out_flit   (rsp_column_flit[0]),
    .out_credit (rsp_column_credit[0])
  );

  hn_col_arb #(
    .SLICES  (3),
    .WIDTH   (27),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_rsp_column1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   ({ready[7], ready[5], ready[1]}),
    .in_valid   ({slice_rspout_valid[7], slice_rspout_valid[5], slice_rspout_valid[1]}),
    .in_flit    ({slice_rspout_flit[7], slice_rspout_flit[5], slice_rspout_flit[1]}),
    .in_credit  ({slice_rspout_credit[7], slice_rspout_credit[5], slice_rspout_credit[1]}),
    .out_valid  (rsp_column_valid[1]),
    .out_flit   (rsp_column_flit[1]),
    .out_credit (rsp_column_credit[1])
  );

  hn_col_arb #(
    .SLICES  (1),
    .WIDTH   (27),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_rsp_column2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   (ready[2]),
    .in_valid   (slice_rspout_valid[2]),
    .in_flit    (slice_rspout_flit[2]),
    .in_credit  (slice_rspout_credit[2]),
    .out_valid  (rsp_column_valid[2]),
    .out_flit   (rsp_column_flit[2]),
    .out_credit (rsp_column_credit[2])
  );

  hn_col_arb #(
    .SLICES  (1),
    .WIDTH   (27),
    .DEPTH   (4),
    .CREDITS (EGRESS_DEPTH)
  ) u_rsp_column3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_ready   (ready[3]),
    .in_valid   (slice_rspout_valid[3]),
    .in_flit    (slice_rspout_flit[3]),
    .in_credit  (slice_rspout_credit[3]),
    .out_valid  (rsp_column_valid[3]),
    .out_flit   (rsp_column_flit[3]),
    .out_credit (rsp_column_credit[3])
  );

  hn_egress_arb #(
    .COLUMNS (4),
    .WIDTH   (27),
    .DEPTH   (EGRESS_DEPTH)
  ) u_rsp_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rsp_column_valid),
    .in_flit   (rsp_column_flit),
    .in_credit (rsp_column_credit),
    .out_valid (rsp_out_valid),
    .out_flit  (rsp_out_flit),
    .out_ready (rsp_out_ready)
  );

  // slices

  hn_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .slice_id        (3'd0),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[0]),
    .req_flit        (column_req_flit[0]),
    .req_credit      (slice_req_credit[0]),
    .rspin0_valid    (column_lane_valid[0][0]),
    .rspin0_flit     (column_lane_flit[0][12:0]),
    .rspin1_valid    (column_lane_valid[0][1]),
    .rspin1_flit     (column_lane_flit[0][25:13]),
    .snp_valid       (slice_snp_valid[0]),
    .snp_flit        (slice_snp_flit[0]),
    .snp_credit      (slice_snp_credit[0]),
    .rspout_valid    (slice_rspout_valid[0]),
    .rspout_flit     (slice_rspout_flit[0]),
    .rspout_credit   (slice_rspout_credit[0]),
    .cfg_in_valid    (ring_valid[0]),
    .cfg_in_write    (ring_write[0]),
    .cfg_in_ack      (ring_ack[0]),
    .cfg_in_addr     (ring_addr[0]),
    .cfg_in_data     (ring_data[0]),
    .cfg_out_valid   (ring_valid[1]),
    .cfg_out_write   (ring_write[1]),
    .cfg_out_ack     (ring_ack[1]),
    .cfg_out_addr    (ring_addr[1]),
    .cfg_out_data    (ring_data[1]),
    .cfg_irq         (slice_irq[0]),
    .cfg_ready       (slice_ready[0]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0])
  );

  hn_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .slice_id        (3'd1),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[1]),
    .req_flit        (column_req_flit[1]),
    .req_credit      (slice_req_credit[1]),
    .rspin0_valid    (column_lane_valid[1][0]),
    .rspin0_flit     (column_lane_flit[1][12:0]),
    .rspin1_valid    (column_lane_valid[1][1]),
    .rspin1_flit     (column_lane_flit[1][25:13]),
    .snp_valid       (slice_snp_valid[1]),
    .snp_flit        (slice_snp_flit[1]),
    .snp_credit      (slice_snp_credit[1]),
    .rspout_valid    (slice_rspout_valid[1]),
    .rspout_flit     (slice_rspout_flit[1]),
    .rspout_credit   (slice_rspout_credit[1]),
    .cfg_in_valid    (ring_valid[1]),
    .cfg_in_write    (ring_write[1]),
    .cfg_in_ack      (ring_ack[1]),
    .cfg_in_addr     (ring_addr[1]),
    .cfg_in_data     (ring_data[1]),
    .cfg_out_valid   (ring_valid[2]),
    .cfg_out_write   (ring_write[2]),
    .cfg_out_ack     (ring_ack[2]),
    .cfg_out_addr    (ring_addr[2]),
    .cfg_out_data    (ring_data[2]),
    .cfg_irq         (slice_irq[1]),
    .cfg_ready       (slice_ready[1]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1])
  );

  hn_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .slice_id        (3'd2),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[2]),
    .req_flit        (column_req_flit[2]),
    .req_credit      (slice_req_credit[2]),
    .rspin0_valid    (column_lane_valid[2][0]),
    .rspin0_flit     (column_lane_flit[2][12:0]),
    .rspin1_valid    (column_lane_valid[2][1]),
    .rspin1_flit     (column_lane_flit[2][25:13]),
    .snp_valid       (slice_snp_valid[2]),
    .snp_flit        (slice_snp_flit[2]),
    .snp_credit      (slice_snp_credit[2]),
    .rspout_valid    (slice_rspout_valid[2]),
    .rspout_flit     (slice_rspout_flit[2]),
    .rspout_credit   (slice_rspout_credit[2]),
    .cfg_in_valid    (ring_valid[2]),
    .cfg_in_write    (ring_write[2]),
    .cfg_in_ack      (ring_ack[2]),
    .cfg_in_addr     (ring_addr[2]),
    .cfg_in_data     (ring_data[2]),
    .cfg_out_valid   (ring_valid[3]),
    .cfg_out_write   (ring_write[3]),
    .cfg_out_ack     (ring_ack[3]),
    .cfg_out_addr    (ring_addr[3]),
    .cfg_out_data    (ring_data[3]),
    .cfg_irq         (slice_irq[2]),
    .cfg_ready       (slice_ready[2]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2])
  );

  hn_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .slice_id        (3'd3),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[3]),
    .req_flit        (column_req_flit[3]),
    .req_credit      (slice_req_credit[3]),
    .rspin0_valid    (column_lane_valid[3][0]),
    .rspin0_flit     (column_lane_flit[3][12:0]),
    .rspin1_valid    (column_lane_valid[3][1]),
    .rspin1_flit     (column_lane_flit[3][25:13]),
    .snp_valid       (slice_snp_valid[3]),
    .snp_flit        (slice_snp_flit[3]),
    .snp_credit      (slice_snp_credit[3]),
    .rspout_valid    (slice_rspout_valid[3]),
    .rspout_flit     (slice_rspout_flit[3]),
    .rspout_credit   (slice_rspout_credit[3]),
    .cfg_in_valid    (ring_valid[3]),
    .cfg_in_write    (ring_write[3]),
    .cfg_in_ack      (ring_ack[3]),
    .cfg_in_addr     (ring_addr[3]),
    .cfg_in_data     (ring_data[3]),
    .cfg_out_valid   (ring_far_valid),
    .cfg_out_write   (ring_far_write),
    .cfg_out_ack     (ring_far_ack),
    .cfg_out_addr    (ring_far_addr),
    .cfg_out_data    (ring_far_data),
    .cfg_irq         (slice_irq[3]),
    .cfg_ready       (slice_ready[3]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3])
  );

  hn_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .slice_id        (3'd4),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[4]),
    .req_flit        (column_req_flit[0]),
    .req_credit      (slice_req_credit[4]),
    .rspin0_valid    (column_lane_valid[0][0]),
    .rspin0_flit     (column_lane_flit[0][12:0]),
    .rspin1_valid    (column_lane_valid[0][1]),
    .rspin1_flit     (column_lane_flit[0][25:13]),
    .snp_valid       (slice_snp_valid[4]),
    .snp_flit        (slice_snp_flit[4]),
    .snp_credit      (slice_snp_credit[4]),
    .rspout_valid    (slice_rspout_valid[4]),
    .rspout_flit     (slice_rspout_flit[4]),
    .rspout_credit   (slice_rspout_credit[4]),
    .cfg_in_valid    (ring_valid[4]),
    .cfg_in_write    (ring_write[4]),
    .cfg_in_ack      (ring_ack[4]),
    .cfg_in_addr     (ring_addr[4]),
    .cfg_in_data     (ring_data[4]),
    .cfg_out_valid   (ring_valid[5]),
    .cfg_out_write   (ring_write[5]),
    .cfg_out_ack     (ring_ack[5]),
    .cfg_out_addr    (ring_addr[5]),
    .cfg_out_data    (ring_data[5]),
    .cfg_irq         (slice_irq[4]),
    .cfg_ready       (slice_ready[4]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[4]),
    .bist_fail       (slice_bist_fail[4])
  );

  hn_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .slice_id        (3'd5),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[5]),
    .req_flit        (column_req_flit[1]),
    .req_credit      (slice_req_credit[5]),
    .rspin0_valid    (column_lane_valid[1][0]),
    .rspin0_flit     (column_lane_flit[1][12:0]),
    .rspin1_valid    (column_lane_valid[1][1]),
    .rspin1_flit     (column_lane_flit[1][25:13]),
    .snp_valid       (slice_snp_valid[5]),
    .snp_flit        (slice_snp_flit[5]),
    .snp_credit      (slice_snp_credit[5]),
    .rspout_valid    (slice_rspout_valid[5]),
    .rspout_flit     (slice_rspout_flit[5]),
    .rspout_credit   (slice_rspout_credit[5]),
    .cfg_in_valid    (ring_valid[5]),
    .cfg_in_write    (ring_write[5]),
    .cfg_in_ack      (ring_ack[5]),
    .cfg_in_addr     (ring_addr[5]),
    .cfg_in_data     (ring_data[5]),
    .cfg_out_valid   (ring_valid[6]),
    .cfg_out_write   (ring_write[6]),
    .cfg_out_ack     (ring_ack[6]),
    .cfg_out_addr    (ring_addr[6]),
    .cfg_out_data    (ring_data[6]),
    .cfg_irq         (slice_irq[5]),
    .cfg_ready       (slice_ready[5]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[5]),
    .bist_fail       (slice_bist_fail[5])
  );

  hn_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .slice_id        (3'd6),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[6]),
    .req_flit        (column_req_flit[0]),
    .req_credit      (slice_req_credit[6]),
    .rspin0_valid    (column_lane_valid[0][0]),
    .rspin0_flit     (column_lane_flit[0][12:0]),
    .rspin1_valid    (column_lane_valid[0][1]),
    .rspin1_flit     (column_lane_flit[0][25:13]),
    .snp_valid       (slice_snp_valid[6]),
    .snp_flit        (slice_snp_flit[6]),
    .snp_credit      (slice_snp_credit[6]),
    .rspout_valid    (slice_rspout_valid[6]),
    .rspout_flit     (slice_rspout_flit[6]),
    .rspout_credit   (slice_rspout_credit[6]),
    .cfg_in_valid    (ring_valid[6]),
    .cfg_in_write    (ring_write[6]),
    .cfg_in_ack      (ring_ack[6]),
    .cfg_in_addr     (ring_addr[6]),
    .cfg_in_data     (ring_data[6]),
    .cfg_out_valid   (ring_valid[7]),
    .cfg_out_write   (ring_write[7]),
    .cfg_out_ack     (ring_ack[7]),
    .cfg_out_addr    (ring_addr[7]),
    .cfg_out_data    (ring_data[7]),
    .cfg_irq         (slice_irq[6]),
    .cfg_ready       (slice_ready[6]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[6]),
    .bist_fail       (slice_bist_fail[6])
  );

  hn_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .slice_id        (3'd7),
    .cfg_epoch       (epoch),
    .req_valid       (slice_req_valid[7]),
    .req_flit        (column_req_flit[1]),
    .req_credit      (slice_req_credit[7]),
    .rspin0_valid    (column_lane_valid[1][0]),
    .rspin0_flit     (column_lane_flit[1][12:0]),
    .rspin1_valid    (column_lane_valid[1][1]),
    .rspin1_flit     (column_lane_flit[1][25:13]),
    .snp_valid       (slice_snp_valid[7]),
    .snp_flit        (slice_snp_flit[7]),
    .snp_credit      (slice_snp_credit[7]),
    .rspout_valid    (slice_rspout_valid[7]),
    .rspout_flit     (slice_rspout_flit[7]),
    .rspout_credit   (slice_rspout_credit[7]),
    .cfg_in_valid    (ring_valid[7]),
    .cfg_in_write    (ring_write[7]),
    .cfg_in_ack      (ring_ack[7]),
    .cfg_in_addr     (ring_addr[7]),
    .cfg_in_data     (ring_data[7]),
    .cfg_out_valid   (ring_valid[8]),
    // verilator lint_off PINCONNECTEMPTY
    .cfg_out_write   (),
    .cfg_out_ack     (ring_ack[8]),
    .cfg_out_addr    (),
    // verilator lint_on PINCONNECTEMPTY
    .cfg_out_data    (ring_data[8]),
    .cfg_irq         (slice_irq[7]),
    .cfg_ready       (slice_ready[7]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[7]),
    .bist_fail       (slice_bist_fail[7])
  );

  // the top's own chains are stitched after placement
  assign scan_out[18:16] = 3'd0;

endmodule
