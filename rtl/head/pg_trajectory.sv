// Trajectory generator

module pg_trajectory
  import pg_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,

  // Frame geometry
  input  logic [10:0]        frame_width,
  input  logic [10:0]        frame_height,
  input  logic [19:0]        origin_x,
  input  logic [19:0]        origin_y,
  input  logic [7:0]         step_x,
  input  logic [5:0]         step_y,
  input  logic [15:0]        row_step_x,
  input  logic [15:0]        row_step_y,
  input  logic [7:0]         threshold,

  // Tile control
  input  logic               tile_ready,
  input  logic               tile_buf,
  output logic               frame_start,
  output logic               active,

  // Output room
  input  logic               issue_ok,

  // Run leaving the generator
  output logic               run_valid,
  output logic               run_last,
  output logic               run_buf,
  output logic [3:0]         run_tag,
  output logic [7:0]         run_threshold,
  output logic [16:0]        run_top,
  output logic [11:0]        run_word,
  output logic [3:0]         run_column,
  output logic [7:0]         run_xfrac,
  output logic [7:0]         run_yfrac,
  output logic [1:0]         run_rise,
  output logic [8:0]         run_step_x,
  output logic [5:0]         run_step_y,
  output logic [3:0]         cycle_count
);

  function automatic int bits_for(int value);
    int bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LANE_BITS = bits_for(LANES);

  // Frame settings, sampled at the start
  logic [7:0]  last_run;
  logic [10:0] last_row;
  logic [8:0]  pitch;
  logic [5:0]  slope;
  logic [23:0] row_delta_x;
  logic [23:0] row_delta_y;
  logic [23:0] run_delta_x;
  logic [23:0] run_delta_y;
  logic [10:0] last_lane_y;
  logic [7:0]  frame_threshold;
  logic        frame_buf;

  // Position of the next run
  logic [23:0] row_x;
  logic [23:0] row_y;
  logic [23:0] next_x;
  logic [23:0] next_y;
  logic [7:0]  run_index;
  logic [10:0] row_index;

  logic        issue;
  logic        row_end;
  logic        frame_end;
  logic [23:0] new_row_x;
  logic [23:0] new_row_y;
  logic [2:0]  last_lane_rows;
  logic [16:0] top_shift;

  logic [8:0]  start_pitch;
  logic [23:0] start_run_x;
  logic [23:0] start_run_y;
  logic [23:0] start_slope;

  // Issue a run only with room for it at the output
  assign issue = active & issue_ok;
  assign row_end = run_index == last_run;
  assign frame_end = row_end & (row_index == last_row);
  assign frame_start = tile_ready & (~active | (issue & frame_end));

  assign new_row_x = row_x + row_delta_x;
  assign new_row_y = row_y + row_delta_y;

  // Derive the per-run steps of the next frame
  assign start_pitch = {1'b0, step_x} + 9'd1;
  assign start_run_x = 24'(start_pitch) << LANE_BITS;
  assign start_slope = {{18{step_y[5]}}, step_y};
  assign start_run_y = start_slope << LANE_BITS;

  // Step through the frame
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      active <= 1'b0;
      last_run <= '0;
      last_row <= '0;
      pitch <= '0;
      slope <= '0;
      row_delta_x <= '0;
      row_delta_y <= '0;
      run_delta_x <= '0;
      run_delta_y <= '0;
      last_lane_y <= '0;
      frame_threshold <= '0;
      frame_buf <= 1'b0;
      row_x <= '0;
      row_y <= '0;
      next_x <= '0;
      next_y <= '0;
      run_index <= '0;
      row_index <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      last_run <= 8'((frame_width >> LANE_BITS) - 11'd1);
      last_row <= frame_height - 11'd1;
      pitch <= start_pitch;
      slope <= step_y;
      row_delta_x <= {{8{row_step_x[15]}}, row_step_x};
      row_delta_y <= {{8{row_step_y[15]}}, row_step_y};
      run_delta_x <= start_run_x;
      run_delta_y <= start_run_y;
      last_lane_y <= 11'(start_slope * (LANES - 1));
      frame_threshold <= threshold;
      frame_buf <= tile_buf;
      row_x <= {{4{origin_x[19]}}, origin_x};
      row_y <= {{4{origin_y[19]}}, origin_y};
      next_x <= {{4{origin_x[19]}}, origin_x};
      next_y <= {{4{origin_y[19]}}, origin_y};
      run_index <= '0;
      row_index <= '0;
    end else if (issue) begin
      if (frame_end) begin
        active <= 1'b0;
      end else if (row_end) begin
        row_x <= new_row_x;
        row_y <= new_row_y;
        next_x <= new_row_x;
        next_y <= new_row_y;
        run_index <= '0;
        row_index <= row_index + 11'd1;
      end else begin
        next_x <= next_x + run_delta_x;
        next_y <= next_y + run_delta_y;
        run_index <= run_index + 8'd1;
      end
    end
  end

  // Find how many rows the last lane lies above the first
  assign last_lane_rows = 3'(({3'b000, next_y[7:0]} + last_lane_y) >> 8);
  assign top_shift = last_lane_rows[2] ? {{14{1'b1}}, last_lane_rows} : 17'd0;

  // Count cycles for the latency tag
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  // Register the run
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      run_valid <= 1'b0;
      run_last <= 1'b0;
      run_buf <= 1'b0;
      run_tag <= '0;
      run_threshold <= '0;
      run_top <= '0;
      run_word <= '0;
      run_column <= '0;
      run_xfrac <= '0;
      run_yfrac <= '0;
      run_rise <= '0;
      run_step_x <= '0;
      run_step_y <= '0;
    end else begin
      run_valid <= issue;
      if (issue) begin
        run_last <= frame_end;
        run_buf <= frame_buf;
        run_tag <= cycle_count + 4'd1;
        run_threshold <= frame_threshold;
        run_top <= {next_y[23], next_y[23:8]} + top_shift;
        run_word <= next_x[23:12];
        run_column <= next_x[11:8];
        run_xfrac <= next_x[7:0];
        run_yfrac <= next_y[7:0];
        run_rise <= 2'(-top_shift);
        run_step_x <= pitch;
        run_step_y <= slope;
      end
    end
  end

endmodule
