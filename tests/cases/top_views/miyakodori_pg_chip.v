// Chip-level stand-in for the block's timing views

module miyakodori_pg_chip (
    ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hsel,
    ahb_hwrite,
    core_clk,
    core_rst_n,
    fabric_clk,
    fabric_rst_n,
    quad_last,
    quad_ready,
    quad_valid,
    scan_en,
    test_mode,
    ahb_haddr,
    ahb_hrdata,
    ahb_hsize,
    ahb_htrans,
    ahb_hwdata,
    frame_data,
    frame_last,
    frame_ready,
    frame_valid,
    quad_data,
    scan_in,
    scan_out);
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  input ahb_hsel;
  input ahb_hwrite;
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input quad_last;
  output quad_ready;
  input quad_valid;
  input scan_en;
  input test_mode;
  input [15:0] ahb_haddr;
  output [31:0] ahb_hrdata;
  input [2:0] ahb_hsize;
  input [1:0] ahb_htrans;
  input [31:0] ahb_hwdata;
  output [255:0] frame_data;
  output [7:0] frame_last;
  input [7:0] frame_ready;
  output [7:0] frame_valid;
  input [159:0] quad_data;
  input [8:0] scan_in;
  output [8:0] scan_out;

  miyakodori_pg u_block (
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .quad_last(quad_last),
    .quad_ready(quad_ready),
    .quad_valid(quad_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ahb_haddr(ahb_haddr),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hsize(ahb_hsize),
    .ahb_htrans(ahb_htrans),
    .ahb_hwdata(ahb_hwdata),
    .frame_data(frame_data),
    .frame_last(frame_last),
    .frame_ready(frame_ready),
    .frame_valid(frame_valid),
    .quad_data(quad_data),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
