// Head partition

module pg_head
  import pg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_srst_n,

  // Broadcast quads from the top
  input  logic                   bq_valid,
  output logic                   bq_ready,
  input  logic [BQ_W-1:0]        bq_data,
  input  logic                   bq_last,
  input  logic                   bq_swap,

  // Register bus from the hub
  input  logic                   csr_valid,
  input  logic                   csr_write,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic                   csr_error,
  output logic [31:0]            csr_rdata,
  input  logic                   csr_mbist_start,
  output logic                   csr_idle,
  output logic                   csr_mbist_busy,
  output logic                   csr_mbist_fail,

  // Frame stream
  output logic                   frame_valid,
  input  logic                   frame_ready,
  output logic [FRAME_W-1:0]     frame_data,
  output logic                   frame_last,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [HEAD_CHAINS-1:0] scan_in,
  output logic [HEAD_CHAINS-1:0] scan_out
);

endmodule
