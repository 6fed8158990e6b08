module hn_egress_arb #(
  parameter int COLUMNS = 4,
  parameter int WIDTH = 80,
  parameter int DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [COLUMNS-1:0]            in_valid,
  input  logic [COLUMNS-1:0][WIDTH-1:0] in_flit,
  output logic [COLUMNS-1:0]            in_credit,
  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_flit,
  input  logic                          out_ready
);

  localparam int INDEX_BITS = COLUMNS > 1 ? $clog2(COLUMNS) : 1;
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] buffer [COLUMNS][DEPTH];
  logic [COLUMNS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [COLUMNS-1:0][POINTER_BITS-1:0] write_pointer;
  logic [COLUMNS-1:0][FILL_BITS-1:0] fill;
  logic [COLUMNS-1:0][WIDTH-1:0] head;
  logic [COLUMNS-1:0] empty;
  logic [COLUMNS-1:0] candidate;
  logic [COLUMNS-1:0] grant;
  logic [COLUMNS-1:0] push;
  logic [COLUMNS-1:0] pop;
  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] pick;
  logic [INDEX_BITS-1:0] pick_above;
  logic [INDEX_BITS-1:0] pick_below;
  logic found_above;
  logic load;
  logic send;

  // buffer heads, an empty buffer passes its input through
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      empty[c] = fill[c] == '0;
      candidate[c] = !empty[c] || in_valid[c];
      head[c] = in_flit[c];
      for (int e = 0; e < DEPTH; e++) begin
        if (!empty[c] && read_pointer[c] == POINTER_BITS'(e)) begin
          head[c] = buffer[c][e];
        end
      end
    end
  end

  // round robin from the column after the last grant
  always_comb begin
    pick_above = '0;
    pick_below = '0;
    found_above = 1'b0;
    for (int i = COLUMNS - 1; i >= 0; i--) begin
      if (candidate[i] && INDEX_BITS'(i) > last) begin
        pick_above = INDEX_BITS'(i);
        found_above = 1'b1;
      end
      if (candidate[i] && INDEX_BITS'(i) <= last) begin
        pick_below = INDEX_BITS'(i);
      end
    end
    pick = found_above ? pick_above : pick_below;
  end

  assign load = !out_valid || out_ready;
  assign send = load && candidate != '0;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      grant[c] = send && pick == INDEX_BITS'(c);
      push[c] = in_valid[c] && !(grant[c] && empty[c]);
      pop[c] = grant[c] && !empty[c];
    end
  end

  if (COLUMNS > 1) begin : g_priority
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= '0;
      end else if (send) begin
        last <= pick;
      end
    end
  end else begin : g_single
    assign last = '0;
  end

  // per-column buffers
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push[c] && write_pointer[c] == POINTER_BITS'(e)) begin
          buffer[c][e] <= in_flit[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!rst_n) begin
        fill[c] <= '0;
        read_pointer[c] <= '0;
        write_pointer[c] <= '0;
      end else begin
        fill[c] <= fill[c] + FILL_BITS'(push[c]) - FILL_BITS'(pop[c]);
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer[c] + 1'b1;
        end
        if (push[c]) begin
          write_pointer[c] <= write_pointer[c] == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer[c] + 1'b1;
        end
      end
    end
  end

  // output register, held until the port has a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= '0;
    end else begin
      in_credit <= grant;
      if (load) begin
        out_valid <= send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_flit <= head[pick];
    end
  end

endmodule
