module hn_dir_pipe
  import hn_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  slice_id,

  // initialization and readiness
  input  logic        init_start,
  input  logic        bist_active,
  output logic        ready,

  // intake head and hazard table
  input  logic        head_valid,
  input  logic [62:0] head_flit,
  input  logic        head_hazard,
  input  logic        hazard_full,
  input  logic [2:0]  hazard_free_entry,
  output logic        head_pop,
  output logic        hazard_reserve,
  output logic [2:0]  hazard_reserve_entry,
  output logic        hazard_live,
  output logic        hazard_release,
  output logic [2:0]  hazard_decided_entry,

  // pending table, cycle 4
  output logic [45:0] lookup_address,
  input  logic        lookup_match,
  input  logic        table_full,
  input  logic [4:0]  free_entry,
  output logic        alloc_valid,
  output request_payload_t alloc_payload,
  input  logic        replay_valid,
  input  logic [4:0]  replay_entry,
  input  logic [45:0] replay_address,
  input  request_payload_t replay_payload,
  input  logic        replay_evict,
  output logic        replay_accept,

  // pending table, cycles 6 and 7
  output logic [8:0]  held_set,
  input  logic [7:0]  held_ways,
  input  logic        held_set_closed,
  output logic [8:0]  park_set,
  input  logic        park_set_closed,
  input  logic        evict_open,

  // decision, cycle 7
  output logic        decide_valid,
  output logic [4:0]  decide_entry,
  output logic [8:0]  decide_set,
  output logic        decide_close,
  output logic [2:0]  decide_phase,
  output logic [2:0]  decide_way,
  output logic        decide_way_held,
  output logic        decide_snoop,
  output logic [2:0]  decide_snoop_op,
  output logic [7:0]  decide_cluster_mask,
  output logic [7:0]  decide_position_mask,
  output logic        decide_exclude_valid,
  output logic [5:0]  decide_exclude_id,
  output logic [6:0]  decide_acks,
  output decision_payload_t decide_payload,
  output logic        evict_start,
  output logic [45:0] evict_address,
  output logic [2:0]  evict_way,
  output logic [7:0]  evict_cluster_mask,
  output logic [7:0]  evict_position_mask,
  output logic [6:0]  evict_acks,
  output logic        evict_owned,

  // grant bypass
  input  logic        bypass_allowed,
  output logic        bypass_valid,
  output logic [2:0]  bypass_op,
  output logic [5:0]  bypass_target,
  output logic [7:0]  bypass_txn,
  output logic        bypass_unique,
  output logic [2:0]  bypass_hazard_entry,

  // directory macros
  output logic [7:0]        dir_ce,
  output logic [7:0]        dir_we,
  output logic [7:0][7:0]   dir_addr,
  output logic [127:0]      dir_wd,
  input  logic [7:0][127:0] dir_rd,

  // error reporting
  input  logic [7:0]  inject_control,
  output logic        inject_used,
  output logic        ecc_valid,
  output logic [3:0]  ecc_corrected_count,
  output logic [3:0]  ecc_uncorrectable_count,
  output logic        ecc_log_valid,
  output logic [8:0]  ecc_log_set,
  output logic [2:0]  ecc_log_way,
  output logic [7:0]  ecc_log_syndrome,
  output logic        request_accepted
);

  // initialization sweep
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      ready <= 1'b0;
    end else begin
      if (init_start) begin
        init_active <= 1'b1;
        init_address <= '0;
      end else if (init_active & ~bist_active) begin
        init_address <= init_address + 8'd1;
        if (init_address == 8'hff) init_active <= 1'b0;
      end
      ready <= ~init_active & ~bist_active & ~init_start;
    end
  end

  // pipeline stages
  logic        s5_valid;
  logic        s5_repair;
  logic        s5_evict_pass;
  logic [2:0]  s5_op;
  logic [5:0]  s5_src;
  logic [7:0]  s5_txn;
  logic [45:0] s5_address;
  logic [4:0]  s5_entry;
  logic [2:0]  s5_hazard;
  logic [31:0] s5_bank_copy;

  logic        s6_valid;
  logic        s6_repair;
  logic        s6_evict_pass;
  logic [2:0]  s6_op;
  logic [5:0]  s6_src;
  logic [7:0]  s6_txn;
  logic [45:0] s6_address;
  logic [4:0]  s6_entry;
  logic [2:0]  s6_hazard;
  logic [7:0][63:0] s6_code;
  logic [7:0][7:0]  s6_syndrome;
  logic [7:0][7:0]  s6_syndrome_copy;
  logic [7:0][7:0]  s6_tag_column;

  logic        s7_valid;
  logic        s7_repair;
  logic        s7_evict_pass;
  logic [2:0]  s7_op;
  logic [5:0]  s7_src;
  logic [7:0]  s7_txn;
  logic [45:0] s7_address;
  logic [4:0]  s7_entry;
  logic [2:0]  s7_hazard;
  logic        s7_hit;
  logic [17:0] s7_hit_fields;
  logic [2:0]  s7_primary_way;
  logic [7:0][63:0] s7_code;
  logic        s7_free_found;
  logic        s7_repair_any;
  logic [2:0]  s7_repair_way;
  logic        s7_victim_found;
  logic [2:0]  s7_victim_way;
  logic [49:0] s7_victim_fields;
  logic        s7_victim_owned;
  logic [7:0]  s7_tag_check;
  logic [7:0]  s7_corrected;
  logic [7:0]  s7_uncorrectable;
  logic        s7_closed;
  logic        s7_log_valid;
  logic [2:0]  s7_log_way;
  logic [7:0]  s7_log_syndrome;

  logic        s8_valid;
  logic [8:0]  s8_set;
  logic        s8_write;
  logic [2:0]  s8_macro;
  logic [7:0]  s8_word_address;
  logic [127:0] s8_word;

  // cycle 4: accept or hold
  logic [45:0] candidate_address;
  logic [8:0]  candidate_set;
  logic [8:0]  head_set;
  logic [8:0]  replay_set;
  logic        head_set_busy;
  logic        replay_set_busy;
  logic        head_bank_busy;
  logic        replay_bank_busy;
  logic        head_is_writeback;
  logic        repair_waiting;
  logic [8:0]  repair_set;
  logic        repair_set_busy;
  logic        repair_bank_busy;
  logic        go_repair;
  logic        go_replay;
  logic        go_request;
  logic        go;

  assign candidate_address = repair_waiting ? {37'd0, repair_set} : replay_valid ? replay_address : head_flit[62:17];
  assign candidate_set = candidate_address[8:0];
  assign lookup_address = head_flit[62:17];
  assign head_is_writeback = (head_flit[2:0] == REQ_WRITE_BACK);

  // the replay valid bit comes late from the pending table, so it only picks
  // between separate checks of the head and the replay
  assign head_set = head_flit[25:17];
  assign replay_set = replay_address[8:0];

  assign head_set_busy = (s5_valid & (s5_address[8:0] == head_set))
                       | (s6_valid & (s6_address[8:0] == head_set))
                       | (s7_valid & (s7_address[8:0] == head_set))
                       | (s8_valid & (s8_set == head_set));

  assign replay_set_busy = (s5_valid & (s5_address[8:0] == replay_set))
                         | (s6_valid & (s6_address[8:0] == replay_set))
                         | (s7_valid & (s7_address[8:0] == replay_set))
                         | (s8_valid & (s8_set == replay_set));

  assign repair_set_busy = (s5_valid & (s5_address[8:0] == repair_set))
                         | (s6_valid & (s6_address[8:0] == repair_set))
                         | (s7_valid & (s7_address[8:0] == repair_set))
                         | (s8_valid & (s8_set == repair_set));

  // the word written now shares the single port with the lookup
  assign head_bank_busy = s8_write & (s8_macro[2] == head_set[0]);
  assign replay_bank_busy = s8_write & (s8_macro[2] == replay_set[0]);
  assign repair_bank_busy = s8_write & (s8_macro[2] == repair_set[0]);

  // a waiting repair pass goes first and holds replays and the head
  assign go_repair = repair_waiting & ready & ~repair_set_busy & ~repair_bank_busy;
  assign go_replay = ~repair_waiting & replay_valid & ready & ~replay_set_busy & ~replay_bank_busy;
  assign go_request = ~repair_waiting & ~replay_valid & head_valid & ready & ~head_set_busy & ~head_bank_busy & ~lookup_match & ~head_hazard & ~table_full & ~(head_is_writeback & hazard_full);
  assign go = go_repair | go_replay | go_request;

  assign head_pop = go_request;
  assign replay_accept = go_replay;
  assign alloc_valid = go_request;
  assign alloc_payload = '{unused: '0, opcode: head_flit[2:0], src_id: head_flit[8:3], txn_id: head_flit[16:9]};
  assign hazard_reserve = go_request & head_is_writeback;
  assign hazard_reserve_entry = hazard_free_entry;
  assign request_accepted = go_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_repair <= 1'b0;
    end else begin
      s5_valid <= go;
      s5_repair <= go_repair;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s5_evict_pass <= go_replay & replay_evict;
      s5_op <= go_replay ? replay_payload.opcode : head_flit[2:0];
      s5_src <= go_replay ? replay_payload.src_id : head_flit[8:3];
      s5_txn <= go_replay ? replay_payload.txn_id : head_flit[16:9];
      s5_address <= candidate_address;
      s5_entry <= go_replay ? replay_entry : free_entry;
      s5_hazard <= hazard_free_entry;
    end
  end

  // one copy of the bank bit for every 16 bits of the read select
  always_ff @(posedge clk) begin
    if (go) begin
      s5_bank_copy <= {32{candidate_set[0]}};
    end
  end

  // directory macros: sweep, then the write of cycle 8, then the lookup
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (init_active) begin
        dir_ce[macro] = 1'b1;
        dir_we[macro] = 1'b1;
        dir_addr[macro] = init_address;
      end else if (s8_write & (s8_macro == 3'(macro))) begin
        dir_ce[macro] = 1'b1;
        dir_we[macro] = 1'b1;
        dir_addr[macro] = s8_word_address;
      end else begin
        dir_ce[macro] = go & ((macro >= 4) == candidate_set[0]);
        dir_we[macro] = 1'b0;
        dir_addr[macro] = candidate_set[8:1];
      end
    end
  end

  // an all-zero entry is invalid and has zero check bits
  assign dir_wd = init_active ? 128'd0 : s8_word;

  // cycle 5: read the four macros of the bank and form syndromes
  logic [7:0][63:0] read_code;
  logic [7:0][7:0]  read_syndrome;
  logic [7:0][7:0]  read_tag_column;

  for (genvar way = 0; way < 8; way++) begin : g_read
    logic [7:0]  check;
    logic [33:0] difference;

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign read_code[way][16 * part +: 16] = s5_bank_copy[4 * way + part] ? dir_rd[4 + way / 2][64 * (way % 2) + 16 * part +: 16] : dir_rd[way / 2][64 * (way % 2) + 16 * part +: 16];
    end

    hn_secded_enc u_syndrome (
      .data (read_code[way][55:0]),
      .check(check)
    );

    assign read_syndrome[way] = check ^ read_code[way][63:56];

    // the raw tag is reduced to the OR of the check columns of the differing
    // bits. Zero is an equal tag, and a single column is one differing bit, which
    // cycle 6 repairs only when the syndrome equals it. Two or more columns OR to
    // four or more ones, which no correctable syndrome has.
    assign difference = read_code[way][33:0] ^ s5_address[45:12];

    always_comb begin
      read_tag_column[way] = '0;
      for (int index = 0; index < 34; index++) begin
        read_tag_column[way] = read_tag_column[way] | ({8{difference[index]}} & SECDED_COLUMNS[index]);
      end
    end
  end

  logic s6_clk;

  hn_clock_gate u_s6_gate (
    .clk        (clk),
    .enable     (s5_valid),
    .test_enable(test_enable),
    .gated_clk  (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_evict_pass <= s5_evict_pass;
    s6_op <= s5_op;
    s6_src <= s5_src;
    s6_txn <= s5_txn;
    s6_address <= s5_address;
    s6_entry <= s5_entry;
    s6_hazard <= s5_hazard;
    s6_code <= read_code;
    s6_syndrome <= read_syndrome;
    s6_syndrome_copy <= read_syndrome;
    s6_tag_column <= read_tag_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_repair <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_repair <= s5_repair;
    end
  end

  // cycle 6: correction and tag compare
  logic [7:0][63:0] correction;
  logic [7:0][63:0] fixed_code;
  logic [7:0]       tag_flip;
  logic [7:0]       way_corrected;
  logic [7:0]       way_uncorrectable;
  logic [7:0]       way_valid;
  logic [7:0]       way_hit;
  logic             log_valid;
  logic [2:0]       log_way;
  logic [7:0]       log_syndrome;

  for (genvar way = 0; way < 8; way++) begin : g_correct
    hn_secded_dec u_correct (
      .code         (s6_code[way]),
      .syndrome     (s6_syndrome[way]),
      .syndrome_copy(s6_syndrome_copy[way]),
      .correction   (correction[way]),
      .fixed_code   (fixed_code[way]),
      .corrected    (way_corrected[way]),
      .uncorrectable(way_uncorrectable[way])
    );

    assign tag_flip[way] = |correction[way][33:0];

    assign way_valid[way] = ~way_uncorrectable[way] & ((fixed_code[way][35:34] == DIR_SHARED) | (fixed_code[way][35:34] == DIR_OWNED));
    assign way_hit[way] = way_valid[way] & ((s6_tag_column[way] == 8'd0) ? ~tag_flip[way] : (s6_syndrome[way] == s6_tag_column[way]));
  end

  // first uncorrectable way, one-hot
  logic [7:0] log_first;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      log_first[way] = way_uncorrectable[way];
      for (int lower = 0; lower < way; lower++) begin
        log_first[way] = log_first[way] & ~way_uncorrectable[lower];
      end
    end
  end

  always_comb begin
    log_valid = |way_uncorrectable;
    log_way = '0;
    log_syndrome = '0;
    for (int way = 0; way < 8; way++) begin
      log_way = log_way | ({3{log_first[way]}} & 3'(way));
      log_syndrome = log_syndrome | ({8{log_first[way]}} & s6_syndrome_copy[way]);
    end
  end

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 8; index++) begin
      total = total + {3'd0, value[index]};
    end
    return total;
  endfunction

  // lowest hit, free and damaged ways, whose words are picked in cycle 7
  logic [7:0]       hit_first;
  logic             hit_any;
  logic [2:0]       hit_way_index;
  logic [17:0]      hit_fields;
  logic             free_any;
  logic [2:0]       free_way_index;
  logic [2:0]       primary_way;
  logic             repair_any;
  logic [2:0]       repair_way;
  logic [2:0]       victim_pointer;
  logic             victim_any;
  logic [2:0]       victim_way_index;
  logic [7:0]       victim_first;
  logic [7:0]       victim_select;
  logic [63:0]      victim_code_select;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      hit_first[way] = way_hit[way];
      for (int lower = 0; lower < way; lower++) begin
        hit_first[way] = hit_first[way] & ~way_hit[lower];
      end
    end
  end

  always_comb begin
    hit_any = |way_hit;
    hit_way_index = '0;
    hit_fields = '0;
    for (int way = 0; way < 8; way++) begin
      hit_way_index = hit_way_index | ({3{hit_first[way]}} & 3'(way));
      hit_fields = hit_fields | ({18{hit_first[way]}} & fixed_code[way][51:34]);
    end
  end

  always_comb begin
    free_any = ~&way_valid;
    free_way_index = '0;
    repair_any = |(way_corrected | way_uncorrectable);
    repair_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (!way_valid[way]) free_way_index = 3'(way);
      if (way_corrected[way] | way_uncorrectable[way]) repair_way = 3'(way);
    end
    primary_way = hit_any ? hit_way_index : free_way_index;
  end

  // victim in round-robin order among ways no open entry holds
  assign held_set = s6_address[8:0];

  // one-hot select, with way 0 read when every way is held
  always_comb begin
    victim_any = ~&held_ways;
    for (int way = 0; way < 8; way++) begin
      victim_first[way] = ~held_ways[way];
      for (int other = 0; other < 8; other++) begin
        if ((other != way) & (3'(other - victim_pointer) < 3'(way - victim_pointer))) begin
          victim_first[way] = victim_first[way] & held_ways[other];
        end
      end
    end
    victim_select = victim_first;
    victim_select[0] = victim_first[0] | ~victim_any;
    victim_way_index = '0;
    victim_code_select = '0;
    for (int way = 0; way < 8; way++) begin
      victim_way_index = victim_way_index | ({3{victim_first[way]}} & 3'(way));
      victim_code_select = victim_code_select | ({64{victim_select[way]}} & fixed_code[way]);
    end
  end

  // check bits of the tag part of the new entry, which depends on the address alone
  logic [7:0] tag_check;

  hn_secded_enc u_tag_check (
    .data ({22'd0, s6_address[45:12]}),
    .check(tag_check)
  );

  logic s7_clk;

  hn_clock_gate u_s7_gate (
    .clk        (clk),
    .enable     (s6_valid),
    .test_enable(test_enable),
    .gated_clk  (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_evict_pass <= s6_evict_pass;
    s7_op <= s6_op;
    s7_src <= s6_src;
    s7_txn <= s6_txn;
    s7_address <= s6_address;
    s7_entry <= s6_entry;
    s7_hazard <= s6_hazard;
    s7_hit <= hit_any;
    s7_hit_fields <= hit_fields;
    s7_primary_way <= primary_way;
    s7_code <= fixed_code;
    s7_free_found <= free_any;
    s7_repair_any <= repair_any;
    s7_repair_way <= repair_way;
    s7_victim_found <= victim_any;
    s7_victim_way <= victim_way_index;
    s7_victim_fields <= {victim_code_select[51:36], victim_code_select[33:0]};
    s7_victim_owned <= victim_code_select[35:34] == DIR_OWNED;
    s7_tag_check <= tag_check;
    s7_corrected <= way_corrected;
    s7_uncorrectable <= way_uncorrectable;
    s7_closed <= held_set_closed;
    s7_log_valid <= log_valid;
    s7_log_way <= log_way;
    s7_log_syndrome <= log_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_repair <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_repair <= s6_repair;
    end
  end

  // cycle 7: action, which a repair pass leaves out
  logic        act;
  logic        hit;
  logic [2:0]  hit_way;
  logic [7:0]  hit_cluster;
  logic [7:0]  hit_position;
  logic        shared;
  logic        owned;
  logic [7:0]  requester_cluster;
  logic [7:0]  requester_position;
  logic        owner_is_requester;
  logic        requester_alone;
  logic [5:0]  owner_id;
  logic        requester_in_set;
  logic [6:0]  sharer_count;
  logic [6:0]  invalidate_count;
  logic        free_found;
  logic [2:0]  free_way;
  logic        victim_found;
  logic [2:0]  victim_way;
  logic [33:0] victim_tag;
  logic [7:0]  victim_cluster;
  logic [7:0]  victim_position;

  assign act = s7_valid & ~s7_repair;
  assign hit = s7_hit;
  assign hit_way = s7_primary_way;
  assign free_found = s7_free_found;
  assign free_way = s7_primary_way;
  assign victim_found = s7_victim_found;
  assign victim_way = s7_victim_way;
  assign victim_tag = s7_victim_fields[33:0];
  assign victim_position = s7_victim_fields[41:34];
  assign victim_cluster = s7_victim_fields[49:42];

  assign hit_cluster = s7_hit_fields[17:10];
  assign hit_position = s7_hit_fields[9:2];
  assign shared = hit & (s7_hit_fields[1:0] == DIR_SHARED);
  assign owned = hit & (s7_hit_fields[1:0] == DIR_OWNED);
  assign requester_cluster = 8'd1 << s7_src[5:3];
  assign requester_position = 8'd1 << s7_src[2:0];
  assign requester_alone = (hit_cluster == requester_cluster) & (hit_position == requester_position);
  assign owner_is_requester = owned & requester_alone;
  assign requester_in_set = hit_cluster[s7_src[5:3]] & hit_position[s7_src[2:0]];

  always_comb begin
    owner_id = '0;
    for (int index = 0; index < 8; index++) begin
      if (hit_cluster[index]) owner_id[5:3] = 3'(index);
      if (hit_position[index]) owner_id[2:0] = 3'(index);
    end
  end

  assign sharer_count = 7'(count_ones(hit_cluster) * count_ones(hit_position));
  assign invalidate_count = sharer_count - {6'd0, requester_in_set};

  // decision by request and directory state
  logic        write_entry;
  logic [2:0]  target_way;
  logic [1:0]  new_state;
  logic [7:0]  new_cluster;
  logic [7:0]  new_position;
  logic        grant_now;
  logic [2:0]  grant_op;
  logic        grant_unique;
  logic        snoop;
  logic [2:0]  snoop_op;
  logic [7:0]  snoop_cluster;
  logic [7:0]  snoop_position;
  logic        snoop_exclude;
  logic [6:0]  snoop_count;
  logic [2:0]  fwded_op;
  logic        fwded_unique;
  logic        fwded_silent;
  logic        park;
  logic        evict_go;
  logic        close_now;
  logic        holds_way;
  logic        needs_way;

  always_comb begin
    write_entry = 1'b0;
    target_way = hit_way;
    new_state = DIR_INVALID;
    new_cluster = '0;
    new_position = '0;
    grant_now = 1'b0;
    grant_op = GNT_COMP;
    grant_unique = 1'b0;
    snoop = 1'b0;
    snoop_op = SNP_INVALID;
    snoop_cluster = hit_cluster;
    snoop_position = hit_position;
    snoop_exclude = 1'b0;
    snoop_count = 7'd1;
    fwded_op = GNT_MEM_CANCEL;
    fwded_unique = 1'b0;
    fwded_silent = 1'b0;
    needs_way = 1'b0;
    close_now = 1'b0;
    holds_way = hit;

    if (s7_evict_pass) begin
      write_entry = hit;
      close_now = 1'b1;
    end else begin
      case (s7_op)
        REQ_READ_SHARED: begin
          grant_op = GNT_MEM_GO;
          new_state = DIR_SHARED;
          if (owned & ~owner_is_requester) begin
            write_entry = 1'b1;
            new_cluster = hit_cluster | requester_cluster;
            new_position = hit_position | requester_position;
            snoop = 1'b1;
            snoop_op = SNP_SHARED_FWD;
          end else if (shared) begin
            write_entry = 1'b1;
            new_cluster = hit_cluster | requester_cluster;
            new_position = hit_position | requester_position;
            grant_now = 1'b1;
          end else if (owned) begin
            write_entry = 1'b1;
            new_cluster = requester_cluster;
            new_position = requester_position;
            grant_now = 1'b1;
          end else begin
            new_cluster = requester_cluster;
            new_position = requester_position;
            needs_way = 1'b1;
          end
        end
        REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE: begin
          grant_op = (s7_op == REQ_READ_UNIQUE) ? GNT_MEM_GO : GNT_COMP;
          grant_unique = 1'b1;
          fwded_silent = (s7_op == REQ_CLEAN_UNIQUE);
          new_state = DIR_OWNED;
          new_cluster = requester_cluster;
          new_position = requester_position;
          if (owned & ~owner_is_requester) begin
            write_entry = 1'b1;
            snoop = 1'b1;
            snoop_op = SNP_UNIQUE_FWD;
          end else if (shared) begin
            write_entry = 1'b1;
            snoop_exclude = 1'b1;
            snoop_count = invalidate_count;
            snoop = ~requester_alone;
            grant_now = requester_alone;
          end else if (owned) begin
            grant_now = 1'b1;
          end else begin
            needs_way = 1'b1;
          end
        end
        REQ_WRITE_BACK: begin
          grant_now = 1'b1;
          if (owner_is_requester) begin
            write_entry = 1'b1;
            grant_op = GNT_WB_GO;
          end else begin
            grant_op = GNT_WB_CANCEL;
          end
        end
        default: begin
          grant_now = 1'b1;
          grant_op = GNT_COMP;
          grant_unique = 1'b1;
          write_entry = owner_is_requester;
        end
      endcase
    end

    park = 1'b0;
    evict_go = 1'b0;
    if (needs_way) begin
      if (free_found) begin
        write_entry = 1'b1;
        target_way = free_way;
        grant_now = 1'b1;
        holds_way = 1'b1;
      end else begin
        park = 1'b1;
        holds_way = 1'b0;
        evict_go = victim_found & ~evict_open;
      end
    end
  end

  assign bypass_valid = act & grant_now;
  assign bypass_op = grant_op;
  assign bypass_target = s7_src;
  assign bypass_txn = s7_txn;
  assign bypass_unique = grant_unique;
  assign bypass_hazard_entry = (grant_op == GNT_WB_GO) ? s7_hazard : 3'd0;

  assign park_set = s7_address[8:0];

  // pending-table update
  assign decide_valid = act;
  assign decide_entry = s7_entry;
  assign decide_set = s7_address[8:0];
  assign decide_close = close_now | (grant_now & bypass_allowed);
  assign decide_way = target_way;
  assign decide_way_held = holds_way;
  assign decide_snoop = snoop;
  assign decide_snoop_op = snoop_op;
  assign decide_cluster_mask = snoop_cluster;
  assign decide_position_mask = snoop_position;
  assign decide_exclude_valid = snoop_exclude;
  assign decide_exclude_id = s7_src;
  assign decide_acks = snoop_count;

  always_comb begin
    if (park) begin
      decide_phase = (s7_closed | park_set_closed) ? PHASE_REPLAY : PHASE_PARK;
    end else if (snoop) begin
      decide_phase = PHASE_SNOOP;
    end else begin
      decide_phase = PHASE_GRANT;
    end
  end

  assign decide_payload = '{
    unused: '0,
    acks: snoop ? snoop_count : 7'd0,
    fwd_target: owner_id,
    hzd_entry: s7_hazard,
    fwded_silent: fwded_silent,
    fwded_unique: fwded_unique,
    fwded_op: fwded_op,
    plain_unique: grant_unique,
    plain_op: grant_op
  };

  // eviction from the reserved entry
  assign evict_start = act & evict_go;
  assign evict_address = {victim_tag, slice_id ^ victim_tag[2:0] ^ victim_tag[5:3], s7_address[8:0]};
  assign evict_way = victim_way;
  assign evict_cluster_mask = victim_cluster;
  assign evict_position_mask = victim_position;
  assign evict_owned = s7_victim_owned;
  assign evict_acks = 7'(count_ones(victim_cluster) * count_ones(victim_position));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (evict_start) begin
      victim_pointer <= victim_way + 3'd1;
    end
  end

  // writeback hazard
  assign hazard_live = act & ~s7_evict_pass & (s7_op == REQ_WRITE_BACK) & owner_is_requester;
  assign hazard_release = act & ~s7_evict_pass & (s7_op == REQ_WRITE_BACK) & ~owner_is_requester;
  assign hazard_decided_entry = s7_hazard;

  // new entry and the word of cycle 8
  logic [127:0] primary_pair;
  logic [127:0] repair_pair;
  logic [55:0]  new_data;
  logic [7:0]   field_check;
  logic [7:0]   new_check;
  logic [63:0]  inject_mask;
  logic [63:0]  new_code;
  logic         entry_write;
  logic         write_word;
  logic [1:0]   word_pair;
  logic [127:0] word_value;
  logic [7:0]   word_ways;
  logic [7:0]   damaged_ways;

  assign new_data = {4'd0, new_cluster, new_position, new_state, s7_address[45:12]};

  hn_secded_enc u_encode (
    .data ({new_data[55:34], 34'd0}),
    .check(field_check)
  );

  // the code is linear, so the check bits of the tag from cycle 6 are added here
  assign new_check = field_check ^ s7_tag_check;

  always_comb begin
    inject_mask = '0;
    if (inject_control[0] | inject_control[1]) inject_mask[inject_control[7:2]] = 1'b1;
    if (inject_control[1]) inject_mask[6'(inject_control[7:2] + 6'd1)] = 1'b1;
  end

  assign new_code = {new_check, new_data} ^ inject_mask;

  // an uncorrectable entry is written back as invalid
  logic [7:0][63:0] writeback_code;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      writeback_code[way] = s7_uncorrectable[way] ? 64'd0 : s7_code[way];
    end
  end

  assign primary_pair = {writeback_code[{s7_primary_way[2:1], 1'b1}], writeback_code[{s7_primary_way[2:1], 1'b0}]};
  assign repair_pair = {writeback_code[{s7_repair_way[2:1], 1'b1}], writeback_code[{s7_repair_way[2:1], 1'b0}]};

  // a word with a corrected or an uncorrectable entry is rewritten even when the action
  // changes nothing, the uncorrectable entry as invalid. Damaged words left over
  // wait for a repair pass of the set.
  assign entry_write = act & write_entry;

  always_comb begin
    word_pair = entry_write ? target_way[2:1] : s7_repair_way[2:1];
    write_word = entry_write | (s7_valid & s7_repair_any);
    word_ways = write_word ? (8'b11 << {word_pair, 1'b0}) : 8'd0;
    if (!entry_write) begin
      word_value = repair_pair;
    end else if (target_way[0]) begin
      word_value = {new_code, primary_pair[63:0]};
    end else begin
      word_value = {primary_pair[127:64], new_code};
    end
  end

  assign inject_used = entry_write & (inject_control[0] | inject_control[1]);

  // repair queue, four places: a lookup from each of cycles 4 to 7 can leave a set behind
  logic [3:0]      repair_valid;
  logic [3:0][8:0] repair_sets;
  logic            repair_push;
  logic [3:0]      repair_free_first;
  logic [3:0]      repair_taken_first;

  assign damaged_ways = s7_corrected | s7_uncorrectable;
  assign repair_push = s7_valid & |(damaged_ways & ~word_ways);

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      repair_free_first[place] = ~repair_valid[place];
      repair_taken_first[place] = repair_valid[place];
      for (int lower = 0; lower < place; lower++) begin
        repair_free_first[place] = repair_free_first[place] & repair_valid[lower];
        repair_taken_first[place] = repair_taken_first[place] & ~repair_valid[lower];
      end
    end
  end

  always_comb begin
    repair_waiting = |repair_valid;
    repair_set = '0;
    for (int place = 0; place < 4; place++) begin
      repair_set = repair_set | ({9{repair_taken_first[place]}} & repair_sets[place]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      repair_valid <= '0;
    end else begin
      repair_valid <= (repair_valid & ~({4{go_repair}} & repair_taken_first)) | ({4{repair_push}} & repair_free_first);
    end
  end

  logic repair_clk;

  hn_clock_gate u_repair_gate (
    .clk        (clk),
    .enable     (repair_push),
    .test_enable(test_enable),
    .gated_clk  (repair_clk)
  );

  always_ff @(posedge repair_clk) begin
    for (int place = 0; place < 4; place++) begin
      if (repair_free_first[place]) repair_sets[place] <= s7_address[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_write <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_write <= write_word;
    end
  end

  logic s8_clk;

  hn_clock_gate u_s8_gate (
    .clk        (clk),
    .enable     (s7_valid),
    .test_enable(test_enable),
    .gated_clk  (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_set <= s7_address[8:0];
    s8_macro <= {s7_address[0], word_pair};
    s8_word_address <= s7_address[8:1];
    s8_word <= word_value;
  end

  // error reporting
  assign ecc_valid = s7_valid;
  assign ecc_corrected_count = count_ones(s7_corrected & word_ways);
  assign ecc_uncorrectable_count = count_ones(s7_uncorrectable & word_ways);
  assign ecc_log_valid = s7_valid & s7_log_valid;
  assign ecc_log_set = s7_address[8:0];
  assign ecc_log_way = s7_log_way;
  assign ecc_log_syndrome = s7_log_syndrome;

endmodule
