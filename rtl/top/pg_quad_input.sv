// Quad input

module pg_quad_input
  import pg_pkg::*;
(
  input  logic              core_clk,
  input  logic              srst_n,
  input  logic              scan_en,

  // Host stream
  input  logic              quad_valid,
  output logic              quad_ready,
  input  logic [QUAD_W-1:0] quad_data,
  input  logic              quad_last,

  // Control from the hub
  input  logic              hold,
  input  logic              commit_pulse,

  // Launch into the warp
  input  logic              advance,
  output logic              launch_valid,
  output logic [QUAD_W-1:0] launch_data,
  output logic              launch_last,
  output logic              launch_mark,
  output logic [2:0]        launch_cell_x,
  output logic [2:0]        launch_cell_y,

  output logic              busy
);

  localparam int ENTRY_W = QUAD_W + 8;

  logic [QUAD_W-1:0]  pin_data;
  logic               pin_last;
  logic               pin_valid;
  logic               tile_start;
  logic               mark_pending;
  logic               pin_mark;
  logic [2:0]         pin_cell_x;
  logic [2:0]         pin_cell_y;
  logic [ENTRY_W-1:0] pin_entry;
  logic [ENTRY_W-1:0] skid [2];
  logic [1:0]         skid_clk;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic               write_pointer;
  logic               read_pointer;
  logic               bypass;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] launch_entry;

  // Register the pins
  always_ff @(posedge core_clk) begin
    pin_data <= quad_data;
    pin_last <= quad_last;
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= quad_valid & quad_ready;
    end
  end

  // Mark the first quad of the first tile after a commit
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      tile_start <= 1'b1;
      mark_pending <= 1'b0;
    end else begin
      if (pin_valid) begin
        tile_start <= pin_last;
      end
      if (commit_pulse) begin
        mark_pending <= 1'b1;
      end else if (pin_valid && tile_start) begin
        mark_pending <= 1'b0;
      end
    end
  end

  assign pin_mark = tile_start & mark_pending;

  // Find the cell from the smallest coordinates
  always_comb begin
    pin_cell_x = pin_data[COORD_W-1 -: 3];
    pin_cell_y = pin_data[2*COORD_W-1 -: 3];
    for (int k = 1; k < 4; k++) begin
      if (pin_data[2*COORD_W*k+COORD_W-1 -: 3] < pin_cell_x) begin
        pin_cell_x = pin_data[2*COORD_W*k+COORD_W-1 -: 3];
      end
      if (pin_data[2*COORD_W*k+2*COORD_W-1 -: 3] < pin_cell_y) begin
        pin_cell_y = pin_data[2*COORD_W*k+2*COORD_W-1 -: 3];
      end
    end
  end

  assign pin_entry = {pin_cell_y, pin_cell_x, pin_mark, pin_last, pin_data};

  // Skid buffer of two entries, bypassed while empty
  assign bypass = advance & pin_valid & (count == 2'd0);
  assign push = pin_valid & ~bypass;
  assign pop = advance & (count != 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    pg_clock_gate u_gate (
      .clk       (core_clk),
      .srst_n    (srst_n),
      .enable    (push && write_pointer == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[e])
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge skid_clk[e]) begin
      entry <= pin_entry;
    end

    assign skid[e] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Accept a quad only with room for it and the one that may still be at the pins
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= (count_next == 2'd0) & ~hold;
    end
  end

  // Launch the oldest quad
  assign launch_entry = (count == 2'd0) ? pin_entry : skid[read_pointer];
  assign launch_valid = pin_valid | (count != 2'd0);
  assign launch_data = launch_entry[QUAD_W-1:0];
  assign launch_last = launch_entry[QUAD_W];
  assign launch_mark = launch_entry[QUAD_W+1];
  assign launch_cell_x = launch_entry[QUAD_W+4:QUAD_W+2];
  assign launch_cell_y = launch_entry[QUAD_W+7:QUAD_W+5];

  assign busy = launch_valid;

endmodule
