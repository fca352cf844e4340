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

  localparam int TILE_COORD_W = 23;
  localparam int ENTRY_W = 2 + 8 * TILE_COORD_W;

  // North pin registers
  logic                  srst_n;
  logic                  csr_valid_pin;
  logic                  csr_write_pin;
  logic [CSR_ADDR_W-1:0] csr_addr_pin;
  logic [31:0]           csr_wdata_pin;
  logic                  mbist_start_pin;
  logic                  mbist_busy_pin;

  // Configuration
  logic                 enable;
  logic [19:0]          window_x;
  logic [19:0]          window_y;
  logic [19:0]          window_x_active;
  logic [19:0]          window_y_active;
  logic [10:0]          frame_width;
  logic [10:0]          frame_height;
  logic [19:0]          origin_x;
  logic [19:0]          origin_y;
  logic [7:0]           step_x;
  logic [5:0]           step_y;
  logic [15:0]          row_step_x;
  logic [15:0]          row_step_y;
  logic [7:0]           threshold;

  // Quad path
  logic                 arrive;
  logic                 filter_push;
  logic [ENTRY_W-1:0]   filter_entry;
  logic                 filter_drop;
  logic                 entry_valid;
  logic [ENTRY_W-1:0]   entry;
  logic                 entry_pop;
  logic [4:0]           quads_queued;
  logic                 queue_idle;

  // Fill side
  logic                 fill_grant;
  logic                 fill_buf;
  logic                 fill_done;
  logic                 raster_idle;
  logic                 fill_req;
  logic                 fill_we;
  logic                 fill_clear;
  logic [2:0]           fill_bank;
  logic [7:0]           fill_addr;
  logic [63:0]          fill_wdata;
  logic [63:0]          fill_rdata;

  // Self-test
  logic                 mbist_busy;
  logic                 mbist_done;
  logic                 mbist_fail;
  logic                 mbist_end;
  logic [4:0]           fail_macro;
  logic [7:0]           fail_addr;
  logic [31:0]          fail_data;
  logic [15:0]          fail_count;
  logic                 mbist_active;
  logic                 mbist_req;
  logic                 mbist_we;
  logic [7:0]           mbist_addr;
  logic [31:0]          mbist_wdata;
  logic [MACROS*32-1:0] mbist_rdata;

  // Tile control
  logic                 tile_ready;
  logic                 tile_buf;
  logic                 frame_start;
  logic                 read_release;
  logic                 read_release_buf;
  logic                 read_tile;
  logic                 fill_tile;

  // Runs
  logic                 trajectory_active;
  logic                 issue_ok;
  logic                 run_valid;
  logic                 run_last;
  logic                 run_buf;
  logic [3:0]           run_tag;
  logic [7:0]           run_threshold;
  logic [16:0]          run_top;
  logic [11:0]          run_word;
  logic [3:0]           run_column;
  logic [7:0]           run_xfrac;
  logic [7:0]           run_yfrac;
  logic [1:0]           run_rise;
  logic [8:0]           run_step_x;
  logic [5:0]           run_step_y;
  logic [3:0]           cycle_count;

  // Read pipeline
  logic                 read_req;
  logic                 read_buf;
  logic [BANKS*8-1:0]   read_addr;
  logic [BANKS-1:0]     read_keep;
  logic [BANKS*64-1:0]  read_data;
  logic                 lane_valid;
  logic                 lane_last;
  logic [3:0]           lane_tag;
  logic [7:0]           lane_threshold;
  logic [7:0]           lane_yfrac;
  logic [5:0]           lane_step_y;
  logic [LANES*4-1:0]   lane_a;
  logic [LANES*4-1:0]   lane_b;
  logic [LANES*4-1:0]   lane_c;
  logic [LANES*4-1:0]   lane_d;
  logic [LANES*4-1:0]   lane_fx;
  logic                 gather_busy;
  logic                 state_valid;
  logic                 state_last;
  logic [3:0]           state_tag;
  logic [LANES-1:0]     states;
  logic                 lanes_busy;
  logic [3:0]           latency;
  logic                 frame_done;
  logic                 packer_empty;
  logic                 frame_active;
  logic                 idle;

  // Register the north inputs beside their pins
  // The reset takes one register here, and the top gives its own reset the same extra stage.
  always_ff @(posedge core_clk) begin
    srst_n <= core_srst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      csr_valid_pin <= 1'b0;
      mbist_start_pin <= 1'b0;
    end else begin
      csr_valid_pin <= csr_valid;
      mbist_start_pin <= csr_mbist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    csr_write_pin <= csr_write;
    csr_addr_pin <= csr_addr;
    csr_wdata_pin <= csr_wdata;
  end

  // Registers
  pg_head_csr u_csr (
    .clk             (core_clk),
    .srst_n          (srst_n),
    .scan_en         (scan_en),
    .csr_valid       (csr_valid_pin),
    .csr_write       (csr_write_pin),
    .csr_addr        (csr_addr_pin),
    .csr_wdata       (csr_wdata_pin),
    .csr_ack         (csr_ack),
    .csr_error       (csr_error),
    .csr_rdata       (csr_rdata),
    .enable          (enable),
    .window_x        (window_x),
    .window_y        (window_y),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .step_x          (step_x),
    .step_y          (step_y),
    .row_step_x      (row_step_x),
    .row_step_y      (row_step_y),
    .threshold       (threshold),
    .idle            (idle),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .frame_active    (frame_active),
    .read_tile       (read_tile),
    .fill_tile       (fill_tile),
    .quads_queued    (quads_queued),
    .window_x_active (window_x_active),
    .window_y_active (window_y_active),
    .latency         (latency),
    .frame_done      (frame_done),
    .fail_macro      (fail_macro),
    .fail_addr       (fail_addr),
    .fail_data       (fail_data),
    .fail_count      (fail_count)
  );

  // Quad path
  pg_swath_filter u_filter (
    .clk             (core_clk),
    .srst_n          (srst_n),
    .bq_valid        (bq_valid),
    .bq_data         (bq_data),
    .bq_last         (bq_last),
    .bq_swap         (bq_swap),
    .arrive          (arrive),
    .window_x        (window_x),
    .window_y        (window_y),
    .window_x_active (window_x_active),
    .window_y_active (window_y_active),
    .push            (filter_push),
    .push_entry      (filter_entry),
    .drop            (filter_drop)
  );

  pg_quad_fifo u_queue (
    .clk        (core_clk),
    .srst_n     (srst_n),
    .scan_en    (scan_en),
    .arrive     (arrive),
    .hold       (mbist_busy),
    .bq_ready   (bq_ready),
    .push       (filter_push),
    .push_entry (filter_entry),
    .drop       (filter_drop),
    .pop_valid  (entry_valid),
    .pop_entry  (entry),
    .pop        (entry_pop),
    .count      (quads_queued),
    .idle       (queue_idle)
  );

  pg_rasterizer u_raster (
    .clk         (core_clk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_pop   (entry_pop),
    .fill_grant  (fill_grant),
    .fill_done   (fill_done),
    .raster_idle (raster_idle),
    .fill_req    (fill_req),
    .fill_we     (fill_we),
    .fill_clear  (fill_clear),
    .fill_bank   (fill_bank),
    .fill_addr   (fill_addr),
    .fill_wdata  (fill_wdata),
    .fill_rdata  (fill_rdata)
  );

  // Memory self-test
  pg_mbist u_mbist (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .mbist_start  (mbist_start_pin),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_end    (mbist_end),
    .fail_macro   (fail_macro),
    .fail_addr    (fail_addr),
    .fail_data    (fail_data),
    .fail_count   (fail_count),
    .mbist_active (mbist_active),
    .mbist_req    (mbist_req),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata)
  );

  // Tile buffers
  pg_tile_buffer u_tile_buffer (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_req     (read_req),
    .read_buf     (read_buf),
    .read_addr    (read_addr),
    .read_keep    (read_keep),
    .read_data    (read_data),
    .fill_req     (fill_req),
    .fill_we      (fill_we),
    .fill_clear   (fill_clear),
    .fill_buf     (fill_buf),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_wdata   (fill_wdata),
    .fill_rdata   (fill_rdata),
    .mbist_active (mbist_active),
    .mbist_req    (mbist_req),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata)
  );

  pg_tile_control u_tile_control (
    .clk              (core_clk),
    .srst_n           (srst_n),
    .enable           (enable),
    .fill_grant       (fill_grant),
    .fill_buf         (fill_buf),
    .fill_done        (fill_done),
    .tile_ready       (tile_ready),
    .tile_buf         (tile_buf),
    .frame_start      (frame_start),
    .read_release     (read_release),
    .read_release_buf (read_release_buf),
    .mbist_active     (mbist_active),
    .mbist_end        (mbist_end),
    .read_tile        (read_tile),
    .fill_tile        (fill_tile)
  );

  // Read pipeline
  pg_trajectory u_trajectory (
    .clk           (core_clk),
    .srst_n        (srst_n),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .step_x        (step_x),
    .step_y        (step_y),
    .row_step_x    (row_step_x),
    .row_step_y    (row_step_y),
    .threshold     (threshold),
    .tile_ready    (tile_ready),
    .tile_buf      (tile_buf),
    .frame_start   (frame_start),
    .active        (trajectory_active),
    .issue_ok      (issue_ok),
    .run_valid     (run_valid),
    .run_last      (run_last),
    .run_buf       (run_buf),
    .run_tag       (run_tag),
    .run_threshold (run_threshold),
    .run_top       (run_top),
    .run_word      (run_word),
    .run_column    (run_column),
    .run_xfrac     (run_xfrac),
    .run_yfrac     (run_yfrac),
    .run_rise      (run_rise),
    .run_step_x    (run_step_x),
    .run_step_y    (run_step_y),
    .cycle_count   (cycle_count)
  );

  pg_gather u_gather (
    .clk              (core_clk),
    .srst_n           (srst_n),
    .run_valid        (run_valid),
    .run_last         (run_last),
    .run_buf          (run_buf),
    .run_tag          (run_tag),
    .run_threshold    (run_threshold),
    .run_top          (run_top),
    .run_word         (run_word),
    .run_column       (run_column),
    .run_xfrac        (run_xfrac),
    .run_yfrac        (run_yfrac),
    .run_rise         (run_rise),
    .run_step_x       (run_step_x),
    .run_step_y       (run_step_y),
    .read_req         (read_req),
    .read_buf         (read_buf),
    .read_addr        (read_addr),
    .read_keep        (read_keep),
    .read_data        (read_data),
    .read_release     (read_release),
    .read_release_buf (read_release_buf),
    .lane_valid       (lane_valid),
    .lane_last        (lane_last),
    .lane_tag         (lane_tag),
    .lane_threshold   (lane_threshold),
    .lane_yfrac       (lane_yfrac),
    .lane_step_y      (lane_step_y),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .lane_c           (lane_c),
    .lane_d           (lane_d),
    .lane_fx          (lane_fx),
    .busy             (gather_busy)
  );

  pg_lane_array u_lanes (
    .clk            (core_clk),
    .srst_n         (srst_n),
    .lane_valid     (lane_valid),
    .lane_last      (lane_last),
    .lane_tag       (lane_tag),
    .lane_threshold (lane_threshold),
    .lane_yfrac     (lane_yfrac),
    .lane_step_y    (lane_step_y),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_c         (lane_c),
    .lane_d         (lane_d),
    .lane_fx        (lane_fx),
    .state_valid    (state_valid),
    .state_last     (state_last),
    .state_tag      (state_tag),
    .states         (states),
    .busy           (lanes_busy)
  );

  pg_packer u_packer (
    .clk         (core_clk),
    .srst_n      (srst_n),
    .state_valid (state_valid),
    .state_last  (state_last),
    .state_tag   (state_tag),
    .states      (states),
    .run_issue   (trajectory_active & issue_ok),
    .cycle_count (cycle_count),
    .issue_ok    (issue_ok),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .frame_data  (frame_data),
    .frame_last  (frame_last),
    .latency     (latency),
    .frame_done  (frame_done),
    .empty       (packer_empty)
  );

  // Hold a frame active until its last word has left
  assign frame_active = trajectory_active | gather_busy | lanes_busy | ~packer_empty;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= queue_idle & raster_idle & ~frame_active & ~read_tile & ~fill_tile & ~mbist_busy;
    end
  end

  // Drive the north outputs from registers
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      mbist_busy_pin <= 1'b0;
    end else begin
      mbist_busy_pin <= mbist_busy;
    end
  end

  assign csr_idle = idle;
  assign csr_mbist_busy = mbist_busy_pin;
  assign csr_mbist_fail = mbist_fail;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
