// Rasterizer

module pg_rasterizer
  import pg_pkg::*;
#(
  localparam int TILE_COORD_W = 23,
  localparam int ENTRY_W = 2 + 8 * TILE_COORD_W
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,

  // Quad FIFO
  input  logic               entry_valid,
  input  logic [ENTRY_W-1:0] entry,
  output logic               entry_pop,

  // Tile control
  input  logic               fill_grant,
  output logic               fill_done,
  output logic               raster_idle,

  // Tile buffer fill port
  output logic               fill_req,
  output logic               fill_we,
  output logic               fill_clear,
  output logic [2:0]         fill_bank,
  output logic [7:0]         fill_addr,
  output logic [63:0]        fill_wdata,
  input  logic [63:0]        fill_rdata
);

  // A quad spans less than 2^18 units, so edges fit 19 bits, sample offsets
  // from a vertex 20 bits and edge function values 40 bits
  localparam int EDGE_W = 19;
  localparam int TRIPLE_W = EDGE_W + 2;
  localparam int OFFSET_W = 20;
  localparam int PARTIAL_W = 22;
  localparam int VALUE_W = 40;
  localparam int LOW_W = 25;
  localparam int SUM_W = LOW_W + 2;
  localparam int TAG_W = 11;

  localparam int GATE_CAPTURE = 0;
  localparam int GATE_EDGE = 1;
  localparam int GATE_CLIP = 2;
  localparam int GATE_MULTIPLY = 3;
  localparam int GATE_START = 4;
  localparam int GATE_PIXEL = 5;
  localparam int GATE_ROW = 6;
  localparam int GATE_STAGE_1 = 7;
  localparam int GATE_STAGE_2 = 8;
  localparam int GATE_STAGE_3 = 9;
  localparam int GATE_READ_WORD = 10;
  localparam int GATE_STAGE_4 = 11;
  localparam int GATE_ACCUMULATE = 12;
  localparam int GATE_ADDRESS = 13;
  localparam int GATE_WRITE_DATA = 14;
  localparam int GATES = 15;

  typedef enum logic [1:0] {
    TILE_WAIT,
    TILE_CLEAR,
    TILE_DRAW,
    TILE_RELEASE
  } tile_state_t;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_EDGE,
    SETUP_CLIP,
    SETUP_OFFSET,
    SETUP_MULTIPLY,
    SETUP_READY
  } setup_state_t;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  // Tile sequence
  tile_state_t tile_state;
  logic [7:0]  clear_addr;
  logic        popped_last;
  logic        started_last;
  logic        tile_open;
  logic        pipe_empty;

  // Setup
  setup_state_t setup_state;
  logic [4:0]   multiply_step;
  logic         setup_last;
  logic         setup_empty;
  logic         no_pixels;
  logic signed [TILE_COORD_W-1:0] vertex_x [4];
  logic signed [TILE_COORD_W-1:0] vertex_y [4];
  logic signed [EDGE_W-1:0]       setup_edge_x [4];
  logic signed [EDGE_W-1:0]       setup_edge_y [4];
  logic signed [TRIPLE_W-1:0]     setup_triple_x [4];
  logic signed [TRIPLE_W-1:0]     setup_triple_y [4];
  logic [3:0]                     setup_top_left;
  logic signed [TILE_COORD_W-1:0] min_x;
  logic signed [TILE_COORD_W-1:0] max_x;
  logic signed [TILE_COORD_W-1:0] min_y;
  logic signed [TILE_COORD_W-1:0] max_y;
  logic signed [TILE_COORD_W-1:0] min_x_next;
  logic signed [TILE_COORD_W-1:0] max_x_next;
  logic signed [TILE_COORD_W-1:0] min_y_next;
  logic signed [TILE_COORD_W-1:0] max_y_next;
  logic [7:0]                     setup_px_lo;
  logic [7:0]                     setup_px_hi;
  logic [6:0]                     setup_py_lo;
  logic [6:0]                     setup_py_hi;
  logic                           box_empty;
  logic signed [OFFSET_W-1:0]     offset_x [4];
  logic signed [OFFSET_W-1:0]     offset_y [4];
  logic signed [PARTIAL_W-1:0]    partial [4];
  logic [OFFSET_W-1:0]            partial_low [4];
  logic signed [PARTIAL_W-1:0]    partial_sum [4];
  logic signed [VALUE_W-1:0]      start_value [4];

  // Scan front
  logic        start;
  logic        scan_active;
  logic [7:0]  px;
  logic [6:0]  py;
  logic [7:0]  px_lo;
  logic [7:0]  px_hi;
  logic [6:0]  py_hi;
  logic signed [EDGE_W-1:0]   edge_x [4];
  logic signed [EDGE_W-1:0]   edge_y [4];
  logic signed [TRIPLE_W-1:0] triple_x [4];
  logic signed [TRIPLE_W-1:0] triple_y [4];
  logic [3:0]                 top_left;
  logic signed [VALUE_W-1:0]  pixel_value [4];
  logic signed [VALUE_W-1:0]  row_value [4];
  logic signed [VALUE_W-1:0]  next_row_value [4];
  logic              row_end;
  logic              new_word;
  logic              end_word;
  logic [TAG_W-1:0]  tag;
  logic              hazard;
  logic              launch;
  logic              issue;

  // Pixel pipeline
  logic              stage_1_valid;
  logic              stage_1_new;
  logic              stage_1_end;
  logic [TAG_W-1:0]  stage_1_tag;
  logic [3:0]        stage_1_pixel;
  logic signed [VALUE_W-1:0] stage_1_value [4];
  logic [LOW_W-1:0]  column_low [4][4];
  logic              column_positive [4][4];
  logic              column_zero [4][4];
  logic              column_minus_one [4][4];

  logic              stage_2_valid;
  logic              stage_2_new;
  logic              stage_2_end;
  logic [TAG_W-1:0]  stage_2_tag;
  logic [3:0]        stage_2_pixel;
  logic [LOW_W-1:0]  stage_2_low [4][4];
  logic              stage_2_positive [4][4];
  logic              stage_2_zero [4][4];
  logic              stage_2_minus_one [4][4];
  logic [15:0]       inside_edge [4];

  logic              stage_3_valid;
  logic              stage_3_new;
  logic              stage_3_end;
  logic [TAG_W-1:0]  stage_3_tag;
  logic [3:0]        stage_3_pixel;
  logic [15:0]       stage_3_inside [4];
  logic [15:0]       covered;
  logic [4:0]        coverage;
  logic [63:0]       read_word;

  logic              stage_4_valid;
  logic              stage_4_new;
  logic              stage_4_end;
  logic [TAG_W-1:0]  stage_4_tag;
  logic [3:0]        stage_4_pixel;
  logic [4:0]        stage_4_coverage;
  logic [63:0]       base_word;
  logic [63:0]       merged_word;
  logic [63:0]       accumulated_word;

  // Clock gates
  for (genvar index = 0; index < GATES; index++) begin : g_gate
    pg_clock_gate u_gate (
      .clk       (clk),
      .srst_n    (srst_n),
      .enable    (gate_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );
  end

  assign gate_enable[GATE_CAPTURE] = entry_pop;
  assign gate_enable[GATE_EDGE] = setup_state == SETUP_EDGE;
  assign gate_enable[GATE_CLIP] = setup_state == SETUP_CLIP;
  assign gate_enable[GATE_MULTIPLY] = setup_state == SETUP_OFFSET || setup_state == SETUP_MULTIPLY;
  assign gate_enable[GATE_START] = start;
  assign gate_enable[GATE_PIXEL] = start || issue;
  assign gate_enable[GATE_ROW] = start || (issue && row_end);
  assign gate_enable[GATE_STAGE_1] = issue;
  assign gate_enable[GATE_STAGE_2] = stage_1_valid;
  assign gate_enable[GATE_STAGE_3] = stage_2_valid;
  assign gate_enable[GATE_READ_WORD] = stage_3_valid && stage_3_new;
  assign gate_enable[GATE_STAGE_4] = stage_3_valid;
  assign gate_enable[GATE_ACCUMULATE] = stage_4_valid;
  assign gate_enable[GATE_ADDRESS] = tile_state == TILE_CLEAR || launch || (issue && new_word);
  assign gate_enable[GATE_WRITE_DATA] = launch;

  // Step through clear, draw and release for every grant
  assign pipe_empty = !stage_1_valid && !stage_2_valid && !stage_3_valid && !stage_4_valid && !fill_req;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tile_state <= TILE_WAIT;
      clear_addr <= '0;
      popped_last <= 1'b0;
      started_last <= 1'b0;
      tile_open <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (tile_state)
        TILE_WAIT: begin
          if (fill_grant) begin
            tile_state <= TILE_CLEAR;
            clear_addr <= '0;
            popped_last <= 1'b0;
            started_last <= 1'b0;
            tile_open <= 1'b0;
          end
        end
        TILE_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hff) begin
            tile_state <= TILE_DRAW;
          end
        end
        TILE_DRAW: begin
          if (entry_pop) begin
            tile_open <= 1'b1;
          end
          if (entry_pop && entry[ENTRY_W-1]) begin
            popped_last <= 1'b1;
          end
          if (start && setup_last) begin
            started_last <= 1'b1;
          end
          if (started_last && !scan_active && pipe_empty) begin
            fill_done <= 1'b1;
            tile_state <= TILE_RELEASE;
          end
        end
        default: begin
          if (!fill_grant) begin
            tile_state <= TILE_WAIT;
          end
        end
      endcase
    end
  end

  // Count a tile as here from its first quad until the buffer holding it is marked full
  // The grant drops only once the buffer is full, so the release state covers the cycles
  // between the last pixel and that mark.
  assign raster_idle = (tile_state == TILE_WAIT || (tile_state == TILE_DRAW && !tile_open)) &&
                       setup_state == SETUP_IDLE && !scan_active && pipe_empty;

  // Take one entry at a time until the one with last
  assign entry_pop = tile_state == TILE_DRAW && !popped_last && setup_state == SETUP_IDLE && entry_valid;

  always_ff @(posedge gated_clk[GATE_CAPTURE]) begin
    for (int k = 0; k < 4; k++) begin
      vertex_x[k] <= entry[2*TILE_COORD_W*k +: TILE_COORD_W];
      vertex_y[k] <= entry[2*TILE_COORD_W*k+TILE_COORD_W +: TILE_COORD_W];
    end
  end

  // Sequence the setup of one quad
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      setup_state <= SETUP_IDLE;
      multiply_step <= '0;
      setup_last <= 1'b0;
      setup_empty <= 1'b0;
      no_pixels <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (entry_pop) begin
            setup_state <= SETUP_EDGE;
            setup_last <= entry[ENTRY_W-1];
            setup_empty <= entry[ENTRY_W-2];
          end
        end
        SETUP_EDGE: begin
          setup_state <= SETUP_CLIP;
        end
        SETUP_CLIP: begin
          no_pixels <= setup_empty || box_empty;
          setup_state <= (setup_empty || box_empty) ? SETUP_READY : SETUP_OFFSET;
        end
        SETUP_OFFSET: begin
          multiply_step <= '0;
          setup_state <= SETUP_MULTIPLY;
        end
        SETUP_MULTIPLY: begin
          multiply_step <= multiply_step + 5'd1;
          if (multiply_step == 5'(OFFSET_W - 1)) begin
            setup_state <= SETUP_READY;
          end
        end
        default: begin
          if (start) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  // Find the edges and the bounding box, pairs first
  always_comb begin
    logic signed [TILE_COORD_W-1:0] low_x [2];
    logic signed [TILE_COORD_W-1:0] high_x [2];
    logic signed [TILE_COORD_W-1:0] low_y [2];
    logic signed [TILE_COORD_W-1:0] high_y [2];
    for (int pair = 0; pair < 2; pair++) begin
      low_x[pair] = (vertex_x[2*pair] < vertex_x[2*pair+1]) ? vertex_x[2*pair] : vertex_x[2*pair+1];
      high_x[pair] = (vertex_x[2*pair] < vertex_x[2*pair+1]) ? vertex_x[2*pair+1] : vertex_x[2*pair];
      low_y[pair] = (vertex_y[2*pair] < vertex_y[2*pair+1]) ? vertex_y[2*pair] : vertex_y[2*pair+1];
      high_y[pair] = (vertex_y[2*pair] < vertex_y[2*pair+1]) ? vertex_y[2*pair+1] : vertex_y[2*pair];
    end
    min_x_next = (low_x[0] < low_x[1]) ? low_x[0] : low_x[1];
    max_x_next = (high_x[0] < high_x[1]) ? high_x[1] : high_x[0];
    min_y_next = (low_y[0] < low_y[1]) ? low_y[0] : low_y[1];
    max_y_next = (high_y[0] < high_y[1]) ? high_y[1] : high_y[0];
  end

  always_ff @(posedge gated_clk[GATE_EDGE]) begin
    for (int k = 0; k < 4; k++) begin
      setup_edge_x[k] <= EDGE_W'(vertex_x[(k+1)%4] - vertex_x[k]);
      setup_edge_y[k] <= EDGE_W'(vertex_y[(k+1)%4] - vertex_y[k]);
    end
    min_x <= min_x_next;
    max_x <= max_x_next;
    min_y <= min_y_next;
    max_y <= max_y_next;
  end

  // Clip the box to the tile's 256 by 128 pixels
  assign box_empty = max_x[TILE_COORD_W-1] || max_y[TILE_COORD_W-1]
                  || (!min_x[TILE_COORD_W-1] && min_x[TILE_COORD_W-2:12] != '0)
                  || (!min_y[TILE_COORD_W-1] && min_y[TILE_COORD_W-2:11] != '0);

  always_ff @(posedge gated_clk[GATE_CLIP]) begin
    setup_px_lo <= min_x[TILE_COORD_W-1] ? 8'd0 : min_x[11:4];
    setup_py_lo <= min_y[TILE_COORD_W-1] ? 7'd0 : min_y[10:4];
    setup_px_hi <= (max_x[TILE_COORD_W-2:12] != '0) ? 8'hff : max_x[11:4];
    setup_py_hi <= (max_y[TILE_COORD_W-2:11] != '0) ? 7'h7f : max_y[10:4];
    for (int k = 0; k < 4; k++) begin
      setup_triple_x[k] <= TRIPLE_W'(setup_edge_x[k]) + (TRIPLE_W'(setup_edge_x[k]) <<< 1);
      setup_triple_y[k] <= TRIPLE_W'(setup_edge_y[k]) + (TRIPLE_W'(setup_edge_y[k]) <<< 1);
      setup_top_left[k] <= setup_edge_y[k] < 0 || (setup_edge_y[k] == 0 && setup_edge_x[k] > 0);
    end
  end

  // Multiply out the edge functions at the first sample, low bit first.
  // The last step takes the offsets' sign bits with negative weight.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [PARTIAL_W-1:0] plus;
      logic signed [PARTIAL_W-1:0] minus;
      plus = offset_y[k][0] ? PARTIAL_W'(setup_edge_x[k]) : '0;
      minus = offset_x[k][0] ? PARTIAL_W'(setup_edge_y[k]) : '0;
      if (multiply_step == 5'(OFFSET_W - 1)) begin
        partial_sum[k] = partial[k] - plus + minus;
      end else begin
        partial_sum[k] = partial[k] + plus - minus;
      end
      start_value[k] = VALUE_W'({partial[k], partial_low[k]});
    end
  end

  always_ff @(posedge gated_clk[GATE_MULTIPLY]) begin
    for (int k = 0; k < 4; k++) begin
      if (setup_state == SETUP_OFFSET) begin
        offset_x[k] <= OFFSET_W'({4'd0, setup_px_lo, 4'd2} - 24'(vertex_x[k]));
        offset_y[k] <= OFFSET_W'({5'd0, setup_py_lo, 4'd2} - 24'(vertex_y[k]));
        partial[k] <= '0;
        partial_low[k] <= '0;
      end else begin
        offset_x[k] <= offset_x[k] >>> 1;
        offset_y[k] <= offset_y[k] >>> 1;
        partial[k] <= partial_sum[k] >>> 1;
        partial_low[k] <= {partial_sum[k][0], partial_low[k][OFFSET_W-1:1]};
      end
    end
  end

  // Hand the quad to the scan once the stages that read its constants are clear
  assign start = setup_state == SETUP_READY && !scan_active && !stage_1_valid && !stage_2_valid;

  always_ff @(posedge gated_clk[GATE_START]) begin
    for (int k = 0; k < 4; k++) begin
      edge_x[k] <= setup_edge_x[k];
      edge_y[k] <= setup_edge_y[k];
      triple_x[k] <= setup_triple_x[k];
      triple_y[k] <= setup_triple_y[k];
    end
    top_left <= setup_top_left;
  end

  // Scan the clipped box row by row
  assign row_end = px == px_hi;
  assign new_word = px == px_lo || px[3:0] == 4'd0;
  assign end_word = row_end || px[3:0] == 4'd15;
  assign tag = {py, px[7:4]};

  // Hold a read while a write takes the port. A quad starts only after the last
  // pixel of the one before has left stage 2, so a read of the same word waits here
  // until that word's write has gone out, and no other check of the word is needed.
  assign launch = stage_4_valid && stage_4_end;
  assign issue = scan_active && !(new_word && launch);

  assign hazard = (stage_1_valid && stage_1_tag == tag)
               || (stage_2_valid && stage_2_tag == tag)
               || (stage_3_valid && stage_3_tag == tag)
               || (stage_4_valid && stage_4_tag == tag);

  always_ff @(posedge clk) begin
    if (srst_n && issue && new_word) begin
      assert (!hazard);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      scan_active <= 1'b0;
      px <= '0;
      py <= '0;
      px_lo <= '0;
      px_hi <= '0;
      py_hi <= '0;
    end else if (start) begin
      scan_active <= !no_pixels;
      px <= setup_px_lo;
      py <= setup_py_lo;
      px_lo <= setup_px_lo;
      px_hi <= setup_px_hi;
      py_hi <= setup_py_hi;
    end else if (issue) begin
      if (row_end) begin
        px <= px_lo;
        py <= py + 7'd1;
        if (py == py_hi) begin
          scan_active <= 1'b0;
        end
      end else begin
        px <= px + 8'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_row_value[k] = row_value[k] + (VALUE_W'(edge_x[k]) <<< 4);
    end
  end

  always_ff @(posedge gated_clk[GATE_ROW]) begin
    for (int k = 0; k < 4; k++) begin
      row_value[k] <= start ? start_value[k] : next_row_value[k];
    end
  end

  always_ff @(posedge gated_clk[GATE_PIXEL]) begin
    for (int k = 0; k < 4; k++) begin
      if (start) begin
        pixel_value[k] <= start_value[k];
      end else if (row_end) begin
        pixel_value[k] <= next_row_value[k];
      end else begin
        pixel_value[k] <= pixel_value[k] - (VALUE_W'(edge_y[k]) <<< 4);
      end
    end
  end

  // Stage 1: edge values at the four sample rows, split into a range class and low bits
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_3_valid <= 1'b0;
      stage_4_valid <= 1'b0;
    end else begin
      stage_1_valid <= issue;
      stage_2_valid <= stage_1_valid;
      stage_3_valid <= stage_2_valid;
      stage_4_valid <= stage_3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_1_new <= new_word;
      stage_1_end <= end_word;
      stage_1_tag <= tag;
    end
    if (stage_1_valid) begin
      stage_2_new <= stage_1_new;
      stage_2_end <= stage_1_end;
      stage_2_tag <= stage_1_tag;
    end
    if (stage_2_valid) begin
      stage_3_new <= stage_2_new;
      stage_3_end <= stage_2_end;
      stage_3_tag <= stage_2_tag;
    end
    if (stage_3_valid) begin
      stage_4_new <= stage_3_new;
      stage_4_end <= stage_3_end;
      stage_4_tag <= stage_3_tag;
    end
  end

  always_ff @(posedge gated_clk[GATE_STAGE_1]) begin
    stage_1_pixel <= px[3:0];
    for (int k = 0; k < 4; k++) begin
      stage_1_value[k] <= pixel_value[k];
    end
  end

  // The high part of a value is at least 1, 0, -1 or at most -2. Only 0 and -1
  // leave the outcome to the low bits, since a sample step moves it by less than 2^23.
  // The row step is added to the low bits alone, and its carry moves the high part by one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [VALUE_W-LOW_W-1:0] high;
      logic high_zero;
      logic high_one;
      logic high_minus_one;
      logic high_minus_two;
      logic high_two_up;
      high = stage_1_value[k][VALUE_W-1:LOW_W];
      high_zero = high == '0;
      high_one = high == (VALUE_W-LOW_W)'(1);
      high_minus_one = &high;
      high_minus_two = high == {{(VALUE_W-LOW_W-1){1'b1}}, 1'b0};
      high_two_up = !high[VALUE_W-LOW_W-1] && !high_zero && !high_one;
      for (int row = 0; row < 4; row++) begin
        logic signed [SUM_W-1:0] step;
        logic signed [SUM_W-1:0] sum;
        logic carry_up;
        logic carry_down;
        logic carry_none;
        case (row)
          0: step = '0;
          1: step = SUM_W'(edge_x[k]) <<< 2;
          2: step = SUM_W'(edge_x[k]) <<< 3;
          default: step = SUM_W'(triple_x[k]) <<< 2;
        endcase
        sum = SUM_W'(stage_1_value[k][LOW_W-1:0]) + step;
        carry_down = sum[SUM_W-1];
        carry_up = !sum[SUM_W-1] && sum[LOW_W];
        carry_none = !carry_down && !carry_up;
        column_low[k][row] = sum[LOW_W-1:0];
        column_zero[k][row] = (high_zero && carry_none) || (high_minus_one && carry_up) || (high_one && carry_down);
        column_minus_one[k][row] = (high_minus_one && carry_none) || (high_zero && carry_down) || (high_minus_two && carry_up);
        column_positive[k][row] = high_two_up || (high_one && !carry_down) || (high_zero && carry_up);
      end
    end
  end

  always_ff @(posedge gated_clk[GATE_STAGE_2]) begin
    stage_2_pixel <= stage_1_pixel;
    stage_2_low <= column_low;
    stage_2_positive <= column_positive;
    stage_2_zero <= column_zero;
    stage_2_minus_one <= column_minus_one;
  end

  // Stage 2: test every sample against every edge, E + top_left > 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int column = 0; column < 4; column++) begin
        logic signed [SUM_W-1:0] threshold;
        logic signed [SUM_W-1:0] sum;
        case (column)
          0: threshold = '0;
          1: threshold = SUM_W'(edge_y[k]) <<< 2;
          2: threshold = SUM_W'(edge_y[k]) <<< 3;
          default: threshold = SUM_W'(triple_y[k]) <<< 2;
        endcase
        for (int row = 0; row < 4; row++) begin
          sum = SUM_W'(stage_2_low[k][row]) + ~threshold + SUM_W'(top_left[k]);
          inside_edge[k][4*row+column] = stage_2_positive[k][row]
                                      || (stage_2_zero[k][row] && !sum[SUM_W-1])
                                      || (stage_2_minus_one[k][row] && !sum[SUM_W-1] && sum[LOW_W]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk[GATE_STAGE_3]) begin
    stage_3_pixel <= stage_2_pixel;
    stage_3_inside <= inside_edge;
  end

  // Stage 3: count the samples inside all four edges
  always_comb begin
    covered = stage_3_inside[0] & stage_3_inside[1] & stage_3_inside[2] & stage_3_inside[3];
    coverage = '0;
    for (int sample = 0; sample < 16; sample++) begin
      coverage = coverage + 5'(covered[sample]);
    end
  end

  // The first pixel of a word meets its read data here
  always_ff @(posedge gated_clk[GATE_READ_WORD]) begin
    read_word <= fill_rdata;
  end

  always_ff @(posedge gated_clk[GATE_STAGE_4]) begin
    stage_4_pixel <= stage_3_pixel;
    stage_4_coverage <= coverage;
  end

  // Stage 4: add the coverage into its pixel, saturating at 15
  always_comb begin
    base_word = stage_4_new ? read_word : accumulated_word;
    merged_word = base_word;
    for (int pixel = 0; pixel < 16; pixel++) begin
      logic [5:0] total;
      total = 6'(base_word[4*pixel +: 4]) + 6'(stage_4_coverage);
      if (stage_4_pixel == 4'(pixel)) begin
        merged_word[4*pixel +: 4] = (total > 6'd15) ? 4'hf : total[3:0];
      end
    end
  end

  always_ff @(posedge gated_clk[GATE_ACCUMULATE]) begin
    accumulated_word <= merged_word;
  end

  // Drive the fill port from registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fill_req <= 1'b0;
      fill_we <= 1'b0;
      fill_clear <= 1'b0;
    end else begin
      fill_req <= tile_state == TILE_CLEAR || launch || (issue && new_word);
      fill_we <= tile_state == TILE_CLEAR || launch;
      fill_clear <= tile_state == TILE_CLEAR;
    end
  end

  always_ff @(posedge gated_clk[GATE_ADDRESS]) begin
    if (tile_state == TILE_CLEAR) begin
      fill_bank <= '0;
      fill_addr <= clear_addr;
    end else if (launch) begin
      fill_bank <= {stage_4_tag[5:4], stage_4_tag[0]};
      fill_addr <= {stage_4_tag[10:6], stage_4_tag[3:1]};
    end else begin
      fill_bank <= {tag[5:4], tag[0]};
      fill_addr <= {tag[10:6], tag[3:1]};
    end
  end

  always_ff @(posedge gated_clk[GATE_WRITE_DATA]) begin
    fill_wdata <= merged_word;
  end

endmodule
