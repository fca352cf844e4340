// Core reset distribution

module pg_core_reset
  import pg_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_srst_n,
  output logic             hub_srst_n,
  output logic [HEADS-1:0] head_srst_n
);

  localparam int TRUNK_STAGES = 3;
  localparam int SIDES = 2;
  localparam int PAIRS = HEADS / 2;

  logic [TRUNK_STAGES-1:0] trunk;
  logic [SIDES-1:0]        side;
  logic [PAIRS-1:0]        pair;
  logic [1:0]              hub_delay;

  // Carry the reset from the west edge to the hub
  always_ff @(posedge core_clk) begin
    trunk[0] <= core_srst_n;
    for (int stage = 1; stage < TRUNK_STAGES; stage++) begin
      trunk[stage] <= trunk[stage-1];
    end
  end

  // Fan out by side, then by head pair
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SIDES; s++) begin
      side[s] <= trunk[TRUNK_STAGES-1];
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair[p] <= side[p / (PAIRS / SIDES)];
    end
  end

  // Delay the top's own reset by the same two stages, so that the top and every head leave reset together
  always_ff @(posedge core_clk) begin
    hub_delay[0] <= trunk[TRUNK_STAGES-1];
    hub_delay[1] <= hub_delay[0];
  end

  assign hub_srst_n = hub_delay[1];

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      head_srst_n[h] = pair[h / 2];
    end
  end

endmodule
