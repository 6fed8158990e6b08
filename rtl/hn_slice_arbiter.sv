module hn_slice_arbiter #(
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  logic [WIDTH-1:0]       priority_mask;
  logic [WIDTH-1:0]       masked_request;
  logic [INDEX_WIDTH-1:0] masked_index;
  logic [INDEX_WIDTH-1:0] plain_index;
  logic                   masked_found;

  // requests at or above the pointer win first
  always_comb begin
    masked_request = request & priority_mask;
    masked_found = |masked_request;
    masked_index = '0;
    plain_index = '0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (masked_request[index]) masked_index = INDEX_WIDTH'(index);
      if (request[index]) plain_index = INDEX_WIDTH'(index);
    end
  end

  assign grant_valid = |request;
  assign grant_index = masked_found ? masked_index : plain_index;

  // pointer as a thermometer mask, moved past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance & grant_valid) begin
      for (int index = 0; index < WIDTH; index++) begin
        priority_mask[index] <= (index > int'(grant_index));
      end
    end
  end

endmodule
