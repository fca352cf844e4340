// Head registers

module pg_head_csr
  import pg_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  scan_en,

  // Register bus
  input  logic                  csr_valid,
  input  logic                  csr_write,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ack,
  output logic                  csr_error,
  output logic [31:0]           csr_rdata,

  // Configuration
  output logic                  enable,
  output logic [19:0]           window_x,
  output logic [19:0]           window_y,
  output logic [10:0]           frame_width,
  output logic [10:0]           frame_height,
  output logic [19:0]           origin_x,
  output logic [19:0]           origin_y,
  output logic [7:0]            step_x,
  output logic [5:0]            step_y,
  output logic [15:0]           row_step_x,
  output logic [15:0]           row_step_y,
  output logic [7:0]            threshold,

  // Status
  input  logic                  idle,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic                  frame_active,
  input  logic                  read_tile,
  input  logic                  fill_tile,
  input  logic [4:0]            quads_queued,
  input  logic [19:0]           window_x_active,
  input  logic [19:0]           window_y_active,
  input  logic [3:0]            latency,
  input  logic                  frame_done,
  input  logic [4:0]            fail_macro,
  input  logic [7:0]            fail_addr,
  input  logic [31:0]           fail_data,
  input  logic [15:0]           fail_count
);

  // Register offsets
  localparam logic [7:0] CTRL             = 8'h00;
  localparam logic [7:0] STATUS           = 8'h04;
  localparam logic [7:0] WINDOW_X         = 8'h08;
  localparam logic [7:0] WINDOW_Y         = 8'h0C;
  localparam logic [7:0] WINDOW_X_ACTIVE  = 8'h10;
  localparam logic [7:0] WINDOW_Y_ACTIVE  = 8'h14;
  localparam logic [7:0] FRAME_SIZE       = 8'h18;
  localparam logic [7:0] ORIGIN_X         = 8'h1C;
  localparam logic [7:0] ORIGIN_Y         = 8'h20;
  localparam logic [7:0] MIRROR_STEP      = 8'h24;
  localparam logic [7:0] ROW_STEP         = 8'h28;
  localparam logic [7:0] THRESHOLD        = 8'h2C;
  localparam logic [7:0] LATENCY          = 8'h30;
  localparam logic [7:0] FRAME_COUNT      = 8'h34;
  localparam logic [7:0] MBIST_FAIL_WHERE = 8'h38;
  localparam logic [7:0] MBIST_FAIL_DATA  = 8'h3C;
  localparam logic [7:0] MBIST_FAIL_COUNT = 8'h40;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        writable;
  logic        readable;
  logic        config_write;
  logic        config_clk;
  logic [31:0] read_value;
  logic [15:0] frame_count;

  // Capture the request on the free-running clock
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= csr_valid;
      if (csr_valid) begin
        request_write <= csr_write;
        request_addr <= 8'(csr_addr);
        request_wdata <= csr_wdata;
      end
    end
  end

  // Decode the offset
  always_comb begin
    writable = 1'b0;
    readable = 1'b1;
    case (request_addr)
      CTRL, WINDOW_X, WINDOW_Y, FRAME_SIZE, ORIGIN_X, ORIGIN_Y, MIRROR_STEP, ROW_STEP, THRESHOLD: begin
        writable = 1'b1;
      end
      STATUS, WINDOW_X_ACTIVE, WINDOW_Y_ACTIVE, LATENCY, FRAME_COUNT, MBIST_FAIL_WHERE, MBIST_FAIL_DATA, MBIST_FAIL_COUNT: begin
        writable = 1'b0;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // Open the configuration clock only for a write that lands
  assign config_write = request_valid & request_write & writable;

  pg_clock_gate u_config_gate (
    .clk       (clk),
    .srst_n    (srst_n),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Configuration registers
  // Qualify the write too, because the gate also opens during reset and scan shift,
  // and a testbench that releases reset on the clock edge can reach these registers late.
  always_ff @(posedge config_clk) begin
    if (!srst_n) begin
      enable <= 1'b1;
      window_x <= '0;
      window_y <= '0;
      frame_width <= 11'd1920;
      frame_height <= 11'd1080;
      origin_x <= '0;
      origin_y <= '0;
      step_x <= 8'h1F;
      step_y <= '0;
      row_step_x <= '0;
      row_step_y <= 16'h0020;
      threshold <= 8'h80;
    end else if (config_write) begin
      case (request_addr)
        CTRL: begin
          enable <= request_wdata[0];
        end
        WINDOW_X: begin
          window_x <= request_wdata[19:0];
        end
        WINDOW_Y: begin
          window_y <= request_wdata[19:0];
        end
        FRAME_SIZE: begin
          frame_width <= request_wdata[10:0];
          frame_height <= request_wdata[26:16];
        end
        ORIGIN_X: begin
          origin_x <= request_wdata[19:0];
        end
        ORIGIN_Y: begin
          origin_y <= request_wdata[19:0];
        end
        MIRROR_STEP: begin
          step_x <= request_wdata[7:0];
          step_y <= request_wdata[13:8];
        end
        ROW_STEP: begin
          row_step_x <= request_wdata[15:0];
          row_step_y <= request_wdata[31:16];
        end
        THRESHOLD: begin
          threshold <= request_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Count finished frames
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Read back
  always_comb begin
    read_value = '0;
    case (request_addr)
      CTRL: read_value[0] = enable;
      STATUS: read_value = {19'd0, quads_queued, 1'b0, fill_tile, read_tile, frame_active, mbist_fail, mbist_done, mbist_busy, idle};
      WINDOW_X: read_value[19:0] = window_x;
      WINDOW_Y: read_value[19:0] = window_y;
      WINDOW_X_ACTIVE: read_value[19:0] = window_x_active;
      WINDOW_Y_ACTIVE: read_value[19:0] = window_y_active;
      FRAME_SIZE: read_value = {5'd0, frame_height, 5'd0, frame_width};
      ORIGIN_X: read_value[19:0] = origin_x;
      ORIGIN_Y: read_value[19:0] = origin_y;
      MIRROR_STEP: read_value[13:0] = {step_y, step_x};
      ROW_STEP: read_value = {row_step_y, row_step_x};
      THRESHOLD: read_value[7:0] = threshold;
      LATENCY: read_value[3:0] = latency;
      FRAME_COUNT: read_value[15:0] = frame_count;
      MBIST_FAIL_WHERE: read_value[15:0] = {fail_addr, 3'd0, fail_macro};
      MBIST_FAIL_DATA: read_value = fail_data;
      MBIST_FAIL_COUNT: read_value[15:0] = fail_count;
      default: read_value = '0;
    endcase
  end

  // Answer one cycle after the capture
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      csr_ack <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= request_valid;
      csr_error <= request_valid & (request_write ? ~writable : ~readable);
      csr_rdata <= (request_valid & ~request_write & readable) ? read_value : '0;
    end
  end

endmodule
