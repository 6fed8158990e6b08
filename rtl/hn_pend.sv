module hn_pend
  import hn_slice_pkg::*;
#(
  parameter int PT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // lookup and allocation, cycle 4
  input  logic [45:0] lookup_address,
  output logic        lookup_match,
  output logic        table_full,
  output logic [4:0]  free_entry,
  input  logic        alloc_valid,
  input  request_payload_t alloc_payload,

  // replay into cycle 4
  output logic        replay_valid,
  output logic [4:0]  replay_entry,
  output logic [45:0] replay_address,
  output request_payload_t replay_payload,
  output logic        replay_evict,
  input  logic        replay_accept,

  // ways held in the set of cycle 6, and closes seen by cycles 6 and 7
  input  logic [8:0]  held_set,
  output logic [7:0]  held_ways,
  output logic        held_set_closed,
  input  logic [8:0]  park_set,
  output logic        park_set_closed,
  output logic        evict_open,

  // decision, cycle 7
  input  logic        decide_valid,
  input  logic [4:0]  decide_entry,
  input  logic [8:0]  decide_set,
  input  logic        decide_close,
  input  logic [2:0]  decide_phase,
  input  logic [2:0]  decide_way,
  input  logic        decide_way_held,
  input  logic        decide_snoop,
  input  logic [2:0]  decide_snoop_op,
  input  logic [7:0]  decide_cluster_mask,
  input  logic [7:0]  decide_position_mask,
  input  logic        decide_exclude_valid,
  input  logic [5:0]  decide_exclude_id,
  input  logic [6:0]  decide_acks,
  input  decision_payload_t decide_payload,

  // eviction set-up in the reserved entry, cycle 7
  input  logic        evict_start,
  input  logic [45:0] evict_address,
  input  logic [2:0]  evict_way,
  input  logic [7:0]  evict_cluster_mask,
  input  logic [7:0]  evict_position_mask,
  input  logic [6:0]  evict_acks,
  input  logic        evict_owned,

  // snoop responses
  input  logic [1:0]      ack_valid,
  input  logic [1:0][4:0] ack_entry,
  input  logic [1:0]      ack_fwded,

  // snoop fan-out
  output logic [PT_DEPTH-1:0]       snoop_ready,
  output logic [PT_DEPTH-1:0][45:0] entry_address,
  output logic [PT_DEPTH-1:0][2:0]  entry_snoop_op,
  output logic [PT_DEPTH-1:0][7:0]  entry_cluster_mask,
  output logic [PT_DEPTH-1:0][7:0]  entry_position_mask,
  output logic [PT_DEPTH-1:0]       entry_exclude_valid,
  output logic [PT_DEPTH-1:0][5:0]  entry_exclude_id,
  input  logic        snoop_take,
  input  logic [4:0]  snoop_take_entry,

  // grants
  output logic [PT_DEPTH-1:0] grant_ready,
  output logic [PT_DEPTH-1:0] entry_fwded,
  input  logic        grant_close,
  input  logic [4:0]  grant_close_entry,

  // payload reads, snoop first, then replay, then grant
  input  logic        snoop_read,
  input  logic [4:0]  snoop_read_entry,
  output logic        snoop_read_grant,
  input  logic        grant_read,
  input  logic [4:0]  grant_read_entry,
  output logic        grant_read_grant,
  output request_payload_t  read_request_payload,
  output decision_payload_t read_decision_payload,

  // payload macros
  output logic        request_ren,
  output logic [4:0]  request_raddr,
  input  logic [45:0] request_rdata,
  output logic        request_wen,
  output logic [4:0]  request_waddr,
  output logic [45:0] request_wdata,
  output logic        decision_ren,
  output logic [4:0]  decision_raddr,
  input  logic [45:0] decision_rdata,
  output logic        decision_wen,
  output logic [4:0]  decision_waddr,
  output logic [45:0] decision_wdata,

  output logic [5:0]  open_count
);

  localparam int RESERVED = PT_DEPTH - 1;

  logic [PT_DEPTH-1:0]      entry_open;
  logic [PT_DEPTH-1:0][2:0] entry_phase;
  logic [PT_DEPTH-1:0][2:0] entry_way;
  logic [PT_DEPTH-1:0]      entry_way_held;
  logic [PT_DEPTH-1:0]      entry_snoop_left;
  logic [PT_DEPTH-1:0][6:0] entry_acks;

  logic [PT_DEPTH-1:0] alloc_hit;
  logic [PT_DEPTH-1:0] decide_hit;
  logic [PT_DEPTH-1:0] evict_hit;
  logic [PT_DEPTH-1:0] wake;
  logic [PT_DEPTH-1:0] replay_candidate;

  logic [8:0] grant_close_set;
  logic [5:0] open_total;
  logic       evict_close;

  logic       replay_pick_valid;
  logic [4:0] replay_pick_entry;
  logic       replay_read;
  logic       replay_read_grant;
  logic       replay_loading;
  logic [4:0] replay_loading_entry;

  always_comb begin
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      alloc_hit[entry] = alloc_valid & (free_entry == 5'(entry));
      decide_hit[entry] = decide_valid & (decide_entry == 5'(entry));
      evict_hit[entry] = evict_start & (entry == RESERVED);
    end
  end

  // address match, cycle 4
  always_comb begin
    lookup_match = 1'b0;
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      lookup_match = lookup_match | (entry_open[entry] & (entry_address[entry] == lookup_address));
    end
  end

  // free entry for the next cycle, leaving out the one allocated now, found
  // for both outcomes so that the late allocation only picks one
  logic       idle_full;
  logic [4:0] idle_first;
  logic       spare_full;
  logic [4:0] spare_first;

  always_comb begin
    idle_full = 1'b1;
    idle_first = '0;
    spare_full = 1'b1;
    spare_first = '0;
    for (int entry = RESERVED - 1; entry >= 0; entry--) begin
      if (!entry_open[entry]) begin
        idle_full = 1'b0;
        idle_first = 5'(entry);
      end
      if (!entry_open[entry] & (free_entry != 5'(entry))) begin
        spare_full = 1'b0;
        spare_first = 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_full <= 1'b0;
      free_entry <= '0;
    end else if (alloc_valid) begin
      table_full <= spare_full;
      free_entry <= spare_first;
    end else begin
      table_full <= idle_full;
      free_entry <= idle_first;
    end
  end

  // closes that may wake a parked request
  assign grant_close_set = entry_address[grant_close_entry][8:0];
  assign evict_close = decide_valid & decide_close & (decide_entry == 5'(RESERVED));
  assign held_set_closed = (grant_close & (grant_close_set == held_set)) | (decide_valid & decide_close & (decide_set == held_set)) | evict_close;
  assign park_set_closed = (grant_close & (grant_close_set == park_set)) | evict_close;
  assign evict_open = entry_open[RESERVED];

  always_comb begin
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      wake[entry] = (grant_close & (grant_close_set == entry_address[entry][8:0])) | (decide_valid & decide_close & (decide_set == entry_address[entry][8:0])) | evict_close;
    end
  end

  always_comb begin
    held_ways = '0;
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      if (entry_open[entry] & entry_way_held[entry] & (entry_address[entry][8:0] == held_set)) begin
        held_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

  // entry control
  logic [PT_DEPTH-1:0][6:0] ack_decrement;
  logic [PT_DEPTH-1:0]      ack_fwded_hit;
  logic [PT_DEPTH-1:0]      grant_close_hit;
  logic [PT_DEPTH-1:0]      snoop_take_hit;
  logic [PT_DEPTH-1:0]      replay_hit;

  always_comb begin
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      ack_decrement[entry] = {6'd0, ack_valid[0] & (ack_entry[0] == 5'(entry))} + {6'd0, ack_valid[1] & (ack_entry[1] == 5'(entry))};
      ack_fwded_hit[entry] = (ack_valid[0] & ack_fwded[0] & (ack_entry[0] == 5'(entry))) | (ack_valid[1] & ack_fwded[1] & (ack_entry[1] == 5'(entry)));
      grant_close_hit[entry] = grant_close & (grant_close_entry == 5'(entry));
      snoop_take_hit[entry] = snoop_take & (snoop_take_entry == 5'(entry));
      replay_hit[entry] = replay_read_grant & (replay_pick_entry == 5'(entry));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      if (!rst_n) begin
        entry_open[entry] <= 1'b0;
        entry_phase[entry] <= PHASE_PIPE;
        entry_way[entry] <= '0;
        entry_way_held[entry] <= 1'b0;
        entry_snoop_left[entry] <= 1'b0;
        entry_acks[entry] <= '0;
        entry_fwded[entry] <= 1'b0;
      end else if (alloc_hit[entry]) begin
        entry_open[entry] <= 1'b1;
        entry_phase[entry] <= PHASE_PIPE;
        entry_way_held[entry] <= 1'b0;
        entry_snoop_left[entry] <= 1'b0;
        entry_acks[entry] <= '0;
        entry_fwded[entry] <= 1'b0;
      end else if (evict_hit[entry]) begin
        entry_open[entry] <= 1'b1;
        entry_phase[entry] <= (evict_acks == 7'd0) ? PHASE_REPLAY : PHASE_SNOOP;
        entry_way[entry] <= evict_way;
        entry_way_held[entry] <= 1'b1;
        entry_snoop_left[entry] <= (evict_acks != 7'd0);
        entry_acks[entry] <= evict_acks;
        entry_fwded[entry] <= 1'b0;
      end else if (decide_hit[entry]) begin
        entry_open[entry] <= ~decide_close;
        entry_phase[entry] <= decide_phase;
        entry_way[entry] <= decide_way;
        entry_way_held[entry] <= decide_way_held;
        if (decide_snoop) begin
          entry_snoop_left[entry] <= 1'b1;
          entry_acks[entry] <= decide_acks;
          entry_fwded[entry] <= 1'b0;
        end
      end else begin
        if (grant_close_hit[entry]) begin
          entry_open[entry] <= 1'b0;
        end
        if (snoop_take_hit[entry]) begin
          entry_snoop_left[entry] <= 1'b0;
        end
        entry_acks[entry] <= entry_acks[entry] - ack_decrement[entry];
        if (ack_fwded_hit[entry]) begin
          entry_fwded[entry] <= 1'b1;
        end
        if (entry_open[entry] & (entry_phase[entry] == PHASE_SNOOP) & (entry_acks[entry] == 7'd0)) begin
          entry_phase[entry] <= (entry == RESERVED) ? PHASE_REPLAY : PHASE_GRANT;
        end
        if (entry_open[entry] & (entry_phase[entry] == PHASE_PARK) & wake[entry]) begin
          entry_phase[entry] <= PHASE_REPLAY;
        end
        if (replay_hit[entry]) begin
          entry_phase[entry] <= PHASE_PIPE;
        end
      end
    end
  end

  // address and snoop set, clock gated per entry
  for (genvar entry = 0; entry < PT_DEPTH; entry++) begin : g_entry
    logic        address_clk;
    logic        snoop_clk;
    logic [45:0] address;
    logic [2:0]  snoop_op;
    logic [7:0]  cluster_mask;
    logic [7:0]  position_mask;
    logic        exclude_valid;
    logic [5:0]  exclude_id;

    hn_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (alloc_hit[entry] | evict_hit[entry]),
      .test_enable(test_enable),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= evict_hit[entry] ? evict_address : lookup_address;
    end

    hn_clock_gate u_snoop_gate (
      .clk        (clk),
      .enable     ((decide_hit[entry] & decide_snoop) | evict_hit[entry]),
      .test_enable(test_enable),
      .gated_clk  (snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
      if (evict_hit[entry]) begin
        snoop_op <= evict_owned ? SNP_EVICT_OWNER : SNP_EVICT;
        cluster_mask <= evict_cluster_mask;
        position_mask <= evict_position_mask;
        exclude_valid <= 1'b0;
        exclude_id <= '0;
      end else begin
        snoop_op <= decide_snoop_op;
        cluster_mask <= decide_cluster_mask;
        position_mask <= decide_position_mask;
        exclude_valid <= decide_exclude_valid;
        exclude_id <= decide_exclude_id;
      end
    end

    assign entry_address[entry] = address;
    assign entry_snoop_op[entry] = snoop_op;
    assign entry_cluster_mask[entry] = cluster_mask;
    assign entry_position_mask[entry] = position_mask;
    assign entry_exclude_valid[entry] = exclude_valid;
    assign entry_exclude_id[entry] = exclude_id;
    assign snoop_ready[entry] = entry_open[entry] & entry_snoop_left[entry];
    assign grant_ready[entry] = entry_open[entry] & (entry_phase[entry] == PHASE_GRANT);
    assign replay_candidate[entry] = entry_open[entry] & (entry_phase[entry] == PHASE_REPLAY);
  end

  // replay picker
  hn_slice_arbiter #(
    .WIDTH(PT_DEPTH),
    .INDEX_WIDTH(5)
  ) u_replay_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (replay_candidate),
    .advance    (replay_read_grant),
    .grant_valid(replay_pick_valid),
    .grant_index(replay_pick_entry)
  );

  assign replay_read = replay_pick_valid & ~replay_valid & ~replay_loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_loading <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      replay_loading <= replay_read_grant;
      if (replay_loading) begin
        replay_valid <= 1'b1;
      end else if (replay_accept) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_read_grant) begin
      replay_loading_entry <= replay_pick_entry;
    end
    if (replay_loading) begin
      replay_entry <= replay_loading_entry;
      replay_address <= entry_address[replay_loading_entry];
      replay_payload <= request_payload_t'(request_rdata);
      replay_evict <= (replay_loading_entry == 5'(RESERVED));
    end
  end

  // payload read port
  assign snoop_read_grant = snoop_read;
  assign replay_read_grant = replay_read & ~snoop_read;
  assign grant_read_grant = grant_read & ~snoop_read & ~replay_read;

  assign request_ren = snoop_read | replay_read | grant_read;
  assign request_raddr = snoop_read ? snoop_read_entry : (replay_read ? replay_pick_entry : grant_read_entry);
  assign decision_ren = request_ren;
  assign decision_raddr = request_raddr;
  assign read_request_payload = request_payload_t'(request_rdata);
  assign read_decision_payload = decision_payload_t'(decision_rdata);

  // payload writes
  assign request_wen = alloc_valid;
  assign request_waddr = free_entry;
  assign request_wdata = alloc_payload;
  assign decision_wen = decide_valid & ~decide_close & (decide_entry != 5'(RESERVED));
  assign decision_waddr = decide_entry;
  assign decision_wdata = decide_payload;

  always_comb begin
    open_total = '0;
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      open_total = open_total + {5'd0, entry_open[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_total;
    end
  end

endmodule
