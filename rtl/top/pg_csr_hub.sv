// Register hub

module pg_csr_hub
  import pg_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        srst_n,

  // Requests from the bridge
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic [15:0]                 req_addr,
  input  logic [31:0]                 req_wdata,
  output logic                        rsp_valid,
  output logic                        rsp_error,
  output logic [31:0]                 rsp_rdata,

  // Mesh store
  output logic                        mesh_write,
  output logic [6:0]                  mesh_write_node,
  output logic [31:0]                 mesh_write_data,
  output logic [MESH_NODES-1:0]       mesh_read_pending,
  output logic [MESH_NODES-1:0]       mesh_read_active,
  input  logic [31:0]                 mesh_read_data,

  // Swap and quad path
  output logic                        commit_pulse,
  input  logic                        swap_delivered,
  input  logic                        quad_path_busy,
  output logic                        quad_hold,

  // Heads
  output logic [HEADS-1:0]            csr_valid,
  output logic [HEADS-1:0]            csr_write,
  output logic [HEADS*CSR_ADDR_W-1:0] csr_addr,
  output logic [HEADS*32-1:0]         csr_wdata,
  output logic [HEADS-1:0]            csr_mbist_start,
  input  logic [HEADS-1:0]            csr_ack,
  input  logic [HEADS-1:0]            csr_error,
  input  logic [HEADS*32-1:0]         csr_rdata,
  input  logic [HEADS-1:0]            csr_idle,
  input  logic [HEADS-1:0]            csr_mbist_busy,
  input  logic [HEADS-1:0]            csr_mbist_fail
);

  localparam int LINK_STAGES = 2;
  localparam int SIDES = 2;
  localparam int PAIRS = HEADS / 2;
  localparam int PAIRS_A_SIDE = PAIRS / SIDES;
  localparam int HEADS_A_SIDE = HEADS / SIDES;

  // Cover the cycles from a start until the heads' busy flags come back
  localparam int START_HOLD_CYCLES = 12;

  localparam logic [7:0] WINDOW_X_OFFSET = 8'h08;
  localparam logic [7:0] WINDOW_Y_OFFSET = 8'h0C;

  typedef enum logic [1:0] {IDLE, DECODE, HEAD_WAIT} state_t;

  // Link from the bridge at the west end
  logic [LINK_STAGES-1:0] link_valid;
  logic                   link_write [LINK_STAGES];
  logic [15:0]            link_addr [LINK_STAGES];
  logic [31:0]            link_wdata [LINK_STAGES];
  logic [LINK_STAGES-1:0] back_valid;
  logic                   back_error [LINK_STAGES];
  logic [31:0]            back_rdata [LINK_STAGES];

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= {link_valid[LINK_STAGES-2:0], req_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    link_write[0] <= req_write;
    link_addr[0] <= req_addr;
    link_wdata[0] <= req_wdata;
    for (int stage = 1; stage < LINK_STAGES; stage++) begin
      link_write[stage] <= link_write[stage-1];
      link_addr[stage] <= link_addr[stage-1];
      link_wdata[stage] <= link_wdata[stage-1];
    end
  end

  // Current access
  state_t      state;
  logic        current_write;
  logic [15:0] current_addr;
  logic [31:0] current_wdata;
  logic [31:0] mesh_word;

  // Read the mesh a cycle early, as the access is taken, so that the wide select has a cycle of
  // its own and the answer takes only the registered word. The selects, one a word, are decoded
  // from the first link stage. Only these accesses write the pending copy, one at a time, so the
  // word is the one a cycle later, and a read of the active copy may fall on either side of a swap.
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_read_pending[n] <= (link_addr[0][15:9] == 7'b0000_010) && (link_addr[0][8:2] == 7'(n));
      mesh_read_active[n] <= (link_addr[0][15:9] == 7'b0000_011) && (link_addr[0][8:2] == 7'(n));
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && link_valid[LINK_STAGES-1]) begin
      current_write <= link_write[LINK_STAGES-1];
      current_addr <= link_addr[LINK_STAGES-1];
      current_wdata <= link_wdata[LINK_STAGES-1];
    end
  end

  always_ff @(posedge core_clk) begin
    mesh_word <= mesh_read_data;
  end

  // Decode
  logic       aligned;
  logic       top_page;
  logic       pending_page;
  logic       active_page;
  logic       head_page;
  logic       broadcast_page;
  logic [6:0] node;
  logic       node_valid;
  logic [2:0] head_index;
  logic       window_offset;

  assign aligned = current_addr[1:0] == 2'b00;
  assign top_page = current_addr[15:4] == 12'h000;
  assign pending_page = current_addr[15:9] == 7'b0000_010;
  assign active_page = current_addr[15:9] == 7'b0000_011;
  assign head_page = current_addr[15:11] == 5'b00010;
  assign broadcast_page = current_addr[15:8] == 8'h18;
  assign node = current_addr[8:2];
  assign node_valid = node < 7'(MESH_NODES);
  assign head_index = current_addr[10:8];
  assign window_offset = (current_addr[7:0] == WINDOW_X_OFFSET) | (current_addr[7:0] == WINDOW_Y_OFFSET);

  // Status seen through the return stages
  logic [HEADS-1:0] idle_seen;
  logic             mbist_busy_seen;
  logic             mbist_fail_seen;
  logic             quad_busy;
  logic             swap_armed;
  logic [3:0]       start_hold;
  logic             mbist_running;
  logic             all_idle;
  logic [31:0]      status_word;
  logic [31:0]      id_word;

  assign mbist_running = mbist_busy_seen | (start_hold != '0);
  assign all_idle = &idle_seen;
  assign status_word = {16'd0, idle_seen, 4'd0, quad_busy, mbist_fail_seen, mbist_busy_seen, swap_armed};
  assign id_word = {16'h4D50, 8'h01, 8'(LANES)};

  // Outcome of the current access
  logic        answer_now;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        arm;
  logic        start;
  logic        to_heads;
  logic [HEADS-1:0] head_select;

  always_comb begin
    answer_now = 1'b1;
    answer_error = 1'b1;
    answer_rdata = '0;
    arm = 1'b0;
    start = 1'b0;
    to_heads = 1'b0;
    head_select = '0;
    mesh_write = 1'b0;

    if (state == DECODE && aligned) begin
      if (top_page) begin
        case (current_addr[3:2])
          2'd0: begin
            answer_error = current_write;
            answer_rdata = id_word;
          end
          2'd1: begin
            answer_error = current_write;
            answer_rdata = status_word;
          end
          2'd2: begin
            answer_error = ~current_write | swap_armed;
            arm = current_write & ~swap_armed & current_wdata[0];
          end
          default: begin
            if (!current_write) begin
              answer_error = 1'b1;
            end else if (!current_wdata[0] || mbist_running) begin
              answer_error = 1'b0;
            end else begin
              answer_error = ~(all_idle & ~quad_busy);
              start = all_idle & ~quad_busy;
            end
          end
        endcase
      end else if (pending_page && node_valid) begin
        answer_error = current_write & swap_armed;
        answer_rdata = mesh_word;
        mesh_write = current_write & ~swap_armed;
      end else if (active_page && node_valid) begin
        answer_error = current_write;
        answer_rdata = mesh_word;
      end else if (head_page || (broadcast_page && current_write)) begin
        if (!(current_write && window_offset && swap_armed)) begin
          answer_now = 1'b0;
          to_heads = 1'b1;
          for (int h = 0; h < HEADS; h++) begin
            head_select[h] = broadcast_page | (head_index == 3'(h));
          end
        end
      end
    end
  end

  assign mesh_write_node = node;
  assign mesh_write_data = current_wdata;

  // Collect the heads' answers
  logic [HEADS-1:0] expected;
  logic [HEADS-1:0] answered;
  logic             collected_error;
  logic [31:0]      collected_rdata;
  logic [HEADS-1:0] ack_seen;
  logic             error_seen;
  logic [31:0]      rdata_seen;
  logic             heads_done;

  assign heads_done = (state == HEAD_WAIT) & ((answered | ack_seen) == expected);

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (link_valid[LINK_STAGES-1]) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (to_heads) begin
            state <= HEAD_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        HEAD_WAIT: begin
          if (heads_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      expected <= '0;
      answered <= '0;
      collected_error <= 1'b0;
      collected_rdata <= '0;
    end else if (state == DECODE) begin
      expected <= head_select;
      answered <= '0;
      collected_error <= 1'b0;
      collected_rdata <= '0;
    end else if (state == HEAD_WAIT) begin
      answered <= answered | ack_seen;
      collected_error <= collected_error | error_seen;
      collected_rdata <= collected_rdata | rdata_seen;
    end
  end

  // Answer the bridge
  logic        answer_valid;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      answer_valid <= 1'b0;
      answer_error_q <= 1'b0;
      answer_rdata_q <= '0;
    end else begin
      answer_valid <= ((state == DECODE) & answer_now) | heads_done;
      if (state == DECODE) begin
        answer_error_q <= answer_error;
        answer_rdata_q <= answer_rdata;
      end else begin
        answer_error_q <= collected_error | error_seen;
        answer_rdata_q <= collected_rdata | rdata_seen;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[LINK_STAGES-2:0], answer_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    back_error[0] <= answer_error_q;
    back_rdata[0] <= answer_rdata_q;
    for (int stage = 1; stage < LINK_STAGES; stage++) begin
      back_error[stage] <= back_error[stage-1];
      back_rdata[stage] <= back_rdata[stage-1];
    end
  end

  assign rsp_valid = back_valid[LINK_STAGES-1];
  assign rsp_error = back_error[LINK_STAGES-1];
  assign rsp_rdata = back_rdata[LINK_STAGES-1];

  // Swap and self-test state
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      swap_armed <= 1'b0;
      commit_pulse <= 1'b0;
      start_hold <= '0;
      quad_busy <= 1'b0;
      quad_hold <= 1'b0;
    end else begin
      commit_pulse <= arm;
      if (arm) begin
        swap_armed <= 1'b1;
      end else if (swap_delivered) begin
        swap_armed <= 1'b0;
      end
      if (start) begin
        start_hold <= 4'(START_HOLD_CYCLES);
      end else if (start_hold != '0) begin
        start_hold <= start_hold - 4'd1;
      end
      quad_busy <= quad_path_busy;
      quad_hold <= start | mbist_running;
    end
  end

  // Forward to the heads: hub, side, head pair
  logic [HEADS-1:0]      hub_valid;
  logic                  hub_write;
  logic [CSR_ADDR_W-1:0] hub_addr;
  logic [31:0]           hub_wdata;
  logic                  hub_start;
  logic [HEADS_A_SIDE-1:0] side_valid [SIDES];
  logic [SIDES-1:0]      side_write;
  logic [CSR_ADDR_W-1:0] side_addr [SIDES];
  logic [31:0]           side_wdata [SIDES];
  logic [SIDES-1:0]      side_start;
  logic [1:0]            pair_valid [PAIRS];
  logic [PAIRS-1:0]      pair_write;
  logic [CSR_ADDR_W-1:0] pair_addr [PAIRS];
  logic [31:0]           pair_wdata [PAIRS];
  logic [PAIRS-1:0]      pair_start;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      hub_valid <= '0;
      hub_start <= 1'b0;
      for (int s = 0; s < SIDES; s++) begin
        side_valid[s] <= '0;
      end
      side_start <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= '0;
      end
      pair_start <= '0;
    end else begin
      hub_valid <= head_select & {HEADS{to_heads}};
      hub_start <= start;
      for (int s = 0; s < SIDES; s++) begin
        side_valid[s] <= hub_valid[HEADS_A_SIDE*s +: HEADS_A_SIDE];
        side_start[s] <= hub_start;
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= side_valid[p / PAIRS_A_SIDE][2*(p % PAIRS_A_SIDE) +: 2];
        pair_start[p] <= side_start[p / PAIRS_A_SIDE];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      hub_write <= current_write;
      hub_addr <= current_addr[CSR_ADDR_W-1:0];
      hub_wdata <= current_wdata;
    end
    for (int s = 0; s < SIDES; s++) begin
      side_write[s] <= hub_write;
      side_addr[s] <= hub_addr;
      side_wdata[s] <= hub_wdata;
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_write[p] <= side_write[p / PAIRS_A_SIDE];
      pair_addr[p] <= side_addr[p / PAIRS_A_SIDE];
      pair_wdata[p] <= side_wdata[p / PAIRS_A_SIDE];
    end
  end

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      csr_valid[h] = pair_valid[h / 2][h % 2];
      csr_write[h] = pair_write[h / 2];
      csr_addr[CSR_ADDR_W*h +: CSR_ADDR_W] = pair_addr[h / 2];
      csr_wdata[32*h +: 32] = pair_wdata[h / 2];
      csr_mbist_start[h] = pair_start[h / 2];
    end
  end

  // Return from the heads: head pair, side, hub
  logic [1:0]            pair_ack [PAIRS];
  logic [PAIRS-1:0]      pair_error;
  logic [31:0]           pair_rdata [PAIRS];
  logic [1:0]            pair_idle [PAIRS];
  logic [PAIRS-1:0]      pair_busy;
  logic [PAIRS-1:0]      pair_fail;
  logic [HEADS_A_SIDE-1:0] side_ack [SIDES];
  logic [SIDES-1:0]      side_error;
  logic [31:0]           side_rdata [SIDES];
  logic [HEADS_A_SIDE-1:0] side_idle [SIDES];
  logic [SIDES-1:0]      side_busy;
  logic [SIDES-1:0]      side_fail;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_ack[p] <= '0;
        pair_idle[p] <= '1;
        pair_rdata[p] <= '0;
      end
      pair_error <= '0;
      pair_busy <= '0;
      pair_fail <= '0;
      for (int s = 0; s < SIDES; s++) begin
        side_ack[s] <= '0;
        side_idle[s] <= '1;
        side_rdata[s] <= '0;
      end
      side_error <= '0;
      side_busy <= '0;
      side_fail <= '0;
      ack_seen <= '0;
      error_seen <= 1'b0;
      rdata_seen <= '0;
      idle_seen <= '1;
      mbist_busy_seen <= 1'b0;
      mbist_fail_seen <= 1'b0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_ack[p] <= csr_ack[2*p +: 2];
        pair_error[p] <= (csr_ack[2*p] & csr_error[2*p]) | (csr_ack[2*p+1] & csr_error[2*p+1]);
        pair_rdata[p] <= (csr_rdata[64*p +: 32] & {32{csr_ack[2*p]}}) | (csr_rdata[64*p+32 +: 32] & {32{csr_ack[2*p+1]}});
        pair_idle[p] <= csr_idle[2*p +: 2];
        pair_busy[p] <= |csr_mbist_busy[2*p +: 2];
        pair_fail[p] <= |csr_mbist_fail[2*p +: 2];
      end
      for (int s = 0; s < SIDES; s++) begin
        side_ack[s] <= {pair_ack[PAIRS_A_SIDE*s+1], pair_ack[PAIRS_A_SIDE*s]};
        side_error[s] <= |pair_error[PAIRS_A_SIDE*s +: PAIRS_A_SIDE];
        side_rdata[s] <= pair_rdata[PAIRS_A_SIDE*s] | pair_rdata[PAIRS_A_SIDE*s+1];
        side_idle[s] <= {pair_idle[PAIRS_A_SIDE*s+1], pair_idle[PAIRS_A_SIDE*s]};
        side_busy[s] <= |pair_busy[PAIRS_A_SIDE*s +: PAIRS_A_SIDE];
        side_fail[s] <= |pair_fail[PAIRS_A_SIDE*s +: PAIRS_A_SIDE];
      end
      ack_seen <= {side_ack[1], side_ack[0]};
      error_seen <= |side_error;
      rdata_seen <= side_rdata[0] | side_rdata[1];
      idle_seen <= {side_idle[1], side_idle[0]};
      mbist_busy_seen <= |side_busy;
      mbist_fail_seen <= |side_fail;
    end
  end

endmodule
