// Tile macro wrapper

module pg_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  // Functional port
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,

  // Self-test port
  input  logic        test_select,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [7:0]  test_addr,
  input  logic [31:0] test_wdata,

  output logic [31:0] rdata
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        shift_hold;

  // Pick the owning port
  assign write_enable = test_select ? test_we : func_we;
  assign address = test_select ? test_addr : func_addr;
  assign write_data = test_select ? test_wdata : func_wdata;

  // Hold the macro off during scan shift so that shifted values never reach it
  assign shift_hold = test_mode & scan_en;
  assign chip_enable = (test_select ? test_ce : func_ce) & ~shift_hold;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
