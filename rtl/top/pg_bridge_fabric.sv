// Bridge, fabric half

module pg_bridge_fabric (
  input  logic        fabric_clk,
  input  logic        fabric_srst_n,
  input  logic        core_srst_n,

  // AHB-Lite slave
  output logic        bridge_alive,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  // Crossing to the core half
  output logic        request_toggle,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  logic core_sync;
  logic core_alive;
  logic srst_n;
  logic answer_sync;
  logic answer_seen;
  logic pending;

  // See the core reset, and keep this half in reset one cycle beyond the synchronizer
  pg_sync #(.WIDTH(1)) u_core_sync (
    .clk      (fabric_clk),
    .srst_n   (fabric_srst_n),
    .async_in (core_srst_n),
    .sync_out (core_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= core_sync;
    end
  end

  assign srst_n = fabric_srst_n & core_alive;
  assign bridge_alive = srst_n;

  // Take the answer toggle through three stages, one more than the core reset, so that a reset of the core is seen first
  pg_sync #(.WIDTH(1)) u_answer_sync (
    .clk      (fabric_clk),
    .srst_n   (srst_n),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= answer_sync;
    end
  end

  // Hold the request until the core answers
  always_ff @(posedge fabric_clk) begin
    if (request) begin
      hold_write <= request_write;
      hold_addr <= request_addr;
      hold_wdata <= request_wdata;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
      pending <= 1'b1;
    end else if (pending && answer_seen == request_toggle) begin
      pending <= 1'b0;
    end
  end

  // Return the answer held by the core half
  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      done <= 1'b0;
      done_error <= 1'b0;
      done_rdata <= '0;
    end else begin
      done <= pending & (answer_seen == request_toggle);
      if (pending && answer_seen == request_toggle) begin
        done_error <= answer_error;
        done_rdata <= answer_rdata;
      end
    end
  end

endmodule
