// Control outputs after reset

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         quad_valid;
  logic         quad_ready;
  logic [159:0] quad_data;
  logic         quad_last;
  logic [7:0]   frame_valid;
  logic [7:0]   frame_ready;
  logic [255:0] frame_data;
  logic [7:0]   frame_last;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  int unknown_cycles;
  bit checking;

  assign ahb_hready = 1'b1;

  miyakodori_pg dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_data    (frame_data),
    .frame_last    (frame_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #0.37035 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Report every control output that is unknown while checking
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({quad_ready, frame_valid, frame_last, ahb_hreadyout, ahb_hresp, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("unknown at %0t: quad_ready %b frame_valid %b frame_last %b hreadyout %b hresp %b scan_out %b",
                   $realtime, quad_ready, frame_valid, frame_last, ahb_hreadyout, ahb_hresp, scan_out);
        end
      end
    end
  end

  initial begin
    unknown_cycles = 0;
    checking = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    quad_last = 1'b0;
    frame_ready = 8'hFF;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Hold both resets, then release them and wait until both have ended
    $display("Holding both resets");
    repeat (10) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);

    $display("Checking control outputs for 2000 core cycles");
    checking = 1'b1;
    repeat (2000) @(posedge core_clk);
    checking = 1'b0;

    if (unknown_cycles == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
