module hn_grant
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
  input  logic [PT_DEPTH-1:0] grant_ready,
  input  logic [PT_DEPTH-1:0] entry_fwded,
  output logic        grant_close,
  output logic [4:0]  grant_close_entry,

  // payload
  output logic        payload_read,
  output logic [4:0]  payload_read_entry,
  input  logic        payload_read_grant,
  input  request_payload_t  request_payload,
  input  decision_payload_t decision_payload,

  // bypass from cycle 7
  output logic        bypass_allowed,
  input  logic        bypass_valid,
  input  logic [2:0]  bypass_op,
  input  logic [5:0]  bypass_target,
  input  logic [7:0]  bypass_txn,
  input  logic        bypass_unique,
  input  logic [2:0]  bypass_hazard_entry,

  // RSP-out port
  input  logic        credit,
  output logic        rspout_valid,
  output logic [26:0] rspout_flit
);

  logic [3:0] credit_count;
  logic [3:0] credit_reserved;

  logic       read_valid;
  logic [4:0] read_entry;
  logic       send_valid;
  logic [4:0] send_entry;
  logic       send_silent;
  logic [26:0] send_flit;

  logic [PT_DEPTH-1:0] pick_request;
  logic       pick_valid;
  logic [4:0] pick_entry;
  logic       pick_go;
  logic       bypass_taken;

  // entries already in the two stages behind the picker are left out
  always_comb begin
    pick_request = grant_ready;
    if (read_valid) pick_request[read_entry] = 1'b0;
    if (send_valid) pick_request[send_entry] = 1'b0;
  end

  hn_slice_arbiter #(
    .WIDTH(PT_DEPTH),
    .INDEX_WIDTH(5)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (pick_request),
    .advance    (pick_go),
    .grant_valid(pick_valid),
    .grant_index(pick_entry)
  );

  // every flit in flight behind the picker holds a credit, so the send stage never waits
  assign credit_reserved = {3'd0, read_valid} + {3'd0, send_valid};
  assign payload_read = pick_valid & (credit_count > credit_reserved);
  assign payload_read_entry = pick_entry;
  assign pick_go = payload_read & payload_read_grant;

  // A decision bypasses the picker only while no entry waits for it. A bypass
  // taken in a cycle when a snoop or replay holds the payload port would spend
  // a credit that a waiting entry needs, and could do so without end.
  assign bypass_allowed = ~send_valid & ~pick_valid & (credit_count > credit_reserved);
  assign bypass_taken = bypass_valid & bypass_allowed;

  // grant flit from the payload
  logic        fwded;
  logic [2:0]  op;
  logic        unique_grant;
  logic        silent;

  assign fwded = entry_fwded[read_entry];
  assign op = fwded ? decision_payload.fwded_op : decision_payload.plain_op;
  assign unique_grant = fwded ? decision_payload.fwded_unique : decision_payload.plain_unique;
  assign silent = fwded & decision_payload.fwded_silent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      read_valid <= pick_go;
      send_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      read_entry <= pick_entry;
    end
    if (read_valid) begin
      send_entry <= read_entry;
      send_silent <= silent;
      send_flit <= {epoch, (op == GNT_WB_GO) ? decision_payload.hzd_entry : 3'd0, slice_id, unique_grant, request_payload.txn_id, request_payload.src_id, op};
    end
  end

  assign grant_close = send_valid;
  assign grant_close_entry = send_entry;

  // credits from the column arbiter
  logic sent;

  assign sent = (send_valid & ~send_silent) | bypass_taken;

  always_ff @(posedge clk) begin
    if (!rst_n | ~ready) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + {3'd0, credit} - {3'd0, sent};
    end
  end

  // output register: the picker's flit, else the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rspout_valid <= 1'b0;
    end else begin
      rspout_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid & ~send_silent) begin
      rspout_flit <= send_flit;
    end else if (bypass_taken) begin
      rspout_flit <= {epoch, bypass_hazard_entry, slice_id, bypass_unique, bypass_txn, bypass_target, bypass_op};
    end
  end

endmodule
