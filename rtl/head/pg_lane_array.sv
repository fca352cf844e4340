// Resampling lanes

module pg_lane_array
  import pg_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,

  // Samples from the gather network
  input  logic               lane_valid,
  input  logic               lane_last,
  input  logic [3:0]         lane_tag,
  input  logic [7:0]         lane_threshold,
  input  logic [7:0]         lane_yfrac,
  input  logic [5:0]         lane_step_y,
  input  logic [LANES*4-1:0] lane_a,
  input  logic [LANES*4-1:0] lane_b,
  input  logic [LANES*4-1:0] lane_c,
  input  logic [LANES*4-1:0] lane_d,
  input  logic [LANES*4-1:0] lane_fx,

  // Mirror states
  output logic               state_valid,
  output logic               state_last,
  output logic [3:0]         state_tag,
  output logic [LANES-1:0]   states,

  output logic               busy
);

  logic       horizontal_valid;
  logic       horizontal_last;
  logic [3:0] horizontal_tag;
  logic [7:0] horizontal_threshold;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] frac_y;

    assign frac_y = 4'((lane_yfrac + {{2{lane_step_y[5]}}, lane_step_y} * 8'(lane)) >> 4);

    pg_lane u_lane (
      .clk       (clk),
      .sample_a  (lane_a[4*lane +: 4]),
      .sample_b  (lane_b[4*lane +: 4]),
      .sample_c  (lane_c[4*lane +: 4]),
      .sample_d  (lane_d[4*lane +: 4]),
      .frac_x    (lane_fx[4*lane +: 4]),
      .frac_y    (frac_y),
      .threshold (horizontal_threshold),
      .state     (states[lane])
    );
  end

  // Carry the run beside the lanes
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      horizontal_valid <= 1'b0;
      horizontal_last <= 1'b0;
      horizontal_tag <= '0;
      horizontal_threshold <= '0;
      state_valid <= 1'b0;
      state_last <= 1'b0;
      state_tag <= '0;
    end else begin
      horizontal_valid <= lane_valid;
      horizontal_last <= lane_last;
      horizontal_tag <= lane_tag;
      horizontal_threshold <= lane_threshold;
      state_valid <= horizontal_valid;
      state_last <= horizontal_last;
      state_tag <= horizontal_tag;
    end
  end

  assign busy = horizontal_valid | state_valid;

endmodule
