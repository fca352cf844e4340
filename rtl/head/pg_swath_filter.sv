// Swath filter

module pg_swath_filter
  import pg_pkg::*;
#(
  localparam int TILE_COORD_W = 23,
  localparam int ENTRY_W = 2 + 8 * TILE_COORD_W
) (
  input  logic               clk,
  input  logic               srst_n,

  // Broadcast quads
  input  logic               bq_valid,
  input  logic [BQ_W-1:0]    bq_data,
  input  logic               bq_last,
  input  logic               bq_swap,
  output logic               arrive,

  // Windows
  input  logic [19:0]        window_x,
  input  logic [19:0]        window_y,
  output logic [19:0]        window_x_active,
  output logic [19:0]        window_y_active,

  // Queue side
  output logic               push,
  output logic [ENTRY_W-1:0] push_entry,
  output logic               drop
);

  logic            in_valid;
  logic            in_last;
  logic            in_swap;
  logic [BQ_W-1:0] in_data;

  logic [19:0]     origin_x;
  logic [19:0]     origin_y;
  logic [TILE_COORD_W-1:0] rel_x [4];
  logic [TILE_COORD_W-1:0] rel_y [4];
  logic [3:0]      below_right;
  logic [3:0]      past_left;
  logic [3:0]      below_bottom;
  logic [3:0]      past_top;

  logic            mid_valid;
  logic            mid_last;
  logic [8*TILE_COORD_W-1:0] mid_coords;
  logic            mid_x_low;
  logic            mid_x_high;
  logic            mid_y_low;
  logic            mid_y_high;
  logic            mid_hit;

  // Register the broadcast inputs beside the pins
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_swap <= 1'b0;
    end else begin
      in_valid <= bq_valid;
      in_last <= bq_last;
      in_swap <= bq_swap;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bq_data;
  end

  assign arrive = in_valid;

  // Swap the window ahead of the marked quad
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      window_x_active <= '0;
      window_y_active <= '0;
    end else if (in_valid && in_swap) begin
      window_x_active <= window_x;
      window_y_active <= window_y;
    end
  end

  assign origin_x = (in_valid && in_swap) ? window_x : window_x_active;
  assign origin_y = (in_valid && in_swap) ? window_y : window_y_active;

  // Subtract the origin and test each vertex against the window edges (4096 by 2048 units)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rel_x[k] = TILE_COORD_W'($signed(in_data[44*k+21 -: WARP_W])) - TILE_COORD_W'(origin_x);
      rel_y[k] = TILE_COORD_W'($signed(in_data[44*k+43 -: WARP_W])) - TILE_COORD_W'(origin_y);
      below_right[k] = rel_x[k][TILE_COORD_W-1] || rel_x[k][TILE_COORD_W-2:12] == '0;
      past_left[k] = !rel_x[k][TILE_COORD_W-1];
      below_bottom[k] = rel_y[k][TILE_COORD_W-1] || rel_y[k][TILE_COORD_W-2:11] == '0;
      past_top[k] = !rel_y[k][TILE_COORD_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mid_valid <= 1'b0;
      mid_last <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      mid_coords[2*TILE_COORD_W*k +: TILE_COORD_W] <= rel_x[k];
      mid_coords[2*TILE_COORD_W*k+TILE_COORD_W +: TILE_COORD_W] <= rel_y[k];
    end
    mid_x_low <= |below_right;
    mid_x_high <= |past_left;
    mid_y_low <= |below_bottom;
    mid_y_high <= |past_top;
  end

  // Pass quads that meet the window, and every last flag
  assign mid_hit = mid_x_low && mid_x_high && mid_y_low && mid_y_high;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      push <= 1'b0;
      drop <= 1'b0;
    end else begin
      push <= mid_valid && (mid_hit || mid_last);
      drop <= mid_valid && !mid_hit && !mid_last;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= {mid_last, !mid_hit, mid_coords};
  end

endmodule
