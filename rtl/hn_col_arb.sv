module hn_col_arb #(
  parameter int SLICES = 2,
  parameter int WIDTH = 80,
  parameter int DEPTH = 4,
  parameter int CREDITS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0]            in_ready,
  input  logic [SLICES-1:0]            in_valid,
  input  logic [SLICES-1:0][WIDTH-1:0] in_flit,
  output logic [SLICES-1:0]            in_credit,
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_flit,
  input  logic                         out_credit
);

  localparam int INDEX_BITS = SLICES > 1 ? $clog2(SLICES) : 1;
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [WIDTH-1:0] buffer [SLICES][DEPTH];
  logic [SLICES-1:0][POINTER_BITS-1:0] read_pointer;
  logic [SLICES-1:0][POINTER_BITS-1:0] write_pointer;
  logic [SLICES-1:0][FILL_BITS-1:0] fill;
  logic [SLICES-1:0][FILL_BITS-1:0] next_fill;
  logic [SLICES-1:0][FILL_BITS-1:0] owed;
  logic [SLICES-1:0][FILL_BITS-1:0] due;
  logic [SLICES-1:0][WIDTH-1:0] head;
  logic [SLICES-1:0] empty;
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] push;
  logic [SLICES-1:0] pop;
  logic [CREDIT_BITS-1:0] credits;
  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] pick;
  logic [INDEX_BITS-1:0] pick_above;
  logic [INDEX_BITS-1:0] pick_below;
  logic found_above;
  logic send;

  // buffer heads, an empty buffer passes its input through
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      empty[s] = fill[s] == '0;
      candidate[s] = !empty[s] || in_valid[s];
      head[s] = in_flit[s];
      for (int e = 0; e < DEPTH; e++) begin
        if (!empty[s] && read_pointer[s] == POINTER_BITS'(e)) begin
          head[s] = buffer[s][e];
        end
      end
    end
  end

  // round robin from the slice after the last grant
  always_comb begin
    pick_above = '0;
    pick_below = '0;
    found_above = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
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

  assign send = credits != '0 && candidate != '0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant[s] = send && pick == INDEX_BITS'(s);
      push[s] = in_valid[s] && !(grant[s] && empty[s]);
      pop[s] = grant[s] && !empty[s];
      next_fill[s] = fill[s] + FILL_BITS'(push[s]) - FILL_BITS'(pop[s]);
      due[s] = owed[s] + FILL_BITS'(grant[s]);
    end
  end

  if (SLICES > 1) begin : g_priority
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

  // per-slice buffers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push[s] && write_pointer[s] == POINTER_BITS'(e)) begin
          buffer[s][e] <= in_flit[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        fill[s] <= '0;
        read_pointer[s] <= '0;
        write_pointer[s] <= '0;
      end else begin
        fill[s] <= next_fill[s];
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer[s] + 1'b1;
        end
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer[s] + 1'b1;
        end
      end
    end
  end

  // slice credits
  // a slice clears its credit count while it initializes its directory,
  // and every free buffer is returned to it each time it becomes ready
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || !in_ready[s]) begin
        owed[s] <= FILL_BITS'(DEPTH) - next_fill[s];
        in_credit[s] <= 1'b0;
      end else begin
        owed[s] <= due[s] - FILL_BITS'(due[s] != '0);
        in_credit[s] <= due[s] != '0;
      end
    end
  end

  // column register and the credits of the next level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      out_valid <= send;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(out_credit);
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= head[pick];
  end

endmodule
