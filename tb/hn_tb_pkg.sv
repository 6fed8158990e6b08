package hn_tb_pkg;

  localparam int CORES = 64;

  // RSP-out credits of the mesh stop after link-up, and the latest return of each
  localparam int RSPOUT_CREDITS = 15;
  localparam int RSPOUT_CREDIT_RETURN_CYCLES = 12;

  // reuse time of a read's number, four mesh deliveries and the home's bound from a
  // SnpRespFwded at RSP in to its MemCancel at RSP out
  localparam int MESH_DELIVERY_CYCLES = 2048;
  localparam int MEMCANCEL_BOUND_CYCLES = 1024;
  localparam int REUSE_CYCLES = 4 * MESH_DELIVERY_CYCLES + MEMCANCEL_BOUND_CYCLES;

  // request opcodes
  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK = 3'd3;
  localparam logic [2:0] OP_EVICT = 3'd4;

  // snoop opcodes
  localparam logic [2:0] SNP_INVALID = 3'd0;
  localparam logic [2:0] SNP_SHARED_FWD = 3'd1;
  localparam logic [2:0] SNP_UNIQUE_FWD = 3'd2;
  localparam logic [2:0] SNP_EVICT = 3'd3;
  localparam logic [2:0] SNP_EVICT_OWNER = 3'd4;

  // response opcodes, RSP in
  localparam logic [1:0] RSP_SNP = 2'd0;
  localparam logic [1:0] RSP_SNP_FWDED = 2'd1;
  localparam logic [1:0] RSP_WRITE_DONE = 2'd2;

  // response opcodes, RSP out
  localparam logic [2:0] OUT_COMP = 3'd0;
  localparam logic [2:0] OUT_WB_GO = 3'd1;
  localparam logic [2:0] OUT_WB_CANCEL = 3'd2;
  localparam logic [2:0] OUT_MEM_GO = 3'd3;
  localparam logic [2:0] OUT_MEM_CANCEL = 3'd4;

  // line states held by a core
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_UC = 3'd2;
  localparam logic [2:0] ST_UD = 3'd3;
  localparam logic [2:0] ST_UE = 3'd4;

  // scheduled bench events
  localparam logic [3:0] EV_SNOOP = 4'd1;
  localparam logic [3:0] EV_ANSWER = 4'd2;
  localparam logic [3:0] EV_MEM_DATA = 4'd3;
  localparam logic [3:0] EV_FWD_DATA = 4'd4;
  localparam logic [3:0] EV_MEM_WRITE = 4'd5;
  localparam logic [3:0] EV_SNP_CREDIT = 4'd6;
  localparam logic [3:0] EV_RSP_CREDIT = 4'd7;

  // write kinds at memory
  localparam logic [1:0] WR_WRITE_BACK = 2'd0;
  localparam logic [1:0] WR_SNOOP = 2'd1;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] core;
    logic [45:0] line;
    logic [7:0] txn;
    logic [2:0] opcode;
    logic [2:0] slice;
    logic [4:0] entry;
    logic [2:0] epoch;
    logic [5:0] fwd_id;
    logic [7:0] fwd_txn;
    logic [31:0] data;
    logic [1:0] write_kind;
    logic flag;
    logic [2:0] snoop_op;
    logic [15:0] generation;
  } event_t;

  // one core's view of one line
  typedef struct packed {
    logic [2:0] state;
    logic [31:0] data;
    logic open;
    logic [2:0] op;
    logic [7:0] txn;
    logic granted;
    logic invalidated;
    logic wb_taken;
    logic [31:0] wb_data;
    logic wb_dirty;
  } core_line_t;

  typedef struct packed {
    logic [5:0] core;
    logic [2:0] op;
    logic [45:0] line;
    logic [7:0] txn;
    logic bad_check;
    logic chosen_number;
  } request_t;

  function automatic logic [2:0] slice_of(logic [45:0] line);
    return line[11:9] ^ line[14:12] ^ line[17:15];
  endfunction

  // line of a given slice, set and tag number
  function automatic logic [45:0] make_line(int slice, int set, longint tag);
    logic [45:0] line;
    line = '0;
    line[8:0] = set[8:0];
    line[45:12] = tag[33:0];
    line[11:9] = slice[2:0] ^ line[14:12] ^ line[17:15];
    return line;
  endfunction

  // every core of a set cluster and a set position
  function automatic logic [63:0] cross_set(logic [7:0] clusters, logic [7:0] positions);
    logic [63:0] cores;
    for (int c = 0; c < 64; c++)
      cores[c] = clusters[c / 8] & positions[c % 8];
    return cores;
  endfunction

  // the snoop set that a directory entry recording these cores covers
  function automatic logic [63:0] cover_set(logic [63:0] cores);
    logic [7:0] clusters;
    logic [7:0] positions;
    clusters = '0;
    positions = '0;
    for (int c = 0; c < 64; c++)
      if (cores[c]) begin
        clusters[c / 8] = 1'b1;
        positions[c % 8] = 1'b1;
      end
    return cross_set(clusters, positions);
  endfunction

  // check column of directory entry bit `index`: the weight-3 bytes in rising order, then
  // one bit each for the check bits
  function automatic logic [7:0] secded_column(int index);
    int found;
    found = 0;
    if (index >= 56)
      return 8'd1 << (index - 56);
    for (int value = 0; value < 256; value++)
      if ($countones(value[7:0]) == 3) begin
        if (found == index)
          return value[7:0];
        found++;
      end
    return 8'd0;
  endfunction

  function automatic logic [7:0] xor_bytes(logic [87:0] bits, int count);
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < count; i++)
      sum = sum ^ bits[i*8 +: 8];
    return sum;
  endfunction

  function automatic logic [95:0] make_req_flit(request_t request);
    logic [95:0] flit;
    flit = '0;
    flit[2:0] = request.op;
    flit[8:3] = request.core;
    flit[16:9] = request.txn;
    flit[62:17] = request.line;
    flit[95:88] = xor_bytes(flit[87:0], 11);
    if (request.bad_check)
      flit[95:88] = ~flit[95:88];
    return flit;
  endfunction

  function automatic logic [47:0] make_rsp_flit(logic [1:0] opcode, logic [5:0] source, logic [2:0] slice,
                                                logic [4:0] entry, logic [2:0] epoch);
    logic [47:0] flit;
    flit = '0;
    flit[1:0] = opcode;
    flit[7:2] = source;
    flit[10:8] = slice;
    flit[15:11] = entry;
    flit[18:16] = epoch;
    flit[47:40] = xor_bytes({48'b0, flit[39:0]}, 5);
    return flit;
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_READ_SHARED: return "ReadShared";
      OP_READ_UNIQUE: return "ReadUnique";
      OP_CLEAN_UNIQUE: return "CleanUnique";
      OP_WRITE_BACK: return "WriteBack";
      OP_EVICT: return "Evict";
      default: return "reserved";
    endcase
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      ST_I: return "I";
      ST_S: return "S";
      ST_UC: return "UC";
      ST_UD: return "UD";
      ST_UE: return "UE";
      default: return "?";
    endcase
  endfunction

  function automatic int op_from_name(string name);
    if (name == "ReadShared")
      return OP_READ_SHARED;
    if (name == "ReadUnique")
      return OP_READ_UNIQUE;
    if (name == "CleanUnique")
      return OP_CLEAN_UNIQUE;
    if (name == "WriteBack")
      return OP_WRITE_BACK;
    if (name == "Evict")
      return OP_EVICT;
    return -1;
  endfunction

endpackage
