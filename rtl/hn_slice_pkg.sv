package hn_slice_pkg;

  // request opcodes
  localparam logic [2:0] REQ_READ_SHARED = 3'd0;
  localparam logic [2:0] REQ_READ_UNIQUE = 3'd1;
  localparam logic [2:0] REQ_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] REQ_WRITE_BACK = 3'd3;
  localparam logic [2:0] REQ_EVICT = 3'd4;

  // snoop opcodes
  localparam logic [2:0] SNP_INVALID = 3'd0;
  localparam logic [2:0] SNP_SHARED_FWD = 3'd1;
  localparam logic [2:0] SNP_UNIQUE_FWD = 3'd2;
  localparam logic [2:0] SNP_EVICT = 3'd3;
  localparam logic [2:0] SNP_EVICT_OWNER = 3'd4;

  // response-in opcodes
  localparam logic [1:0] RSP_SNP_RESP = 2'd0;
  localparam logic [1:0] RSP_SNP_RESP_FWDED = 2'd1;
  localparam logic [1:0] RSP_WRITE_DONE = 2'd2;

  // response-out opcodes
  localparam logic [2:0] GNT_COMP = 3'd0;
  localparam logic [2:0] GNT_WB_GO = 3'd1;
  localparam logic [2:0] GNT_WB_CANCEL = 3'd2;
  localparam logic [2:0] GNT_MEM_GO = 3'd3;
  localparam logic [2:0] GNT_MEM_CANCEL = 3'd4;

  // directory states
  localparam logic [1:0] DIR_INVALID = 2'd0;
  localparam logic [1:0] DIR_SHARED = 2'd1;
  localparam logic [1:0] DIR_OWNED = 2'd2;

  // pending entry phases
  localparam logic [2:0] PHASE_PIPE = 3'd0;
  localparam logic [2:0] PHASE_PARK = 3'd1;
  localparam logic [2:0] PHASE_REPLAY = 3'd2;
  localparam logic [2:0] PHASE_SNOOP = 3'd3;
  localparam logic [2:0] PHASE_GRANT = 3'd4;

  // decision payload, second payload macro
  typedef struct packed {
    logic [20:0] unused;
    logic [6:0] acks;
    logic [5:0] fwd_target;
    logic [2:0] hzd_entry;
    logic fwded_silent;
    logic fwded_unique;
    logic [2:0] fwded_op;
    logic plain_unique;
    logic [2:0] plain_op;
  } decision_payload_t;

  // allocation payload, first payload macro
  typedef struct packed {
    logic [28:0] unused;
    logic [2:0] opcode;
    logic [5:0] src_id;
    logic [7:0] txn_id;
  } request_payload_t;

  // SEC-DED over 56 data bits: every weight-3 column of 8 check bits, in rising order
  typedef logic [55:0][7:0] column_table_t;

  function automatic column_table_t secded_columns();
    column_table_t table_value;
    int index;
    int weight;
    table_value = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight = weight + ((value >> bit_index) & 1);
      end
      if (weight == 3) begin
        table_value[index] = value[7:0];
        index = index + 1;
      end
    end
    return table_value;
  endfunction

  localparam column_table_t SECDED_COLUMNS = secded_columns();

endpackage
