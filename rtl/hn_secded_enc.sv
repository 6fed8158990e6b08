module hn_secded_enc
  import hn_slice_pkg::*;
(
  input  logic [55:0] data,
  output logic [7:0]  check
);

  always_comb begin
    check = '0;
    for (int index = 0; index < 56; index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (SECDED_COLUMNS[index][bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
  end

endmodule
