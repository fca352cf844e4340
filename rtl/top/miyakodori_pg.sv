// Miyakodori-PG top

module miyakodori_pg
  import pg_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  // Quad input
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [QUAD_W-1:0]      quad_data,
  input  logic                   quad_last,

  // Frame outputs, one stream a head
  output logic [HEADS-1:0]       frame_valid,
  input  logic [HEADS-1:0]       frame_ready,
  output logic [HEADS*FRAME_W-1:0] frame_data,
  output logic [HEADS-1:0]       frame_last,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // Reset synchronizers at the west edge
  logic core_srst_n;
  logic fabric_sync_srst_n;
  logic fabric_srst_n;
  logic hub_srst_n;
  logic hub_reset_due;
  logic [HEADS-1:0] head_srst_n;

  pg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (core_srst_n)
  );

  pg_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .srst_n    (fabric_sync_srst_n)
  );

  // Register the fabric reset once more, so that its raw assertion reaches only the synchronizer
  always_ff @(posedge fabric_clk) begin
    fabric_srst_n <= fabric_sync_srst_n;
  end

  pg_core_reset u_core_reset (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .hub_srst_n    (hub_srst_n),
    .hub_reset_due (hub_reset_due),
    .head_srst_n   (head_srst_n)
  );

  // AHB-Lite slave and bridge
  logic        bridge_alive;
  logic        bridge_request;
  logic        bridge_request_write;
  logic [15:0] bridge_request_addr;
  logic [31:0] bridge_request_wdata;
  logic        bridge_done;
  logic        bridge_done_error;
  logic [31:0] bridge_done_rdata;
  logic        request_toggle;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_toggle;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        fabric_held;
  logic        core_ack;

  pg_ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clk),
    .srst_n        (fabric_srst_n),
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
    .bridge_alive  (bridge_alive),
    .request       (bridge_request),
    .request_write (bridge_request_write),
    .request_addr  (bridge_request_addr),
    .request_wdata (bridge_request_wdata),
    .done          (bridge_done),
    .done_error    (bridge_done_error),
    .done_rdata    (bridge_done_rdata)
  );

  pg_bridge_fabric u_bridge_fabric (
    .fabric_clk     (fabric_clk),
    .fabric_srst_n  (fabric_srst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .fabric_held    (fabric_held),
    .core_ack       (core_ack),
    .bridge_alive   (bridge_alive),
    .request        (bridge_request),
    .request_write  (bridge_request_write),
    .request_addr   (bridge_request_addr),
    .request_wdata  (bridge_request_wdata),
    .done           (bridge_done),
    .done_error     (bridge_done_error),
    .done_rdata     (bridge_done_rdata),
    .request_toggle (request_toggle),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .answer_toggle  (answer_toggle),
    .answer_error   (answer_error),
    .answer_rdata   (answer_rdata)
  );

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  pg_bridge_core u_bridge_core (
    .core_clk       (core_clk),
    .hub_srst_n     (hub_srst_n),
    .hub_reset_due  (hub_reset_due),
    .fabric_held    (fabric_held),
    .core_ack       (core_ack),
    .request_toggle (request_toggle),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .answer_toggle  (answer_toggle),
    .answer_error   (answer_error),
    .answer_rdata   (answer_rdata),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata)
  );

  // Register hub
  logic                        mesh_write;
  logic [6:0]                  mesh_write_node;
  logic [31:0]                 mesh_write_data;
  logic [MESH_NODES-1:0]       mesh_read_pending;
  logic [MESH_NODES-1:0]       mesh_read_active;
  logic [31:0]                 mesh_read_data;
  logic                        commit_pulse;
  logic                        swap_delivered;
  logic                        quad_path_busy;
  logic                        quad_hold;
  logic [HEADS-1:0]            csr_valid;
  logic [HEADS-1:0]            csr_write;
  logic [HEADS*CSR_ADDR_W-1:0] csr_addr;
  logic [HEADS*32-1:0]         csr_wdata;
  logic [HEADS-1:0]            csr_mbist_start;
  logic [HEADS-1:0]            csr_ack;
  logic [HEADS-1:0]            csr_error;
  logic [HEADS*32-1:0]         csr_rdata;
  logic [HEADS-1:0]            csr_idle;
  logic [HEADS-1:0]            csr_mbist_busy;
  logic [HEADS-1:0]            csr_mbist_fail;

  pg_csr_hub u_csr_hub (
    .core_clk          (core_clk),
    .srst_n            (hub_srst_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata),
    .mesh_write        (mesh_write),
    .mesh_write_node   (mesh_write_node),
    .mesh_write_data   (mesh_write_data),
    .mesh_read_pending (mesh_read_pending),
    .mesh_read_active  (mesh_read_active),
    .mesh_read_data    (mesh_read_data),
    .commit_pulse      (commit_pulse),
    .swap_delivered    (swap_delivered),
    .quad_path_busy    (quad_path_busy),
    .quad_hold         (quad_hold),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_mbist_start   (csr_mbist_start),
    .csr_ack           (csr_ack),
    .csr_error         (csr_error),
    .csr_rdata         (csr_rdata),
    .csr_idle          (csr_idle),
    .csr_mbist_busy    (csr_mbist_busy),
    .csr_mbist_fail    (csr_mbist_fail)
  );

  // Quad path: input, mesh, warp, broadcast
  logic              advance;
  logic              launch_valid;
  logic [QUAD_W-1:0] launch_data;
  logic              launch_last;
  logic              launch_mark;
  logic [2:0]        launch_cell_x;
  logic [2:0]        launch_cell_y;
  logic              input_busy;
  logic [2:0]        cell_x;
  logic [2:0]        cell_y;
  logic [31:0]       node00;
  logic [31:0]       node10;
  logic [31:0]       node01;
  logic [31:0]       node11;
  logic              warped_valid;
  logic [BQ_W-1:0]   warped_data;
  logic              warped_last;
  logic              warped_swap;
  logic              warp_busy;
  logic              broadcast_busy;
  logic              mesh_swap;

  pg_quad_input u_quad_input (
    .core_clk      (core_clk),
    .srst_n        (hub_srst_n),
    .scan_en       (scan_en),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .hold          (quad_hold),
    .commit_pulse  (commit_pulse),
    .advance       (advance),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .launch_last   (launch_last),
    .launch_mark   (launch_mark),
    .launch_cell_x (launch_cell_x),
    .launch_cell_y (launch_cell_y),
    .busy          (input_busy)
  );

  // Swap the mesh copies as the marked quad enters the warp, one cycle before it reads its nodes
  assign mesh_swap = advance & launch_valid & launch_mark;

  pg_mesh_store u_mesh_store (
    .core_clk     (core_clk),
    .srst_n       (hub_srst_n),
    .scan_en      (scan_en),
    .write        (mesh_write),
    .write_node   (mesh_write_node),
    .write_data   (mesh_write_data),
    .swap         (mesh_swap),
    .cell_x       (cell_x),
    .cell_y       (cell_y),
    .node00       (node00),
    .node10       (node10),
    .node01       (node01),
    .node11       (node11),
    .read_pending (mesh_read_pending),
    .read_active  (mesh_read_active),
    .read_data    (mesh_read_data)
  );

  pg_warp u_warp (
    .core_clk      (core_clk),
    .srst_n        (hub_srst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .launch_last   (launch_last),
    .launch_mark   (launch_mark),
    .launch_cell_x (launch_cell_x),
    .launch_cell_y (launch_cell_y),
    .cell_x        (cell_x),
    .cell_y        (cell_y),
    .node00        (node00),
    .node10        (node10),
    .node01        (node01),
    .node11        (node11),
    .out_valid     (warped_valid),
    .out_data      (warped_data),
    .out_last      (warped_last),
    .out_swap      (warped_swap),
    .busy          (warp_busy)
  );

  logic [HEADS-1:0]      bq_valid;
  logic [HEADS*BQ_W-1:0] bq_data;
  logic [HEADS-1:0]      bq_last;
  logic [HEADS-1:0]      bq_swap;
  logic [HEADS-1:0]      bq_ready;

  pg_broadcast u_broadcast (
    .core_clk       (core_clk),
    .srst_n         (hub_srst_n),
    .in_valid       (warped_valid),
    .in_data        (warped_data),
    .in_last        (warped_last),
    .in_swap        (warped_swap),
    .advance        (advance),
    .bq_valid       (bq_valid),
    .bq_data        (bq_data),
    .bq_last        (bq_last),
    .bq_swap        (bq_swap),
    .bq_ready       (bq_ready),
    .swap_delivered (swap_delivered),
    .busy           (broadcast_busy)
  );

  assign quad_path_busy = input_busy | warp_busy | broadcast_busy;

  // Heads, west to east, with the core scan chains running through them
  logic [HEAD_CHAINS-1:0] head_scan_out [HEADS];

  // Name every head by its place, as the floorplan and the pin order do
  pg_head u_head_0 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[0]),
    .bq_valid        (bq_valid[0]),
    .bq_ready        (bq_ready[0]),
    .bq_data         (bq_data[BQ_W*0 +: BQ_W]),
    .bq_last         (bq_last[0]),
    .bq_swap         (bq_swap[0]),
    .csr_valid       (csr_valid[0]),
    .csr_write       (csr_write[0]),
    .csr_addr        (csr_addr[CSR_ADDR_W*0 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*0 +: 32]),
    .csr_ack         (csr_ack[0]),
    .csr_error       (csr_error[0]),
    .csr_rdata       (csr_rdata[32*0 +: 32]),
    .csr_mbist_start (csr_mbist_start[0]),
    .csr_idle        (csr_idle[0]),
    .csr_mbist_busy  (csr_mbist_busy[0]),
    .csr_mbist_fail  (csr_mbist_fail[0]),
    .frame_valid     (frame_valid[0]),
    .frame_ready     (frame_ready[0]),
    .frame_data      (frame_data[FRAME_W*0 +: FRAME_W]),
    .frame_last      (frame_last[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[HEAD_CHAINS-1:0]),
    .scan_out        (head_scan_out[0])
  );

  pg_head u_head_1 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[1]),
    .bq_valid        (bq_valid[1]),
    .bq_ready        (bq_ready[1]),
    .bq_data         (bq_data[BQ_W*1 +: BQ_W]),
    .bq_last         (bq_last[1]),
    .bq_swap         (bq_swap[1]),
    .csr_valid       (csr_valid[1]),
    .csr_write       (csr_write[1]),
    .csr_addr        (csr_addr[CSR_ADDR_W*1 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*1 +: 32]),
    .csr_ack         (csr_ack[1]),
    .csr_error       (csr_error[1]),
    .csr_rdata       (csr_rdata[32*1 +: 32]),
    .csr_mbist_start (csr_mbist_start[1]),
    .csr_idle        (csr_idle[1]),
    .csr_mbist_busy  (csr_mbist_busy[1]),
    .csr_mbist_fail  (csr_mbist_fail[1]),
    .frame_valid     (frame_valid[1]),
    .frame_ready     (frame_ready[1]),
    .frame_data      (frame_data[FRAME_W*1 +: FRAME_W]),
    .frame_last      (frame_last[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[0]),
    .scan_out        (head_scan_out[1])
  );

  pg_head u_head_2 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[2]),
    .bq_valid        (bq_valid[2]),
    .bq_ready        (bq_ready[2]),
    .bq_data         (bq_data[BQ_W*2 +: BQ_W]),
    .bq_last         (bq_last[2]),
    .bq_swap         (bq_swap[2]),
    .csr_valid       (csr_valid[2]),
    .csr_write       (csr_write[2]),
    .csr_addr        (csr_addr[CSR_ADDR_W*2 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*2 +: 32]),
    .csr_ack         (csr_ack[2]),
    .csr_error       (csr_error[2]),
    .csr_rdata       (csr_rdata[32*2 +: 32]),
    .csr_mbist_start (csr_mbist_start[2]),
    .csr_idle        (csr_idle[2]),
    .csr_mbist_busy  (csr_mbist_busy[2]),
    .csr_mbist_fail  (csr_mbist_fail[2]),
    .frame_valid     (frame_valid[2]),
    .frame_ready     (frame_ready[2]),
    .frame_data      (frame_data[FRAME_W*2 +: FRAME_W]),
    .frame_last      (frame_last[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[1]),
    .scan_out        (head_scan_out[2])
  );

  pg_head u_head_3 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[3]),
    .bq_valid        (bq_valid[3]),
    .bq_ready        (bq_ready[3]),
    .bq_data         (bq_data[BQ_W*3 +: BQ_W]),
    .bq_last         (bq_last[3]),
    .bq_swap         (bq_swap[3]),
    .csr_valid       (csr_valid[3]),
    .csr_write       (csr_write[3]),
    .csr_addr        (csr_addr[CSR_ADDR_W*3 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*3 +: 32]),
    .csr_ack         (csr_ack[3]),
    .csr_error       (csr_error[3]),
    .csr_rdata       (csr_rdata[32*3 +: 32]),
    .csr_mbist_start (csr_mbist_start[3]),
    .csr_idle        (csr_idle[3]),
    .csr_mbist_busy  (csr_mbist_busy[3]),
    .csr_mbist_fail  (csr_mbist_fail[3]),
    .frame_valid     (frame_valid[3]),
    .frame_ready     (frame_ready[3]),
    .frame_data      (frame_data[FRAME_W*3 +: FRAME_W]),
    .frame_last      (frame_last[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[2]),
    .scan_out        (head_scan_out[3])
  );

  pg_head u_head_4 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[4]),
    .bq_valid        (bq_valid[4]),
    .bq_ready        (bq_ready[4]),
    .bq_data         (bq_data[BQ_W*4 +: BQ_W]),
    .bq_last         (bq_last[4]),
    .bq_swap         (bq_swap[4]),
    .csr_valid       (csr_valid[4]),
    .csr_write       (csr_write[4]),
    .csr_addr        (csr_addr[CSR_ADDR_W*4 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*4 +: 32]),
    .csr_ack         (csr_ack[4]),
    .csr_error       (csr_error[4]),
    .csr_rdata       (csr_rdata[32*4 +: 32]),
    .csr_mbist_start (csr_mbist_start[4]),
    .csr_idle        (csr_idle[4]),
    .csr_mbist_busy  (csr_mbist_busy[4]),
    .csr_mbist_fail  (csr_mbist_fail[4]),
    .frame_valid     (frame_valid[4]),
    .frame_ready     (frame_ready[4]),
    .frame_data      (frame_data[FRAME_W*4 +: FRAME_W]),
    .frame_last      (frame_last[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[3]),
    .scan_out        (head_scan_out[4])
  );

  pg_head u_head_5 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[5]),
    .bq_valid        (bq_valid[5]),
    .bq_ready        (bq_ready[5]),
    .bq_data         (bq_data[BQ_W*5 +: BQ_W]),
    .bq_last         (bq_last[5]),
    .bq_swap         (bq_swap[5]),
    .csr_valid       (csr_valid[5]),
    .csr_write       (csr_write[5]),
    .csr_addr        (csr_addr[CSR_ADDR_W*5 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*5 +: 32]),
    .csr_ack         (csr_ack[5]),
    .csr_error       (csr_error[5]),
    .csr_rdata       (csr_rdata[32*5 +: 32]),
    .csr_mbist_start (csr_mbist_start[5]),
    .csr_idle        (csr_idle[5]),
    .csr_mbist_busy  (csr_mbist_busy[5]),
    .csr_mbist_fail  (csr_mbist_fail[5]),
    .frame_valid     (frame_valid[5]),
    .frame_ready     (frame_ready[5]),
    .frame_data      (frame_data[FRAME_W*5 +: FRAME_W]),
    .frame_last      (frame_last[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[4]),
    .scan_out        (head_scan_out[5])
  );

  pg_head u_head_6 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[6]),
    .bq_valid        (bq_valid[6]),
    .bq_ready        (bq_ready[6]),
    .bq_data         (bq_data[BQ_W*6 +: BQ_W]),
    .bq_last         (bq_last[6]),
    .bq_swap         (bq_swap[6]),
    .csr_valid       (csr_valid[6]),
    .csr_write       (csr_write[6]),
    .csr_addr        (csr_addr[CSR_ADDR_W*6 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*6 +: 32]),
    .csr_ack         (csr_ack[6]),
    .csr_error       (csr_error[6]),
    .csr_rdata       (csr_rdata[32*6 +: 32]),
    .csr_mbist_start (csr_mbist_start[6]),
    .csr_idle        (csr_idle[6]),
    .csr_mbist_busy  (csr_mbist_busy[6]),
    .csr_mbist_fail  (csr_mbist_fail[6]),
    .frame_valid     (frame_valid[6]),
    .frame_ready     (frame_ready[6]),
    .frame_data      (frame_data[FRAME_W*6 +: FRAME_W]),
    .frame_last      (frame_last[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[5]),
    .scan_out        (head_scan_out[6])
  );

  pg_head u_head_7 (
    .core_clk        (core_clk),
    .core_srst_n     (head_srst_n[7]),
    .bq_valid        (bq_valid[7]),
    .bq_ready        (bq_ready[7]),
    .bq_data         (bq_data[BQ_W*7 +: BQ_W]),
    .bq_last         (bq_last[7]),
    .bq_swap         (bq_swap[7]),
    .csr_valid       (csr_valid[7]),
    .csr_write       (csr_write[7]),
    .csr_addr        (csr_addr[CSR_ADDR_W*7 +: CSR_ADDR_W]),
    .csr_wdata       (csr_wdata[32*7 +: 32]),
    .csr_ack         (csr_ack[7]),
    .csr_error       (csr_error[7]),
    .csr_rdata       (csr_rdata[32*7 +: 32]),
    .csr_mbist_start (csr_mbist_start[7]),
    .csr_idle        (csr_idle[7]),
    .csr_mbist_busy  (csr_mbist_busy[7]),
    .csr_mbist_fail  (csr_mbist_fail[7]),
    .frame_valid     (frame_valid[7]),
    .frame_ready     (frame_ready[7]),
    .frame_data      (frame_data[FRAME_W*7 +: FRAME_W]),
    .frame_last      (frame_last[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (head_scan_out[6]),
    .scan_out        (head_scan_out[7])
  );

  // Leave the fabric chain to the flow, which stitches it later
  logic unused_fabric_scan_in;

  assign unused_fabric_scan_in = scan_in[TOP_CHAINS-1];
  assign scan_out[HEAD_CHAINS-1:0] = head_scan_out[HEADS-1];
  assign scan_out[TOP_CHAINS-1] = 1'b0;

endmodule
