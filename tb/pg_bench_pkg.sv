// Quad source for the testbench

package pg_bench_pkg;

  import pg_model_pkg::*;

  // Quad as the host sends it
  typedef struct packed {
    logic             last;
    logic [3:0][19:0] y;
    logic [3:0][19:0] x;
  } quad_t;

  function automatic logic [159:0] pack_quad(quad_t quad);
    logic [159:0] data;
    for (int k = 0; k < 4; k++) begin
      data[40 * k +: 20] = quad.x[k];
      data[40 * k + 20 +: 20] = quad.y[k];
    end
    return data;
  endfunction

  // Error count and messages
  class bench_results;

    int errors;

    function new();
      errors = 0;
    endfunction

    function void fail(string message, real time_ns, longint cycle);
      errors++;
      $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", time_ns, cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

  endclass

  // Host order of quads, tile by tile
  class quad_source;

    quad_t queue [$];

    function int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function bit convex_clockwise(quad_t quad);
      longint turn;
      for (int k = 0; k < 4; k++) begin
        turn = (longint'(quad.x[(k + 1) % 4]) - longint'(quad.x[k])) * (longint'(quad.y[(k + 2) % 4]) - longint'(quad.y[(k + 1) % 4]))
              - (longint'(quad.y[(k + 1) % 4]) - longint'(quad.y[k])) * (longint'(quad.x[(k + 2) % 4]) - longint'(quad.x[(k + 1) % 4]));
        if (turn <= 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function quad_t make_quad(int x [4], int y [4], bit last = 1'b0);
      quad_t quad;
      for (int k = 0; k < 4; k++) begin
        quad.x[k] = 20'(x[k]);
        quad.y[k] = 20'(y[k]);
      end
      quad.last = last;
      return quad;
    endfunction

    // Box with corners moved at random, clockwise with y downward, kept inside one mesh cell
    function quad_t random_quad(int left, int top, int width, int height);
      int x [4];
      int y [4];
      int jitter_x;
      int jitter_y;
      quad_t quad;
      jitter_x = width / 5;
      jitter_y = height / 5;
      for (int attempt = 0; attempt < 8; attempt++) begin
        x = '{left, left + width, left + width, left};
        y = '{top, top, top + height, top + height};
        for (int k = 0; k < 4; k++) begin
          x[k] += random_range(-jitter_x, jitter_x);
          y[k] += random_range(-jitter_y, jitter_y);
          if (x[k] < 0) x[k] = 0;
          if (y[k] < 0) y[k] = 0;
          if (x[k] > 20'hFFFFF) x[k] = 20'hFFFFF;
          if (y[k] > 20'hFFFFF) y[k] = 20'hFFFFF;
        end
        quad = make_quad(x, y);
        if (convex_clockwise(quad) && one_cell(quad)) return quad;
      end
      x = '{left, left + width, left + width, left};
      y = '{top, top, top + height, top + height};
      return make_quad(x, y);
    endfunction

    function bit one_cell(quad_t quad);
      int min_x;
      int min_y;
      min_x = int'(quad.x[0]);
      min_y = int'(quad.y[0]);
      for (int k = 1; k < 4; k++) begin
        if (int'(quad.x[k]) < min_x) min_x = int'(quad.x[k]);
        if (int'(quad.y[k]) < min_y) min_y = int'(quad.y[k]);
      end
      for (int k = 0; k < 4; k++) begin
        if (int'(quad.x[k]) > (min_x & ~(CELL - 1)) + CELL) return 1'b0;
        if (int'(quad.y[k]) > (min_y & ~(CELL - 1)) + CELL) return 1'b0;
      end
      return 1'b1;
    endfunction

    function quad_t reversed(quad_t quad);
      quad_t result;
      for (int k = 0; k < 4; k++) begin
        result.x[k] = quad.x[3 - k];
        result.y[k] = quad.y[3 - k];
      end
      result.last = quad.last;
      return result;
    endfunction

    // One tile: quads spread over the heads' windows in round-robin order
    function void queue_tile(int window_x [HEADS], int window_y [HEADS], int quads_per_head, int largest_px, int area_x, int area_y, int area_w, int area_h);
      quad_t quad;
      int size_x;
      int size_y;
      for (int index = 0; index < quads_per_head; index++) begin
        for (int h = 0; h < HEADS; h++) begin
          size_x = 16 * random_range(2, largest_px);
          size_y = 16 * random_range(2, largest_px);
          quad = random_quad(window_x[h] + 16 * random_range(area_x, area_x + area_w) + random_range(0, 15),
                             window_y[h] + 16 * random_range(area_y, area_y + area_h) + random_range(0, 15),
                             size_x, size_y);
          if ($urandom_range(15) == 0) quad = reversed(quad);
          queue.push_back(quad);
        end
      end
      queue[$].last = 1'b1;
    endfunction

    // Same quad, starting at another vertex
    function quad_t rotated(quad_t quad, int steps);
      quad_t result;
      for (int k = 0; k < 4; k++) begin
        result.x[k] = quad.x[(k + steps) % 4];
        result.y[k] = quad.y[(k + steps) % 4];
      end
      result.last = quad.last;
      return result;
    endfunction

    // Adds a quad that starts at a random vertex, so that the first may lie on a cell's upper edge
    function void push_rotated(quad_t quad);
      queue.push_back(rotated(quad, random_range(0, 3)));
    endfunction

    // Four quads around a mesh node, one in each cell, with vertices on the lines
    function void queue_node_quads(int node_x, int node_y, int size);
      int x [4];
      int y [4];
      int inner;
      inner = size / 3;
      x = '{node_x - size, node_x, node_x, node_x - size + inner};
      y = '{node_y - size + inner, node_y - size, node_y, node_y};
      push_rotated(make_quad(x, y));
      x = '{node_x, node_x + size, node_x + size - inner, node_x};
      y = '{node_y - size, node_y - size + inner, node_y, node_y};
      push_rotated(make_quad(x, y));
      x = '{node_x, node_x + size - inner, node_x + size, node_x};
      y = '{node_y, node_y, node_y + size, node_y + size - inner};
      push_rotated(make_quad(x, y));
      x = '{node_x - size + inner, node_x, node_x, node_x - size};
      y = '{node_y, node_y, node_y + size, node_y + size};
      push_rotated(make_quad(x, y));
    endfunction

    // Strips along the lines through a node, on both sides of each line
    function void queue_line_quads(int node_x, int node_y, int length);
      int x [4];
      int y [4];
      for (int side = 0; side < 2; side++) begin
        int offset;
        offset = side == 0 ? -length : 0;
        x = '{node_x + offset, node_x + offset + length, node_x + offset + length, node_x + offset};
        y = '{node_y + 300, node_y + 300, node_y + 520, node_y + 560};
        if (x[0] >= 0 && x[1] <= 20'hFFFFF) push_rotated(make_quad(x, y));
        x = '{node_x - 600, node_x - 380, node_x - 400, node_x - 620};
        y = '{node_y + offset, node_y + offset, node_y + offset + length, node_y + offset + length};
        if (y[0] >= 0 && y[2] <= 20'hFFFFF) push_rotated(make_quad(x, y));
      end
    endfunction

    // Quads in the corner cells of the panel, interleaved over the corners
    function void queue_corner_quads(int corner_x [4], int corner_y [4]);
      int left;
      int top;
      int size;
      for (int index = 0; index < 10; index++) begin
        for (int c = 0; c < 4; c++) begin
          size = 16 * random_range(4, 40);
          left = corner_x[c] == 0 ? 16 * random_range(0, 200) : corner_x[c] - size - 16 * random_range(0, 200);
          top = corner_y[c] == 0 ? 16 * random_range(0, 100) : corner_y[c] - size - 16 * random_range(0, 100);
          queue.push_back(random_quad(left, top, size, size));
        end
      end
      queue[$].last = 1'b1;
    endfunction

    // Bright bands along every tile edge, and marks where a wrapped read would land
    function void queue_edge_quads(int window_x [HEADS], int window_y [HEADS]);
      int x [4];
      int y [4];
      for (int band = 0; band < 6; band++) begin
        for (int h = 0; h < HEADS; h++) begin
          int left;
          int top;
          left = window_x[h];
          top = window_y[h];
          case (band)
            0: begin
              x = '{left + 16 * 236 + 5, left + 16 * 262, left + 16 * 262, left + 16 * 240 + 9};
              y = '{top + 16 * 4, top + 16 * 4 + 3, top + 16 * 70, top + 16 * 70};
            end
            1: begin
              x = '{left + 16 * 244, left + 16 * 258, left + 16 * 258, left + 16 * 247 + 7};
              y = '{top + 16 * 70 + 6, top + 16 * 70 + 6, top + 16 * 131, top + 16 * 131};
            end
            2: begin
              x = '{left + 16 * 4, left + 16 * 120, left + 16 * 120, left + 16 * 4};
              y = '{top + 16 * 114 + 11, top + 16 * 116 + 3, top + 16 * 130, top + 16 * 130};
            end
            3: begin
              x = '{left + 16 * 120, left + 16 * 244 - 3, left + 16 * 244 - 3, left + 16 * 120};
              y = '{top + 16 * 121 + 7, top + 16 * 119, top + 16 * 128, top + 16 * 128};
            end
            4: begin
              x = '{left + 2, left + 16 * 9 + 5, left + 16 * 9 + 5, left + 2};
              y = '{top + 16 * 2, top + 16 * 2, top + 16 * 125, top + 16 * 125};
            end
            default: begin
              x = '{left + 16 * 12, left + 16 * 250, left + 16 * 250, left + 16 * 12};
              y = '{top + 2, top + 2, top + 16 * 6 + 1, top + 16 * 6 + 1};
            end
          endcase
          queue.push_back(make_quad(x, y));
        end
      end
      queue[$].last = 1'b1;
    endfunction

  endclass

endpackage
