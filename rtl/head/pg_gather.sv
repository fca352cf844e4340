// Bank addressing and gather network

module pg_gather
  import pg_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,

  // Run from the trajectory generator
  input  logic                  run_valid,
  input  logic                  run_last,
  input  logic                  run_buf,
  input  logic [3:0]            run_tag,
  input  logic [7:0]            run_threshold,
  input  logic [16:0]           run_top,
  input  logic [11:0]           run_word,
  input  logic [3:0]            run_column,
  input  logic [7:0]            run_xfrac,
  input  logic [7:0]            run_yfrac,
  input  logic [1:0]            run_rise,
  input  logic [8:0]            run_step_x,
  input  logic [5:0]            run_step_y,

  // Tile buffer read port
  output logic                  read_req,
  output logic                  read_buf,
  output logic [BANKS*8-1:0]    read_addr,
  output logic [BANKS-1:0]      read_keep,
  input  logic [BANKS*64-1:0]   read_data,

  // Buffer read out
  output logic                  read_release,
  output logic                  read_release_buf,

  // Samples for the lanes
  output logic                  lane_valid,
  output logic                  lane_last,
  output logic [3:0]            lane_tag,
  output logic [7:0]            lane_threshold,
  output logic [7:0]            lane_yfrac,
  output logic [5:0]            lane_step_y,
  output logic [LANES*4-1:0]    lane_a,
  output logic [LANES*4-1:0]    lane_b,
  output logic [LANES*4-1:0]    lane_c,
  output logic [LANES*4-1:0]    lane_d,
  output logic [LANES*4-1:0]    lane_fx,

  output logic                  busy
);

  localparam int ROWS = 4;
  localparam int SPAN = 17;

  // Pipeline sideband, by stage
  typedef struct packed {
    logic        valid;
    logic        last;
    logic        buffer;
    logic [3:0]  tag;
    logic [7:0]  threshold;
    logic [1:0]  top_row;
    logic        word_odd;
    logic [3:0]  column;
    logic [7:0]  xfrac;
    logic [7:0]  yfrac;
    logic [1:0]  rise;
    logic [8:0]  step_x;
    logic [5:0]  step_y;
  } run_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [3:0]  tag;
    logic [7:0]  threshold;
    logic [3:0]  column;
    logic [7:0]  xfrac;
    logic [7:0]  yfrac;
    logic [1:0]  rise;
    logic [8:0]  step_x;
    logic [5:0]  step_y;
  } place_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [3:0]  tag;
    logic [7:0]  threshold;
    logic [7:0]  xfrac;
    logic [7:0]  yfrac;
    logic [7:0]  step_x;
    logic [5:0]  step_y;
  } select_t;

  run_t    run_in;
  run_t    stage_1;
  run_t    stage_2;
  place_t  stage_3;
  select_t stage_4;

  logic [4*32-1:0]   window   [ROWS];
  logic [4*SPAN-1:0] shifted  [ROWS];
  logic [3:0]        lane_dx  [LANES];
  logic [1:0]        lane_dy  [LANES];

  assign run_in.valid = run_valid;
  assign run_in.last = run_last;
  assign run_in.buffer = run_buf;
  assign run_in.tag = run_tag;
  assign run_in.threshold = run_threshold;
  assign run_in.top_row = run_top[1:0];
  assign run_in.word_odd = run_word[0];
  assign run_in.column = run_column;
  assign run_in.xfrac = run_xfrac;
  assign run_in.yfrac = run_yfrac;
  assign run_in.rise = run_rise;
  assign run_in.step_x = run_step_x;
  assign run_in.step_y = run_step_y;

  // Stage 1: address every bank once
  assign read_req = run_valid;
  assign read_buf = run_buf;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_address
    localparam int ODD = bank % 2;
    localparam int ROW = bank / 2;

    logic        row_step;
    logic        word_step;
    logic [14:0] row_block;
    logic [10:0] word_pair;

    // Step to the next block where this bank's row or word comes before the run's first one
    if (ROW == 3) begin : g_last_row
      assign row_step = 1'b0;
    end else begin : g_row
      assign row_step = run_top[1:0] > 2'(ROW);
    end
    assign word_step = (ODD == 0) & run_word[0];
    assign row_block = run_top[16:2] + 15'(row_step);
    assign word_pair = run_word[11:1] + 11'(word_step);

    assign read_addr[8*bank +: 8] = {row_block[4:0], word_pair[2:0]};

    // Keep only words inside the tile, so samples past its edges read 0
    assign read_keep[bank] = run_valid & (row_block[14:5] == '0) & (word_pair[10:3] == '0);
  end

  // Reset only the valid flags of the pipeline
  always_ff @(posedge clk) begin
    stage_1 <= run_in;
    stage_2 <= stage_1;
    if (!srst_n) begin
      stage_1.valid <= 1'b0;
      stage_2.valid <= 1'b0;
    end
  end

  // Stage 2 is the macro read, registered in the tile buffer
  assign read_release = stage_2.valid & stage_2.last;
  assign read_release_buf = stage_2.buffer;

  function automatic int bank_at(int row, int word, logic [1:0] top_row, logic word_odd);
    return (32'(word_odd) + word) % 2 + 2 * ((32'(top_row) + row) % 4);
  endfunction

  // Stage 3: order the banks as four rows of two words from the top left
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int word = 0; word < 2; word++) begin
        window[row][64*word +: 64] <= read_data[64*bank_at(row, word, stage_2.top_row, stage_2.word_odd) +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_3.valid <= stage_2.valid & srst_n;
    stage_3.last <= stage_2.last;
    stage_3.tag <= stage_2.tag;
    stage_3.threshold <= stage_2.threshold;
    stage_3.column <= stage_2.column;
    stage_3.xfrac <= stage_2.xfrac;
    stage_3.yfrac <= stage_2.yfrac;
    stage_3.rise <= stage_2.rise;
    stage_3.step_x <= stage_2.step_x;
    stage_3.step_y <= stage_2.step_y;
  end

  // Stage 4: shift each row to the first lane's column
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      shifted[row] <= (4*SPAN)'(window[row] >> (4 * stage_3.column));
    end
  end

  // Place every lane within the window
  for (genvar lane = 0; lane < LANES; lane++) begin : g_place
    logic [3:0]  dx;
    logic [1:0]  dy;
    logic [9:0]  slope;

    // Offset each lane from lane 0 by whole pixels
    assign slope = {{4{stage_3.step_y[5]}}, stage_3.step_y};
    assign dx = 4'((12'(stage_3.xfrac) + 12'(stage_3.step_x) * 12'(lane)) >> 8);
    assign dy = 2'((10'(stage_3.yfrac) + slope * 10'(lane)) >> 8) + stage_3.rise;

    always_ff @(posedge clk) begin
      lane_dx[lane] <= dx;
      lane_dy[lane] <= dy;
    end
  end

  always_ff @(posedge clk) begin
    stage_4.valid <= stage_3.valid & srst_n;
    stage_4.last <= stage_3.last;
    stage_4.tag <= stage_3.tag;
    stage_4.threshold <= stage_3.threshold;
    stage_4.xfrac <= stage_3.xfrac;
    stage_4.yfrac <= stage_3.yfrac;
    stage_4.step_x <= stage_3.step_x[7:0];
    stage_4.step_y <= stage_3.step_y;
  end

  // Stage 5: pick each lane's 2 x 2 neighborhood
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    localparam int REACH = (lane < SPAN - 2) ? lane : SPAN - 2;

    logic [3:0] pick_a;
    logic [3:0] pick_b;
    logic [3:0] pick_c;
    logic [3:0] pick_d;
    logic [3:0] frac_x;

    // Lane i lies at most i pixels right of lane 0, so fewer columns reach it
    always_comb begin
      pick_a = '0;
      pick_b = '0;
      pick_c = '0;
      pick_d = '0;
      for (int row = 0; row < ROWS - 1; row++) begin
        for (int column = 0; column <= REACH; column++) begin
          if (lane_dy[lane] == 2'(row) && lane_dx[lane] == 4'(column)) begin
            pick_a = shifted[row][4*column +: 4];
            pick_b = shifted[row][4*(column+1) +: 4];
            pick_c = shifted[row+1][4*column +: 4];
            pick_d = shifted[row+1][4*(column+1) +: 4];
          end
        end
      end
    end

    assign frac_x = 4'((stage_4.xfrac + stage_4.step_x * 8'(lane)) >> 4);

    always_ff @(posedge clk) begin
      lane_a[4*lane +: 4] <= pick_a;
      lane_b[4*lane +: 4] <= pick_b;
      lane_c[4*lane +: 4] <= pick_c;
      lane_d[4*lane +: 4] <= pick_d;
      lane_fx[4*lane +: 4] <= frac_x;
    end
  end

  always_ff @(posedge clk) begin
    lane_valid <= stage_4.valid & srst_n;
    lane_last <= stage_4.last;
    lane_tag <= stage_4.tag;
    lane_threshold <= stage_4.threshold;
    lane_yfrac <= stage_4.yfrac;
    lane_step_y <= stage_4.step_y;
  end

  assign busy = stage_1.valid | stage_2.valid | stage_3.valid | stage_4.valid | lane_valid;

endmodule
