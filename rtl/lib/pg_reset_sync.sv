// Reset synchronizer

module pg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // Assert at once, release after three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  // Bypass in test so that scan controls the reset
  assign srst_n = test_mode ? rst_n : stage_3;

endmodule
