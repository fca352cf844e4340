// Reference model

package pg_model_pkg;

  localparam int HEADS = 8;
  localparam int TILE_COLS = 256;
  localparam int TILE_ROWS = 128;
  localparam int WINDOW_WIDTH = 4096;
  localparam int WINDOW_HEIGHT = 2048;
  localparam int CELL = 1 << 17;
  localparam int MESH_NODES = 81;

  // Reset timing at the ports, in cycles of the named clock
  localparam int CORE_RESET_REACH = 7;
  localparam int CORE_RESET_END = 8;
  localparam int FABRIC_SLAVE_END = 4;
  localparam int FABRIC_RESET_END = 16;
  localparam int SYNC_STAGES = 2;

  // A head clears its fill buffer after a reset or a self-test and is not idle meanwhile. IDLE
  // rises about 260 cycles after the reset ends, so the bench reads it as set from 320 cycles on.
  localparam int FILL_CLEAR_CYCLES = 256;
  localparam int IDLE_RISE_CYCLES = 320;

  // March C- touches every word ten times: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0
  localparam int MARCH_ACCESSES = 10 * 256;

  // Status after reset, and of idle heads
  localparam logic [31:0] STATUS_RESET = 32'h0000_0000;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_FF00;
  localparam logic [31:0] HEAD_STATUS_RESET = 32'h0;
  localparam logic [31:0] HEAD_STATUS_IDLE = 32'h1;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_COMMIT = 16'h0008;
  localparam logic [15:0] REG_MBIST_START = 16'h000C;
  localparam logic [15:0] REG_MESH_PENDING = 16'h0400;
  localparam logic [15:0] REG_MESH_ACTIVE = 16'h0600;
  localparam logic [15:0] HEAD_BASE = 16'h1000;
  localparam logic [15:0] HEAD_ALL = 16'h1800;
  localparam logic [15:0] CTRL = 16'h00;
  localparam logic [15:0] HEAD_STATUS = 16'h04;
  localparam logic [15:0] WINDOW_X = 16'h08;
  localparam logic [15:0] WINDOW_Y = 16'h0C;
  localparam logic [15:0] WINDOW_X_ACTIVE = 16'h10;
  localparam logic [15:0] WINDOW_Y_ACTIVE = 16'h14;
  localparam logic [15:0] FRAME_SIZE = 16'h18;
  localparam logic [15:0] ORIGIN_X = 16'h1C;
  localparam logic [15:0] ORIGIN_Y = 16'h20;
  localparam logic [15:0] MIRROR_STEP = 16'h24;
  localparam logic [15:0] ROW_STEP = 16'h28;
  localparam logic [15:0] THRESHOLD = 16'h2C;
  localparam logic [15:0] LATENCY = 16'h30;
  localparam logic [15:0] FRAME_COUNT = 16'h34;
  localparam logic [15:0] MBIST_FAIL_WHERE = 16'h38;
  localparam logic [15:0] MBIST_FAIL_DATA = 16'h3C;
  localparam logic [15:0] MBIST_FAIL_COUNT = 16'h40;

  // Frame geometry as sampled at frame start
  typedef struct packed {
    logic [10:0] mirrors;
    logic [10:0] rows;
    logic [19:0] origin_x;
    logic [19:0] origin_y;
    logic [7:0]  step_x;
    logic [5:0]  step_y;
    logic [15:0] row_step_x;
    logic [15:0] row_step_y;
    logic [7:0]  threshold;
  } geometry_t;

  // Frame word with its last flag
  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } frame_word_t;

  function automatic geometry_t reset_geometry();
    geometry_t geometry;
    geometry.mirrors = 11'd1920;
    geometry.rows = 11'd1080;
    geometry.origin_x = '0;
    geometry.origin_y = '0;
    geometry.step_x = 8'h1f;
    geometry.step_y = '0;
    geometry.row_step_x = '0;
    geometry.row_step_y = 16'h0020;
    geometry.threshold = 8'h80;
    return geometry;
  endfunction

  // Warp

  function automatic longint interpolate_node(longint d00, longint d10, longint d01, longint d11,
                                              longint fx, longint fy);
    longint h0;
    longint h1;
    h0 = (d00 * CELL + fx * (d10 - d00) + (64'sd1 << 12)) >>> 13;
    h1 = (d01 * CELL + fx * (d11 - d01) + (64'sd1 << 12)) >>> 13;
    return (h0 * CELL + fy * (h1 - h0) + (64'sd1 << 20)) >>> 21;
  endfunction

  function automatic void warp_quad(input int mesh_x [MESH_NODES], input int mesh_y [MESH_NODES],
                                    input int x [4], input int y [4],
                                    output int warped_x [4], output int warped_y [4]);
    int min_x;
    int min_y;
    int cell_i;
    int cell_j;
    int node;
    longint fx;
    longint fy;
    min_x = x[0];
    min_y = y[0];
    for (int k = 1; k < 4; k++) begin
      if (x[k] < min_x) min_x = x[k];
      if (y[k] < min_y) min_y = y[k];
    end
    cell_i = (min_x >> 17) & 7;
    cell_j = (min_y >> 17) & 7;
    node = 9 * cell_j + cell_i;
    for (int k = 0; k < 4; k++) begin
      fx = longint'(x[k]) - longint'(cell_i) * CELL;
      fy = longint'(y[k]) - longint'(cell_j) * CELL;
      if (fx > CELL) fx = CELL;
      if (fy > CELL) fy = CELL;
      warped_x[k] = x[k] + int'(interpolate_node(mesh_x[node], mesh_x[node + 1], mesh_x[node + 9], mesh_x[node + 10], fx, fy));
      warped_y[k] = y[k] + int'(interpolate_node(mesh_y[node], mesh_y[node + 1], mesh_y[node + 9], mesh_y[node + 10], fx, fy));
    end
  endfunction

  // Swath filter

  function automatic bit meets_window(input int warped_x [4], input int warped_y [4],
                                      input int window_x, input int window_y);
    int min_x;
    int max_x;
    int min_y;
    int max_y;
    min_x = warped_x[0];
    max_x = warped_x[0];
    min_y = warped_y[0];
    max_y = warped_y[0];
    for (int k = 1; k < 4; k++) begin
      if (warped_x[k] < min_x) min_x = warped_x[k];
      if (warped_x[k] > max_x) max_x = warped_x[k];
      if (warped_y[k] < min_y) min_y = warped_y[k];
      if (warped_y[k] > max_y) max_y = warped_y[k];
    end
    return min_x < window_x + WINDOW_WIDTH && max_x >= window_x &&
           min_y < window_y + WINDOW_HEIGHT && max_y >= window_y;
  endfunction

  // Coverage

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit sample_covered(input longint x [4], input longint y [4], longint sample_x, longint sample_y);
    longint edge_x;
    longint edge_y;
    longint value;
    for (int k = 0; k < 4; k++) begin
      edge_x = x[(k + 1) % 4] - x[k];
      edge_y = y[(k + 1) % 4] - y[k];
      value = (sample_y - y[k]) * edge_x - (sample_x - x[k]) * edge_y;
      if (value < 0) return 1'b0;
      if (value == 0 && !(edge_y < 0 || (edge_y == 0 && edge_x > 0))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int wrap24(longint value);
    return int'((value <<< 40) >>> 40);
  endfunction

  // Registers, tiles and expected frames of the whole block
  class pg_model;

    int mesh_pending_x [MESH_NODES];
    int mesh_pending_y [MESH_NODES];
    int mesh_active_x [MESH_NODES];
    int mesh_active_y [MESH_NODES];
    int window_pending_x [HEADS];
    int window_pending_y [HEADS];
    int window_active_x [HEADS];
    int window_active_y [HEADS];
    geometry_t geometry [HEADS];
    bit swap_armed;
    bit tile_open;
    int swaps_applied;
    int tiles_accepted;
    int quads_accepted;
    int quads_passed [HEADS];
    int pixels_touched [HEADS];
    byte unsigned tile [HEADS][TILE_ROWS][TILE_COLS];
    frame_word_t expected [HEADS][$];

    function new();
      reset();
    endfunction

    // Core reset: both mesh copies, every head and every frame in flight
    function void reset();
      for (int n = 0; n < MESH_NODES; n++) begin
        mesh_pending_x[n] = 0;
        mesh_pending_y[n] = 0;
        mesh_active_x[n] = 0;
        mesh_active_y[n] = 0;
      end
      for (int h = 0; h < HEADS; h++) begin
        window_pending_x[h] = 0;
        window_pending_y[h] = 0;
        window_active_x[h] = 0;
        window_active_y[h] = 0;
        geometry[h] = reset_geometry();
        expected[h].delete();
        quads_passed[h] = 0;
        pixels_touched[h] = 0;
        clear_tile(h);
      end
      swap_armed = 1'b0;
      tile_open = 1'b0;
    endfunction

    function void note_head_write(int head, logic [15:0] offset, logic [31:0] data);
      case (offset)
        WINDOW_X: window_pending_x[head] = int'(data[19:0]);
        WINDOW_Y: window_pending_y[head] = int'(data[19:0]);
        FRAME_SIZE: begin
          geometry[head].mirrors = data[10:0];
          geometry[head].rows = data[26:16];
        end
        ORIGIN_X: geometry[head].origin_x = data[19:0];
        ORIGIN_Y: geometry[head].origin_y = data[19:0];
        MIRROR_STEP: begin
          geometry[head].step_x = data[7:0];
          geometry[head].step_y = data[13:8];
        end
        ROW_STEP: begin
          geometry[head].row_step_x = data[15:0];
          geometry[head].row_step_y = data[31:16];
        end
        THRESHOLD: geometry[head].threshold = data[7:0];
        default: ;
      endcase
    endfunction

    // Applies a write that the block answered with OKAY
    function void note_write(logic [15:0] address, logic [31:0] data);
      int node;
      if (address == REG_COMMIT && data[0]) begin
        swap_armed = 1'b1;
      end else if (address >= REG_MESH_PENDING && address < REG_MESH_PENDING + 16'(4 * MESH_NODES)) begin
        node = (int'(address) - int'(REG_MESH_PENDING)) / 4;
        mesh_pending_x[node] = int'($signed(data[15:0]));
        mesh_pending_y[node] = int'($signed(data[31:16]));
      end else if (address >= HEAD_ALL && address < HEAD_ALL + 16'h0100) begin
        for (int h = 0; h < HEADS; h++) note_head_write(h, {8'h00, address[7:0]}, data);
      end else if (address >= HEAD_BASE && address < HEAD_ALL) begin
        note_head_write(int'(address[10:8]), {8'h00, address[7:0]}, data);
      end
    endfunction

    function void take_swap();
      for (int n = 0; n < MESH_NODES; n++) begin
        mesh_active_x[n] = mesh_pending_x[n];
        mesh_active_y[n] = mesh_pending_y[n];
      end
      for (int h = 0; h < HEADS; h++) begin
        window_active_x[h] = window_pending_x[h];
        window_active_y[h] = window_pending_y[h];
      end
      swap_armed = 1'b0;
      swaps_applied++;
    endfunction

    // A quad taken at the port: swap at a tile's first quad, warp, filter and draw
    function void accept_quad(logic [159:0] data, bit last);
      int x [4];
      int y [4];
      int warped_x [4];
      int warped_y [4];
      quads_accepted++;
      if (!tile_open) begin
        tile_open = 1'b1;
        if (swap_armed) take_swap();
      end
      for (int k = 0; k < 4; k++) begin
        x[k] = int'(data[40 * k +: 20]);
        y[k] = int'(data[40 * k + 20 +: 20]);
      end
      warp_quad(mesh_active_x, mesh_active_y, x, y, warped_x, warped_y);
      for (int h = 0; h < HEADS; h++) begin
        if (meets_window(warped_x, warped_y, window_active_x[h], window_active_y[h])) begin
          quads_passed[h]++;
          pixels_touched[h] += add_quad(h, warped_x, warped_y, window_active_x[h], window_active_y[h]);
        end
      end
      if (last) begin
        for (int h = 0; h < HEADS; h++) begin
          queue_frame(h);
          clear_tile(h);
        end
        tile_open = 1'b0;
        tiles_accepted++;
      end
    endfunction

    // Expected words of the frame that the head's finished tile gives
    function void queue_frame(int head);
      frame_word_t word;
      int words_per_row;
      words_per_row = int'(geometry[head].mirrors) / 32;
      for (int row = 0; row < int'(geometry[head].rows); row++) begin
        for (int index = 0; index < words_per_row; index++) begin
          word.data = frame_word(head, geometry[head], row, index);
          word.last = row == int'(geometry[head].rows) - 1 && index == words_per_row - 1;
          expected[head].push_back(word);
        end
      end
    endfunction

    function void clear_tile(int head);
      for (int row = 0; row < TILE_ROWS; row++) begin
        for (int column = 0; column < TILE_COLS; column++) begin
          tile[head][row][column] = 0;
        end
      end
    endfunction

    // Adds one warped quad into the head's tile; returns the number of pixels touched
    function int add_quad(int head, input int warped_x [4], input int warped_y [4],
                                    input int window_x, input int window_y);
      longint x [4];
      longint y [4];
      longint min_x;
      longint max_x;
      longint min_y;
      longint max_y;
      int first_column;
      int last_column;
      int first_row;
      int last_row;
      int coverage;
      int touched;
      touched = 0;
      for (int k = 0; k < 4; k++) begin
        x[k] = longint'(warped_x[k]) - window_x;
        y[k] = longint'(warped_y[k]) - window_y;
      end
      min_x = x[0];
      max_x = x[0];
      min_y = y[0];
      max_y = y[0];
      for (int k = 1; k < 4; k++) begin
        if (x[k] < min_x) min_x = x[k];
        if (x[k] > max_x) max_x = x[k];
        if (y[k] < min_y) min_y = y[k];
        if (y[k] > max_y) max_y = y[k];
      end
      if (max_x < 0 || max_y < 0 || min_x >= WINDOW_WIDTH || min_y >= WINDOW_HEIGHT) return 0;
      first_column = clamp(int'(min_x >>> 4), 0, TILE_COLS - 1);
      last_column = clamp(int'(max_x >>> 4), 0, TILE_COLS - 1);
      first_row = clamp(int'(min_y >>> 4), 0, TILE_ROWS - 1);
      last_row = clamp(int'(max_y >>> 4), 0, TILE_ROWS - 1);
      for (int row = first_row; row <= last_row; row++) begin
        for (int column = first_column; column <= last_column; column++) begin
          coverage = 0;
          for (int sy = 0; sy < 4; sy++) begin
            for (int sx = 0; sx < 4; sx++) begin
              coverage += int'(sample_covered(x, y, 16 * column + 4 * sx + 2, 16 * row + 4 * sy + 2));
            end
          end
          if (coverage > 0) begin
            touched++;
            tile[head][row][column] = byte'(clamp(int'(tile[head][row][column]) + coverage, 0, 15));
          end
        end
      end
      return touched;
    endfunction

    function int read_sample(int head, int column, int row);
      if (column < 0 || column >= TILE_COLS || row < 0 || row >= TILE_ROWS) return 0;
      return int'(tile[head][row][column]);
    endfunction

    function bit mirror_state(int head, geometry_t geometry, int row, int mirror);
      longint position_x;
      longint position_y;
      int x;
      int y;
      int column;
      int line;
      int fx;
      int fy;
      int a;
      int b;
      int c;
      int d;
      int top;
      int bottom;
      int value;
      position_x = longint'($signed(geometry.origin_x)) + longint'(row) * longint'($signed(geometry.row_step_x))
                 + longint'(mirror) * (longint'(geometry.step_x) + 1);
      position_y = longint'($signed(geometry.origin_y)) + longint'(row) * longint'($signed(geometry.row_step_y))
                 + longint'(mirror) * longint'($signed(geometry.step_y));
      x = wrap24(position_x);
      y = wrap24(position_y);
      column = x >>> 8;
      line = y >>> 8;
      fx = (x & 255) >> 4;
      fy = (y & 255) >> 4;
      a = read_sample(head, column, line);
      b = read_sample(head, column + 1, line);
      c = read_sample(head, column, line + 1);
      d = read_sample(head, column + 1, line + 1);
      top = a * (16 - fx) + b * fx;
      bottom = c * (16 - fx) + d * fx;
      value = top * (16 - fy) + bottom * fy;
      return value >= 16 * int'(geometry.threshold);
    endfunction

    // Word of a frame: bit i is mirror 32 x index + i of the row
    function logic [31:0] frame_word(int head, geometry_t geometry, int row, int index);
      logic [31:0] word;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        word[bit_index] = mirror_state(head, geometry, row, 32 * index + bit_index);
      end
      return word;
    endfunction

  endclass

  // Memory self-test

  // Failing reads of March C- on a word whose bit is stuck at the given value
  function automatic int march_failures(bit stuck_value);
    bit expected [5];
    int failures;
    // reads after w0: up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), r0
    expected = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    failures = 0;
    for (int index = 0; index < 5; index++) begin
      if (expected[index] != stuck_value) failures++;
    end
    return failures;
  endfunction

endpackage
