// Memory self-test

module pg_mbist
  import pg_pkg::*;
(
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,

  // Control and results
  input  logic                mbist_start,
  output logic                mbist_busy,
  output logic                mbist_done,
  output logic                mbist_fail,
  output logic                mbist_end,
  output logic [4:0]          fail_macro,
  output logic [7:0]          fail_addr,
  output logic [31:0]         fail_data,
  output logic [15:0]         fail_count,

  // Tile buffer test port
  output logic                mbist_active,
  output logic                mbist_req,
  output logic                mbist_we,
  output logic [7:0]          mbist_addr,
  output logic [31:0]         mbist_wdata,
  input  logic [MACROS*32-1:0] mbist_rdata
);

  localparam int GROUPS = MACROS / 4;

  localparam int GATE_CHECK = 0;
  localparam int GATE_CAPTURE = 1;
  localparam int GATE_COUNT = 2;
  localparam int GATES = 3;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_RUN,
    TEST_DRAIN
  } test_state_t;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  test_state_t state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        accept;
  logic        op_read;
  logic        background;
  logic        descending;
  logic        address_done;
  logic        last_address;
  logic        next_descending;
  logic        drained;

  logic        port_read;
  logic        port_expect;
  logic        delay_1_read;
  logic        delay_1_expect;
  logic [7:0]  delay_1_addr;
  logic        delay_2_read;
  logic        delay_2_expect;
  logic [7:0]  delay_2_addr;

  logic [MACROS-1:0] mismatch;
  logic [GROUPS-1:0] group_fail;
  logic [1:0]        group_index [GROUPS];
  logic [31:0]       group_data [GROUPS];

  logic              check_valid;
  logic [7:0]        check_addr;
  logic [GROUPS-1:0] check_fail;
  logic [MACROS-1:0] check_mismatch;
  logic [1:0]        check_index [GROUPS];
  logic [31:0]       check_data [GROUPS];
  logic              capture;
  logic [4:0]        first_macro;
  logic [31:0]       first_data;

  logic              tally_valid;
  logic [5:0]        tally;
  logic [5:0]        tally_next;
  logic [16:0]       count_sum;

  // Clock gates
  for (genvar index = 0; index < GATES; index++) begin : g_gate
    pg_clock_gate u_gate (
      .clk       (clk),
      .srst_n    (srst_n),
      .enable    (gate_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );
  end

  assign accept = mbist_start && state == TEST_IDLE;

  assign gate_enable[GATE_CHECK] = delay_2_read;
  assign gate_enable[GATE_CAPTURE] = accept || capture;
  assign gate_enable[GATE_COUNT] = accept || tally_valid;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign op_read = element != 3'd0 && (element == 3'd5 || !second);
  assign background = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign address_done = element == 3'd0 || element == 3'd5 || second;
  assign last_address = descending ? address == 8'h00 : address == 8'hff;

  // Step through the elements, one access a cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= TEST_IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      mbist_end <= 1'b0;
    end else begin
      mbist_end <= 1'b0;
      case (state)
        TEST_IDLE: begin
          if (accept) begin
            state <= TEST_RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        TEST_RUN: begin
          if (!address_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= TEST_DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'hff : 8'h00;
            end
          end
        end
        default: begin
          if (drained) begin
            state <= TEST_IDLE;
            mbist_end <= 1'b1;
          end
        end
      endcase
    end
  end

  assign drained = !mbist_req && !delay_1_read && !delay_2_read && !check_valid && !tally_valid;

  assign mbist_busy = state != TEST_IDLE;
  assign mbist_active = mbist_busy;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mbist_done <= 1'b0;
    end else if (accept) begin
      mbist_done <= 1'b0;
    end else if (state == TEST_DRAIN && drained) begin
      mbist_done <= 1'b1;
    end
  end

  // Drive the test port and track reads to their data
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mbist_req <= 1'b0;
      mbist_we <= 1'b0;
      mbist_addr <= '0;
      port_read <= 1'b0;
      port_expect <= 1'b0;
      delay_1_read <= 1'b0;
      delay_1_expect <= 1'b0;
      delay_1_addr <= '0;
      delay_2_read <= 1'b0;
      delay_2_expect <= 1'b0;
      delay_2_addr <= '0;
    end else begin
      mbist_req <= state == TEST_RUN;
      mbist_we <= state == TEST_RUN && !op_read;
      mbist_addr <= address;
      port_read <= state == TEST_RUN && op_read;
      port_expect <= background;
      delay_1_read <= port_read;
      delay_1_expect <= port_expect;
      delay_1_addr <= mbist_addr;
      delay_2_read <= delay_1_read;
      delay_2_expect <= delay_1_expect;
      delay_2_addr <= delay_1_addr;
    end
  end

  assign mbist_wdata = {32{port_expect}};

  // Compare all macros, and keep the lowest failing word of each group of four
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = delay_2_expect ? !(&mbist_rdata[32*macro +: 32]) : |mbist_rdata[32*macro +: 32];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_fail[group] = |mismatch[4*group +: 4];
      group_index[group] = 2'd3;
      for (int member = 2; member >= 0; member--) begin
        if (mismatch[4*group+member]) begin
          group_index[group] = 2'(member);
        end
      end
      group_data[group] = mbist_rdata[32*(4*group+int'(group_index[group])) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      check_valid <= 1'b0;
      check_fail <= '0;
      check_addr <= '0;
    end else begin
      check_valid <= delay_2_read;
      check_fail <= delay_2_read ? group_fail : '0;
      check_addr <= delay_2_addr;
    end
  end

  always_ff @(posedge gated_clk[GATE_CHECK]) begin
    check_mismatch <= mismatch;
    check_index <= group_index;
    check_data <= group_data;
  end

  // Record the first failing read
  assign capture = check_valid && check_fail != '0 && !mbist_fail;

  always_comb begin
    first_macro = {3'd7, check_index[7]};
    first_data = check_data[7];
    for (int group = GROUPS - 2; group >= 0; group--) begin
      if (check_fail[group]) begin
        first_macro = {3'(group), check_index[group]};
        first_data = check_data[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mbist_fail <= 1'b0;
    end else if (accept) begin
      mbist_fail <= 1'b0;
    end else if (capture) begin
      mbist_fail <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk[GATE_CAPTURE]) begin
    if (!srst_n || accept) begin
      fail_macro <= '0;
      fail_addr <= '0;
      fail_data <= '0;
    end else begin
      fail_macro <= first_macro;
      fail_addr <= check_addr;
      fail_data <= first_data;
    end
  end

  // Count failing macro reads, saturating
  always_comb begin
    tally_next = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      tally_next = tally_next + 6'(check_mismatch[macro]);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tally_valid <= 1'b0;
      tally <= '0;
    end else begin
      tally_valid <= check_valid && check_fail != '0;
      tally <= (check_valid && check_fail != '0) ? tally_next : '0;
    end
  end

  assign count_sum = 17'(fail_count) + 17'(tally);

  always_ff @(posedge gated_clk[GATE_COUNT]) begin
    if (!srst_n || accept) begin
      fail_count <= '0;
    end else begin
      fail_count <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

endmodule
