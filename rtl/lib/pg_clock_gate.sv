// Clock gate

module pg_clock_gate (
  input  logic clk,
  input  logic srst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_or_reset;

  // Open the gate during reset so that every gated register takes its reset
  assign enable_or_reset = enable | ~srst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
