// Tile macro simulation model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  string path;
  bit checked = 1'b0;
  bit faulty = 1'b0;

  // Strip escapes so that RTL and netlist paths compare alike
  function automatic string plain(string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") begin
        result = {result, text.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit holds(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = plain($sformatf("%m"));
  end

  // Write replaces the word; a read returns the old word; an idle cycle leaves the output unknown
  always_ff @(posedge clk) begin
    if (sram_fault_pkg::fault_enable && !checked) begin
      checked <= 1'b1;
      faulty <= holds(path, plain(sram_fault_pkg::fault_head)) && holds(path, plain(sram_fault_pkg::fault_macro));
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && sram_fault_pkg::fault_enable && addr_in == 8'(sram_fault_pkg::fault_addr)) begin
          mem[addr_in][sram_fault_pkg::fault_bit] <= sram_fault_pkg::fault_value;
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
