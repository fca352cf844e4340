// Warp

module pg_warp
  import pg_pkg::*;
(
  input  logic              core_clk,
  input  logic              srst_n,
  input  logic              scan_en,

  // Quads from the input
  input  logic              advance,
  input  logic              launch_valid,
  input  logic [QUAD_W-1:0] launch_data,
  input  logic              launch_last,
  input  logic              launch_mark,
  input  logic [2:0]        launch_cell_x,
  input  logic [2:0]        launch_cell_y,

  // The cell's nodes from the active mesh
  output logic [2:0]        cell_x,
  output logic [2:0]        cell_y,
  input  logic [31:0]       node00,
  input  logic [31:0]       node10,
  input  logic [31:0]       node01,
  input  logic [31:0]       node11,

  // Warped quads to the broadcast
  output logic              out_valid,
  output logic [BQ_W-1:0]   out_data,
  output logic              out_last,
  output logic              out_swap,

  output logic              busy
);

  localparam int STAGES = 6;
  localparam int FRACTION_W = 18;
  localparam int DIGITS = 10;
  localparam int H_SUM_W = 34;
  localparam int V_SUM_W = 43;
  localparam logic [FRACTION_W-1:0] ONE = 18'h20000;

  // Radix-4 digits of a fraction, each {negative, double, single}
  function automatic logic [3*DIGITS-1:0] recode(input logic [FRACTION_W-1:0] fraction);
    logic [2*DIGITS:0] bits;
    logic              high;
    logic              middle;
    logic              low;
    bits = {2'b00, fraction, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      high = bits[2*i+2];
      middle = bits[2*i+1];
      low = bits[2*i];
      recode[3*i] = middle ^ low;
      recode[3*i+1] = (high & ~middle & ~low) | (~high & middle & low);
      recode[3*i+2] = high & ~(middle & low);
    end
  endfunction

  // Sum of the digits times a difference, with the inversions' carries gathered in one operand
  function automatic logic [H_SUM_W-1:0] horizontal_product(input logic [3*DIGITS-1:0] digits,
                                                           input logic signed [16:0] difference);
    logic [H_SUM_W-1:0] single;
    logic [H_SUM_W-1:0] selected;
    logic [H_SUM_W-1:0] carries;
    single = H_SUM_W'(difference);
    carries = '0;
    horizontal_product = '0;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({H_SUM_W{digits[3*i]}} & single) | ({H_SUM_W{digits[3*i+1]}} & (single << 1));
      horizontal_product = horizontal_product + ((selected ^ {H_SUM_W{digits[3*i+2]}}) << (2*i));
      carries[2*i] = digits[3*i+2];
    end
    horizontal_product = horizontal_product + carries;
  endfunction

  function automatic logic [V_SUM_W-1:0] vertical_product(input logic [3*DIGITS-1:0] digits,
                                                         input logic signed [20:0] difference);
    logic [V_SUM_W-1:0] single;
    logic [V_SUM_W-1:0] selected;
    logic [V_SUM_W-1:0] carries;
    single = V_SUM_W'(difference);
    carries = '0;
    vertical_product = '0;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({V_SUM_W{digits[3*i]}} & single) | ({V_SUM_W{digits[3*i+1]}} & (single << 1));
      vertical_product = vertical_product + ((selected ^ {V_SUM_W{digits[3*i+2]}}) << (2*i));
      carries[2*i] = digits[3*i+2];
    end
    vertical_product = vertical_product + carries;
  endfunction

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;

  // Stage 1: the quad and its cell
  logic               last1;
  logic               mark1;
  logic [2:0]         cell_x1;
  logic [2:0]         cell_y1;
  logic [COORD_W-1:0] x1 [4];
  logic [COORD_W-1:0] y1 [4];

  // Stage 2: fractions and nodes
  logic                  last2;
  logic                  mark2;
  logic [COORD_W-1:0]    x2 [4];
  logic [COORD_W-1:0]    y2 [4];
  logic [FRACTION_W-1:0] fx2 [4];
  logic [FRACTION_W-1:0] fy2 [4];
  logic [31:0]           nodes2 [2][2];

  // Stage 3: node values and differences along x, index [component][row], and the digits of fx
  logic                  last3;
  logic                  mark3;
  logic [COORD_W-1:0]    x3 [4];
  logic [COORD_W-1:0]    y3 [4];
  logic [FRACTION_W-1:0] fy3 [4];
  logic [3*DIGITS-1:0]   fx_digits3 [4];
  logic signed [15:0]    base3 [2][2];
  logic signed [16:0]    delta3 [2][2];

  // Stage 4: results along x, index [vertex][component][row]
  logic                  last4;
  logic                  mark4;
  logic [COORD_W-1:0]    x4 [4];
  logic [COORD_W-1:0]    y4 [4];
  logic [FRACTION_W-1:0] fy4 [4];
  logic signed [19:0]    h4 [4][2][2];

  // Stage 5: first row and difference along y, index [vertex][component], and the digits of fy
  logic                  last5;
  logic                  mark5;
  logic [COORD_W-1:0]    x5 [4];
  logic [COORD_W-1:0]    y5 [4];
  logic [3*DIGITS-1:0]   fy_digits5 [4];
  logic signed [19:0]    h0_5 [4][2];
  logic signed [20:0]    dh5 [4][2];

  // Stage 6: warped vertices
  logic                  last6;
  logic                  mark6;
  logic [BQ_W-1:0]       warped6;

  // Advance valid bits on the free-running clock, since they drive the gates
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], launch_valid};
    end
  end

  // Clock each stage only when a quad moves into it
  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    logic stage_enable;

    if (s == 0) begin : g_first
      assign stage_enable = advance & launch_valid;
    end else begin : g_next
      assign stage_enable = advance & valid[s-1];
    end

    pg_clock_gate u_gate (
      .clk       (core_clk),
      .srst_n    (srst_n),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // Stage 1
  always_ff @(posedge stage_clk[0]) begin
    last1 <= launch_last;
    mark1 <= launch_mark;
    cell_x1 <= launch_cell_x;
    cell_y1 <= launch_cell_y;
    for (int k = 0; k < 4; k++) begin
      x1[k] <= launch_data[2*COORD_W*k +: COORD_W];
      y1[k] <= launch_data[2*COORD_W*k+COORD_W +: COORD_W];
    end
  end

  assign cell_x = cell_x1;
  assign cell_y = cell_y1;

  // Stage 2: fraction within the cell, clamped so that the upper edge is exactly one
  always_ff @(posedge stage_clk[1]) begin
    last2 <= last1;
    mark2 <= mark1;
    nodes2[0][0] <= node00;
    nodes2[1][0] <= node10;
    nodes2[0][1] <= node01;
    nodes2[1][1] <= node11;
    for (int k = 0; k < 4; k++) begin
      x2[k] <= x1[k];
      y2[k] <= y1[k];
      fx2[k] <= (x1[k][COORD_W-1 -: 3] == cell_x1) ? {1'b0, x1[k][16:0]} : ONE;
      fy2[k] <= (y1[k][COORD_W-1 -: 3] == cell_y1) ? {1'b0, y1[k][16:0]} : ONE;
    end
  end

  // Stage 3: differences between the columns, digits of fx
  always_ff @(posedge stage_clk[2]) begin
    last3 <= last2;
    mark3 <= mark2;
    for (int k = 0; k < 4; k++) begin
      x3[k] <= x2[k];
      y3[k] <= y2[k];
      fy3[k] <= fy2[k];
      fx_digits3[k] <= recode(fx2[k]);
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 2; r++) begin
        base3[c][r] <= nodes2[0][r][16*c +: 16];
        delta3[c][r] <= 17'(signed'(nodes2[1][r][16*c +: 16])) - 17'(signed'(nodes2[0][r][16*c +: 16]));
      end
    end
  end

  // Stage 4: interpolate along x and round
  logic [H_SUM_W-1:0] horizontal_sum [4][2][2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 2; r++) begin
          horizontal_sum[k][c][r] = {base3[c][r][15], base3[c][r], 17'd0}
                                    + horizontal_product(fx_digits3[k], delta3[c][r])
                                    + H_SUM_W'(4096);
        end
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    last4 <= last3;
    mark4 <= mark3;
    for (int k = 0; k < 4; k++) begin
      x4[k] <= x3[k];
      y4[k] <= y3[k];
      fy4[k] <= fy3[k];
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 2; r++) begin
          h4[k][c][r] <= horizontal_sum[k][c][r][32:13];
        end
      end
    end
  end

  // Stage 5: difference between the rows, digits of fy
  always_ff @(posedge stage_clk[4]) begin
    last5 <= last4;
    mark5 <= mark4;
    for (int k = 0; k < 4; k++) begin
      x5[k] <= x4[k];
      y5[k] <= y4[k];
      fy_digits5[k] <= recode(fy4[k]);
      for (int c = 0; c < 2; c++) begin
        h0_5[k][c] <= h4[k][c][0];
        dh5[k][c] <= 21'(h4[k][c][1]) - 21'(h4[k][c][0]);
      end
    end
  end

  // Stage 6: interpolate along y, round, and add the vertex, which enters above the rounding point
  logic [V_SUM_W-1:0] vertical_sum [4][2];
  logic [COORD_W-1:0] coordinate5 [4][2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coordinate5[k][0] = x5[k];
      coordinate5[k][1] = y5[k];
      for (int c = 0; c < 2; c++) begin
        vertical_sum[k][c] = {{6{h0_5[k][c][19]}}, h0_5[k][c], 17'd0}
                             + vertical_product(fy_digits5[k], dh5[k][c])
                             + {2'b00, coordinate5[k][c], 21'd0}
                             + V_SUM_W'(1048576);
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    last6 <= last5;
    mark6 <= mark5;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        warped6[2*WARP_W*k+WARP_W*c +: WARP_W] <= vertical_sum[k][c][V_SUM_W-1:21];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = warped6;
  assign out_last = last6;
  assign out_swap = mark6;

  assign busy = |valid;

endmodule
