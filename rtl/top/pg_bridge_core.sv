// Bridge, core half

module pg_bridge_core (
  input  logic        core_clk,
  input  logic        hub_srst_n,
  input  logic        hub_reset_due,

  // Reset handshake with the fabric half
  input  logic        fabric_held,
  output logic        core_ack,

  // Crossing from the fabric half
  input  logic        request_toggle,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        answer_toggle,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

  // Register bus to the hub
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic fabric_held_seen;
  logic hold_request;
  logic core_held;
  logic srst_n;
  logic request_sync;
  logic request_seen;
  logic request_taken;
  logic pending;
  logic waiting;
  logic outstanding;

  // See the fabric half held
  // This synchronizer has no reset, so that it shows the fabric half's state in every cycle.
  pg_sync #(.WIDTH(1)) u_fabric_sync (
    .clk      (core_clk),
    .srst_n   (1'b1),
    .async_in (fabric_held),
    .sync_out (fabric_held_seen)
  );

  // Hold while a core reset is on its way to the hub or holds it, and while the fabric half is held
  assign hold_request = hub_reset_due | fabric_held_seen;

  // Acknowledge the fabric half held, and leave reset only once it has let go
  // The acknowledgement is set only while this half is held and is kept until it leaves reset, so
  // the fabric half reads it as this half held. This half leaves only on an acknowledgement that it
  // set in its current hold, which the fabric half's hold has overlapped.
  always_ff @(posedge core_clk) begin
    if (fabric_held_seen) begin
      core_ack <= 1'b1;
    end else if (!hold_request) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_request) begin
      core_held <= 1'b1;
    end else if (core_ack) begin
      core_held <= 1'b0;
    end
  end

  assign srst_n = ~(hold_request | core_held);

  // Take the request toggle through three stages, one more than the fabric reset, so that a reset of the fabric is seen first
  pg_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .srst_n   (srst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      request_seen <= 1'b0;
      request_taken <= 1'b0;
      pending <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_seen != request_taken) begin
        request_taken <= request_seen;
        pending <= 1'b1;
      end else if (pending && !outstanding) begin
        pending <= 1'b0;
      end
    end
  end

  // Capture the held request once the toggle has settled
  always_ff @(posedge core_clk) begin
    if (request_seen != request_taken) begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  // Issue to the hub
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      req_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      req_valid <= pending & ~outstanding;
      if (pending && !outstanding) begin
        waiting <= 1'b1;
      end else if (rsp_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  // Count the hub's request as open across a fabric reset, so that its late answer is never taken for a new request
  always_ff @(posedge core_clk) begin
    if (!hub_srst_n) begin
      outstanding <= 1'b0;
    end else if (pending && !outstanding && srst_n) begin
      outstanding <= 1'b1;
    end else if (rsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // Answer the fabric half
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      answer_toggle <= 1'b0;
      answer_error <= 1'b0;
      answer_rdata <= '0;
    end else if (rsp_valid && waiting) begin
      answer_toggle <= ~answer_toggle;
      answer_error <= rsp_error;
      answer_rdata <= rsp_rdata;
    end
  end

endmodule
