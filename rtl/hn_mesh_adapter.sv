module hn_mesh_adapter (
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

  input  logic [7:0]  slice_ready,
  input  logic        bist_busy,
  output logic [7:0]  ready,

  output logic        head_valid,
  output logic [62:0] head_flit,
  input  logic        head_take,

  output logic [1:0]  lane_valid,
  output logic [25:0] lane_flit,

  input  logic        snp_out_valid,
  input  logic [79:0] snp_out_flit,
  output logic        snp_out_ready,
  input  logic        rsp_out_valid,
  input  logic [26:0] rsp_out_flit,
  output logic        rsp_out_ready,

  output logic        flit_error,
  output logic        credit_overflow,
  output logic [15:0] flit_error_count
);

  localparam int REQ_DEPTH = 8;
  localparam int LANE_CREDITS = 4;

  // link state
  logic link_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      mesh_link_up <= 1'b0;
    end else begin
      ready <= slice_ready;
      mesh_link_up <= link_enable;
    end
  end

  assign link_enable = &ready && !bist_busy;

  // REQ port register and checks
  logic req_valid_q;
  logic [95:0] req_flit_q;
  logic [7:0] req_check;
  logic req_reserved_opcode;
  logic req_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid && mesh_link_up;
    end
  end

  always_ff @(posedge clk) begin
    req_flit_q <= req_flit;
  end

  always_comb begin
    req_check = '0;
    for (int b = 0; b < 11; b++) begin
      req_check = req_check ^ req_flit_q[8*b +: 8];
    end
  end

  assign req_reserved_opcode = req_flit_q[2] && (req_flit_q[1] || req_flit_q[0]);
  assign req_error = req_valid_q && (req_reserved_opcode || req_flit_q[87:63] != '0 || req_check != req_flit_q[95:88]);

  // REQ buffer, bypassed when empty
  logic [62:0] req_buffer [REQ_DEPTH];
  logic [2:0] req_read;
  logic [2:0] req_write;
  logic [3:0] req_fill;
  logic req_empty;
  logic req_accept;
  logic req_push;
  logic req_pop;

  assign req_empty = req_fill == '0;
  assign req_accept = req_valid_q && !req_reserved_opcode;
  assign req_push = req_accept && !(head_take && req_empty);
  assign req_pop = head_take && !req_empty;
  assign head_valid = !req_empty || req_accept;
  assign head_flit = req_empty ? req_flit_q[62:0] : req_buffer[req_read];

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_buffer[req_write] <= req_flit_q[62:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mesh_link_up) begin
      req_fill <= '0;
      req_read <= '0;
      req_write <= '0;
    end else begin
      req_fill <= req_fill + 4'(req_push) - 4'(req_pop);
      req_read <= req_read + 3'(req_pop);
      req_write <= req_write + 3'(req_push);
    end
  end

  // REQ credits, 8 after link-up, then one per request sent or dropped
  logic [3:0] req_owed;
  logic [3:0] req_due;

  assign req_due = req_owed + 4'(head_take) + 4'(req_valid_q && req_reserved_opcode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= '0;
      req_credit <= 1'b0;
    end else if (!mesh_link_up) begin
      req_owed <= link_enable ? 4'(REQ_DEPTH) : 4'd0;
      req_credit <= 1'b0;
    end else begin
      req_owed <= req_due - 4'(req_due != '0);
      req_credit <= req_due != '0;
    end
  end

  // RSP-in lanes
  logic [1:0] lane_valid_q;
  logic [1:0][47:0] lane_flit_q;
  logic [1:0] lane_credit;
  logic [1:0] lane_error;
  logic [1:0][2:0] lane_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {rspin1_valid, rspin0_valid} & {2{mesh_link_up}};
    end
  end

  always_ff @(posedge clk) begin
    lane_flit_q <= {rspin1_flit, rspin0_flit};
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [7:0] check;
    logic reserved_opcode;
    logic [2:0] due;

    assign check = lane_flit_q[l][7:0] ^ lane_flit_q[l][15:8] ^ lane_flit_q[l][23:16] ^ lane_flit_q[l][31:24] ^ lane_flit_q[l][39:32];
    assign reserved_opcode = lane_flit_q[l][1:0] == 2'd3;
    assign lane_error[l] = lane_valid_q[l] && (reserved_opcode || lane_flit_q[l][39:19] != '0 || check != lane_flit_q[l][47:40]);

    // strip to epoch, entry, slice and opcode
    assign lane_valid[l] = lane_valid_q[l] && !reserved_opcode;
    assign lane_flit[13*l +: 13] = {lane_flit_q[l][18:8], lane_flit_q[l][1:0]};

    // every flit taken frees its lane buffer at once
    assign due = lane_owed[l] + 3'(lane_valid_q[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_owed[l] <= '0;
        lane_credit[l] <= 1'b0;
      end else if (!mesh_link_up) begin
        lane_owed[l] <= link_enable ? 3'(LANE_CREDITS) : 3'd0;
        lane_credit[l] <= 1'b0;
      end else begin
        lane_owed[l] <= due - 3'(due != '0);
        lane_credit[l] <= due != '0;
      end
    end
  end

  assign rspin0_credit = lane_credit[0];
  assign rspin1_credit = lane_credit[1];

  // flit errors
  logic [2:0] error_q;
  logic [1:0] error_sum;
  logic [16:0] error_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= {lane_error, req_error};
    end
  end

  assign error_sum = 2'(error_q[0]) + 2'(error_q[1]) + 2'(error_q[2]);
  assign error_total = 17'(flit_error_count) + 17'(error_sum);
  assign flit_error = |error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_error_count <= '0;
    end else begin
      flit_error_count <= error_total[16] ? 16'hffff : error_total[15:0];
    end
  end

  // SNP out
  logic snp_credit_q;
  logic [3:0] snp_credits;
  logic snp_send;
  logic snp_overflow;

  assign snp_out_ready = snp_credits != '0;
  assign snp_send = snp_out_valid && snp_out_ready;
  assign snp_overflow = snp_credit_q && !snp_send && snp_credits == 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_n || !mesh_link_up) begin
      snp_credit_q <= 1'b0;
      snp_credits <= '0;
      snp_valid <= 1'b0;
    end else begin
      snp_credit_q <= snp_credit;
      snp_valid <= snp_send;
      if (!snp_overflow) begin
        snp_credits <= snp_credits + 4'(snp_credit_q) - 4'(snp_send);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snp_send) begin
      snp_flit <= snp_out_flit;
    end
  end

  // RSP out, with reserved bits and check byte added
  logic rspout_credit_q;
  logic [3:0] rsp_credits;
  logic rsp_send;
  logic rsp_overflow;
  logic [7:0] rsp_check;
  logic [34:0] rspout_kept;

  assign rsp_out_ready = rsp_credits != '0;
  assign rsp_send = rsp_out_valid && rsp_out_ready;
  assign rsp_overflow = rspout_credit_q && !rsp_send && rsp_credits == 4'hf;
  assign rsp_check = rsp_out_flit[7:0] ^ rsp_out_flit[15:8] ^ rsp_out_flit[23:16] ^ {5'd0, rsp_out_flit[26:24]};

  always_ff @(posedge clk) begin
    if (!rst_n || !mesh_link_up) begin
      rspout_credit_q <= 1'b0;
      rsp_credits <= '0;
      rspout_valid <= 1'b0;
    end else begin
      rspout_credit_q <= rspout_credit;
      rspout_valid <= rsp_send;
      if (!rsp_overflow) begin
        rsp_credits <= rsp_credits + 4'(rspout_credit_q) - 4'(rsp_send);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      rspout_kept <= {rsp_check, rsp_out_flit};
    end
  end

  assign rspout_flit = {rspout_kept[34:27], 13'd0, rspout_kept[26:0]};

  assign credit_overflow = snp_overflow || rsp_overflow;

endmodule
