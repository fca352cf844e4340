// Tile buffer control

module pg_tile_control (
  input  logic       clk,
  input  logic       srst_n,

  input  logic       enable,

  // Rasterizer
  output logic       fill_grant,
  output logic       fill_buf,
  input  logic       fill_done,

  // Trajectory generator
  output logic       tile_ready,
  output logic       tile_buf,
  input  logic       frame_start,

  // Read pipeline
  input  logic       read_release,
  input  logic       read_release_buf,

  // Self-test
  input  logic       mbist_active,
  input  logic       mbist_end,

  // Status
  output logic       read_tile,
  output logic       fill_tile
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL,
    READING
  } buffer_state_t;

  buffer_state_t state [2];
  logic          fill_next;
  logic          read_next;

  // Fill and read the buffers in turn, so tiles leave in the order they came
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      fill_next <= 1'b0;
      read_next <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (mbist_end) begin
          // Keep a granted buffer, which the test leaves cleared, so the rasterizer keeps its grant
          if (state[buffer] != FILLING) begin
            state[buffer] <= EMPTY;
          end
        end else if (fill_done && fill_buf == 1'(buffer) && state[buffer] == FILLING) begin
          state[buffer] <= FULL;
        end else if (frame_start && read_next == 1'(buffer)) begin
          state[buffer] <= READING;
        end else if (read_release && read_release_buf == 1'(buffer) && state[buffer] == READING) begin
          state[buffer] <= EMPTY;
        end else if (state[buffer] == EMPTY && fill_next == 1'(buffer) && !mbist_active) begin
          state[buffer] <= FILLING;
        end
      end

      if (mbist_end) begin
        read_next <= fill_next;
      end else if (frame_start) begin
        read_next <= ~read_next;
      end

      if (fill_done && !mbist_end) begin
        fill_next <= ~fill_next;
      end
    end
  end

  assign fill_grant = state[fill_next] == FILLING;
  assign fill_buf = fill_next;

  assign tile_ready = enable & ~mbist_active & (state[read_next] == FULL);
  assign tile_buf = read_next;

  assign read_tile = (state[0] == READING) | (state[1] == READING);
  assign fill_tile = (state[0] == FULL) | (state[1] == FULL);

endmodule
