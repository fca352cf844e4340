// Warp product in carry-save form

module pg_warp_product #(
  parameter int DIFFERENCE_W = 17,
  parameter int SUM_W = 34,
  localparam int DIGITS = 9
) (
  input  logic [3*DIGITS-1:0]     digits,
  input  logic [DIFFERENCE_W-1:0] difference,
  output logic [SUM_W-1:0]        sum,
  output logic [SUM_W-1:0]        carry
);

  logic [SUM_W-1:0] single;
  logic [SUM_W-1:0] selected [DIGITS];
  logic [SUM_W-1:0] partial [DIGITS];
  logic [SUM_W-1:0] sum_1 [3];
  logic [SUM_W-1:0] carry_1 [3];
  logic [SUM_W-1:0] sum_2 [2];
  logic [SUM_W-1:0] carry_2 [2];
  logic [SUM_W-1:0] sum_3;
  logic [SUM_W-1:0] carry_3;

  // Add three words into a sum and a carry word
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a,
                                                  input logic [SUM_W-1:0] b,
                                                  input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority << 1, a ^ b ^ c};
  endfunction

  // Select each digit's multiple of the difference, inverted for a negative digit
  // The +1 that completes a negative digit goes into the next product's empty low bits. The top
  // digit is never negative, so nothing is lost past it.
  always_comb begin
    single = SUM_W'(signed'(difference));
    for (int i = 0; i < DIGITS; i++) begin
      selected[i] = ({SUM_W{digits[3*i]}} & single) | ({SUM_W{digits[3*i+1]}} & (single << 1));
      partial[i] = (selected[i] ^ {SUM_W{digits[3*i+2]}}) << (2*i);
      if (i > 0) begin
        partial[i][2*i-2] = digits[3*i-1];
      end
    end
  end

  // Reduce nine words to two in four levels
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {carry_1[g], sum_1[g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    {carry_2[0], sum_2[0]} = compress(sum_1[0], carry_1[0], sum_1[1]);
    {carry_2[1], sum_2[1]} = compress(carry_1[1], sum_1[2], carry_1[2]);
    {carry_3, sum_3} = compress(sum_2[0], carry_2[0], sum_2[1]);
    {carry, sum} = compress(sum_3, carry_3, carry_2[1]);
  end

endmodule
