module hn_secded_dec
  import hn_slice_pkg::*;
(
  input  logic [63:0] code,
  input  logic [7:0]  syndrome,
  output logic [63:0] fixed_code,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [55:0] flip;
  logic        check_error;

  always_comb begin
    for (int index = 0; index < 56; index++) begin
      flip[index] = (syndrome == SECDED_COLUMNS[index]);
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check_error = check_error | (syndrome == (8'd1 << bit_index));
    end
  end

  // check bits are repaired too, so a corrected word can be written back as is
  assign fixed_code[55:0] = code[55:0] ^ flip;
  assign fixed_code[63:56] = code[63:56] ^ (check_error ? syndrome : 8'd0);
  assign corrected = (|flip) | check_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
