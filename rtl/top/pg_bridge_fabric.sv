// Bridge, fabric half

module pg_bridge_fabric (
  input  logic        fabric_clk,
  input  logic        fabric_srst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // Reset handshake with the core half
  output logic        fabric_held,
  input  logic        core_ack,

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

  logic core_caught_n;
  logic core_seen_n;
  logic ack_seen;
  logic hold_request;
  logic srst_n;
  logic answer_sync;
  logic answer_seen;
  logic pending;

  // Catch every core reset, however short
  // The raw reset clears a synchronizer of this domain at once, and that synchronizer stays low
  // for at least two fabric_clk edges after the release, so the two stages behind it always see it.
  pg_reset_sync u_core_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (core_caught_n)
  );

  pg_sync #(.WIDTH(1)) u_core_sync (
    .clk      (fabric_clk),
    .srst_n   (fabric_srst_n),
    .async_in (core_caught_n),
    .sync_out (core_seen_n)
  );

  // Hold this half until the core half has seen it held
  // The core half acknowledges only while it is held itself, so neither half leaves reset with
  // the other's toggles from before the reset. The acknowledgement's synchronizer is cleared as a
  // hold begins, so that only an acknowledgement sampled in this hold lets the half go.
  assign hold_request = ~fabric_srst_n | ~core_seen_n;

  pg_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (fabric_clk),
    .srst_n   (~(hold_request & ~fabric_held)),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge fabric_clk) begin
    if (hold_request) begin
      fabric_held <= 1'b1;
    end else if (ack_seen) begin
      fabric_held <= 1'b0;
    end
  end

  assign srst_n = ~(hold_request | fabric_held);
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
