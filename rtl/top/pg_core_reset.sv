// Core reset distribution

module pg_core_reset
  import pg_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_srst_n,
  output logic             hub_srst_n,
  output logic             hub_reset_due,
  output logic [HEADS-1:0] head_srst_n
);

  // Each head takes the reset into one register at its pin, so the trunk is one stage shorter
  // and every head still leaves reset in the same cycle as before.
  localparam int TRUNK_STAGES = 2;
  localparam int HUB_STAGES = 3;
  localparam int SIDES = 2;
  localparam int PAIRS = HEADS / 2;

  logic [TRUNK_STAGES-1:0] trunk;
  logic [SIDES-1:0]        side;
  logic [PAIRS-1:0]        pair;
  logic [HUB_STAGES-1:0]   hub_delay;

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

  // Delay the top's own reset by the side, pair and head pin stages, so that the top and every head leave reset together
  always_ff @(posedge core_clk) begin
    hub_delay[0] <= trunk[TRUNK_STAGES-1];
    for (int stage = 1; stage < HUB_STAGES; stage++) begin
      hub_delay[stage] <= hub_delay[stage-1];
    end
  end

  assign hub_srst_n = hub_delay[HUB_STAGES-1];

  // High from the first edge that takes a core reset into the trunk until the hub leaves it, without a break
  assign hub_reset_due = ~(&trunk & &hub_delay);

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      head_srst_n[h] = pair[h / 2];
    end
  end

endmodule
