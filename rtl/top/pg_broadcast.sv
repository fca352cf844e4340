// Quad broadcast

module pg_broadcast
  import pg_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 srst_n,

  // Warped quads
  input  logic                 in_valid,
  input  logic [BQ_W-1:0]      in_data,
  input  logic                 in_last,
  input  logic                 in_swap,
  output logic                 advance,

  // Heads
  output logic [HEADS-1:0]     bq_valid,
  output logic [HEADS*BQ_W-1:0] bq_data,
  output logic [HEADS-1:0]     bq_last,
  output logic [HEADS-1:0]     bq_swap,
  input  logic [HEADS-1:0]     bq_ready,

  output logic                 swap_delivered,
  output logic                 busy
);

  localparam int SIDES = 2;
  localparam int PAIRS = HEADS / 2;
  localparam int PAIRS_A_SIDE = PAIRS / SIDES;

  // Quads that can reach a head after its last bq_ready high must fit in the credit it promised
  // The forward stages count the side and pair registers here and the head's own pin register,
  // since a head counts a quad only once it has left that register.
  localparam int FORWARD_STAGES = 3;
  localparam int RETURN_STAGES = 3;

  always_comb begin
    assert (FORWARD_STAGES + RETURN_STAGES + 1 <= BQ_CREDIT);
  end

  // Keep the quad path busy until the heads' idle flags have come back through the pipeline
  localparam int DRAIN_CYCLES = 12;

  logic                  ready_seen;
  logic                  send;
  logic [SIDES-1:0]      side_valid;
  logic [SIDES-1:0]      side_last;
  logic [SIDES-1:0]      side_swap;
  logic [BQ_W-1:0]       side_data [SIDES];
  logic [PAIRS-1:0]      pair_valid;
  logic [PAIRS-1:0]      pair_last;
  logic [PAIRS-1:0]      pair_swap;
  logic [BQ_W-1:0]       pair_data [PAIRS];
  logic [PAIRS-1:0]      pair_ready;
  logic [SIDES-1:0]      side_ready;
  logic [3:0]            drain;
  logic                  side_sent;
  logic                  pair_sent;
  logic                  swap_sent;

  // Send only while every head has room, as seen through the return stages
  assign send = in_valid & ready_seen;
  assign advance = ~in_valid | ready_seen;

  // Forward: one register a side, then one a head pair
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      side_valid <= '0;
      pair_valid <= '0;
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        side_valid[s] <= send;
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= side_valid[p / PAIRS_A_SIDE];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SIDES; s++) begin
      side_last[s] <= in_last;
      side_swap[s] <= in_swap;
      side_data[s] <= in_data;
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_last[p] <= side_last[p / PAIRS_A_SIDE];
      pair_swap[p] <= side_swap[p / PAIRS_A_SIDE];
      pair_data[p] <= side_data[p / PAIRS_A_SIDE];
    end
  end

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      bq_valid[h] = pair_valid[h / 2];
      bq_last[h] = pair_last[h / 2];
      bq_swap[h] = pair_swap[h / 2];
      bq_data[BQ_W*h +: BQ_W] = pair_data[h / 2];
    end
  end

  // Return: head pair, side, hub
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      pair_ready <= '0;
      side_ready <= '0;
      ready_seen <= 1'b0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_ready[p] <= bq_ready[2*p] & bq_ready[2*p+1];
      end
      for (int s = 0; s < SIDES; s++) begin
        side_ready[s] <= &pair_ready[PAIRS_A_SIDE*s +: PAIRS_A_SIDE];
      end
      ready_seen <= &side_ready;
    end
  end

  // Track the pair stage in the hub
  // These copies of the pair registers stay in the hub, so that the pair registers themselves
  // drive only their heads and can be placed out along the north strip.
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      side_sent <= 1'b0;
      pair_sent <= 1'b0;
      swap_sent <= 1'b0;
    end else begin
      side_sent <= send;
      pair_sent <= side_sent;
      swap_sent <= send & in_swap;
    end
  end

  // Every head sees the marked quad in the same cycle
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      swap_delivered <= 1'b0;
    end else begin
      swap_delivered <= swap_sent;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      drain <= '0;
    end else if (side_sent || pair_sent) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  assign busy = side_sent | pair_sent | (drain != '0);

endmodule
