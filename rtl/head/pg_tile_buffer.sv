// Tile buffers

module pg_tile_buffer
  import pg_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // Read port
  input  logic                   read_req,
  input  logic                   read_buf,
  input  logic [BANKS*8-1:0]     read_addr,
  input  logic [BANKS-1:0]       read_keep,
  output logic [BANKS*64-1:0]    read_data,

  // Fill port
  input  logic                   fill_req,
  input  logic                   fill_we,
  input  logic                   fill_clear,
  input  logic                   fill_buf,
  input  logic [2:0]             fill_bank,
  input  logic [7:0]             fill_addr,
  input  logic [63:0]            fill_wdata,
  output logic [63:0]            fill_rdata,

  // Self-test port
  input  logic                   mbist_active,
  input  logic                   mbist_req,
  input  logic                   mbist_we,
  input  logic [7:0]             mbist_addr,
  input  logic [31:0]            mbist_wdata,
  output logic [MACROS*32-1:0]   mbist_rdata
);

  localparam int WORDS = 2 * BANKS;

  logic [63:0]        macro_word [WORDS];
  logic               read_sel_q;
  logic [BANKS-1:0]   read_keep_q;
  logic               fill_buf_q;
  logic [2:0]         fill_bank_q;
  logic [BANKS*64-1:0] upper_q;

  // Macros, two halves a bank word
  for (genvar n = 0; n < WORDS; n++) begin : g_bank
    localparam int BUFFER = n / BANKS;
    localparam int BANK = n % BANKS;

    logic       read_own;
    logic       fill_hit;
    logic       func_ce;
    logic       func_we;
    logic [7:0] func_addr;

    assign read_own = read_req & (read_buf == 1'(BUFFER));
    assign fill_hit = fill_req & (fill_buf == 1'(BUFFER)) & (fill_clear | (fill_bank == 3'(BANK)));
    assign func_ce = read_own | fill_hit;
    assign func_we = fill_hit & (fill_we | fill_clear);
    assign func_addr = read_own ? read_addr[8*BANK +: 8] : fill_addr;

    for (genvar k = 0; k < 2; k++) begin : g_half
      logic [31:0] func_wdata;

      assign func_wdata = fill_wdata[32*k +: 32] & {32{~fill_clear}};

      pg_sram_256x32 u_sram (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .func_ce     (func_ce),
        .func_we     (func_we),
        .func_addr   (func_addr),
        .func_wdata  (func_wdata),
        .test_select (mbist_active),
        .test_ce     (mbist_req),
        .test_we     (mbist_we),
        .test_addr   (mbist_addr),
        .test_wdata  (mbist_wdata),
        .rdata       (macro_word[n][32*k +: 32])
      );
    end
  end

  // Track the read selects beside the macros
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_sel_q <= 1'b0;
      read_keep_q <= '0;
      fill_buf_q <= 1'b0;
      fill_bank_q <= '0;
    end else begin
      read_sel_q <= read_buf & ~mbist_active;
      read_keep_q <= mbist_active ? '1 : (read_keep & {BANKS{read_req}});
      fill_buf_q <= fill_buf;
      fill_bank_q <= fill_bank;
    end
  end

  // Select the buffer and zero words outside the tile
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data[64*bank +: 64] <= (macro_word[bank] & {64{read_keep_q[bank] & ~read_sel_q}})
                                | (macro_word[BANKS + bank] & {64{read_keep_q[bank] & read_sel_q}});
    end
  end

  // Hold the second buffer for the self-test, which reads all macros at once
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      upper_q[64*bank +: 64] <= macro_word[BANKS + bank];
    end
  end

  assign mbist_rdata = {upper_q, read_data};

  // Return the fill word
  always_ff @(posedge clk) begin
    fill_rdata <= macro_word[{fill_buf_q, fill_bank_q}];
  end

endmodule
