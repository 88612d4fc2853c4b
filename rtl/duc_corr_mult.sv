// Signed 17 x 16 multiplier on radix-4 Booth digits, with the product left in two halves.
module duc_corr_mult (
    input  logic               clk,
    input  logic signed [16:0] multiplicand,
    input  logic [7:0][2:0]    digits,          // radix-4 Booth digits of the multiplier
    output logic signed [24:0] product_low,     // product = product_low + 256 * product_high
    output logic signed [24:0] product_high
);

  logic [3:0][20:0] partial;                    // weights 1, 16, 256 and 4096

  // A digit is {negative, double, single}. A negative digit gives the complement of its
  // multiple, and the missing 1 is added with the pair sum, to keep an incrementer off the
  // path.
  function automatic logic [18:0] booth_term(logic signed [16:0] value, logic [2:0] digit);
    logic [18:0] multiple;
    multiple = ({19{digit[0]}} & 19'(value)) | ({19{digit[1]}} & (19'(value) <<< 1));
    booth_term = digit[2] ? ~multiple : multiple;
  endfunction

  // RADIX-4 DIGIT PAIRS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= 21'($signed(booth_term(multiplicand, digits[2*i])))
                  + (21'($signed(booth_term(multiplicand, digits[2*i+1]))) << 2)
                  + 21'({digits[2*i+1][2], 1'b0, digits[2*i][2]});
    end
  end

  // HALVES
  always_ff @(posedge clk) begin
    product_low  <= 25'($signed(partial[0])) + (25'($signed(partial[1])) <<< 4);
    product_high <= 25'($signed(partial[2])) + (25'($signed(partial[3])) <<< 4);
  end

endmodule
