module hn_secded_dec
  import hn_slice_pkg::*;
(
  input  logic [63:0] code,
  input  logic [7:0]  syndrome,
  input  logic [7:0]  syndrome_copy,
  output logic [63:0] correction,
  output logic [63:0] fixed_code,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [55:0] flip;
  logic [4:0]  low_ones;
  logic [4:0]  high_ones;
  logic        weight_one;
  logic        weight_three;

  always_comb begin
    for (int index = 0; index < 56; index++) begin
      flip[index] = (syndrome == SECDED_COLUMNS[index]);
    end
  end

  // number of ones in each half of the syndrome, one-hot, from the copy that
  // drives no column decoder
  function automatic logic [4:0] nibble_ones(input logic [3:0] value);
    case (value)
      4'b0000: return 5'b00001;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: return 5'b00010;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: return 5'b00100;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: return 5'b01000;
      default: return 5'b10000;
    endcase
  endfunction

  assign low_ones = nibble_ones(syndrome_copy[3:0]);
  assign high_ones = nibble_ones(syndrome_copy[7:4]);

  assign weight_one = (low_ones[0] & high_ones[1]) | (low_ones[1] & high_ones[0]);
  assign weight_three = (low_ones[0] & high_ones[3]) | (low_ones[1] & high_ones[2])
                      | (low_ones[2] & high_ones[1]) | (low_ones[3] & high_ones[0]);

  // check bits are repaired too, so a corrected word can be written back as is
  assign correction[55:0] = flip;
  assign correction[63:56] = weight_one ? syndrome : 8'd0;
  assign fixed_code = code ^ correction;

  // the data columns are all 56 values of weight 3, so the weight alone
  // tells a single error from a double one without the 56 column compares
  assign corrected = weight_one | weight_three;
  assign uncorrectable = ~(low_ones[0] & high_ones[0]) & ~corrected;

endmodule
