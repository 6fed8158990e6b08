module hn_snoop
  import hn_slice_pkg::*;
#(
  parameter int PT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic [2:0]  slice_id,
  input  logic [2:0]  epoch,

  // pending entries
  input  logic [PT_DEPTH-1:0]       snoop_ready,
  input  logic [PT_DEPTH-1:0][45:0] entry_address,
  input  logic [PT_DEPTH-1:0][2:0]  entry_snoop_op,
  input  logic [PT_DEPTH-1:0][7:0]  entry_cluster_mask,
  input  logic [PT_DEPTH-1:0][7:0]  entry_position_mask,
  input  logic [PT_DEPTH-1:0]       entry_exclude_valid,
  input  logic [PT_DEPTH-1:0][5:0]  entry_exclude_id,
  output logic        snoop_take,
  output logic [4:0]  snoop_take_entry,

  // requester of a forward, from the payload
  output logic        payload_read,
  output logic [4:0]  payload_read_entry,
  input  logic        payload_read_grant,
  input  request_payload_t payload,

  // SNP port
  input  logic        credit,
  output logic        snp_valid,
  output logic [79:0] snp_flit
);

  // next entry, loaded round robin while the current one drains
  logic        next_valid;
  logic        next_ready;
  logic        next_reading;
  logic        next_loading;
  logic [4:0]  next_entry;
  logic [63:0] next_set;
  logic [2:0]  next_op;
  logic [45:0] next_address;
  logic [5:0]  next_fwd_id;
  logic [7:0]  next_fwd_txn;

  logic        current_valid;
  logic [4:0]  current_entry;
  logic [63:0] current_set;
  logic [2:0]  current_op;
  logic [45:0] current_address;
  logic [5:0]  current_fwd_id;
  logic [7:0]  current_fwd_txn;

  logic [3:0]  credit_count;

  logic        pick_valid;
  logic [4:0]  pick_entry;
  logic [63:0] pick_set;
  logic        pick_forward;

  hn_slice_arbiter #(
    .WIDTH(PT_DEPTH),
    .INDEX_WIDTH(5)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (snoop_ready),
    .advance    (snoop_take),
    .grant_valid(pick_valid),
    .grant_index(pick_entry)
  );

  // snoop set: every core of a set cluster and a set position, less the excluded one
  always_comb begin
    for (int core = 0; core < 64; core++) begin
      pick_set[core] = entry_cluster_mask[pick_entry][core / 8] & entry_position_mask[pick_entry][core % 8];
    end
    if (entry_exclude_valid[pick_entry]) pick_set[entry_exclude_id[pick_entry]] = 1'b0;
  end

  assign pick_forward = (entry_snoop_op[pick_entry] == SNP_SHARED_FWD) | (entry_snoop_op[pick_entry] == SNP_UNIQUE_FWD);
  assign snoop_take = pick_valid & ~next_valid;
  assign snoop_take_entry = pick_entry;

  // send the lowest core left in the current set
  logic [5:0]  target;
  logic [63:0] remaining;
  logic        last;
  logic        send;

  always_comb begin
    target = '0;
    for (int core = 63; core >= 0; core--) begin
      if (current_set[core]) target = 6'(core);
    end
    remaining = current_set;
    remaining[target] = 1'b0;
    last = (remaining == 64'd0);
  end

  assign send = current_valid & (credit_count != 4'd0);

  assign payload_read = next_reading;
  assign payload_read_entry = next_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_reading <= 1'b0;
      next_loading <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_loading <= next_reading & payload_read_grant;
      if (snoop_take) begin
        next_valid <= 1'b1;
        next_ready <= ~pick_forward;
        next_reading <= pick_forward;
      end else begin
        if (next_reading & payload_read_grant) next_reading <= 1'b0;
        if (next_loading) next_ready <= 1'b1;
        if (next_valid & next_ready & (~current_valid | (send & last))) next_valid <= 1'b0;
      end
      if (send & last) begin
        current_valid <= next_valid & next_ready;
      end else if (~current_valid) begin
        current_valid <= next_valid & next_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_take) begin
      next_entry <= pick_entry;
      next_set <= pick_set;
      next_op <= entry_snoop_op[pick_entry];
      next_address <= entry_address[pick_entry];
      next_fwd_id <= '0;
      next_fwd_txn <= '0;
    end
    if (next_loading) begin
      next_fwd_id <= payload.src_id;
      next_fwd_txn <= payload.txn_id;
    end
    if (~current_valid | (send & last)) begin
      current_entry <= next_entry;
      current_set <= next_set;
      current_op <= next_op;
      current_address <= next_address;
      current_fwd_id <= next_fwd_id;
      current_fwd_txn <= next_fwd_txn;
    end else if (send) begin
      current_set <= remaining;
    end
  end

  // credits from the column arbiter
  always_ff @(posedge clk) begin
    if (!rst_n | ~ready) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + {3'd0, credit} - {3'd0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
    end else begin
      snp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      snp_flit <= {current_fwd_txn, current_fwd_id, epoch, current_entry, slice_id, current_address, target, current_op};
    end
  end

endmodule
