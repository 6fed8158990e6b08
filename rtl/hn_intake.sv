module hn_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ready,

  // slice request port
  input  logic        req_valid,
  input  logic [62:0] req_flit,
  output logic        req_credit,

  // head of the queue, cycle 4
  output logic        head_valid,
  output logic [62:0] head_flit,
  output logic        head_hazard,
  input  logic        head_pop,

  // hazard table
  output logic        hazard_full,
  output logic [2:0]  hazard_free_entry,
  input  logic        hazard_reserve,
  input  logic [2:0]  hazard_reserve_entry,
  input  logic        hazard_live,
  input  logic        hazard_release,
  input  logic [2:0]  hazard_decided_entry,
  input  logic [1:0]  write_done_valid,
  input  logic [1:0][2:0] write_done_entry,
  output logic [3:0]  hazard_live_count
);

  logic        input_valid;
  logic [62:0] input_flit;
  logic [7:0]  input_hazard;

  logic [6:0][62:0] slot_flit;
  logic [6:0][7:0]  slot_hazard;
  logic [6:0][7:0]  slot_hazard_next;
  logic [6:0]       slot_write;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [2:0]       slot_count;
  logic [7:0]       head_hazard_vector;
  logic             head_load;
  logic             head_from_queue;
  logic             queue_push;

  logic [7:0]       hazard_busy;
  logic [7:0]       hazard_is_live;
  logic [7:0][45:0] hazard_address;

  logic [4:0]       credit_backlog;
  logic             ready_seen;

  logic [45:0]      reserve_address;

  assign reserve_address = head_flit[62:17];

  // slice input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    input_flit <= req_flit;
  end

  // hazard compare, cycle 3
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      input_hazard[entry] = hazard_busy[entry] & (hazard_address[entry] == input_flit[62:17]);
      if (hazard_reserve & (hazard_reserve_entry == 3'(entry))) begin
        input_hazard[entry] = (reserve_address == input_flit[62:17]);
      end
    end
  end

  // intake queue: a head register in front of seven slots
  assign head_load = ~head_valid | head_pop;
  assign head_from_queue = head_load & (slot_count != 3'd0);
  assign queue_push = input_valid & ~(head_load & (slot_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      slot_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (queue_push) write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      if (head_from_queue) read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      slot_count <= slot_count + {2'd0, queue_push} - {2'd0, head_from_queue};
      if (head_load) head_valid <= (slot_count != 3'd0) | input_valid;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      slot_write[slot] = queue_push & (write_pointer == 3'(slot));
    end
  end

  for (genvar slot = 0; slot < 7; slot++) begin : g_slot
    logic        slot_clk;
    logic [62:0] flit;

    hn_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[slot]),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flit <= input_flit;
    end

    assign slot_flit[slot] = flit;
  end

  // a writeback reserved after a request was compared is compared again here
  logic [6:0] slot_reserve_match;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      slot_reserve_match[slot] = (slot_flit[slot][62:17] == reserve_address);
      slot_hazard_next[slot] = slot_hazard[slot];
      if (hazard_reserve) begin
        slot_hazard_next[slot][hazard_reserve_entry] = slot_reserve_match[slot];
      end
    end
  end

  // queue read select; the pointer stops at 6, so no slot is read out of range
  logic [62:0] queue_flit;
  logic [7:0]  queue_stored_hazard;
  logic        queue_reserve_match;
  logic [7:0]  queue_hazard;

  always_comb begin
    queue_flit = slot_flit[0];
    queue_stored_hazard = slot_hazard[0];
    queue_reserve_match = slot_reserve_match[0];
    for (int slot = 1; slot < 7; slot++) begin
      if (read_pointer == 3'(slot)) begin
        queue_flit = slot_flit[slot];
        queue_stored_hazard = slot_hazard[slot];
        queue_reserve_match = slot_reserve_match[slot];
      end
    end
  end

  // the reservation of this cycle is merged after the slot select, since it comes late
  always_comb begin
    queue_hazard = queue_stored_hazard;
    if (hazard_reserve) begin
      queue_hazard[hazard_reserve_entry] = queue_reserve_match;
    end
  end

  // the head registers load only on head_load, so the queue count alone picks
  // the source and the late pop stays off the data select
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      slot_hazard[slot] <= slot_write[slot] ? input_hazard : slot_hazard_next[slot];
    end
    if (head_load) begin
      head_hazard_vector <= (slot_count != 3'd0) ? queue_hazard : input_hazard;
    end
  end

  logic head_clk;

  hn_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_flit <= (slot_count != 3'd0) ? queue_flit : input_flit;
  end

  assign head_hazard = |(head_hazard_vector & hazard_busy);

  // hazard table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hazard_busy <= '0;
      hazard_is_live <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (hazard_reserve & (hazard_reserve_entry == 3'(entry))) begin
          hazard_busy[entry] <= 1'b1;
        end else if (hazard_release & (hazard_decided_entry == 3'(entry))) begin
          hazard_busy[entry] <= 1'b0;
        end else if (hazard_is_live[entry] & ((write_done_valid[0] & (write_done_entry[0] == 3'(entry))) | (write_done_valid[1] & (write_done_entry[1] == 3'(entry))))) begin
          hazard_busy[entry] <= 1'b0;
          hazard_is_live[entry] <= 1'b0;
        end
        if (hazard_live & (hazard_decided_entry == 3'(entry))) begin
          hazard_is_live[entry] <= 1'b1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_hazard
    logic        entry_clk;
    logic [45:0] address;

    hn_clock_gate u_gate (
      .clk        (clk),
      .enable     (hazard_reserve & (hazard_reserve_entry == 3'(entry))),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= reserve_address;
    end

    assign hazard_address[entry] = address;
  end

  always_comb begin
    hazard_free_entry = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (!hazard_busy[entry]) hazard_free_entry = 3'(entry);
    end
  end

  assign hazard_full = &hazard_busy;

  always_comb begin
    hazard_live_count = '0;
    for (int entry = 0; entry < 8; entry++) begin
      hazard_live_count = hazard_live_count + {3'd0, hazard_is_live[entry]};
    end
  end

  // request credits: eight after the directory is ready, then one per slot freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      credit_backlog <= '0;
      req_credit <= 1'b0;
    end else begin
      ready_seen <= ready;
      credit_backlog <= credit_backlog + ((ready & ~ready_seen) ? 5'd8 : 5'd0) + {4'd0, head_pop} - {4'd0, credit_backlog != 5'd0};
      req_credit <= (credit_backlog != 5'd0);
    end
  end

endmodule
