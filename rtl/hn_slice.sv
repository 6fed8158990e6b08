module hn_slice
  import hn_slice_pkg::*;
#(
  parameter int PT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  slice_id,
  input  logic [2:0]  cfg_epoch,

  input  logic        req_valid,
  input  logic [62:0] req_flit,
  output logic        req_credit,

  input  logic        rspin0_valid,
  input  logic [12:0] rspin0_flit,
  input  logic        rspin1_valid,
  input  logic [12:0] rspin1_flit,

  output logic        snp_valid,
  output logic [79:0] snp_flit,
  input  logic        snp_credit,

  output logic        rspout_valid,
  output logic [26:0] rspout_flit,
  input  logic        rspout_credit,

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
  output logic        cfg_ready,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // chains are stitched in layout
  assign scan_out = 2'b00;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // port registers
  logic [1:0]       lane_valid;
  logic [1:0][12:0] lane_flit;
  logic             snp_credit_in;
  logic             rspout_credit_in;
  logic             bist_start_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      snp_credit_in <= 1'b0;
      rspout_credit_in <= 1'b0;
      bist_start_in <= 1'b0;
    end else begin
      lane_valid <= {rspin1_valid, rspin0_valid};
      snp_credit_in <= snp_credit;
      rspout_credit_in <= rspout_credit;
      bist_start_in <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_flit <= {rspin1_flit, rspin0_flit};
  end

  // responses for this slice and epoch
  logic                 ready;
  logic [1:0]           ack_valid;
  logic [1:0][4:0]      ack_entry;
  logic [1:0]           ack_fwded;
  logic [1:0]           write_done_valid;
  logic [1:0][2:0]      write_done_entry;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic taken;

    assign taken = ready & lane_valid[lane] & (lane_flit[lane][4:2] == slice_id) & (lane_flit[lane][12:10] == cfg_epoch);
    assign ack_valid[lane] = taken & ((lane_flit[lane][1:0] == RSP_SNP_RESP) | (lane_flit[lane][1:0] == RSP_SNP_RESP_FWDED));
    assign ack_entry[lane] = lane_flit[lane][9:5];
    assign ack_fwded[lane] = (lane_flit[lane][1:0] == RSP_SNP_RESP_FWDED);
    assign write_done_valid[lane] = taken & (lane_flit[lane][1:0] == RSP_WRITE_DONE);
    assign write_done_entry[lane] = lane_flit[lane][7:5];
  end

  // intake
  logic        head_valid;
  logic [62:0] head_flit;
  logic        head_hazard;
  logic        head_pop;
  logic        hazard_full;
  logic [2:0]  hazard_free_entry;
  logic        hazard_reserve;
  logic [2:0]  hazard_reserve_entry;
  logic        hazard_live;
  logic        hazard_release;
  logic [2:0]  hazard_decided_entry;
  logic [3:0]  hazard_live_count;

  hn_intake u_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .ready               (ready),
    .req_valid           (req_valid),
    .req_flit            (req_flit),
    .req_credit          (req_credit),
    .head_valid          (head_valid),
    .head_flit           (head_flit),
    .head_hazard         (head_hazard),
    .head_pop            (head_pop),
    .hazard_full         (hazard_full),
    .hazard_free_entry   (hazard_free_entry),
    .hazard_reserve      (hazard_reserve),
    .hazard_reserve_entry(hazard_reserve_entry),
    .hazard_live         (hazard_live),
    .hazard_release      (hazard_release),
    .hazard_decided_entry(hazard_decided_entry),
    .write_done_valid    (write_done_valid),
    .write_done_entry    (write_done_entry),
    .hazard_live_count   (hazard_live_count)
  );

  // pending table
  logic [45:0]       lookup_address;
  logic              lookup_match;
  logic              table_full;
  logic [4:0]        free_entry;
  logic              alloc_valid;
  request_payload_t  alloc_payload;
  logic              replay_valid;
  logic [4:0]        replay_entry;
  logic [45:0]       replay_address;
  request_payload_t  replay_payload;
  logic              replay_evict;
  logic              replay_accept;
  logic [8:0]        held_set;
  logic [7:0]        held_ways;
  logic              held_set_closed;
  logic [8:0]        park_set;
  logic              park_set_closed;
  logic              evict_open;

  logic              decide_valid;
  logic [4:0]        decide_entry;
  logic [8:0]        decide_set;
  logic              decide_close;
  logic [2:0]        decide_phase;
  logic [2:0]        decide_way;
  logic              decide_way_held;
  logic              decide_snoop;
  logic [2:0]        decide_snoop_op;
  logic [7:0]        decide_cluster_mask;
  logic [7:0]        decide_position_mask;
  logic              decide_exclude_valid;
  logic [5:0]        decide_exclude_id;
  logic [6:0]        decide_acks;
  decision_payload_t decide_payload;
  logic              evict_start;
  logic [45:0]       evict_address;
  logic [2:0]        evict_way;
  logic [7:0]        evict_cluster_mask;
  logic [7:0]        evict_position_mask;
  logic [6:0]        evict_acks;
  logic              evict_owned;

  logic [PT_DEPTH-1:0]       snoop_ready;
  logic [PT_DEPTH-1:0][45:0] entry_address;
  logic [PT_DEPTH-1:0][2:0]  entry_snoop_op;
  logic [PT_DEPTH-1:0][7:0]  entry_cluster_mask;
  logic [PT_DEPTH-1:0][7:0]  entry_position_mask;
  logic [PT_DEPTH-1:0]       entry_exclude_valid;
  logic [PT_DEPTH-1:0][5:0]  entry_exclude_id;
  logic                      snoop_take;
  logic [4:0]                snoop_take_entry;
  logic [PT_DEPTH-1:0]       grant_ready;
  logic [PT_DEPTH-1:0]       entry_fwded;
  logic                      grant_close;
  logic [4:0]                grant_close_entry;

  logic              snoop_read;
  logic [4:0]        snoop_read_entry;
  logic              snoop_read_grant;
  logic              grant_read;
  logic [4:0]        grant_read_entry;
  logic              grant_read_grant;
  request_payload_t  read_request_payload;
  decision_payload_t read_decision_payload;
  logic [5:0]        open_count;

  logic [1:0]        func_pay_ren;
  logic [1:0][4:0]   func_pay_raddr;
  logic [1:0]        func_pay_wen;
  logic [1:0][4:0]   func_pay_waddr;
  logic [1:0][45:0]  func_pay_wdata;
  logic [1:0][45:0]  pay_rdata;

  hn_pend #(
    .PT_DEPTH(PT_DEPTH)
  ) u_pend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .lookup_address       (lookup_address),
    .lookup_match         (lookup_match),
    .table_full           (table_full),
    .free_entry           (free_entry),
    .alloc_valid          (alloc_valid),
    .alloc_payload        (alloc_payload),
    .replay_valid         (replay_valid),
    .replay_entry         (replay_entry),
    .replay_address       (replay_address),
    .replay_payload       (replay_payload),
    .replay_evict         (replay_evict),
    .replay_accept        (replay_accept),
    .held_set             (held_set),
    .held_ways            (held_ways),
    .held_set_closed      (held_set_closed),
    .park_set             (park_set),
    .park_set_closed      (park_set_closed),
    .evict_open           (evict_open),
    .decide_valid         (decide_valid),
    .decide_entry         (decide_entry),
    .decide_set           (decide_set),
    .decide_close         (decide_close),
    .decide_phase         (decide_phase),
    .decide_way           (decide_way),
    .decide_way_held      (decide_way_held),
    .decide_snoop         (decide_snoop),
    .decide_snoop_op      (decide_snoop_op),
    .decide_cluster_mask  (decide_cluster_mask),
    .decide_position_mask (decide_position_mask),
    .decide_exclude_valid (decide_exclude_valid),
    .decide_exclude_id    (decide_exclude_id),
    .decide_acks          (decide_acks),
    .decide_payload       (decide_payload),
    .evict_start          (evict_start),
    .evict_address        (evict_address),
    .evict_way            (evict_way),
    .evict_cluster_mask   (evict_cluster_mask),
    .evict_position_mask  (evict_position_mask),
    .evict_acks           (evict_acks),
    .evict_owned          (evict_owned),
    .ack_valid            (ack_valid),
    .ack_entry            (ack_entry),
    .ack_fwded            (ack_fwded),
    .snoop_ready          (snoop_ready),
    .entry_address        (entry_address),
    .entry_snoop_op       (entry_snoop_op),
    .entry_cluster_mask   (entry_cluster_mask),
    .entry_position_mask  (entry_position_mask),
    .entry_exclude_valid  (entry_exclude_valid),
    .entry_exclude_id     (entry_exclude_id),
    .snoop_take           (snoop_take),
    .snoop_take_entry     (snoop_take_entry),
    .grant_ready          (grant_ready),
    .entry_fwded          (entry_fwded),
    .grant_close          (grant_close),
    .grant_close_entry    (grant_close_entry),
    .snoop_read           (snoop_read),
    .snoop_read_entry     (snoop_read_entry),
    .snoop_read_grant     (snoop_read_grant),
    .grant_read           (grant_read),
    .grant_read_entry     (grant_read_entry),
    .grant_read_grant     (grant_read_grant),
    .read_request_payload (read_request_payload),
    .read_decision_payload(read_decision_payload),
    .request_ren          (func_pay_ren[0]),
    .request_raddr        (func_pay_raddr[0]),
    .request_rdata        (pay_rdata[0]),
    .request_wen          (func_pay_wen[0]),
    .request_waddr        (func_pay_waddr[0]),
    .request_wdata        (func_pay_wdata[0]),
    .decision_ren         (func_pay_ren[1]),
    .decision_raddr       (func_pay_raddr[1]),
    .decision_rdata       (pay_rdata[1]),
    .decision_wen         (func_pay_wen[1]),
    .decision_waddr       (func_pay_waddr[1]),
    .decision_wdata       (func_pay_wdata[1]),
    .open_count           (open_count)
  );

  // directory pipeline
  logic              bist_active;
  logic              bist_finished;
  logic              bypass_allowed;
  logic              bypass_valid;
  logic [2:0]        bypass_op;
  logic [5:0]        bypass_target;
  logic [7:0]        bypass_txn;
  logic              bypass_unique;
  logic [2:0]        bypass_hazard_entry;
  logic [7:0]        func_dir_ce;
  logic [7:0]        func_dir_we;
  logic [7:0][7:0]   func_dir_addr;
  logic [127:0]      func_dir_wd;
  logic [7:0][127:0] dir_rd;
  logic [7:0]        inject_control;
  logic              inject_used;
  logic              ecc_valid;
  logic [3:0]        ecc_corrected_count;
  logic [3:0]        ecc_uncorrectable_count;
  logic              ecc_log_valid;
  logic [8:0]        ecc_log_set;
  logic [2:0]        ecc_log_way;
  logic [7:0]        ecc_log_syndrome;
  logic              request_accepted;

  hn_dir_pipe u_dir_pipe (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .slice_id               (slice_id),
    .init_start             (bist_finished),
    .bist_active            (bist_active),
    .ready                  (ready),
    .head_valid             (head_valid),
    .head_flit              (head_flit),
    .head_hazard            (head_hazard),
    .hazard_full            (hazard_full),
    .hazard_free_entry      (hazard_free_entry),
    .head_pop               (head_pop),
    .hazard_reserve         (hazard_reserve),
    .hazard_reserve_entry   (hazard_reserve_entry),
    .hazard_live            (hazard_live),
    .hazard_release         (hazard_release),
    .hazard_decided_entry   (hazard_decided_entry),
    .lookup_address         (lookup_address),
    .lookup_match           (lookup_match),
    .table_full             (table_full),
    .free_entry             (free_entry),
    .alloc_valid            (alloc_valid),
    .alloc_payload          (alloc_payload),
    .replay_valid           (replay_valid),
    .replay_entry           (replay_entry),
    .replay_address         (replay_address),
    .replay_payload         (replay_payload),
    .replay_evict           (replay_evict),
    .replay_accept          (replay_accept),
    .held_set               (held_set),
    .held_ways              (held_ways),
    .held_set_closed        (held_set_closed),
    .park_set               (park_set),
    .park_set_closed        (park_set_closed),
    .evict_open             (evict_open),
    .decide_valid           (decide_valid),
    .decide_entry           (decide_entry),
    .decide_set             (decide_set),
    .decide_close           (decide_close),
    .decide_phase           (decide_phase),
    .decide_way             (decide_way),
    .decide_way_held        (decide_way_held),
    .decide_snoop           (decide_snoop),
    .decide_snoop_op        (decide_snoop_op),
    .decide_cluster_mask    (decide_cluster_mask),
    .decide_position_mask   (decide_position_mask),
    .decide_exclude_valid   (decide_exclude_valid),
    .decide_exclude_id      (decide_exclude_id),
    .decide_acks            (decide_acks),
    .decide_payload         (decide_payload),
    .evict_start            (evict_start),
    .evict_address          (evict_address),
    .evict_way              (evict_way),
    .evict_cluster_mask     (evict_cluster_mask),
    .evict_position_mask    (evict_position_mask),
    .evict_acks             (evict_acks),
    .evict_owned            (evict_owned),
    .bypass_allowed         (bypass_allowed),
    .bypass_valid           (bypass_valid),
    .bypass_op              (bypass_op),
    .bypass_target          (bypass_target),
    .bypass_txn             (bypass_txn),
    .bypass_unique          (bypass_unique),
    .bypass_hazard_entry    (bypass_hazard_entry),
    .dir_ce                 (func_dir_ce),
    .dir_we                 (func_dir_we),
    .dir_addr               (func_dir_addr),
    .dir_wd                 (func_dir_wd),
    .dir_rd                 (dir_rd),
    .inject_control         (inject_control),
    .inject_used            (inject_used),
    .ecc_valid              (ecc_valid),
    .ecc_corrected_count    (ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count),
    .ecc_log_valid          (ecc_log_valid),
    .ecc_log_set            (ecc_log_set),
    .ecc_log_way            (ecc_log_way),
    .ecc_log_syndrome       (ecc_log_syndrome),
    .request_accepted       (request_accepted)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ready;
    end
  end

  // snoop fan-out
  hn_snoop #(
    .PT_DEPTH(PT_DEPTH)
  ) u_snoop (
    .clk                (clk),
    .rst_n              (rst_n),
    .ready              (ready),
    .slice_id           (slice_id),
    .epoch              (cfg_epoch),
    .snoop_ready        (snoop_ready),
    .entry_address      (entry_address),
    .entry_snoop_op     (entry_snoop_op),
    .entry_cluster_mask (entry_cluster_mask),
    .entry_position_mask(entry_position_mask),
    .entry_exclude_valid(entry_exclude_valid),
    .entry_exclude_id   (entry_exclude_id),
    .snoop_take         (snoop_take),
    .snoop_take_entry   (snoop_take_entry),
    .payload_read       (snoop_read),
    .payload_read_entry (snoop_read_entry),
    .payload_read_grant (snoop_read_grant),
    .payload            (read_request_payload),
    .credit             (snp_credit_in),
    .snp_valid          (snp_valid),
    .snp_flit           (snp_flit)
  );

  // grant generation
  hn_grant #(
    .PT_DEPTH(PT_DEPTH)
  ) u_grant (
    .clk                (clk),
    .rst_n              (rst_n),
    .ready              (ready),
    .slice_id           (slice_id),
    .epoch              (cfg_epoch),
    .grant_ready        (grant_ready),
    .entry_fwded        (entry_fwded),
    .grant_close        (grant_close),
    .grant_close_entry  (grant_close_entry),
    .payload_read       (grant_read),
    .payload_read_entry (grant_read_entry),
    .payload_read_grant (grant_read_grant),
    .request_payload    (read_request_payload),
    .decision_payload   (read_decision_payload),
    .bypass_allowed     (bypass_allowed),
    .bypass_valid       (bypass_valid),
    .bypass_op          (bypass_op),
    .bypass_target      (bypass_target),
    .bypass_txn         (bypass_txn),
    .bypass_unique      (bypass_unique),
    .bypass_hazard_entry(bypass_hazard_entry),
    .credit             (rspout_credit_in),
    .rspout_valid       (rspout_valid),
    .rspout_flit        (rspout_flit)
  );

  // register node
  hn_slice_regs u_regs (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .slice_id               (slice_id),
    .cfg_in_valid           (cfg_in_valid),
    .cfg_in_write           (cfg_in_write),
    .cfg_in_ack             (cfg_in_ack),
    .cfg_in_addr            (cfg_in_addr),
    .cfg_in_data            (cfg_in_data),
    .cfg_out_valid          (cfg_out_valid),
    .cfg_out_write          (cfg_out_write),
    .cfg_out_ack            (cfg_out_ack),
    .cfg_out_addr           (cfg_out_addr),
    .cfg_out_data           (cfg_out_data),
    .cfg_irq                (cfg_irq),
    .ecc_valid              (ecc_valid),
    .ecc_corrected_count    (ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count),
    .ecc_log_valid          (ecc_log_valid),
    .ecc_log_set            (ecc_log_set),
    .ecc_log_way            (ecc_log_way),
    .ecc_log_syndrome       (ecc_log_syndrome),
    .inject_control         (inject_control),
    .inject_used            (inject_used),
    .open_count             (open_count),
    .hazard_live_count      (hazard_live_count),
    .evict_open             (evict_open),
    .request_accepted       (request_accepted)
  );

  // memory BIST collar and the ten macros
  logic [7:0]        mem_dir_ce;
  logic [7:0]        mem_dir_we;
  logic [7:0][7:0]   mem_dir_addr;
  logic [127:0]      mem_dir_wd;
  logic [1:0]        mem_pay_ren;
  logic [1:0][4:0]   mem_pay_raddr;
  logic [1:0]        mem_pay_wen;
  logic [1:0][4:0]   mem_pay_waddr;
  logic [1:0][45:0]  mem_pay_wdata;
  logic [1:0][45:0]  mem_pay_wmask;

  hn_mbist_collar u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_start    (bist_start_in),
    .active        (bist_active),
    .finished      (bist_finished),
    .done          (bist_done),
    .fail          (bist_fail),
    .func_dir_ce   (func_dir_ce),
    .func_dir_we   (func_dir_we),
    .func_dir_addr (func_dir_addr),
    .func_dir_wd   (func_dir_wd),
    .mem_dir_ce    (mem_dir_ce),
    .mem_dir_we    (mem_dir_we),
    .mem_dir_addr  (mem_dir_addr),
    .mem_dir_wd    (mem_dir_wd),
    .mem_dir_rd    (dir_rd),
    .func_pay_ren  (func_pay_ren),
    .func_pay_raddr(func_pay_raddr),
    .func_pay_wen  (func_pay_wen),
    .func_pay_waddr(func_pay_waddr),
    .func_pay_wdata(func_pay_wdata),
    .mem_pay_ren   (mem_pay_ren),
    .mem_pay_raddr (mem_pay_raddr),
    .mem_pay_wen   (mem_pay_wen),
    .mem_pay_waddr (mem_pay_waddr),
    .mem_pay_wdata (mem_pay_wdata),
    .mem_pay_wmask (mem_pay_wmask),
    .mem_pay_rdata (pay_rdata)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : g_dir
    hn_sram_dir u_sram (
      .clk    (clk),
      .ce_in  (mem_dir_ce[macro]),
      .we_in  (mem_dir_we[macro]),
      .addr_in(mem_dir_addr[macro]),
      .wd_in  (mem_dir_wd),
      .rd_out (dir_rd[macro])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_payload
    hn_sram_payload u_sram (
      .clk      (clk),
      .ren_in   (mem_pay_ren[macro]),
      .raddr_in (mem_pay_raddr[macro]),
      .rdata_out(pay_rdata[macro]),
      .wen_in   (mem_pay_wen[macro]),
      .waddr_in (mem_pay_waddr[macro]),
      .wdata_in (mem_pay_wdata[macro]),
      .wmask_in (mem_pay_wmask[macro])
    );
  end

endmodule
