// Mesh store

module pg_mesh_store
  import pg_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 srst_n,
  input  logic                 scan_en,

  // Pending copy, written from the hub
  input  logic                 write,
  input  logic [6:0]           write_node,
  input  logic [31:0]          write_data,

  // Copy pending to active before the marked quad reads
  input  logic                 swap,

  // The four nodes of one cell of the active copy for the warp
  input  logic [2:0]           cell_x,
  input  logic [2:0]           cell_y,
  output logic [31:0]          node00,
  output logic [31:0]          node10,
  output logic [31:0]          node01,
  output logic [31:0]          node11,

  // Read back for the hub, one select a word
  input  logic [MESH_NODES-1:0] read_pending,
  input  logic [MESH_NODES-1:0] read_active,
  output logic [31:0]          read_data
);

  localparam int COLUMNS = 9;

  logic [31:0]            pending [MESH_NODES];
  logic [31:0]            active [MESH_NODES];
  logic [31:0]            write_word;
  logic [MESH_NODES-1:0]  pending_clk;
  logic                   active_clk;

  // Write zeros during reset, when every gate is open
  assign write_word = write_data & {32{srst_n}};

  // Pending copy, one gate a node
  for (genvar n = 0; n < MESH_NODES; n++) begin : g_pending
    pg_clock_gate u_gate (
      .clk       (core_clk),
      .srst_n    (srst_n),
      .enable    (write && write_node == 7'(n)),
      .scan_en   (scan_en),
      .gated_clk (pending_clk[n])
    );

    logic [31:0] word;

    always_ff @(posedge pending_clk[n]) begin
      word <= write_word;
    end

    assign pending[n] = word;
  end

  // Active copy on one gate, cleared by reset through the pending copy a cycle later
  pg_clock_gate u_active_gate (
    .clk       (core_clk),
    .srst_n    (srst_n),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int n = 0; n < MESH_NODES; n++) begin
      active[n] <= pending[n];
    end
  end

  // Select the cell's corners
  always_comb begin
    node00 = '0;
    node10 = '0;
    node01 = '0;
    node11 = '0;
    for (int j = 0; j < COLUMNS - 1; j++) begin
      for (int i = 0; i < COLUMNS - 1; i++) begin
        if (cell_y == 3'(j) && cell_x == 3'(i)) begin
          node00 = active[COLUMNS*j + i];
          node10 = active[COLUMNS*j + i + 1];
          node01 = active[COLUMNS*(j+1) + i];
          node11 = active[COLUMNS*(j+1) + i + 1];
        end
      end
    end
  end

  // Read back either copy
  always_comb begin
    read_data = '0;
    for (int n = 0; n < MESH_NODES; n++) begin
      read_data = read_data | (pending[n] & {32{read_pending[n]}}) | (active[n] & {32{read_active[n]}});
    end
  end

endmodule
