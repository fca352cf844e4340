// Quad FIFO

module pg_quad_fifo
  import pg_pkg::*;
#(
  localparam int TILE_COORD_W = 23,
  localparam int ENTRY_W = 2 + 8 * TILE_COORD_W,
  localparam int DEPTH = 24
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,

  // Credits
  input  logic               arrive,
  input  logic               hold,
  output logic               bq_ready,

  // Filter side
  input  logic               push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic               drop,

  // Rasterizer side
  output logic               pop_valid,
  output logic [ENTRY_W-1:0] pop_entry,
  input  logic               pop,

  // Status
  output logic [4:0]         count,
  output logic               idle
);

  logic [ENTRY_W-1:0] entries [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [4:0]         write_pointer;
  logic [4:0]         read_pointer;
  logic [4:0]         used;
  logic [4:0]         used_next;
  logic               take;

  assign take = pop && pop_valid;

  // Store through one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    pg_clock_gate u_gate (
      .clk       (clk),
      .srst_n    (srst_n),
      .enable    (push && write_pointer == 5'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_entry;
    end

    assign entries[index] = stored;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? '0 : read_pointer + 5'd1;
      end
      count <= count + 5'(push) - 5'(take);
    end
  end

  assign pop_valid = count != '0;
  assign pop_entry = entries[read_pointer];

  // Count every quad from its pin register, so entries inside the filter hold a credit too
  // A quad in that register is not yet counted, so the top counts it as a forward stage.
  assign used_next = used + 5'(arrive) - 5'(take) - 5'(drop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      used <= '0;
      bq_ready <= 1'b0;
    end else begin
      used <= used_next;
      bq_ready <= !hold && used_next <= 5'(DEPTH - BQ_CREDIT);
    end
  end

  assign idle = used == '0;

endmodule
