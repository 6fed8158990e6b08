module hn_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [62:0] head_flit,
  output logic        head_take,
  input  logic [7:0]  slice_credit,
  output logic [7:0]  spine_valid,
  output logic [62:0] spine_flit
);

  localparam logic [3:0] INTAKE_DEPTH = 4'd8;

  logic [2:0] slice;
  logic [7:0][3:0] credits;
  logic [7:0] available;
  logic [7:0] taken;

  // slice hash, addr[11:9] ^ addr[14:12] ^ addr[17:15] with addr at flit bit 17
  assign slice = head_flit[28:26] ^ head_flit[31:29] ^ head_flit[34:32];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      available[s] = credits[s] != '0;
    end
  end

  assign head_take = head_valid && available[slice];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      taken[s] = head_take && slice == 3'(s);
    end
  end

  // intake credits
  // the count saturates at the intake depth to absorb the eight credits
  // that a slice returns again after memory BIST
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        credits[s] <= '0;
      end else if (slice_credit[s] && !taken[s] && credits[s] != INTAKE_DEPTH) begin
        credits[s] <= credits[s] + 4'd1;
      end else if (taken[s] && !slice_credit[s]) begin
        credits[s] <= credits[s] - 4'd1;
      end
    end
  end

  // spine broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    spine_flit <= head_flit;
  end

endmodule
