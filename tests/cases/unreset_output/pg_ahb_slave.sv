// AHB-Lite slave with an unreset ready

module pg_ahb_slave (
  input  logic        fabric_clk,
  input  logic        srst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        bridge_alive,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  logic ready;

  // Hold the ready without a reset, so that it stays unknown until a done arrives
  always_ff @(posedge fabric_clk) begin
    if (done) begin
      ready <= 1'b1;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign request = 1'b0;
  assign request_write = 1'b0;
  assign request_addr = '0;
  assign request_wdata = '0;

endmodule
