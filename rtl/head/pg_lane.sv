// Resampling lane

module pg_lane (
  input  logic       clk,

  // Stage 6 inputs
  input  logic [3:0] sample_a,
  input  logic [3:0] sample_b,
  input  logic [3:0] sample_c,
  input  logic [3:0] sample_d,
  input  logic [3:0] frac_x,
  input  logic [3:0] frac_y,

  // Stage 7 input
  input  logic [7:0] threshold,

  output logic       state
);

  logic [7:0] upper_next;
  logic [7:0] lower_next;
  logic [7:0] upper;
  logic [7:0] lower;
  logic [3:0] frac_y_q;
  logic       below;

  // Stage 6: interpolate along both rows
  // Write each weight as a sum of products, with no difference ahead of a product,
  // so that synthesis builds one adder tree. Every value fits its width.
  assign upper_next = 8'(sample_a) * 8'd16 + 8'(sample_b) * 8'(frac_x) - 8'(sample_a) * 8'(frac_x);
  assign lower_next = 8'(sample_c) * 8'd16 + 8'(sample_d) * 8'(frac_x) - 8'(sample_c) * 8'(frac_x);

  always_ff @(posedge clk) begin
    upper <= upper_next;
    lower <= lower_next;
    frac_y_q <= frac_y;
  end

  // Stage 7: interpolate across the rows and threshold on the sign of v - 16 * threshold
  assign below = 1'((13'(upper) * 13'd16 + 13'(lower) * 13'(frac_y_q) - 13'(upper) * 13'(frac_y_q)
                     - {1'b0, threshold, 4'b0000}) >> 12);

  always_ff @(posedge clk) begin
    state <= ~below;
  end

endmodule
