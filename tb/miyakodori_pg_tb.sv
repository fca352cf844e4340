// Top-level testbench

`timescale 1ns/1ps

module miyakodori_pg_tb;

  import pg_model_pkg::*;
  import pg_bench_pkg::*;

  // Ports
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

  // The bus's ready follows this slave, unless another slave holds the bus in a wait state
  bit other_slave_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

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

  // Run settings
  string test_name;
  real core_period;
  int seed;
  longint core_cycle;
  longint fabric_cycle;

  // Reference model, host and results
  pg_model model;
  quad_source source;
  bench_results results;

  // Host side of the quad stream
  quad_t presented;
  bit presenting;
  bit host_at_boundary;
  bit hold_tiles;
  bit hold_quads;
  longint last_accept_cycle;
  int quads_accepted;

  // Frame receivers
  int ready_percent [HEADS];
  int words_received [HEADS];
  int frames_received [HEADS];
  int frames_at_reset [HEADS];
  int word_in_frame [HEADS];
  longint first_word_cycle [HEADS];
  longint last_word_cycle [HEADS];
  int word_interval;
  longint mirrors_on;
  int stall_cycles [HEADS];
  int stall_places [HEADS];
  bit held_valid [HEADS];
  logic [32:0] held_word [HEADS];

  // Directed receivers
  typedef enum {READY_RANDOM, READY_FULL, READY_EVEN, READY_ODD, READY_STALLS, READY_PULSES, READY_LAST_HELD} ready_mode_t;
  ready_mode_t ready_mode [HEADS];
  int pulse_length [HEADS];
  int low_left [HEADS];
  int pattern_frames [HEADS];
  int frame_words;
  int low_events [HEADS];
  int held_cycles [HEADS];
  int hold_length [HEADS];
  int longest_hold [HEADS];
  int burst_length [HEADS];
  int longest_burst [HEADS];
  int body_intervals [HEADS];
  longint body_cycles [HEADS];
  int joined_frames [HEADS];
  longint offered_at [HEADS];

  // Reset and self-test windows
  longint core_assert_cycle;
  longint core_release_cycle;
  longint fabric_release_cycle;
  bit mbist_watch;
  longint mbist_first_active;
  longint mbist_started;
  int dropped_in_reset;
  bit latency_watch;

  // Stuck bit for the self-test fault run, in the same macro of every head
  int fault_bank = 11;
  int fault_half = 1;
  localparam int FAULT_ADDRESS = 8'hA7;
  localparam int FAULT_BIT = 19;
  bit fault_value;

  // Checks

  function automatic void fail(string message);
    results.fail(message, $realtime, core_cycle);
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) fail($sformatf("%s read 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  // Core reset windows, in the cycle numbers that the edge processes read
  //
  // Edge numbers count from the first edge after a change of core_rst_n. Outputs are undefined
  // from the assertion until the reset has reached them, and then hold their reset values until
  // the edge at which the reset ends, CORE_RESET_END cycles after core_rst_n rises.
  function automatic bit core_reset_window(longint cycle);
    return cycle >= core_assert_cycle && cycle <= core_release_cycle + CORE_RESET_END;
  endfunction

  function automatic bit core_outputs_reset(longint cycle);
    return cycle >= core_assert_cycle + CORE_RESET_REACH && cycle <= core_release_cycle + CORE_RESET_END;
  endfunction

  function automatic longint core_reset_end();
    return core_release_cycle + CORE_RESET_END;
  endfunction

  // Clocks and watchdog

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // A long test raises the limit while it runs
  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 120.0;
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime + 0.001);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", watchdog_us, test_name);
    $finish;
  end

  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // Times of the latest rising edges, for pulses placed clear of both clocks
  realtime core_rise_time;
  realtime core_rise_before;
  realtime fabric_rise_time;
  realtime fabric_rise_before;

  always @(posedge core_clk) begin
    core_rise_before = core_rise_time;
    core_rise_time = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_rise_before = fabric_rise_time;
    fabric_rise_time = $realtime;
  end

  // Core reset in the model and in the receivers
  function automatic void reset_state();
    model.reset();
    for (int h = 0; h < HEADS; h++) word_in_frame[h] = 0;
  endfunction

  // Quads taken at the port

  function automatic void accept_quad(quad_t quad);
    if (core_reset_window(core_cycle)) begin
      if (core_outputs_reset(core_cycle)) fail($sformatf("quad accepted during core reset (asserted at cycle %0d)", core_assert_cycle));
      dropped_in_reset++;
      return;
    end
    last_accept_cycle = core_cycle;
    quads_accepted++;
    model.accept_quad(pack_quad(quad), quad.last);
  endfunction

  // Quad driver

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
      accept_quad(presented);
      presenting = 1'b0;
    end
    if (!presenting && source.queue.size() > 0 && !hold_quads && !(host_at_boundary && hold_tiles)) begin
      presented = source.queue.pop_front();
      host_at_boundary = presented.last;
      presenting = 1'b1;
      quad_data <= pack_quad(presented);
      quad_last <= presented.last;
    end
    quad_valid <= presenting;
  end

  // Frame receivers

  always @(posedge core_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (ready_mode[h] == READY_RANDOM) frame_ready[h] <= ($urandom_range(99) < ready_percent[h]);
    end
  end

  // Directed receivers drive ready at the falling edge, once the word on offer and its place in the frame are known
  always @(negedge core_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (ready_mode[h] != READY_RANDOM) frame_ready[h] <= directed_ready(h);
    end
  end

  function automatic void take_word(int head, logic [31:0] data, logic last);
    frame_word_t want;
    if (core_reset_window(core_cycle)) begin
      if (core_outputs_reset(core_cycle)) fail($sformatf("head %0d frame word during core reset", head));
      return;
    end
    if (model.expected[head].size() == 0) begin
      fail($sformatf("head %0d sent word 0x%08h with no frame expected", head, data));
      return;
    end
    want = model.expected[head].pop_front();
    if (data !== want.data || last !== want.last) begin
      fail($sformatf("head %0d frame %0d word %0d: got 0x%08h last %b, expected 0x%08h last %b",
                     head, frames_received[head], word_in_frame[head], data, last, want.data, want.last));
    end
    if (words_received[head] > 0 && word_interval > 0 && core_cycle - last_word_cycle[head] > word_interval) begin
      stall_cycles[head] += int'(core_cycle - last_word_cycle[head]) - word_interval;
      stall_places[head]++;
    end
    mirrors_on += $countones(data);
    if (word_in_frame[head] > 0) begin
      body_cycles[head] += core_cycle - last_word_cycle[head];
      body_intervals[head]++;
    end else if (words_received[head] > 0 && offered_at[head] - last_word_cycle[head] <= word_interval) begin
      joined_frames[head]++;
    end
    if (words_received[head] > 0 && core_cycle == last_word_cycle[head] + 1) burst_length[head]++;
    else burst_length[head] = 1;
    if (burst_length[head] > longest_burst[head]) longest_burst[head] = burst_length[head];
    if (words_received[head] == 0) first_word_cycle[head] = core_cycle;
    last_word_cycle[head] = core_cycle;
    words_received[head]++;
    word_in_frame[head]++;
    if (want.last) begin
      frames_received[head]++;
      word_in_frame[head] = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (held_valid[h] && !core_reset_window(core_cycle)) begin
        if (frame_valid[h] !== 1'b1) fail($sformatf("head %0d dropped frame_valid before the transfer", h));
        else if ({frame_last[h], frame_data[32 * h +: 32]} !== held_word[h]) fail($sformatf("head %0d changed a held frame word", h));
      end
      if (frame_valid[h] === 1'b1 && !held_valid[h]) offered_at[h] = core_cycle;
      if (frame_valid[h] === 1'b1 && frame_ready[h] === 1'b1) take_word(h, frame_data[32 * h +: 32], frame_last[h]);
      held_valid[h] = frame_valid[h] === 1'b1 && frame_ready[h] !== 1'b1;
      held_word[h] = {frame_last[h], frame_data[32 * h +: 32]};
      if (held_valid[h]) begin
        held_cycles[h]++;
        hold_length[h]++;
        if (hold_length[h] > longest_hold[h]) longest_hold[h] = hold_length[h];
      end else begin
        hold_length[h] = 0;
      end
    end
  end

  // Quiet outputs in reset and during the self-test
  always @(posedge core_clk) begin
    if (core_outputs_reset(core_cycle)) begin
      if (quad_ready !== 1'b0) fail($sformatf("quad_ready %b during core reset (asserted at cycle %0d)", quad_ready, core_assert_cycle));
      if (frame_valid !== 8'h00) fail($sformatf("frame_valid %b during core reset (asserted at cycle %0d)", frame_valid, core_assert_cycle));
    end
    if (mbist_watch && mbist_first_active < 0 && (quad_ready !== 1'b0 || frame_valid !== 8'h00)) begin
      mbist_first_active = core_cycle;
    end
  end

  // AHB-Lite master

  // One bus process serves every transfer, so its code stands once
  bit request_valid = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  bit response_error;
  bit error_started;

  // Core cycle of the last address phase that this slave took
  longint address_phase_cycle;

  always @(posedge fabric_clk) begin
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) address_phase_cycle = core_cycle;
  end

  // Drives right after the fabric_clk edge at which the request was posted
  always begin
    wait (request_valid);
    ahb_hsel <= 1'b1;
    ahb_haddr <= request_address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= request_write;
    ahb_hsize <= request_size;
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= request_write ? request_data : 32'h0;

    // Data phase, where ERROR takes two cycles
    error_started = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (error_started && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) fail($sformatf("ERROR response at 0x%04h not completed in its second cycle", request_address));
      if (ahb_hreadyout === 1'b1) break;
      error_started = ahb_hresp === 1'b1;
    end
    if (ahb_hresp === 1'b1 && !error_started) fail($sformatf("ERROR response at 0x%04h in one cycle", request_address));
    response_data = ahb_hrdata;
    response_error = ahb_hresp === 1'b1;
    if (ahb_hresp === 1'bx) fail($sformatf("hresp unknown at 0x%04h", request_address));
    request_valid = 1'b0;
  end

  // Call right after a fabric_clk edge; the address phase is taken at the next edge with hready
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    request_valid = 1'b1;
    wait (!request_valid);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    @(posedge fabric_clk);
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (!error) model.note_write(address, data);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    bit error;
    write_register(address, data, error);
    if (error) fail($sformatf("write 0x%08h to 0x%04h got ERROR", data, address));
  endtask

  task automatic write_error(logic [15:0] address, logic [31:0] data);
    bit error;
    write_register(address, data, error);
    if (!error) fail($sformatf("write 0x%08h to 0x%04h got OKAY, expected ERROR", data, address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data, output bit error);
    @(posedge fabric_clk);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    bit error;
    read_register(address, data, error);
    if (error) fail($sformatf("read of 0x%04h got ERROR", address));
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, want, mask));
  endtask

  task automatic read_error(logic [15:0] address);
    logic [31:0] data;
    bit error;
    read_register(address, data, error);
    if (!error) fail($sformatf("read of 0x%04h got OKAY, expected ERROR", address));
  endtask

  function automatic logic [15:0] head_register(int head, logic [7:0] offset);
    return HEAD_BASE + 16'(head) * 16'h0100 + 16'(offset);
  endfunction

  // Configuration tasks

  task automatic write_geometry(int head, geometry_t value);
    logic [15:0] base;
    base = head < 0 ? HEAD_ALL : head_register(head, 8'h00);
    write_ok(base + FRAME_SIZE, {5'b0, value.rows, 5'b0, value.mirrors});
    write_ok(base + ORIGIN_X, {12'b0, value.origin_x});
    write_ok(base + ORIGIN_Y, {12'b0, value.origin_y});
    write_ok(base + MIRROR_STEP, {18'b0, value.step_y, value.step_x});
    write_ok(base + ROW_STEP, {value.row_step_y, value.row_step_x});
    write_ok(base + THRESHOLD, {24'b0, value.threshold});
  endtask

  task automatic write_mesh(int mesh_x [MESH_NODES], int mesh_y [MESH_NODES]);
    for (int n = 0; n < MESH_NODES; n++) begin
      write_ok(REG_MESH_PENDING + 16'(4 * n), {mesh_y[n][15:0], mesh_x[n][15:0]});
    end
  endtask

  task automatic write_windows(int window_x [HEADS], int window_y [HEADS]);
    for (int h = 0; h < HEADS; h++) begin
      write_ok(head_register(h, WINDOW_X), 32'(window_x[h]));
      write_ok(head_register(h, WINDOW_Y), 32'(window_y[h]));
    end
  endtask

  task automatic wait_swap_done(int limit_cycles = 40000);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_ok(REG_STATUS, status);
      if (!status[0]) break;
      if (core_cycle - start > limit_cycles) begin
        fail("SWAP_ARMED stayed set");
        break;
      end
    end
  endtask

  // Commits with the host held at a tile boundary, so the swap lands on the next tile
  task automatic commit();
    hold_tiles = 1'b1;
    wait_presented_boundary();
    write_ok(REG_COMMIT, 32'h1);
    hold_tiles = 1'b0;
  endtask

  // Waits until the host has handed over every quad up to a tile boundary
  task automatic wait_presented_boundary();
    while (presenting || !host_at_boundary) @(posedge core_clk);
  endtask

  task automatic wait_host_idle(int limit_cycles = 200000);
    longint start;
    start = core_cycle;
    while (presenting || source.queue.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("host still holds %0d quads", source.queue.size()));
        break;
      end
    end
  endtask

  function automatic int total_words();
    int total;
    total = 0;
    for (int h = 0; h < HEADS; h++) total += words_received[h];
    return total;
  endfunction

  function automatic bit frames_done();
    for (int h = 0; h < HEADS; h++) begin
      if (model.expected[h].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_frames(int limit_cycles = 200000);
    longint start;
    start = core_cycle;
    wait_host_idle(limit_cycles);
    while (!frames_done()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        for (int h = 0; h < HEADS; h++) begin
          if (model.expected[h].size() > 0) fail($sformatf("head %0d still owes %0d frame words", h, model.expected[h].size()));
        end
        break;
      end
    end
  endtask

  task automatic wait_heads_idle(int limit_cycles = 20000);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_ok(REG_STATUS, status);
      if (status[15:8] == 8'hFF && !status[3]) break;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("heads not idle, STATUS 0x%08h", status));
        break;
      end
    end
  endtask

  // Reset sequences

  // Returns right after the fabric_clk edge that ends the core reset at the AHB-Lite port
  //
  // The fabric half sees the end of the core reset through a two-stage synchronizer and
  // leaves reset three fabric cycles later, so an access may start at the next edge.
  task automatic wait_core_reset_at_port();
    while (core_cycle < core_reset_end()) @(posedge core_clk);
    repeat (SYNC_STAGES + FABRIC_SLAVE_END) @(posedge fabric_clk);
  endtask

  // Returns right after the fabric_clk edge by which the fabric reset has ended at the port
  task automatic wait_fabric_reset_at_port();
    while (fabric_cycle < fabric_release_cycle + FABRIC_RESET_END - 1) @(posedge fabric_clk);
  endtask

  // Release just after an edge; the release cycle is the number of the first edge that sees it
  task automatic release_core_reset();
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
  endtask

  // Both resets, released one after the other; returns in the first cycle in which both have ended
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_assert_cycle = 0;
    core_release_cycle = 64'h7FFF_FFFF;
    fabric_release_cycle = 64'h7FFF_FFFF;
    repeat (8) @(posedge fabric_clk);
    release_core_reset();
    release_fabric_reset();
    fork
      wait_core_reset_at_port();
      wait_fabric_reset_at_port();
    join
  endtask

  // Asserts the core reset between edges and releases it on an edge; returns at the edge that ends it
  task automatic core_reset_pulse(int cycles_low);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_assert_cycle = core_cycle;
    core_release_cycle = 64'h7FFF_FFFF;
    reset_state();
    repeat (cycles_low - 1) @(posedge core_clk);
    release_core_reset();
    while (core_cycle < core_reset_end()) @(posedge core_clk);
  endtask

  // Asserts the fabric reset between edges and releases it on an edge
  task automatic fabric_reset_pulse(int cycles_low);
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_release_cycle = 64'h7FFF_FFFF;
    repeat (cycles_low - 1) @(posedge fabric_clk);
    release_fabric_reset();
  endtask

  // Test settings

  function automatic geometry_t frame_geometry(int mirrors, int rows, int origin_x, int origin_y, int step_x, int step_y,
                                               int row_step_x, int row_step_y, int threshold);
    geometry_t value;
    value.mirrors = 11'(mirrors);
    value.rows = 11'(rows);
    value.origin_x = 20'(origin_x);
    value.origin_y = 20'(origin_y);
    value.step_x = 8'(step_x);
    value.step_y = 6'(step_y);
    value.row_step_x = 16'(row_step_x);
    value.row_step_y = 16'(row_step_y);
    value.threshold = 8'(threshold);
    return value;
  endfunction

  function automatic void random_mesh(int largest, output int mesh_x [MESH_NODES], output int mesh_y [MESH_NODES]);
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_x[n] = random_range(-largest, largest);
      mesh_y[n] = random_range(-largest, largest);
    end
  endfunction

  // Windows side by side, west to east, inside one mesh cell
  task automatic swath_windows(int origin_x, int origin_y, output int window_x [HEADS], output int window_y [HEADS]);
    for (int h = 0; h < HEADS; h++) begin
      window_x[h] = origin_x + 4096 * h;
      window_y[h] = origin_y;
    end
  endtask

  // Mesh, windows and geometry for traffic, taking effect at the next tile
  task automatic setup_traffic(int mirrors, int rows, int mesh_largest);
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    random_mesh(mesh_largest, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(CELL + 16 * random_range(0, 4000), 2 * CELL + 16 * random_range(0, 4000), window_x, window_y);
    write_windows(window_x, window_y);
    for (int h = 0; h < HEADS; h++) begin
      write_geometry(h, frame_geometry(mirrors, rows, 256 * 4 + random_range(0, 255), 256 * 4 + random_range(0, 255),
                                       random_range(200, 255), random_range(-32, 31),
                                       random_range(-40, 40), random_range(256, 300), random_range(48, 200)));
    end
    commit();
  endtask

  function automatic void report_tiles();
    string line;
    line = "";
    for (int h = 0; h < HEADS; h++) line = {line, $sformatf(" %0d/%0d", model.quads_passed[h], model.pixels_touched[h])};
    $display("  quads/pixels a head so far:%s", line);
  endfunction

  // Tests

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // A status read that completes while the heads still clear their fill buffers sees the reset value
  function automatic void check_status_after_reset(string what, logic [31:0] data, logic [31:0] reset_value, logic [31:0] idle_value);
    if (core_cycle <= core_reset_end() + FILL_CLEAR_CYCLES) begin
      if (data !== reset_value) fail($sformatf("%s read 0x%08h %0d cycles after the core reset, expected the reset value 0x%08h",
                                               what, data, core_cycle - core_reset_end(), reset_value));
    end else if (data !== reset_value && data !== idle_value) begin
      fail($sformatf("%s read 0x%08h after the core reset, expected 0x%08h or 0x%08h", what, data, reset_value, idle_value));
    end
  endfunction

  // Heads come back idle once their fill buffers are clear
  task automatic check_idle_after_reset();
    while (core_cycle < core_reset_end() + IDLE_RISE_CYCLES) @(posedge fabric_clk);
    read_check(REG_STATUS, STATUS_IDLE);
    for (int h = 0; h < HEADS; h += 3) read_check(head_register(h, HEAD_STATUS), HEAD_STATUS_IDLE);
  endtask

  // Head registers other than STATUS, with their reset values, and the fields of the writable ones
  localparam logic [15:0] HEAD_OFFSETS [16] = '{CTRL, WINDOW_X, WINDOW_Y, WINDOW_X_ACTIVE, WINDOW_Y_ACTIVE, FRAME_SIZE, ORIGIN_X, ORIGIN_Y,
                                                 MIRROR_STEP, ROW_STEP, THRESHOLD, LATENCY, FRAME_COUNT, MBIST_FAIL_WHERE, MBIST_FAIL_DATA, MBIST_FAIL_COUNT};
  localparam logic [31:0] HEAD_RESETS [16] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0438_0780, 32'h0, 32'h0,
                                                32'h0000_001F, 32'h0020_0000, 32'h80, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] HEAD_FIELDS [11] = '{32'h1, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0, 32'h0, 32'h07FF_07FF, 32'h000F_FFFF, 32'h000F_FFFF,
                                               32'h0000_3FFF, 32'hFFFF_FFFF, 32'hFF};

  // Every field of every head's writable registers takes ones and zeros, then the reset values return
  task automatic check_head_fields();
    $display("Writable head fields, ones and zeros");
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 11; index++) begin
        if (HEAD_FIELDS[index] != 0) write_ok(HEAD_ALL + HEAD_OFFSETS[index], pattern == 0 ? 32'hFFFF_FFFF : 32'h0);
      end
      for (int h = 0; h < HEADS; h++) begin
        for (int index = 0; index < 11; index++) begin
          if (HEAD_FIELDS[index] != 0) read_check(head_register(h, HEAD_OFFSETS[index]), pattern == 0 ? HEAD_FIELDS[index] : 32'h0);
        end
      end
    end
    for (int index = 0; index < 11; index++) begin
      if (HEAD_FIELDS[index] != 0) write_ok(HEAD_ALL + HEAD_OFFSETS[index], HEAD_RESETS[index]);
    end
  endtask

  // Call in the first fabric cycle after both resets end
  task automatic check_reset_values();
    logic [31:0] data;
    bit error;
    $display("Checking reset values and access errors");
    ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
    if (error) fail("first read after the resets got ERROR");
    check_status_after_reset("STATUS", data, STATUS_RESET, STATUS_IDLE);
    read_ok(head_register(0, HEAD_STATUS), data);
    check_status_after_reset("head 0 STATUS", data, HEAD_STATUS_RESET, HEAD_STATUS_IDLE);
    read_ok(head_register(7, HEAD_STATUS), data);
    check_status_after_reset("head 7 STATUS", data, HEAD_STATUS_RESET, HEAD_STATUS_IDLE);
    $display("  status read %0d cycles after the core reset ended", core_cycle - core_reset_end());
    read_check(REG_ID, 32'h4D50_0100, 32'hFFFF_FF00);
    for (int h = 0; h < HEADS; h++) begin
      for (int index = 0; index < 16; index++) read_check(head_register(h, HEAD_OFFSETS[index]), HEAD_RESETS[index]);
    end
    check_head_fields();
    read_check(REG_MESH_PENDING + 16'd320, 32'h0);
    read_check(REG_MESH_ACTIVE, 32'h0);
    write_error(REG_ID, 32'h1234_5678);
    write_error(REG_STATUS, 32'h0);
    write_error(REG_MESH_ACTIVE + 16'd4, 32'h1);
    write_error(head_register(3, LATENCY), 32'h5);
    write_error(head_register(5, WINDOW_X_ACTIVE), 32'h5);
    read_error(REG_COMMIT);
    read_error(REG_MBIST_START);
    read_error(HEAD_ALL + 16'(THRESHOLD));
    read_error(16'h0010);
    read_error(16'h2000);
    write_error(16'h0800, 32'h1);
    begin
      logic [31:0] data;
      bit error;
      @(posedge fabric_clk);
      ahb_transfer(1'b1, head_register(2, THRESHOLD), 32'h11, 3'd1, data, error);
      if (!error) fail("16-bit write got OKAY");
      @(posedge fabric_clk);
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd0, data, error);
      if (!error) fail("8-bit read got OKAY");
    end
    read_check(head_register(2, THRESHOLD), 32'h80);
    write_ok(head_register(6, THRESHOLD), 32'hFFFF_FF5A);
    read_check(head_register(6, THRESHOLD), 32'h5A);
    read_check(head_register(5, THRESHOLD), 32'h80);
    write_ok(HEAD_ALL + 16'(THRESHOLD), 32'h77);
    read_check(head_register(1, THRESHOLD), 32'h77);
    read_check(head_register(6, THRESHOLD), 32'h77);
    write_ok(REG_MESH_PENDING + 16'd4 * 16'd80, 32'h8001_7FFF);
    read_check(REG_MESH_PENDING + 16'd4 * 16'd80, 32'h8001_7FFF);
    write_ok(REG_MESH_PENDING + 16'd4 * 16'd80, 32'h0);
    write_ok(head_register(4, WINDOW_Y), 32'hFFFF_FFFF);
    read_check(head_register(4, WINDOW_Y), 32'h000F_FFFF);
    write_ok(head_register(4, WINDOW_Y), 32'h0);
    write_ok(HEAD_ALL + 16'(THRESHOLD), 32'h80);
    check_bus_qualifiers();
    check_idle_after_reset();
  endtask

  // Drives an address phase just after a fabric_clk edge, by hand
  task automatic drive_address(bit select, logic [15:0] address, logic [1:0] transfer, bit write);
    #0.1;
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = transfer;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  // A transfer for another slave, and one presented while another slave holds the bus in wait states
  task automatic check_bus_qualifiers();
    logic [15:0] address;
    address = head_register(3, ORIGIN_X);
    $display("Transfers for another slave and during its wait states");

    // Write for another slave, at an address that this slave maps
    @(posedge fabric_clk);
    drive_address(1'b0, address, 2'b10, 1'b1);
    @(posedge fabric_clk);
    drive_address(1'b0, address, 2'b00, 1'b0);
    ahb_hwdata = 32'h0001_2345;
    repeat (2) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("the slave answered a transfer for another slave");
    end
    read_check(address, 32'h0);

    // Own write held in the address phase by another slave's wait states, with that slave's data on the bus
    @(posedge fabric_clk);
    other_slave_wait = 1'b1;
    drive_address(1'b1, address, 2'b10, 1'b1);
    ahb_hwdata = 32'h000A_BCDE;
    repeat (3) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout !== 1'b1) fail("the slave took an address phase while hready was low");
    end
    #0.1;
    other_slave_wait = 1'b0;
    @(posedge fabric_clk);
    drive_address(1'b0, address, 2'b00, 1'b0);
    ahb_hwdata = 32'h0003_0303;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail("the write held by another slave's wait states got ERROR");
    #0.1;
    ahb_hwdata = 32'h0;
    model.note_write(address, 32'h0003_0303);
    read_check(address, 32'h0003_0303);
    write_ok(address, 32'h0);
  endtask

  task automatic read_figures();
    logic [31:0] data;
    int largest;
    largest = 0;
    read_ok(REG_ID, data);
    $display("FIGURE lanes %0d", data[7:0]);
    for (int h = 0; h < HEADS; h++) begin
      read_ok(head_register(h, LATENCY), data);
      if (data[31:4] != 0) fail($sformatf("head %0d LATENCY 0x%08h has bits above [3:0]", h, data));
      if (int'(data[3:0]) > largest) largest = int'(data[3:0]);
    end
    $display("FIGURE mirror_latency %0d", largest);
  endtask

  task automatic check_frame_counts();
    for (int h = 0; h < HEADS; h++) begin
      read_check(head_register(h, FRAME_COUNT), 32'(frames_received[h] & 16'hFFFF));
    end
  endtask

  task automatic test_workload();
    int tiles;
    int quads_per_head;
    int largest_px;
    int mirrors;
    int rows;
    real total;
    int lanes;
    logic [31:0] id;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 6;
    if (!$value$plusargs("quads=%d", quads_per_head)) quads_per_head = 6;
    if (!$value$plusargs("quad_px=%d", largest_px)) largest_px = 10;
    if (!$value$plusargs("mirrors=%d", mirrors)) mirrors = 256;
    if (!$value$plusargs("rows=%d", rows)) rows = 64;
    $display("Sustained workload: %0d tiles, %0d quads a head a tile, frames of %0d x %0d mirrors", tiles, quads_per_head, mirrors, rows);
    read_ok(REG_ID, id);
    lanes = int'(id[7:0]);
    if (lanes > 0) word_interval = 32 / lanes;
    setup_traffic(mirrors, rows, 96);
    for (int t = 0; t < tiles; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, quads_per_head, largest_px, 2, 2, 230, 64);
    wait_frames();
    report_tiles();
    total = 0.0;
    for (int h = 0; h < HEADS; h++) begin
      real rate;
      rate = 0.0;
      if (words_received[h] > 1) rate = 32.0 * (words_received[h] - 1) / real'(last_word_cycle[h] - first_word_cycle[h]);
      $display("  head %0d: %0d frames, %0d words, %0.3f states a cycle, %0d cycles lost in %0d places",
               h, frames_received[h], words_received[h], rate, stall_cycles[h], stall_places[h]);
      total += rate;
    end
    $display("FIGURE states_per_cycle %0.3f", total / HEADS);
    read_figures();
    check_frame_counts();
    wait_heads_idle();
    read_check(REG_STATUS, 32'h0000_FF00);
  endtask

  // Polls until the self-test ends; the ports must stay quiet up to the last poll that saw it busy
  //
  // The test began before its start write completed, so a poll that ends well short of its
  // 2,560 accesses a macro after that must still see it busy.
  task automatic wait_mbist(output logic [31:0] status);
    longint start;
    longint poll_start;
    longint last_busy;
    start = mbist_started;
    last_busy = -1;
    forever begin
      poll_start = core_cycle;
      read_ok(REG_STATUS, status);
      if (!status[1]) begin
        if (core_cycle < start + MARCH_ACCESSES - 100) fail($sformatf("self-test over after %0d cycles, short of its %0d accesses a macro", core_cycle - start, MARCH_ACCESSES));
        break;
      end
      last_busy = poll_start;
      if (core_cycle - start > 60000) begin
        fail("self-test did not finish");
        break;
      end
    end
    mbist_watch = 1'b0;
    if (mbist_first_active >= 0 && mbist_first_active <= last_busy) begin
      fail($sformatf("quad_ready or frame_valid high at cycle %0d while the self-test ran", mbist_first_active));
    end
    $display("  self-test ended within %0d cycles of its start", core_cycle - start);
  endtask

  // Call when the start write has completed
  task automatic start_mbist_watch();
    mbist_started = core_cycle;
    mbist_first_active = -1;
    mbist_watch = 1'b1;
  endtask

  task automatic run_mbist(output logic [31:0] status);
    write_ok(REG_MBIST_START, 32'h1);
    start_mbist_watch();
    wait_mbist(status);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] data;
    int total;
    check_reset_values();
    $display("Self-test on every macro");
    run_mbist(status);
    if (status[2]) fail("STATUS.MBIST_FAIL set on a clean run");
    total = 0;
    for (int h = 0; h < HEADS; h++) begin
      read_check(head_register(h, HEAD_STATUS), 32'h4, 32'h0000_000E);
      read_ok(head_register(h, MBIST_FAIL_COUNT), data);
      total += int'(data[15:0]);
    end
    $display("FIGURE mbist_miscompares %0d", total);
    wait_heads_idle();
    for (int h = 0; h < HEADS; h += 2) read_check(head_register(h, HEAD_STATUS), 32'h5, 32'h0000_007F);
    $display("Traffic after the self-test");
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 2; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 4, 10, 2, 2, 110, 30);
    wait_frames();
    report_tiles();
  endtask

  task automatic test_mbist_fault();
    logic [31:0] status;
    logic [31:0] want_data;
    $display("Self-test with bit %0d of word 0x%02h stuck at %0d in %s of every head", FAULT_BIT, FAULT_ADDRESS, fault_value,
             sram_fault_pkg::fault_macro);
    want_data = fault_value ? (32'h1 << FAULT_BIT) : ~(32'h1 << FAULT_BIT);
    wait_heads_idle();
    run_mbist(status);
    if (!status[2]) fail("STATUS.MBIST_FAIL clear with a stuck bit");
    for (int h = 0; h < HEADS; h++) begin
      read_check(head_register(h, HEAD_STATUS), 32'hC, 32'h0000_000E);
      read_check(head_register(h, MBIST_FAIL_WHERE), 32'(2 * fault_bank + fault_half) | 32'(FAULT_ADDRESS) << 8);
      read_check(head_register(h, MBIST_FAIL_DATA), want_data);
      read_check(head_register(h, MBIST_FAIL_COUNT), 32'(march_failures(fault_value)));
    end
    wait_heads_idle();
    for (int h = 0; h < HEADS; h += 3) read_check(head_register(h, HEAD_STATUS), 32'hD, 32'h0000_007F);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    longint accepted_before;
    int x [4];
    int y [4];
    $display("Core reset in mid-traffic");
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 4; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 5, 10, 2, 2, 110, 30);
    while (frames_received[0] < 1 || word_in_frame[0] < 20) @(posedge core_clk);

    // Keep the next quad for the first cycle after the reset
    hold_quads = 1'b1;
    while (presenting) @(posedge core_clk);
    source.queue.delete();
    x = '{16'h0100, 16'h0300, 16'h0320, 16'h0110};
    y = '{16'h0100, 16'h00F0, 16'h0280, 16'h0300};
    fork
      core_reset_pulse(12);
      begin
        repeat (8) @(posedge core_clk);
        source.queue.push_back(source.make_quad(x, y));
        hold_quads = 1'b0;
        while (!presenting) @(posedge core_clk);
        hold_quads = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        wait_core_reset_at_port();
        ahb_transfer(1'b1, HEAD_ALL + 16'(FRAME_SIZE), 32'h0020_0080, 3'd2, data, error);
        if (error) begin
          fail("first access after the core reset got ERROR");
          retry_until_okay(HEAD_ALL + 16'(FRAME_SIZE), data, 1'b1, 32'h0020_0080);
        end
        model.note_write(HEAD_ALL + 16'(FRAME_SIZE), 32'h0020_0080);
      end
    join
    for (int h = 0; h < HEADS; h++) frames_at_reset[h] = frames_received[h];
    accepted_before = quads_accepted;
    // The reset ends at the edge CORE_RESET_END cycles after the release, and the held quad is due at the next
    if (last_accept_cycle <= core_reset_end()) fail("the quad held through the core reset was not taken");
    else if (last_accept_cycle != core_reset_end() + 1) fail($sformatf("the quad held through the core reset was taken %0d cycles after the reset ended, not 1",
                                                                       last_accept_cycle - core_reset_end()));
    if (dropped_in_reset > 0) $display("  %0d quads taken while the reset took effect", dropped_in_reset);
    read_check(head_register(3, FRAME_SIZE), 32'h0020_0080);
    read_check(REG_STATUS, 32'h0, 32'h0000_0007);
    for (int h = 0; h < HEADS; h++) begin
      write_geometry(h, frame_geometry(128, 32, 256 * 3, 256 * 2 + 40, 255, 3 * h - 10, 7, 260, 64 + 8 * h));
    end
    hold_quads = 1'b0;
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 10, 2, 2, 100, 25);
    wait_frames();
    report_tiles();
    $display("Traffic after the core reset with a new mesh");
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 2; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 4, 10, 2, 2, 110, 30);
    wait_frames();
    check_frame_counts_after_reset();
  endtask

  // Frame counts restart at a core reset, so count only what came after it
  task automatic check_frame_counts_after_reset();
    for (int h = 0; h < HEADS; h++) begin
      read_check(head_register(h, FRAME_COUNT), 32'((frames_received[h] - frames_at_reset[h]) & 16'hFFFF));
    end
  endtask

  // Repeats an access until OKAY and reports how many fabric cycles that took
  task automatic retry_until_okay(logic [15:0] address, output logic [31:0] data, input bit write = 1'b0, input logic [31:0] write_data = 32'h0);
    bit error;
    longint start;
    start = fabric_cycle;
    do begin
      ahb_transfer(write, address, write_data, 3'd2, data, error);
    end while (error && fabric_cycle - start < 100);
    $display("  the access was served %0d fabric cycles later", fabric_cycle - start);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit error;
    int words_before;
    longint offered;
    $display("Fabric reset in mid-traffic");
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 5; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 5, 10, 2, 2, 110, 30);
    while (frames_received[0] < 1) @(posedge core_clk);
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_release_cycle = 64'h7FFF_FFFF;
    words_before = total_words();
    repeat (3) @(posedge fabric_clk);

    // Ignored while in reset
    ahb_transfer(1'b1, head_register(1, THRESHOLD), 32'h33, 3'd2, data, error);
    if (error) fail("write during the fabric reset got ERROR");
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (error) fail("read during the fabric reset got ERROR");
    repeat (3) @(posedge fabric_clk);
    release_fabric_reset();
    if (total_words() == words_before) fail("no frame word during the fabric reset");
    $display("  %0d frame words during the fabric reset", total_words() - words_before);

    // First cycle after the reset ends
    wait_fabric_reset_at_port();
    ahb_transfer(1'b0, head_register(1, THRESHOLD), 32'h0, 3'd2, data, error);
    if (error) begin
      fail("first access after the fabric reset got ERROR");
      retry_until_okay(head_register(1, THRESHOLD), data);
    end
    check_value("THRESHOLD after the ignored write", data, 32'(model.geometry[1].threshold));

    write_ok(head_register(2, CTRL), 32'h1);
    wait_frames();
    report_tiles();
    check_frame_counts();

    // Quad held back until the first core cycle after the reset ends
    $display("Write while the bridge leaves a fabric reset, and a quad right after it");
    hold_quads = 1'b1;
    source.queue.push_back(source.random_quad(model.window_active_x[4] + 16 * 20, model.window_active_y[4] + 16 * 20, 16 * 8, 16 * 6));
    source.queue[$].last = 1'b1;
    fabric_reset_pulse(5);
    fork
      begin
        // Write as soon as the slave is out, while the bridge may still be in reset
        repeat (FABRIC_SLAVE_END) @(posedge fabric_clk);
        ahb_transfer(1'b1, head_register(1, THRESHOLD), 32'h44, 3'd2, data, error);
        if (error) $display("  the write got ERROR");
        else $display("  the write got OKAY");
        if (!error) model.note_write(head_register(1, THRESHOLD), 32'h44);
      end
      begin
        wait_fabric_reset_at_port();
        hold_quads = 1'b0;
        offered = core_cycle;
        while (presenting || source.queue.size() > 0) @(posedge core_clk);
        if (last_accept_cycle != offered + 1) fail($sformatf("the quad offered right after the fabric reset was taken %0d cycles later", last_accept_cycle - offered - 1));
      end
    join
    read_check(head_register(1, THRESHOLD), 32'(model.geometry[1].threshold));
    wait_frames();
    check_frame_counts();
  endtask

  task automatic test_backpressure();
    int head;
    head = 3;
    $display("Random back-pressure on head %0d", head);
    ready_percent[head] = 45;
    ready_percent[6] = 90;
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 4; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 5, 10, 2, 2, 110, 30);
    wait_frames();
    report_tiles();
    check_frame_counts();
  endtask

  // Ready low for the given number of edges, from the coming one
  function automatic void hold_ready_low(int head, int cycles);
    low_events[head]++;
    if (cycles > low_left[head]) low_left[head] = cycles;
  endfunction

  // Word that the stalling receiver holds in each frame, for as long as STALL_CYCLES gives
  function automatic int stall_word(int frame);
    case (frame % 6)
      0: return 0;
      1: return frame_words - 1;
      2: return 1;
      3: return frame_words / 2;
      4: return frame_words - 2;
      default: return 0;
    endcase
  endfunction

  localparam int STALL_CYCLES [6] = '{40, 300, 64, 120, 200, 33};
  localparam int LAST_HOLDS [6] = '{150, 1, 40, 2, 8, 3};
  localparam string MODE_NAMES [HEADS] = '{"ready high", "toggling, even first", "toggling, odd first", "long stalls",
                                           "1-cycle pulses", "2-cycle pulses", "3-cycle pulses", "last word held"};

  // Ready for the coming edge; call between edges, after the receivers have taken the last edge's word
  //
  // An offer is the first cycle in which a word is shown, and the index counts the words of the
  // current frame taken so far, so it is the index of the word on offer or of the next one.
  function automatic bit directed_ready(int head);
    int frame;
    int index;
    int since;
    bit offer;
    bit after_last;
    frame = frames_received[head] - pattern_frames[head];
    index = word_in_frame[head];
    since = int'(core_cycle - last_word_cycle[head]);
    offer = frame_valid[head] === 1'b1 && !held_valid[head];
    after_last = words_received[head] > 0 && index == 0 && since == 1;
    case (ready_mode[head])
      READY_EVEN, READY_ODD: begin
        if (offer && index == (frame % 4) * frame_words / 4) hold_ready_low(head, 60);
      end
      READY_STALLS: begin
        if (offer && index == stall_word(frame)) hold_ready_low(head, STALL_CYCLES[frame % 6]);
        if (after_last && frame > 0 && frame % 2 == 0) hold_ready_low(head, 150);
      end
      READY_PULSES: begin
        // Keyed to the offer while the sweep covers every word, then to the previous transfer. A stall in
        // mid-frame fills the output queue, so that some pulses meet words offered back to back.
        if (offer && index == frame_words / 2) hold_ready_low(head, 48);
        if (frame < 4) begin
          if (offer && index % 4 == frame) hold_ready_low(head, pulse_length[head]);
        end else if (index % 2 == frame % 2 && since == 1 + (index / 2) % 4) begin
          hold_ready_low(head, pulse_length[head]);
        end
        if (after_last) hold_ready_low(head, pulse_length[head]);
      end
      READY_LAST_HELD: begin
        if (offer && index == frame_words - 1) hold_ready_low(head, LAST_HOLDS[frame % 6]);
      end
      default: ;
    endcase
    if (low_left[head] > 0) begin
      low_left[head]--;
      return 1'b0;
    end
    // Swap the toggling phase every frame, because words leave at an even interval and would otherwise meet one phase only
    case (ready_mode[head])
      READY_EVEN: return (core_cycle + frame) % 2 == 0;
      READY_ODD: return (core_cycle + frame) % 2 == 1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit pattern_frames_in(int count);
    for (int h = 0; h < HEADS; h++) begin
      if (frames_received[h] - pattern_frames[h] < count) return 1'b0;
    end
    return 1'b1;
  endfunction

  // LATENCY holds the measure of the last run, so poll it while runs go
  task automatic watch_latency();
    logic [31:0] data;
    int polls;
    polls = 0;
    while (latency_watch) begin
      for (int h = 0; h < HEADS && latency_watch; h++) begin
        read_ok(head_register(h, LATENCY), data);
        polls++;
        if (data > 32'd8) fail($sformatf("head %0d LATENCY 0x%08h in mid-frame, more than 8 cycles", h, data));
      end
    end
    $display("  LATENCY polled %0d times in mid-frame", polls);
  endtask

  task automatic test_ready_patterns();
    int tiles;
    int lanes;
    int mirrors;
    int rows;
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    longint start;
    logic [31:0] id;
    string line;
    tiles = 6;
    mirrors = 256;
    rows = 64;
    frame_words = mirrors / 32 * rows;
    $display("Directed ready patterns over %0d tiles, frames of %0d words", tiles, frame_words);
    read_ok(REG_ID, id);
    lanes = int'(id[7:0]);
    if (lanes == 0 || 32 % lanes != 0) fail($sformatf("ID gives %0d lanes", lanes));
    else word_interval = 32 / lanes;

    // Set every receiver's pattern
    ready_mode = '{READY_FULL, READY_EVEN, READY_ODD, READY_STALLS, READY_PULSES, READY_PULSES, READY_PULSES, READY_LAST_HELD};
    pulse_length = '{0, 0, 0, 0, 1, 2, 3, 0};
    for (int h = 0; h < HEADS; h++) begin
      pattern_frames[h] = frames_received[h];
      low_left[h] = 0;
      low_events[h] = 0;
      held_cycles[h] = 0;
      longest_hold[h] = 0;
      longest_burst[h] = 0;
      body_intervals[h] = 0;
      body_cycles[h] = 0;
      joined_frames[h] = 0;
    end

    // Sample the tile at a quarter to a half pixel, so that the frames fall on the drawn part of it
    wait_swap_done();
    random_mesh(64, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(CELL + 16 * random_range(0, 4000), 2 * CELL + 16 * random_range(0, 4000), window_x, window_y);
    write_windows(window_x, window_y);
    write_geometry(-1, frame_geometry(mirrors, rows, 256 * 4 + random_range(0, 255), 256 * 4 + random_range(0, 255),
                                      random_range(63, 95), random_range(-8, 8), random_range(-16, 16), random_range(64, 96), random_range(48, 160)));
    commit();

    // Send every tile at once
    for (int t = 0; t < tiles; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 6, 24, 0, 0, 80, 20);

    // Report each frame once every head has sent it, and watch the latency meanwhile
    latency_watch = 1'b1;
    fork
      begin
        for (int frame = 0; frame < tiles; frame++) begin
          start = core_cycle;
          while (!pattern_frames_in(frame + 1) && core_cycle - start < 40000) @(posedge core_clk);
          line = "";
          for (int h = 0; h < HEADS; h++) line = {line, $sformatf(" %0d", held_cycles[h])};
          $display("  frame %0d in from every head by cycle %0d, cycles held a head:%s", frame, core_cycle, line);
          if (!pattern_frames_in(frame + 1)) break;
        end
        latency_watch = 1'b0;
      end
      watch_latency();
    join
    wait_frames();
    report_tiles();

    // Check the rate, and that every pattern reached the words
    for (int h = 0; h < HEADS; h++) begin
      real rate;
      rate = body_cycles[h] > 0 ? 32.0 * body_intervals[h] / real'(body_cycles[h]) : 0.0;
      $display("  head %0d, %s: %0d frames (%0d offered at once after the one before), %0d low stretches, held %0d cycles (longest %0d), at most %0d words back to back, %0.3f states a cycle inside frames",
               h, MODE_NAMES[h], frames_received[h] - pattern_frames[h], joined_frames[h], low_events[h], held_cycles[h], longest_hold[h],
               longest_burst[h], rate);
      if (frames_received[h] - pattern_frames[h] != tiles) fail($sformatf("head %0d sent %0d frames of %0d", h, frames_received[h] - pattern_frames[h], tiles));
    end
    if (body_cycles[0] != longint'(word_interval) * body_intervals[0]) begin
      fail($sformatf("head 0 with ready high took %0d cycles for %0d words inside frames, expected %0d a word",
                     body_cycles[0], body_intervals[0], word_interval));
    end
    for (int h = 1; h < HEADS; h++) begin
      if (held_cycles[h] == 0) fail($sformatf("head %0d never held a word under its pattern", h));
    end
    if (longest_hold[3] < 300) fail($sformatf("head 3 held a word at most %0d cycles, short of its 300-cycle stall", longest_hold[3]));
    if (longest_hold[7] < 150) fail($sformatf("head 7 held its last word at most %0d cycles, short of 150", longest_hold[7]));
    check_frame_counts();
    wait_heads_idle();
    read_check(REG_STATUS, 32'h0000_FF00);
    for (int h = 0; h < HEADS; h++) ready_mode[h] = READY_RANDOM;
  endtask

  // Starts a write and asserts a reset while it waits for the core
  task automatic write_during_reset(logic [15:0] address, bit core, output bit error);
    logic [31:0] data;
    fork
      begin
        @(posedge fabric_clk);
        ahb_transfer(1'b1, address, 32'h1, 3'd2, data, error);
      end
      begin
        @(posedge fabric_clk);
        do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
        #0.4;
        if (core) begin
          core_rst_n = 1'b0;
          core_assert_cycle = core_cycle;
          core_release_cycle = 64'h7FFF_FFFF;
          reset_state();
        end else begin
          fabric_rst_n = 1'b0;
          fabric_release_cycle = 64'h7FFF_FFFF;
        end
      end
    join
    if (core) begin
      repeat (6) @(posedge fabric_clk);
      release_core_reset();
      wait_core_reset_at_port();
    end else begin
      repeat (5) @(posedge fabric_clk);
      release_fabric_reset();
      wait_fabric_reset_at_port();
    end
  endtask

  task automatic check_one_mbist();
    logic [31:0] status;
    wait_mbist(status);
    repeat (400) @(posedge fabric_clk);
    read_check(REG_STATUS, 32'h0, 32'h0000_0002);
    read_check(head_register(0, HEAD_STATUS), 32'h4, 32'h0000_0006);
  endtask

  // New mesh, windows and geometry in the pending copies
  task automatic load_panel();
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    random_mesh(200, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(16 * random_range(100, 400), 16 * random_range(100, 300), window_x, window_y);
    write_windows(window_x, window_y);
    write_geometry(-1, frame_geometry(64, 32, 256 * 8, 256 * 8, 255, 5, 3, 256, 100));
  endtask

  task automatic test_pending_write();
    bit error;
    logic [31:0] status;
    logic [31:0] data;
    $display("Core reset during a pending MBIST_START");
    write_during_reset(REG_MBIST_START, 1'b1, error);
    if (!error) fail("MBIST_START cut by a core reset got OKAY");

    // The retry comes in the first cycle after the reset, while the heads clear their fill buffers
    ahb_transfer(1'b1, REG_MBIST_START, 32'h1, 3'd2, data, error);
    if (!error && core_cycle <= core_reset_end() + FILL_CLEAR_CYCLES) begin
      fail($sformatf("MBIST_START %0d cycles after the core reset, with the heads not idle, got OKAY", core_cycle - core_reset_end()));
    end
    read_ok(REG_STATUS, data);
    check_status_after_reset("STATUS", data, STATUS_RESET, STATUS_IDLE);
    read_check(REG_STATUS, 32'h0, 32'h0000_0007);
    read_check(head_register(2, HEAD_STATUS), 32'h0, 32'h0000_000E);
    repeat (100) @(posedge fabric_clk);
    read_check(REG_STATUS, 32'h0, 32'h0000_0007);
    wait_heads_idle();
    write_ok(REG_MBIST_START, 32'h1);
    start_mbist_watch();
    check_one_mbist();

    $display("Fabric reset during a pending MBIST_START");
    write_during_reset(REG_MBIST_START, 1'b0, error);
    read_ok(REG_STATUS, status);
    $display("  after the fabric reset MBIST_BUSY is %0d", status[1]);
    write_ok(REG_MBIST_START, 32'h1);
    start_mbist_watch();
    check_one_mbist();

    $display("Core reset during a pending COMMIT");
    write_during_reset(REG_COMMIT, 1'b1, error);
    if (!error) fail("COMMIT cut by a core reset got OKAY");
    read_check(REG_STATUS, 32'h0, 32'h0000_0007);
    load_panel();
    repeat (100) @(posedge fabric_clk);
    read_check(REG_STATUS, 32'h0, 32'h0000_0001);
    write_ok(REG_COMMIT, 32'h1);
    swap_tiles();

    $display("Fabric reset during a pending COMMIT");
    load_panel();
    write_during_reset(REG_COMMIT, 1'b0, error);
    read_ok(REG_STATUS, status);
    $display("  after the fabric reset SWAP_ARMED is %0d", status[0]);
    if (status[0]) begin
      model.swap_armed = 1'b1;
      write_error(REG_COMMIT, 32'h1);
    end else begin
      write_ok(REG_COMMIT, 32'h1);
    end
    swap_tiles();

    $display("Core reset during a pending mesh write");
    write_during_reset(REG_MESH_PENDING + 16'd4 * 16'd40, 1'b1, error);
    if (!error) fail("mesh write cut by a core reset got OKAY");
    read_check(REG_MESH_PENDING + 16'd4 * 16'd40, 32'h0);
    read_check(REG_MESH_PENDING + 16'd4 * 16'd41, 32'h0);
  endtask

  // A head write cut by a core reset as it passes the hub must not land
  //
  // The reset is asserted 2 to 13 core cycles after the address phase, where it meets the request in
  // the hub's fan-out to the heads. The request crosses from the fabric clock, so its place in the
  // fan-out at a given delay moves by a cycle with the phase of the clocks, and each delay is tried
  // three times. Every head register is back at its reset value after the reset, whether the
  // write had landed before it or not.
  task automatic test_cut_writes();
    logic [31:0] data;
    bit error;
    int okay;
    $display("Writes to every head cut by a core reset 2 to 13 core cycles after their address phase, three times each");
    okay = 0;
    for (int trial = 0; trial < 36; trial++) begin
      fork
        begin
          @(posedge fabric_clk);
          ahb_transfer(1'b1, HEAD_ALL + 16'(THRESHOLD), 32'h10 + 32'(trial), 3'd2, data, error);
          if (!error) okay++;
        end
        begin
          @(posedge fabric_clk);
          do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
          repeat (2 + trial % 12) @(posedge core_clk);
          #0.2;
          core_rst_n = 1'b0;
          core_assert_cycle = core_cycle;
          core_release_cycle = 64'h7FFF_FFFF;
          reset_state();
        end
      join
      repeat (4 + trial / 12) @(posedge fabric_clk);
      release_core_reset();
      wait_core_reset_at_port();
      read_check(head_register(2, THRESHOLD), 32'h80);
      read_check(head_register(5, THRESHOLD), 32'h80);
    end
    $display("  %0d of the 36 writes completed before their reset", okay);
  endtask

  // Checks that one armed swap lands on the next tile and on no later one
  task automatic swap_tiles();
    read_check(REG_STATUS, 32'h1, 32'h0000_0001);
    write_error(REG_COMMIT, 32'h1);
    write_error(REG_MESH_PENDING + 16'd8, 32'h1);
    write_error(head_register(2, WINDOW_X), 32'h1);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 10, 2, 2, 60, 30);
    wait_frames();
    wait_swap_done();
    if (model.swaps_applied != 1) fail($sformatf("%0d swaps in the model", model.swaps_applied));
    model.swaps_applied = 0;
    for (int n = 0; n < MESH_NODES; n += 10) begin
      read_check(REG_MESH_ACTIVE + 16'(4 * n), {model.mesh_active_y[n][15:0], model.mesh_active_x[n][15:0]});
    end
    read_check(head_register(7, WINDOW_X_ACTIVE), 32'(model.window_active_x[7]));
    read_check(head_register(7, WINDOW_Y_ACTIVE), 32'(model.window_active_y[7]));
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 10, 2, 2, 60, 30);
    wait_frames();
    read_check(REG_STATUS, 32'h0, 32'h0000_0001);
    report_tiles();
  endtask

  task automatic test_mesh_lines();
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    int corner_x [4];
    int corner_y [4];
    int node [4];
    int sign_x [4];
    int sign_y [4];
    $display("Quads on every internal mesh line");
    write_geometry(-1, frame_geometry(256, 48, 0, 256 * 40, 255, 0, 0, 256, 96));
    random_mesh(160, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    for (int h = 0; h < 7; h++) begin
      window_x[h] = (h + 1) * CELL - 2048;
      window_y[h] = (h + 1) * CELL - 1024;
    end
    window_x[7] = 4 * CELL - 2048;
    window_y[7] = 2 * CELL - 1024;
    write_windows(window_x, window_y);
    commit();
    for (int h = 0; h < HEADS; h++) begin
      source.queue_node_quads(window_x[h] + 2048, window_y[h] + 1024, 16 * random_range(6, 30));
      source.queue_line_quads(window_x[h] + 2048, window_y[h] + 1024, 16 * random_range(20, 60));
    end
    source.queue[$].last = 1'b1;
    wait_frames();
    report_tiles();

    $display("Largest displacements at the panel corners, inward");
    wait_swap_done();
    node = '{0, 8, 72, 80};
    corner_x = '{0, 20'hFFFFF, 0, 20'hFFFFF};
    corner_y = '{0, 0, 20'hFFFFF, 20'hFFFFF};
    sign_x = '{1, -1, 1, -1};
    sign_y = '{1, 1, -1, -1};
    random_mesh(40, mesh_x, mesh_y);
    for (int c = 0; c < 4; c++) begin
      mesh_x[node[c]] = sign_x[c] > 0 ? 32767 : -32768;
      mesh_y[node[c]] = sign_y[c] > 0 ? 32767 : -32768;
    end
    write_mesh(mesh_x, mesh_y);
    for (int c = 0; c < 4; c++) begin
      // Warped corner lands about 2048 pixels inside the panel
      window_x[c] = sign_x[c] > 0 ? 32767 - 1024 : (1 << 20) - 32768 - 3072;
      window_y[c] = sign_y[c] > 0 ? 32767 - 512 : (1 << 20) - 32768 - 1536;
      // Where a 20-bit wrap of the same corner would land
      window_x[c + 4] = sign_x[c] > 0 ? (1 << 20) - 4096 : 0;
      window_y[c + 4] = sign_y[c] > 0 ? (1 << 20) - 2048 : 0;
    end
    write_windows(window_x, window_y);
    commit();
    source.queue_corner_quads(corner_x, corner_y);
    wait_frames();
    report_tiles();

    $display("Largest displacements at the panel corners, outward");
    wait_swap_done();
    for (int c = 0; c < 4; c++) begin
      mesh_x[node[c]] = sign_x[c] > 0 ? -32768 : 32767;
      mesh_y[node[c]] = sign_y[c] > 0 ? -32768 : 32767;
      window_x[c] = sign_x[c] > 0 ? 0 : (1 << 20) - 4096;
      window_y[c] = sign_y[c] > 0 ? 0 : (1 << 20) - 2048;
      window_x[c + 4] = sign_x[c] > 0 ? (1 << 20) - 32768 - 2048 : 32767 - 2048;
      window_y[c + 4] = sign_y[c] > 0 ? (1 << 20) - 32768 - 1024 : 32767 - 1024;
    end
    write_mesh(mesh_x, mesh_y);
    write_windows(window_x, window_y);
    commit();
    source.queue_corner_quads(corner_x, corner_y);
    wait_frames();
    report_tiles();
  endtask

  task automatic test_swap_order();
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    longint start;
    $display("Commit with old-panel quads held by a stalled head");
    setup_traffic(64, 32, 80);
    ready_percent[0] = 0;
    for (int t = 0; t < 3; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 50, 25);
    wait_host_idle();
    repeat (20) @(posedge core_clk);
    random_mesh(300, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(model.window_pending_x[0] + 16 * 40, model.window_pending_y[0] + 16 * 24, window_x, window_y);
    write_windows(window_x, window_y);
    commit();
    for (int t = 0; t < 2; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 50, 25);
    repeat (300) @(posedge core_clk);
    ready_percent[0] = 100;
    wait_frames();
    wait_swap_done();
    report_tiles();

    $display("Windows changing between tiles while old quads wait in the queues");
    for (int h = 0; h < HEADS; h++) ready_percent[h] = 30 + 10 * h;
    for (int t = 0; t < 3; t++) begin
      wait_swap_done();
      swath_windows(model.window_pending_x[0] + 16 * random_range(-30, 30), model.window_pending_y[0] + 16 * random_range(-20, 20), window_x, window_y);
      write_windows(window_x, window_y);
      commit();
      write_error(head_register(t, WINDOW_Y), 32'h0);
      source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 8, 2, 2, 50, 25);
    end
    wait_frames();
    wait_swap_done();
    for (int h = 0; h < HEADS; h++) ready_percent[h] = 100;

    $display("Commit while the first quads of the next tile are held in the top");
    ready_percent[5] = 0;
    source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 50, 25);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 50, 25);
    // A third tile opens with quads for the stalled head between the others, so its queue fills and the rest wait in the top
    for (int k = 0; k < 30; k++) begin
      source.queue.push_back(source.random_quad(model.window_pending_x[5] + 16 * random_range(2, 50), model.window_pending_y[5] + 16 * random_range(2, 25), 16 * 5, 16 * 4));
      source.queue.push_back(source.random_quad(model.window_pending_x[k % 5] + 16 * random_range(2, 50), model.window_pending_y[k % 5] + 16 * random_range(2, 25), 16 * 6, 16 * 5));
    end
    start = core_cycle;
    while ((source.queue.size() > 0 || presenting) && core_cycle - last_accept_cycle < 200 && core_cycle - start < 20000) @(posedge core_clk);
    if (presenting) $display("  %0d quads taken, the host waits at the port", quads_accepted);
    else $display("  %0d quads taken, the host is idle", quads_accepted);
    random_mesh(300, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(model.window_pending_x[0] - 16 * 35, model.window_pending_y[0] + 16 * 10, window_x, window_y);
    write_windows(window_x, window_y);
    if (!model.tile_open) fail("the open tile was not taken before the commit");
    write_ok(REG_COMMIT, 32'h1);
    for (int k = 0; k < 5; k++) source.queue.push_back(source.random_quad(model.window_active_x[k + 3] + 16 * 30, model.window_active_y[k + 3] + 16 * 20, 16 * 6, 16 * 5));
    source.queue[$].last = 1'b1;
    source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 50, 25);
    repeat (200) @(posedge core_clk);
    ready_percent[5] = 100;
    wait_frames();
    wait_swap_done();
    report_tiles();

    $display("Commit after a core reset, before the first quad");
    core_reset_pulse(6);
    for (int h = 0; h < HEADS; h++) frames_at_reset[h] = frames_received[h];
    wait_core_reset_at_port();
    random_mesh(400, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(3 * CELL + 16 * 500, 5 * CELL + 16 * 300, window_x, window_y);
    write_windows(window_x, window_y);
    write_geometry(-1, frame_geometry(64, 32, 256 * 6, 256 * 5, 255, -7, 2, 256, 90));
    commit();
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 8, 2, 2, 50, 25);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 8, 2, 2, 50, 25);
    wait_frames();
    wait_swap_done();
    report_tiles();
    check_frame_counts_after_reset();

    // New pending copies with no commit must leave the next tiles on the active ones
    $display("Pending mesh and windows written without a commit");
    random_mesh(300, mesh_x, mesh_y);
    write_mesh(mesh_x, mesh_y);
    swath_windows(model.window_active_x[0] + 16 * 64, model.window_active_y[0] + 16 * 32, window_x, window_y);
    write_windows(window_x, window_y);
    for (int t = 0; t < 2; t++) source.queue_tile(model.window_active_x, model.window_active_y, 3, 8, 2, 2, 50, 25);
    wait_frames();
    read_check(REG_STATUS, 32'h0, 32'h0000_0001);
    for (int n = 0; n < MESH_NODES; n += 16) begin
      read_check(REG_MESH_ACTIVE + 16'(4 * n), {model.mesh_active_y[n][15:0], model.mesh_active_x[n][15:0]});
    end
    read_check(head_register(6, WINDOW_X_ACTIVE), 32'(model.window_active_x[6]));
    report_tiles();
  endtask

  task automatic test_tile_edges();
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    geometry_t edges [HEADS];
    $display("Mirror runs at the largest pitch and slope along the east and south edges");
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_x[n] = 0;
      mesh_y[n] = 0;
    end
    write_mesh(mesh_x, mesh_y);
    for (int h = 0; h < HEADS; h++) begin
      window_x[h] = 4 * CELL + 8192 * h + 16 * random_range(0, 40);
      window_y[h] = CELL + 4096 * h + 16 * random_range(0, 40);
    end
    write_windows(window_x, window_y);
    // East edge, slope up and down
    edges[0] = frame_geometry(64, 40, 256 * 196 + 77, 256 * 2, 255, 31, 0, 256 * 3 + 17, 40);
    edges[1] = frame_geometry(64, 40, 256 * 200 + 200, 256 * 126, 255, -32, 1, 256 * 3 - 9, 100);
    // South edge, slope up and down
    edges[2] = frame_geometry(256, 12, 256 * 3 + 5, 256 * 90 + 130, 255, 31, 0, 256 * 3, 60);
    edges[3] = frame_geometry(256, 12, 256 * 0 + 200, 256 * 130 + 3, 255, -32, 0, -(256 * 2) - 5, 120);
    // Southeast corner and the north-west outside the tile
    edges[4] = frame_geometry(96, 24, 256 * 180 + 33, 256 * 110, 255, 31, -64, 256 + 40, 8);
    edges[5] = frame_geometry(96, 24, -(256 * 12) - 40, -(256 * 8), 255, -32, 96, 256 + 100, 24);
    edges[6] = frame_geometry(128, 20, 256 * 150, 256 * 100 + 255, 255, 31, 40, 256 * 2, 200);
    edges[7] = frame_geometry(64, 40, 256 * 230 + 128, 256 * 60, 128, -32, 0, 256 + 128, 1);
    for (int h = 0; h < HEADS; h++) write_geometry(h, edges[h]);
    commit();
    source.queue_edge_quads(model.window_pending_x, model.window_pending_y);
    wait_frames();
    report_tiles();
    $display("Second tile, geometry of the neighbouring head");
    wait_heads_idle();
    for (int h = 0; h < HEADS; h++) write_geometry(h, edges[(h + 1) % HEADS]);
    source.queue_edge_quads(model.window_pending_x, model.window_pending_y);
    wait_frames();
    report_tiles();
  endtask

  task automatic test_far_edges();
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    int window_x [HEADS];
    int window_y [HEADS];
    int x [4];
    int y [4];
    $display("Quads reaching 400 pixels past the south-east corner, one tile for each vertex order");
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_x[n] = 0;
      mesh_y[n] = 0;
    end
    write_mesh(mesh_x, mesh_y);
    for (int h = 0; h < HEADS; h++) begin
      window_x[h] = 4 * CELL + 12288 * h;
      window_y[h] = CELL + 12288 * h;
    end
    write_windows(window_x, window_y);
    write_geometry(-1, frame_geometry(32, 16, 256 * 240, 256 * 112, 255, 0, 0, 256, 200));
    commit();
    for (int order = 0; order < 4; order++) begin
      for (int h = 0; h < HEADS; h++) begin
        x = '{window_x[h] + 3840, window_x[h] + 10240, window_x[h] + 10240, window_x[h] + 3840};
        y = '{window_y[h] + 1792, window_y[h] + 1792, window_y[h] + 8192, window_y[h] + 8192};
        source.queue.push_back(source.rotated(source.make_quad(x, y), order));
      end
      source.queue[$].last = 1'b1;
    end
    wait_frames();
    report_tiles();
  endtask

  // Zero mesh, and windows with a tile's width between them, so that every quad reaches one head alone.
  // With west_room, the first window starts that many units east of the mesh cell's edge, so that a
  // quad may reach west of its window and still lie inside the cell.
  task automatic clear_windows(output int window_x [HEADS], output int window_y [HEADS], input int west_room = 0);
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_x[n] = 0;
      mesh_y[n] = 0;
    end
    wait_swap_done();
    write_mesh(mesh_x, mesh_y);
    for (int h = 0; h < HEADS; h++) begin
      window_x[h] = 4 * CELL + west_room + 8192 * h;
      window_y[h] = CELL + 4096;
    end
    write_windows(window_x, window_y);
  endtask

  localparam int NORTH_KITES [3] = '{1, 22, 1};

  // The third vertex of each kite lies above the tile, so its y is negative relative to the window.
  //
  // Each tile ends in a quad that misses every window, which leaves an empty entry with the last
  // flag in each quad queue. The middle tile fills 23 entries, so the third tile's first kite lands
  // in the entry that held the first tile's empty one, and over the three tiles every entry holds
  // a kite.
  task automatic test_north_edges();
    int window_x [HEADS];
    int window_y [HEADS];
    int x [4];
    int y [4];
    int kite;
    $display("Kites whose third vertex lies 1 to 8 pixels above the tile, in tiles of 1, 22 and 1 a head");
    clear_windows(window_x, window_y);
    write_geometry(-1, frame_geometry(256, 4, 128, 64, 255, 0, 0, 256, 40));
    commit();
    kite = 0;
    for (int tile = 0; tile < 3; tile++) begin
      for (int k = 0; k < NORTH_KITES[tile]; k++) begin
        for (int h = 0; h < HEADS; h++) begin
          int middle;
          middle = window_x[h] + 16 * (10 * kite + 5) + kite % 7;
          // Bottom, left, apex, right
          x = '{middle, middle - 48, middle + 3 * (kite % 5) - 6, middle + 48};
          y = '{window_y[h] + 112, window_y[h] + 40 + kite % 3, window_y[h] - 16 * (1 + kite % 8) - kite % 11, window_y[h] + 44};
          source.queue.push_back(source.make_quad(x, y));
        end
        kite++;
      end
      x = '{window_x[0] - 2048, window_x[0] - 1024, window_x[0] - 1024, window_x[0] - 2048};
      y = '{window_y[0] + 64, window_y[0] + 64, window_y[0] + 512, window_y[0] + 512};
      source.queue.push_back(source.make_quad(x, y, 1'b1));
      wait_frames();
      wait_heads_idle();
    end
    report_tiles();
  endtask

  // Bars one pixel high on every other row, read by runs whose lanes cross from one row to the next
  task automatic test_row_stripes();
    int window_x [HEADS];
    int window_y [HEADS];
    int x [4];
    int y [4];
    int words_before [HEADS];
    $display("Bars on alternate pixel rows, read with the mirror rows sloping down and then up, with a slope written in mid-frame");
    clear_windows(window_x, window_y, 8192);
    commit();
    for (int tile = 0; tile < 2; tile++) begin
      // The first frame's pitch of 21/256 pixel keeps the last lanes in the first column of the window
      if (tile == 0) begin
        write_geometry(-1, frame_geometry(32, 24, 256 * 16 + 40, 256 * 2 + 56, 20, 31, 37, 256 + 37, 128));
      end else begin
        wait_heads_idle();
        write_geometry(-1, frame_geometry(32, 40, 256 * 16 + 136, 256 * 6 + 200, 255, -32, 0, 256 + 41, 128));
      end
      for (int bar = 0; bar < 16; bar++) begin
        for (int h = 0; h < HEADS; h++) begin
          x = '{window_x[h], window_x[h] + 16 * 64, window_x[h] + 16 * 64, window_x[h]};
          y = '{window_y[h] + 32 * bar, window_y[h] + 32 * bar, window_y[h] + 32 * bar + 16, window_y[h] + 32 * bar + 16};
          source.queue.push_back(source.make_quad(x, y));
        end
      end
      // A bar wider than the tile, with no vertex inside it in x
      if (tile == 1) begin
        for (int h = 0; h < HEADS; h++) begin
          x = '{window_x[h] - 32, window_x[h] + 4096 + 32, window_x[h] + 4096 + 32, window_x[h] - 32};
          y = '{window_y[h] + 16 * 41, window_y[h] + 16 * 41, window_y[h] + 16 * 42, window_y[h] + 16 * 42};
          source.queue.push_back(source.make_quad(x, y));
        end
      end
      source.queue[$].last = 1'b1;
      if (tile == 1) begin
        // The frame keeps the slope it started with, whatever is written during it
        for (int h = 0; h < HEADS; h++) words_before[h] = words_received[h];
        for (int h = 0; h < HEADS; h++) begin
          while (words_received[h] == words_before[h]) @(posedge core_clk);
        end
        write_ok(HEAD_ALL + MIRROR_STEP, {18'b0, 6'd31, 8'd255});
      end
      wait_frames();
    end
    report_tiles();
  endtask

  // A kite across each window whose one west vertex lies left of the window and whose other three lie
  // right of it, so that only the west vertex shows that the quad reaches the window in x. Each
  // head gets four kites, with the west vertex first, second, third and fourth in turn, on rows
  // 0 to 3, 8 to 11, 16 to 19 and 24 to 27 of the window. A quad that misses every window ends the
  // tile, so that every kite is an ordinary entry.
  task automatic test_west_kites();
    int window_x [HEADS];
    int window_y [HEADS];
    int x [4];
    int y [4];
    $display("Kites with one vertex west of the window and three east of it, each vertex in turn");
    clear_windows(window_x, window_y, 8192);
    write_geometry(-1, frame_geometry(32, 32, 256 * 16, 128, 255, 0, 0, 256, 128));
    commit();
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < HEADS; h++) begin
        int top;
        top = window_y[h] + 16 * 8 * k;
        // Top, right, bottom, west
        x = '{window_x[h] + 4096 + 32, window_x[h] + 4096 + 64, window_x[h] + 4096 + 32, window_x[h] - 3000};
        y = '{top, top + 32, top + 64, top + 32};
        source.queue.push_back(source.rotated(source.make_quad(x, y), 3 - k));
      end
    end
    x = '{window_x[0] - 6000, window_x[0] - 5000, window_x[0] - 5000, window_x[0] - 6000};
    y = '{window_y[0] + 64, window_y[0] + 64, window_y[0] + 512, window_y[0] + 512};
    source.queue.push_back(source.make_quad(x, y, 1'b1));
    wait_frames();
    report_tiles();
  endtask

  // Core reset while quads wait in the input's skid buffer
  //
  // Every head's receiver holds ready low. Three short tiles fill each head's two tile buffers and
  // start its rasterizer on a third, and the quads of a long open tile that follows fill the quad
  // queues and the path from the input, until quad_ready stays low with a quad presented. The
  // reset asserts just after the skid buffer has filled again. The quad presented through the
  // reset is taken in the first cycle after the reset ends, which it is only if the skid buffer
  // came out of the reset empty. A tile written after the reset then closes the open one, and what
  // follows is checked against the model, which discards everything taken before the reset.
  task automatic test_reset_skid();
    int saved_percent [HEADS];
    int low_cycles;
    longint start;
    $display("Core reset while quads wait behind heads that hold ready low");
    for (int h = 0; h < HEADS; h++) saved_percent[h] = ready_percent[h];
    wait_heads_idle();
    setup_traffic(32, 2, 64);
    for (int h = 0; h < HEADS; h++) ready_percent[h] = 0;
    for (int t = 0; t < 3; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 1, 6, 2, 2, 30, 4);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 20, 6, 2, 2, 30, 4);
    source.queue[$].last = 1'b0;
    low_cycles = 0;
    start = core_cycle;
    while (low_cycles < 200) begin
      @(posedge core_clk);
      if (presenting && quad_ready === 1'b0) low_cycles++;
      else low_cycles = 0;
      if (core_cycle - start > 40000) begin
        fail("quad_ready did not stay low behind the stalled heads");
        break;
      end
    end
    $display("  input stalled after %0d core cycles with %0d quads left in the host", core_cycle - start, source.queue.size());
    if (source.queue.size() == 0) fail("the host ran out of quads before the input stalled");
    // The rasterizers still take a quad of the open tile now and then, which lets a few quads
    // through and refills the skid buffer. Reset just after such a refill, while the skid buffer
    // is full and the next quad is far off.
    start = core_cycle;
    while (quad_ready !== 1'b1 && core_cycle - start < 4000) @(posedge core_clk);
    while (quad_ready === 1'b1 && core_cycle - start < 4000) @(posedge core_clk);
    if (core_cycle - start >= 4000) fail("the stalled input let no quad through in 4000 core cycles");
    repeat (3) @(posedge core_clk);
    hold_quads = 1'b1;
    core_reset_pulse(12);
    source.queue.delete();
    for (int h = 0; h < HEADS; h++) frames_at_reset[h] = frames_received[h];
    for (int h = 0; h < HEADS; h++) ready_percent[h] = saved_percent[h];
    while (presenting) @(posedge core_clk);
    if (last_accept_cycle != core_reset_end() + 1) fail($sformatf("the quad presented through the core reset was taken %0d cycles after the reset ended, not 1",
                                                                  last_accept_cycle - core_reset_end()));
    wait_core_reset_at_port();
    write_geometry(-1, frame_geometry(32, 4, 256 * 4, 256 * 4, 255, 0, 0, 256, 128));
    hold_quads = 1'b0;
    source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 10, 2, 2, 30, 8);
    wait_frames();
    setup_traffic(32, 4, 64);
    for (int t = 0; t < 2; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 10, 2, 2, 30, 8);
    wait_frames();
    check_frame_counts_after_reset();
  endtask

  // The AHB-Lite slave stays in reset for FABRIC_SLAVE_END fabric_clk cycles after fabric_rst_n
  // rises. A transfer whose address phase falls on the last edge of these is ignored with OKAY;
  // the one on the next edge is served, and gets ERROR while the bridge halves are still in reset.
  task automatic test_slave_reset_end();
    logic [31:0] data;
    bit error;
    $display("Transfers in the last cycle of a fabric reset and in the first cycle after it");
    for (int late = 0; late < 2; late++) begin
      fabric_reset_pulse(3);
      // The pulse returns just after the edge before the first that sees fabric_rst_n high, and the
      // driver presents at once, for the address phase at the next edge
      repeat (FABRIC_SLAVE_END - 1 + late) @(posedge fabric_clk);
      ahb_transfer(1'b1, head_register(1, THRESHOLD), 32'h5A + 32'(late), 3'd2, data, error);
      if (late == 0 && error) fail("write in the last cycle of the fabric reset got ERROR");
      if (late == 1 && !error) fail("write in the first cycle after the slave left the fabric reset, with the bridge in reset, got OKAY");
      wait_fabric_reset_at_port();
      read_check(head_register(1, THRESHOLD), 32'(model.geometry[1].threshold));
    end
  endtask

  // A fabric reset abandons a head read that the core half has issued, and a second read follows
  // as soon as the bridge leaves the reset, while the hub still serves the first. The second read
  // must return its own register, however late the hub answers the first. The core clock runs at
  // 5 ns here, the slowest that the specification allows, so that the fabric's side of the
  // crossing takes fewer core cycles than the hub takes to answer a head read. The reset is
  // asserted 6 to 13 core cycles after the first read's address phase.
  task automatic test_late_answer();
    logic [31:0] data;
    bit error;
    bit answered;
    int first_head;
    int second_head;
    real late_period;
    if (!$value$plusargs("late_period_ns=%f", late_period)) late_period = 5.0;
    $display("Head reads abandoned by a fabric reset, each followed at once by a read of another head, with the core at %0.1f ns", late_period);
    write_ok(head_register(1, THRESHOLD), 32'h21);
    write_ok(head_register(6, THRESHOLD), 32'h66);
    @(posedge core_clk);
    core_period = late_period;
    repeat (4) @(posedge core_clk);
    for (int trial = 0; trial < 8; trial++) begin
      first_head = trial % 2 == 0 ? 1 : 6;
      second_head = 7 - first_head;
      fork
        begin
          @(posedge fabric_clk);
          ahb_transfer(1'b0, head_register(first_head, THRESHOLD), 32'h0, 3'd2, data, error);
        end
        begin
          @(posedge fabric_clk);
          do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
          repeat (6 + trial) @(posedge core_clk);
          #0.2;
          fabric_rst_n = 1'b0;
          fabric_release_cycle = 64'h7FFF_FFFF;
        end
      join
      release_fabric_reset();
      // Transfers are ignored with OKAY until the slave leaves the reset, and get ERROR until the
      // fabric half has seen the core half awake; the read starts at the first edge that serves it
      repeat (FABRIC_SLAVE_END + 1) @(posedge fabric_clk);
      answered = 1'b0;
      fork
        begin
          retry_until_okay(head_register(second_head, THRESHOLD), data);
          answered = 1'b1;
        end
        begin
          repeat (2000) @(posedge fabric_clk);
        end
      join_any
      disable fork;
      if (!answered) begin
        fail($sformatf("read of head %0d after the abandoned read of head %0d got no answer in 2000 fabric cycles", second_head, first_head));
        $display("BENCH FAIL: %0d errors", results.errors);
        $finish;
      end
      check_value($sformatf("head %0d THRESHOLD after an abandoned read of head %0d", second_head, first_head), data,
                  32'(model.geometry[second_head].threshold));
    end
    @(posedge core_clk);
    core_period = 0.7407;
    repeat (4) @(posedge core_clk);
    read_check(head_register(1, THRESHOLD), 32'h21);
    read_check(head_register(6, THRESHOLD), 32'h66);
  endtask

  task automatic test_busy_rules();
    int head;
    longint start;
    $display("MBIST_START during traffic");
    setup_traffic(128, 32, 64);
    for (int t = 0; t < 4; t++) source.queue_tile(model.window_pending_x, model.window_pending_y, 4, 10, 2, 2, 110, 30);
    while (frames_received[2] < 1) @(posedge core_clk);
    write_error(REG_MBIST_START, 32'h1);
    read_check(REG_STATUS, 32'h0, 32'h0000_0002);
    wait_frames();
    report_tiles();
    wait_heads_idle();

    $display("Second MBIST_START while the self-test runs");
    write_ok(REG_MBIST_START, 32'h1);
    start_mbist_watch();
    write_ok(REG_MBIST_START, 32'h1);
    read_check(REG_STATUS, 32'h2, 32'h0000_0002);
    read_check(head_register(4, HEAD_STATUS), 32'h2, 32'h0000_0002);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 2, 8, 2, 2, 100, 25);
    check_one_mbist();
    wait_frames();

    $display("A run of 40 quads for one head");
    head = 2;
    start = core_cycle;
    for (int k = 0; k < 40; k++) begin
      source.queue.push_back(source.random_quad(model.window_pending_x[head] + 16 * random_range(2, 110), model.window_pending_y[head] + 16 * random_range(2, 28),
                                       16 * random_range(2, 8), 16 * random_range(2, 8)));
    end
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 8, 2, 2, 100, 25);
    source.queue_tile(model.window_pending_x, model.window_pending_y, 3, 8, 2, 2, 100, 25);
    wait_host_idle();
    $display("  the host sent the run and two tiles in %0d cycles", core_cycle - start);
    wait_frames();
    report_tiles();
    check_frame_counts();
  endtask

  // Every failure of a sweep is printed, but only the first few count as bench errors
  localparam int SWEEP_FAIL_LIMIT = 10;
  int sweep_failures;

  function automatic void sweep_fail(string message);
    sweep_failures++;
    if (sweep_failures <= SWEEP_FAIL_LIMIT) fail(message);
    else $display("  FAIL (beyond the first %0d, not counted): %s", SWEEP_FAIL_LIMIT, message);
  endfunction

  function automatic void sweep_close();
    if (sweep_failures > SWEEP_FAIL_LIMIT) fail($sformatf("%0d more failures of the sweep, listed above", sweep_failures - SWEEP_FAIL_LIMIT));
  endfunction

  // Tile in flight for the self-test window sweep
  localparam int START_SPACING = 35;
  localparam string ANSWER_LABELS [2] = '{"ERROR", "OKAY"};
  localparam int TILE_LIMIT = 4000;
  longint tile_accept;
  bit tile_reached [HEADS];
  int read_cycles;
  int status_reads_checked;
  logic [31:0] idle_status;

  // A small quad in the first rows of the window, the whole tile
  function automatic quad_t window_quad(int origin_x, int origin_y);
    quad_t quad;
    quad = source.random_quad(origin_x + 16 * random_range(2, 248) + random_range(0, 15), origin_y + random_range(4, 40),
                              16 * random_range(1, 3) + random_range(0, 15), 16 * random_range(2, 4));
    quad.last = 1'b1;
    return quad;
  endfunction

  // Reads STATUS (head < 0) or a head's STATUS while the tile is out, and checks the idle flags
  //
  // The quad is in a head from the time it has left the top's pipeline, which a read with QUAD_BUSY
  // clear shows for every head, or from a read that shows that head busy. From then until its last
  // frame word has left, the head must not read idle. A head whose last word had left when the
  // read completed is not checked, because the read may have sampled after it.
  task automatic read_tile_status(int head);
    logic [31:0] data;
    bit error;
    logic [HEADS-1:0] reached;
    logic [HEADS-1:0] owed;
    logic [HEADS-1:0] wrong;
    longint begin_cycle;
    longint issued;
    for (int h = 0; h < HEADS; h++) reached[h] = tile_reached[h];
    begin_cycle = core_cycle;
    read_register(head < 0 ? REG_STATUS : head_register(head, HEAD_STATUS), data, error);
    if (int'(core_cycle - begin_cycle) > read_cycles) read_cycles = int'(core_cycle - begin_cycle);
    issued = address_phase_cycle - tile_accept;
    if (error) begin
      sweep_fail($sformatf("status read %0d cycles after the quad got ERROR", issued));
      return;
    end
    for (int h = 0; h < HEADS; h++) owed[h] = model.expected[h].size() > 0;
    if (head < 0 ? owed == 0 : !owed[head]) return;
    status_reads_checked++;
    if (head < 0) begin
      wrong = data[15:8] & owed & (data[3] ? reached : 8'hFF);
      if (wrong != 0) begin
        sweep_fail($sformatf("STATUS read 0x%08h, address phase %0d cycles after the quad, shows heads %b idle with the tile in them",
                             data, issued, wrong));
      end
      if (data[1]) sweep_fail($sformatf("STATUS read 0x%08h, %0d cycles after the quad, shows MBIST_BUSY with the tile out", data, issued));
      for (int h = 0; h < HEADS; h++) begin
        if (!data[3] || !data[8 + h]) tile_reached[h] = 1'b1;
      end
    end else begin
      if (data[0] && reached[head]) begin
        sweep_fail($sformatf("head %0d STATUS read 0x%08h, address phase %0d cycles after the quad, shows IDLE with the tile in it",
                             head, data, issued));
      end
      if (data[1]) sweep_fail($sformatf("head %0d STATUS read 0x%08h, %0d cycles after the quad, shows MBIST_BUSY with the tile out", head, data, issued));
      if (!data[0]) tile_reached[head] = 1'b1;
    end
  endtask

  // Starts the self-test once the heads read idle after a tile's last frame word, and checks a clean run
  task automatic start_after_frames(output bit okay);
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    longint last_word;
    longint issued;
    int total;
    last_word = 0;
    for (int h = 0; h < HEADS; h++) begin
      if (last_word_cycle[h] > last_word) last_word = last_word_cycle[h];
    end

    // Start with every head idle
    wait_heads_idle();
    write_register(REG_MBIST_START, 32'h1, error);
    issued = address_phase_cycle - last_word;
    okay = !error;
    if (error) begin
      sweep_fail($sformatf("MBIST_START with its address phase %0d cycles after the last frame word, every head read idle, got ERROR", issued));
      return;
    end
    start_mbist_watch();
    read_ok(REG_STATUS, status);
    if (!status[1]) sweep_fail($sformatf("STATUS read 0x%08h right after an accepted MBIST_START, MBIST_BUSY clear", status));

    // Wait for the end and count the miscompares
    wait_mbist(status);
    if (status[2]) sweep_fail($sformatf("STATUS read 0x%08h at the end of the self-test after the tile, MBIST_FAIL set", status));
    total = 0;
    for (int h = 0; h < HEADS; h++) begin
      read_check(head_register(h, HEAD_STATUS), 32'h4, 32'h0000_000E);
      read_ok(head_register(h, MBIST_FAIL_COUNT), data);
      total += int'(data[15:0]);
    end
    if (total != 0) sweep_fail($sformatf("%0d miscompares in the self-test after the tile", total));
    $display("  start %0d cycles after the last frame word: OKAY, MBIST_DONE with %0d miscompares", issued, total);
    idle_status = HEAD_STATUS_IDLE | 32'h4;
  endtask

  // One tile with three starts, the first due delay cycles after the quad
  task automatic mbist_window_tile(int delay, quad_t quad, bit start_after, inout int answers [4], output bit broken);
    logic [31:0] unused;
    bit error;
    bit okay;
    bit delivered;
    bit started;
    int quads_before;
    int reads_before;
    int head;
    int index;
    longint last_word;
    string starts;
    logic [31:0] status;
    broken = 1'b0;
    started = 1'b0;
    starts = "";
    reads_before = status_reads_checked;
    head = delay % HEADS;
    for (int h = 0; h < HEADS; h++) tile_reached[h] = 1'b0;

    // Offer the quad at a random phase of the fabric clock
    repeat (random_range(0, 6)) @(posedge core_clk);
    quads_before = quads_accepted;
    source.queue.push_back(quad);
    while (quads_accepted == quads_before) @(posedge core_clk);
    tile_accept = last_accept_cycle;

    // Read the status before the first start, from a point that moves with the delay
    while (core_cycle < tile_accept + delay % START_SPACING) @(posedge core_clk);
    index = 0;
    while (core_cycle + read_cycles + 4 < tile_accept + delay) begin
      read_tile_status(index % 2 == 0 ? -1 : (head + index / 2) % HEADS);
      index++;
    end

    // Start three times back to back, the first with its address phase at the delay
    @(posedge fabric_clk);
    while (core_cycle + 3 < tile_accept + delay) @(posedge fabric_clk);
    for (int k = 0; k < 3; k++) begin
      ahb_transfer(1'b1, REG_MBIST_START, 32'h1, 3'd2, unused, error);
      okay = !error;
      delivered = frames_done();
      starts = {starts, $sformatf(" %0d %s", address_phase_cycle - tile_accept, ANSWER_LABELS[okay])};
      answers[2 * delivered + okay]++;
      if (okay && !delivered) begin
        sweep_fail($sformatf("MBIST_START with its address phase %0d cycles after the quad got OKAY, with the tile's frames not yet delivered",
                             address_phase_cycle - tile_accept));
        broken = 1'b1;
      end
      if (okay && !started) begin
        start_mbist_watch();
        started = 1'b1;
      end
    end

    // Read the status until the last frame word has left
    index = 0;
    while (!frames_done() && core_cycle < tile_accept + TILE_LIMIT) begin
      read_tile_status(index % 2 == 0 ? -1 : (head + index / 2) % HEADS);
      index++;
    end
    while (!frames_done() && core_cycle < tile_accept + TILE_LIMIT) @(posedge core_clk);
    for (int h = 0; h < HEADS; h++) begin
      if (model.expected[h].size() > 0) begin
        sweep_fail($sformatf("head %0d still owes %0d frame words %0d cycles after the quad", h, model.expected[h].size(), TILE_LIMIT));
        broken = 1'b1;
      end
    end
    last_word = 0;
    for (int h = 0; h < HEADS; h++) begin
      if (last_word_cycle[h] - tile_accept > last_word) last_word = last_word_cycle[h] - tile_accept;
    end
    $display("  delay %3d: starts at%s, %0d status reads checked, last frame word %0d cycles after the quad",
             delay, starts, status_reads_checked - reads_before, last_word);
    if (broken) return;

    // Start once more after the last frame word, which must be taken
    if (start_after && !started) begin
      start_after_frames(okay);
      answers[2 + okay]++;
      wait_heads_idle();
      read_check(REG_STATUS, STATUS_IDLE);
      read_check(head_register(head, HEAD_STATUS), idle_status);
      return;
    end

    // Let a start taken after the frames run its self-test, which must pass
    if (started) begin
      wait_mbist(status);
      if (status[2]) sweep_fail("STATUS.MBIST_FAIL set by the self-test after the tile");
      read_check(head_register(head, HEAD_STATUS), 32'h4, 32'h0000_000E);
      idle_status = HEAD_STATUS_IDLE | 32'h4;
    end

    // Check that the block is idle again and that no refused start left a trace
    wait_heads_idle();
    read_check(REG_STATUS, STATUS_IDLE);
    read_check(head_register(head, HEAD_STATUS), idle_status);
  endtask

  // Same window and geometry in every head, with a zero mesh, so every head draws every quad
  //
  // A first tile takes the swap. MBIST_DONE is kept as an earlier test left it.
  task automatic window_setup(output int origin_x, output int origin_y);
    int window_x [HEADS];
    int window_y [HEADS];
    int mesh_x [MESH_NODES];
    int mesh_y [MESH_NODES];

    // Load the mesh, the windows and the geometry
    wait_heads_idle();
    for (int n = 0; n < MESH_NODES; n++) begin
      mesh_x[n] = 0;
      mesh_y[n] = 0;
    end
    write_mesh(mesh_x, mesh_y);
    origin_x = CELL * random_range(0, 6) + 16 * random_range(0, 4000);
    origin_y = CELL * random_range(0, 6) + 16 * random_range(0, 4000);
    for (int h = 0; h < HEADS; h++) begin
      window_x[h] = origin_x;
      window_y[h] = origin_y;
    end
    write_windows(window_x, window_y);
    write_ok(HEAD_ALL + CTRL, 32'h1);
    write_geometry(-1, frame_geometry(256, 8, 0, 0, 255, 0, 0, 256, 32));
    commit();
    $display("  window at (%0d, %0d) in every head", origin_x, origin_y);

    // Send a first tile, which takes the swap
    source.queue.push_back(window_quad(origin_x, origin_y));
    wait_frames(20000);
    wait_swap_done();
    wait_heads_idle();
    read_check(REG_STATUS, STATUS_IDLE);

    // Record the idle head status
    read_ok(head_register(0, HEAD_STATUS), idle_status);
    if ((idle_status & ~32'h4) !== HEAD_STATUS_IDLE) fail($sformatf("head 0 STATUS read 0x%08h after the first tile, expected IDLE alone or with MBIST_DONE", idle_status));
  endtask

  // Self-test starts against the end of a one-quad tile
  //
  // Every head has the same window and a frame of 256 mirrors by 8 rows, one mirror a pixel, so
  // every head draws the quad and sends a frame of 64 words. Three starts follow each tile at a
  // delay that grows by one core cycle a tile. A start must get ERROR until the last frame word
  // has left. Status reads fill the bus around the starts, so over the sweep they sample the
  // idle flags at every distance from the quad. The three starts all come before the last frame
  // word, so every AFTER_SPACING tiles a fourth start follows once the heads read idle again. It
  // must be taken and its self-test must pass, and the next tile checks that the frames are right.
  localparam int AFTER_SPACING = 26;

  task automatic test_mbist_window();
    int first_delay;
    int last_delay;
    int origin_x;
    int origin_y;
    int answers [4];
    int totals [4];
    bit broken;
    if (!$value$plusargs("first_delay=%d", first_delay)) first_delay = 0;
    if (!$value$plusargs("last_delay=%d", last_delay)) last_delay = 130;
    $display("MBIST_START three times from %0d to %0d core cycles after a one-quad tile, seed %0d", first_delay, last_delay, seed);
    sweep_failures = 0;
    status_reads_checked = 0;
    read_cycles = 40;
    totals = '{0, 0, 0, 0};
    watchdog_us += 0.6 * (last_delay - first_delay + 1) + 3.0 * ((last_delay - first_delay) / AFTER_SPACING + 1);

    window_setup(origin_x, origin_y);

    // Sweep the delay, one tile each
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      answers = '{0, 0, 0, 0};
      mbist_window_tile(delay, window_quad(origin_x, origin_y), delay % AFTER_SPACING == AFTER_SPACING / 2, answers, broken);
      for (int k = 0; k < 4; k++) totals[k] += answers[k];
      if (broken) begin
        $display("  sweep stopped at delay %0d, whose tile left the heads out of step with the model", delay);
        model.reset();
        break;
      end
    end
    $display("  starts with the tile out: %0d ERROR, %0d OKAY; after its last frame word: %0d ERROR, %0d OKAY; %0d status reads checked",
             totals[0], totals[1], totals[2], totals[3], status_reads_checked);

    // Send a closing tile after the last self-test
    if (!broken) begin
      source.queue.push_back(window_quad(origin_x, origin_y));
      wait_frames(20000);
    end
    sweep_close();
  endtask

  // Tile of several quads whose last quad the host holds back
  //
  // Three small quads accepted back to back are drawn within about 150 core cycles of the last.
  localparam int DRAW_CYCLES = 160;
  localparam int PARTIAL_ROUNDS = 3;

  // Reads STATUS (head < 0) or a head's STATUS while the tile's last quad is held back, and checks the idle flags
  //
  // A head holds the tile from the time the first quads have left the top's pipeline, which a read
  // with QUAD_BUSY clear shows for every head, or from a read that shows that head busy.
  task automatic read_partial_status(int head, logic [HEADS-1:0] holding);
    logic [31:0] data;
    bit error;
    logic [HEADS-1:0] reached;
    logic [HEADS-1:0] wrong;
    longint begin_cycle;
    longint issued;
    for (int h = 0; h < HEADS; h++) reached[h] = tile_reached[h];
    begin_cycle = core_cycle;
    read_register(head < 0 ? REG_STATUS : head_register(head, HEAD_STATUS), data, error);
    if (int'(core_cycle - begin_cycle) > read_cycles) read_cycles = int'(core_cycle - begin_cycle);
    issued = address_phase_cycle - tile_accept;
    if (error) begin
      sweep_fail($sformatf("status read %0d cycles into the gap got ERROR", issued));
      return;
    end
    status_reads_checked++;
    if (head < 0) begin
      wrong = data[15:8] & holding & (data[3] ? reached : 8'hFF);
      if (wrong != 0) begin
        sweep_fail($sformatf("STATUS read 0x%08h, address phase %0d cycles into the gap, shows heads %b idle with part of the tile in them",
                             data, issued, wrong));
      end
      if (data[1]) sweep_fail($sformatf("STATUS read 0x%08h, %0d cycles into the gap, shows MBIST_BUSY", data, issued));
      for (int h = 0; h < HEADS; h++) begin
        if (!data[3] || !data[8 + h]) tile_reached[h] = 1'b1;
      end
    end else begin
      if (data[0] && holding[head] && reached[head]) begin
        sweep_fail($sformatf("head %0d STATUS read 0x%08h, address phase %0d cycles into the gap, shows IDLE with part of the tile in it",
                             head, data, issued));
      end
      if (data[1]) sweep_fail($sformatf("head %0d STATUS read 0x%08h, %0d cycles into the gap, shows MBIST_BUSY", head, data, issued));
      if (!data[0]) tile_reached[head] = 1'b1;
    end
  endtask

  // One tile whose last quad follows the others after a gap of some hundred core cycles
  //
  // The gap is counted from the acceptance of the quad before it. Status reads run through the
  // gap. From DRAW_CYCLES on, when the first quads have been drawn, two accesses in three are
  // starts, which must get ERROR. A start that was taken would show in the next status read,
  // because the self-test runs for thousands of cycles.
  task automatic partial_tile(int origin_x, int origin_y, int first_quads, int gap, output bit broken);
    logic [31:0] status;
    logic [HEADS-1:0] holding;
    int passed [HEADS];
    int quads_before;
    int reads_before;
    int starts;
    int index;
    int head;
    bit error;
    longint last_word;
    string answers;
    quad_t quad;
    broken = 1'b0;
    starts = 0;
    answers = "";
    reads_before = status_reads_checked;
    head = random_range(0, HEADS - 1);
    for (int h = 0; h < HEADS; h++) begin
      tile_reached[h] = 1'b0;
      passed[h] = model.quads_passed[h];
    end

    // Send the first quads
    quads_before = quads_accepted;
    for (int k = 0; k < first_quads; k++) begin
      quad = window_quad(origin_x, origin_y);
      quad.last = 1'b0;
      source.queue.push_back(quad);
    end
    while (quads_accepted < quads_before + first_quads) @(posedge core_clk);
    tile_accept = last_accept_cycle;
    for (int h = 0; h < HEADS; h++) holding[h] = model.quads_passed[h] > passed[h];
    if (holding == 0) fail("no head takes the first quads of the tile");

    // Queue the last quad and hold it back
    hold_quads = 1'b1;
    source.queue.push_back(window_quad(origin_x, origin_y));

    // Read the status while the first quads are drawn
    index = 0;
    while (core_cycle + read_cycles + 4 < tile_accept + DRAW_CYCLES) begin
      read_partial_status(index % 2 == 0 ? -1 : (head + index / 2) % HEADS, holding);
      index++;
    end
    while (core_cycle < tile_accept + DRAW_CYCLES) @(posedge core_clk);

    // Start the self-test twice, then read the status, until the gap ends
    index = 0;
    while (core_cycle + read_cycles + 4 < tile_accept + gap) begin
      if (index % 3 != 2) begin
        write_register(REG_MBIST_START, 32'h1, error);
        starts++;
        answers = {answers, $sformatf(" %0d %s", address_phase_cycle - tile_accept, ANSWER_LABELS[!error])};
        if (!error) begin
          sweep_fail($sformatf("MBIST_START with its address phase %0d cycles into the gap, %0d of the tile's quads drawn and its last held back, got OKAY",
                               address_phase_cycle - tile_accept, first_quads));
          if (!broken) start_mbist_watch();
          broken = 1'b1;
        end
      end else begin
        read_partial_status(index % 6 == 2 ? -1 : (head + index / 6) % HEADS, holding);
      end
      index++;
    end
    if (starts < 3) fail($sformatf("a gap of %0d cycles left room for %0d starts", gap, starts));

    // Release the last quad at the end of the gap
    while (core_cycle < tile_accept + gap) @(posedge core_clk);
    hold_quads = 1'b0;
    $display("  %0d quads, gap of %0d cycles: starts at%s, %0d status reads checked",
             first_quads + 1, gap, answers, status_reads_checked - reads_before);
    if (broken) wait_mbist(status);
    while (quads_accepted < quads_before + first_quads + 1) @(posedge core_clk);

    // Check the frames against the model
    wait_frames(20000);
    last_word = 0;
    for (int h = 0; h < HEADS; h++) begin
      if (last_word_cycle[h] - last_accept_cycle > last_word) last_word = last_word_cycle[h] - last_accept_cycle;
    end
    $display("  last frame word %0d cycles after the last quad", last_word);
    if (broken) return;

    // Check that no refused start left a trace
    wait_heads_idle();
    read_check(REG_STATUS, STATUS_IDLE);
    for (int h = 0; h < HEADS; h++) read_check(head_register(h, HEAD_STATUS), idle_status);
  endtask

  // Self-test starts while a tile of several quads waits for its last quad
  //
  // The set-up is that of mbist_window. Each round sends a tile of two to four quads with a gap of
  // 350 to 400 core cycles before the last. Starts in the gap must get ERROR and leave no trace.
  // Once the frames are out, a start must be taken and its self-test must pass, and the next
  // tile's frames must still match the model.
  task automatic test_mbist_partial();
    int origin_x;
    int origin_y;
    bit broken;
    bit okay;
    quad_t quad;
    $display("MBIST_START while a tile waits for its last quad, %0d tiles, seed %0d", PARTIAL_ROUNDS, seed);
    sweep_failures = 0;
    status_reads_checked = 0;
    read_cycles = 40;
    broken = 1'b0;
    watchdog_us += 5.0 * PARTIAL_ROUNDS;
    window_setup(origin_x, origin_y);

    // Send each tile with a gap, then start after its frames
    for (int round = 0; round < PARTIAL_ROUNDS; round++) begin
      partial_tile(origin_x, origin_y, random_range(1, 3), random_range(350, 400), broken);
      if (broken) begin
        $display("  stopped at tile %0d, which the self-test cut", round);
        break;
      end
      start_after_frames(okay);
      wait_heads_idle();
      read_check(REG_STATUS, STATUS_IDLE);
    end

    // Send a closing tile after the last self-test
    if (!broken) begin
      for (int k = 0; k < 3; k++) begin
        quad = window_quad(origin_x, origin_y);
        quad.last = 1'b0;
        source.queue.push_back(quad);
      end
      source.queue.push_back(window_quad(origin_x, origin_y));
      wait_frames(20000);
    end
    $display("  %0d status reads checked", status_reads_checked);
    sweep_close();
  endtask

  // Read or write that gives up after limit fabric cycles; the bus is then stuck, so the run ends
  task automatic timed_transfer(bit write, logic [15:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                                output bit error, output int cycles);
    bit answered;
    longint start;
    answered = 1'b0;
    start = fabric_cycle;
    fork
      begin
        ahb_transfer(write, address, write_data, 3'd2, read_data, error);
        answered = 1'b1;
      end
      repeat (400) @(posedge fabric_clk);
    join_any
    disable fork;
    cycles = int'(fabric_cycle - start);
    if (!answered) begin
      fail($sformatf("access to 0x%04h (write %0d) got no answer in 400 fabric cycles", address, write));
      $display("BENCH FAIL: %0d errors", results.errors);
      $finish;
    end
  endtask

  // Distance in ns from a time to the nearest rising edge of a clock
  function automatic real edge_distance(realtime at, realtime last_rise, realtime rise_before);
    real period;
    real phase;
    period = last_rise - rise_before;
    phase = at - last_rise;
    phase = phase - period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(realtime at);
    return edge_distance(at, core_rise_time, core_rise_before) >= 0.015 && edge_distance(at, fabric_rise_time, fabric_rise_before) >= 0.015;
  endfunction

  // Pulses core_rst_n low, starting phase ns after a fabric_clk edge, each end at least 15 ps from any clock edge
  task automatic short_core_pulse(real phase, real width, output real fabric_phase, output real core_phase);
    realtime assert_at;
    realtime release_at;
    @(posedge fabric_clk);
    assert_at = $realtime + phase;
    while (!clear_of_edges(assert_at)) assert_at += 0.02;
    release_at = assert_at + width;
    while (!clear_of_edges(release_at)) release_at += 0.02;
    #(assert_at - $realtime);
    fabric_phase = $realtime - fabric_rise_time;
    core_phase = $realtime - core_rise_time;
    core_rst_n = 1'b0;
    core_assert_cycle = core_cycle;
    core_release_cycle = 64'h7FFF_FFFF;
    reset_state();
    #(release_at - assert_at);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  function automatic real pulse_width(int index);
    case (index)
      0: return 0.06;
      1: return 0.35;
      2: return 1.0;
      default: return 2.0;
    endcase
  endfunction

  // Appends a finding to a case's list
  function automatic void note_problem(inout string problems, input string message);
    problems = problems.len() == 0 ? message : {problems, "; ", message};
  endfunction

  task automatic expect_read(logic [15:0] address, logic [31:0] want, string what, inout string problems);
    logic [31:0] data;
    bit error;
    int cycles;
    timed_transfer(1'b0, address, 32'h0, data, error, cycles);
    if (error) note_problem(problems, $sformatf("%s got ERROR", what));
    else if (data !== want) note_problem(problems, $sformatf("%s read 0x%08h, expected 0x%08h", what, data, want));
  endtask

  // One case of a point: a normal reset, accesses, the pulse, then an idle bus or reads
  localparam int IDLE_BUS = 0;
  localparam int READS_AFTER = 1;

  task automatic short_reset_case(int head, real phase, real width, bit odd, int mode, logic [31:0] id,
                                  output string problems, output string timing);
    logic [31:0] data;
    logic [31:0] window;
    logic [31:0] origin;
    bit error;
    bit port_due;
    bit due;
    int cycles;
    int polls;
    real fabric_phase;
    real core_phase;
    problems = "";
    timing = "";

    // Put both halves of the bridge in their reset state
    core_reset_pulse(random_range(12, 30));
    wait_core_reset_at_port();

    // Make three accesses, or two or four
    window = 32'(random_range(1, 20'hFFFFF));
    @(posedge fabric_clk);
    timed_transfer(1'b1, head_register(head, WINDOW_X), window, data, error, cycles);
    if (error) note_problem(problems, "WINDOW_X write before the pulse got ERROR");
    if (odd || random_range(0, 1) == 1) begin
      repeat (odd ? 1 : 2) begin
        @(posedge fabric_clk);
        timed_transfer(1'b0, REG_ID, 32'h0, data, error, cycles);
        if (error || data !== id) note_problem(problems, $sformatf("ID read before the pulse gave 0x%08h, error %0d", data, error));
      end
    end
    @(posedge fabric_clk);
    timed_transfer(1'b1, head_register(head, THRESHOLD), 32'h3C, data, error, cycles);
    if (error) note_problem(problems, "THRESHOLD write before the pulse got ERROR");
    repeat (random_range(1, 2)) @(posedge fabric_clk);

    short_core_pulse(phase, width, fabric_phase, core_phase);
    timing = $sformatf("%0.3f ns after a fabric edge, %0.3f ns after a core edge", fabric_phase, core_phase);

    // Leave the bus idle, then check that the writes before the pulse are gone
    if (mode == IDLE_BUS) begin
      #2000;
      @(posedge fabric_clk);
      expect_read(head_register(head, THRESHOLD), 32'h80, $sformatf("head %0d THRESHOLD", head), problems);
      expect_read(head_register(head, WINDOW_X), 32'h0, $sformatf("head %0d WINDOW_X", head), problems);
      return;
    end

    // Poll ID from the end of the reset, or from the release. ERROR is allowed until the port must serve again.
    if (mode == READS_AFTER) begin
      while (core_cycle <= core_reset_end()) @(posedge core_clk);
    end
    port_due = 1'b0;
    polls = 0;
    fork
      begin
        wait_core_reset_at_port();
        port_due = 1'b1;
      end
      begin
        forever begin
          @(posedge fabric_clk);
          due = port_due;
          timed_transfer(1'b0, REG_ID, 32'h0, data, error, cycles);
          polls++;
          if (!error) begin
            if (data !== id) note_problem(problems, $sformatf("ID read 0x%08h in %0d fabric cycles, expected 0x%08h", data, cycles, id));
            timing = {timing, $sformatf(", ID served at poll %0d in %0d fabric cycles", polls, cycles)};
            break;
          end
          if (due) note_problem(problems, "ID read got ERROR after the port must serve again");
          if (due || polls >= 40) break;
        end
      end
    join

    // Check that every read answers for its own register
    expect_read(head_register(head, FRAME_SIZE), 32'h0438_0780, $sformatf("head %0d FRAME_SIZE", head), problems);
    expect_read(REG_ID, id, "ID", problems);
    origin = 32'(random_range(1, 20'hFFFFF));
    @(posedge fabric_clk);
    timed_transfer(1'b1, head_register(head, ORIGIN_X), origin, data, error, cycles);
    if (error) note_problem(problems, $sformatf("head %0d ORIGIN_X write got ERROR", head));
    expect_read(head_register(head, ORIGIN_X), origin, $sformatf("head %0d ORIGIN_X after writing it", head), problems);
  endtask

  // Core reset pulses shorter than a fabric cycle
  //
  // Each point of the grid gives the pulse's start after a fabric_clk edge and its width. Phases
  // step by a ninth of the fabric period for each width and are staggered between widths, so the
  // grid as a whole steps by 69 ps. A normal core reset first puts both halves of the bridge in
  // step, then an odd or even count of accesses precedes the pulse. After it, the bus stays idle
  // for 2 us and the writes made before the pulse must be gone, or reads start once the reset has
  // ended, or at the release, and each must return its own register.
  localparam int PULSE_WIDTHS = 4;
  localparam int PULSE_PHASES = 9;
  localparam string MODE_LABELS [3] = '{"idle bus", "reads after the reset", "reads during the reset"};
  localparam string PARITY_LABELS [2] = '{"even", "odd"};

  task automatic test_short_core_reset();
    logic [31:0] id;
    real offset;
    real phase;
    real width;
    int point;
    int failed_points;
    int failed_cases [6];
    bit point_failed;
    string problems;
    string timing;
    string outcome;
    string details [$];
    string summary;
    offset = 0.001 * random_range(0, 68);
    $display("Core reset pulses of 60 ps to 2 ns at %0d phases of fabric_clk, seed %0d, phases offset by %0.3f ns",
             PULSE_WIDTHS * PULSE_PHASES, seed, offset);
    $display("  cases at each point: even and odd access counts, each with %s, %s and %s", MODE_LABELS[0], MODE_LABELS[1], MODE_LABELS[2]);
    sweep_failures = 0;
    failed_points = 0;
    failed_cases = '{0, 0, 0, 0, 0, 0};
    watchdog_us += 7.0 * PULSE_WIDTHS * PULSE_PHASES;
    read_ok(REG_ID, id);
    if (id[31:8] !== 24'h4D50_01) fail($sformatf("ID read 0x%08h", id));

    point = 0;
    for (int k = 0; k < PULSE_PHASES; k++) begin
      for (int w = 0; w < PULSE_WIDTHS; w++) begin
        phase = offset + 2.5 * (k * PULSE_WIDTHS + w) / (PULSE_PHASES * PULSE_WIDTHS);
        width = pulse_width(w);
        point++;
        outcome = "";
        point_failed = 1'b0;
        details.delete();
        for (int c = 0; c < 6; c++) begin
          short_reset_case(point % HEADS, phase, width, c / 3, c % 3, id, problems, timing);
          if (c == 3) outcome = {outcome, "; "};
          if (c % 3 == 0) outcome = {outcome, PARITY_LABELS[c / 3]};
          else outcome = {outcome, ","};
          outcome = {outcome, problems.len() == 0 ? " pass" : " FAIL"};
          if (problems.len() > 0) begin
            failed_cases[c]++;
            point_failed = 1'b1;
            details.push_back($sformatf("%s, %s, pulse %s: %s", PARITY_LABELS[c / 3], MODE_LABELS[c % 3], timing, problems));
          end
        end
        $display("  point %0d of %0d, %0.3f ns wide at %0.3f ns: %s", point, PULSE_WIDTHS * PULSE_PHASES, width, phase, outcome);
        foreach (details[index]) $display("    %s", details[index]);
        if (point_failed) begin
          failed_points++;
          sweep_fail($sformatf("core reset pulse %0.3f ns wide at %0.3f ns: %s", width, phase, details[0]));
        end
      end
    end
    summary = "";
    for (int c = 0; c < 6; c++) begin
      if (c > 0) summary = {summary, "; "};
      summary = {summary, $sformatf("%0d %s, %s", failed_cases[c], PARITY_LABELS[c / 3], MODE_LABELS[c % 3])};
    end
    $display("Short core resets: %0d of %0d points failed; cases failed: %s", failed_points, PULSE_WIDTHS * PULSE_PHASES, summary);
    sweep_close();

    // Leave both halves in step for whatever follows
    core_reset_pulse(12);
    wait_core_reset_at_port();
  endtask

  // Reset orders at every core clock

  localparam logic [31:0] ID_VALUE = 32'h4D50_0108;
  localparam int ORDER_PERIODS = 7;
  localparam int ORDER_KINDS = 6;
  localparam int POWER_ON_KINDS = 4;
  localparam real ORDER_HOLD_NS = 20.0;
  localparam int HANG_CYCLES = 800;
  localparam int SERVICE_CYCLES = 800;
  localparam string ORDER_LABELS [ORDER_KINDS] = '{"power-on, fabric_rst_n first", "power-on, both at once",
                                                   "power-on, fabric_rst_n soon after", "power-on, fabric_rst_n well after",
                                                   "core reset of 60 ps", "core reset of 12 or 30 cycles"};
  localparam int HUNG = 0;
  localparam int NO_SERVICE = 1;
  localparam int WRONG_ANSWER = 2;
  localparam string FAILURE_LABELS [3] = '{"hung", "kept answering ERROR", "gave a wrong answer or a late ERROR"};
  bit order_port_due;
  int late_errors;

  function automatic real order_period(int index);
    case (index)
      0: return 0.7407;
      1: return 2.1;
      2: return 2.42;
      3: return 3.0;
      4: return 3.7;
      5: return 4.81;
      default: return 5.0;
    endcase
  endfunction

  // Release of fabric_rst_n after core_rst_n in ns, for the power-on kinds, spread over each range by step
  function automatic real order_spacing(int kind, int step, int phases);
    real fraction;
    fraction = phases > 1 ? real'(step) / (phases - 1) : 0.0;
    case (kind)
      0: return -(2.0 + 16.0 * fraction);
      1: return 0.0;
      2: return 1.0 + 23.0 * fraction;
      default: return 50.0 + 24.0 * fraction;
    endcase
  endfunction

  // Length of the core reset in ns, for the other kinds
  function automatic real order_width(int kind, int step, real period);
    if (kind == POWER_ON_KINDS) return 0.06;
    return (step % 2 == 0 ? 12.0 : 30.0) * period;
  endfunction

  // Moves core_clk to a new period and phase, and returns at a fabric_clk edge
  //
  // One low half of core_clk is stretched, by up to a period, so that its rising edges fall
  // phase ns after the returned edge. The two rising edges before that edge are already at the new
  // period, so clear_of_edges() predicts the core edges correctly from then on.
  task automatic set_core_phase(real period, real phase, output realtime anchor);
    realtime fabric_edge;
    realtime fall_at;
    realtime rise_at;
    @(posedge fabric_clk);
    fabric_edge = $realtime;
    @(posedge core_clk);
    #0.01;
    fall_at = core_rise_time + core_period / 2.0;
    anchor = fabric_edge + 2.5 * $ceil((fall_at + 3.0 * period + 2.5 - fabric_edge) / 2.5);
    rise_at = anchor + phase - 2.0 * period;
    rise_at -= period * $floor((rise_at - fall_at - period / 2.0) / period);
    core_period = 2.0 * (rise_at - fall_at);
    @(negedge core_clk);
    #0.01;
    core_period = period;
    while ($realtime < anchor - 0.1) @(posedge fabric_clk);
  endtask

  // Time in ns from the last rising edge of a clock to a given time
  function automatic real edge_distance_after(realtime at, realtime last_rise, realtime rise_before);
    real period;
    real phase;
    period = last_rise - rise_before;
    phase = at - last_rise;
    return phase - period * $floor(phase / period);
  endfunction

  // Read or write that gives up after limit fabric cycles
  //
  // A transfer that gets no answer leaves the bus process in its data phase until a fabric reset
  // ends it, so wait for request_valid to fall before the next transfer.
  task automatic bounded_transfer(bit write, logic [15:0] address, logic [31:0] write_data, int limit,
                                  output logic [31:0] read_data, output bit error, output bit answered);
    logic [31:0] data;
    bit got_error;
    bit done;
    data = 32'h0;
    got_error = 1'b0;
    done = 1'b0;
    @(posedge fabric_clk);
    fork
      begin
        ahb_transfer(write, address, write_data, 3'd2, data, got_error);
        done = 1'b1;
      end
      repeat (limit) @(posedge fabric_clk);
    join_any
    disable fork;
    read_data = data;
    error = got_error;
    answered = done;
  endtask

  // Both resets low together, then released spacing ns apart, fabric_rst_n later for a positive spacing
  task automatic order_resets(realtime anchor, real offset, real spacing, output string timing);
    realtime assert_at;
    realtime core_at;
    realtime fabric_at;
    string side;
    assert_at = anchor + 0.9;
    while (!clear_of_edges(assert_at)) assert_at += 0.02;
    core_at = anchor + ORDER_HOLD_NS + offset;
    while (!clear_of_edges(core_at)) core_at += 0.02;
    fabric_at = core_at + spacing;
    while (!clear_of_edges(fabric_at)) fabric_at += 0.02;
    side = "after";
    if (fabric_at < core_at) side = "before";
    timing = $sformatf("core_rst_n released %0.3f ns after a core edge and %0.3f ns after a fabric edge, fabric_rst_n %0.3f ns %s it",
                       edge_distance_after(core_at, core_rise_time, core_rise_before),
                       edge_distance_after(core_at, fabric_rise_time, fabric_rise_before),
                       fabric_at < core_at ? core_at - fabric_at : fabric_at - core_at, side);

    #(assert_at - $realtime);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_assert_cycle = core_cycle;
    core_release_cycle = 64'h7FFF_FFFF;
    fabric_release_cycle = 64'h7FFF_FFFF;
    reset_state();

    // Release both in one step when they coincide
    if (fabric_at < core_at) begin
      #(fabric_at - $realtime);
      fabric_rst_n = 1'b1;
      fabric_release_cycle = fabric_cycle;
    end
    #(core_at - $realtime);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    if (fabric_at == core_at) begin
      fabric_rst_n = 1'b1;
      fabric_release_cycle = fabric_cycle;
    end else if (fabric_at > core_at) begin
      #(fabric_at - $realtime);
      fabric_rst_n = 1'b1;
      fabric_release_cycle = fabric_cycle;
    end
  endtask

  // Brings the port back with both resets, core_rst_n released first and fabric_rst_n 120 ns after the core reset has ended
  //
  // Release 1.5's bridge also leaves the reset in this order at every core clock, so a hung port
  // serves again and the next case starts with both halves in step.
  task automatic recover_port();
    logic [31:0] data;
    bit error;
    bit answered;
    realtime assert_at;
    longint start;
    @(posedge fabric_clk);
    assert_at = $realtime + 0.9;
    while (!clear_of_edges(assert_at)) assert_at += 0.02;
    #(assert_at - $realtime);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_assert_cycle = core_cycle;
    core_release_cycle = 64'h7FFF_FFFF;
    fabric_release_cycle = 64'h7FFF_FFFF;
    reset_state();
    repeat (12) @(posedge core_clk);
    release_core_reset();
    while (core_cycle < core_reset_end()) @(posedge core_clk);
    #120;
    release_fabric_reset();
    wait_fabric_reset_at_port();
    wait (!request_valid);

    // Poll ID, allowing ERROR while the bridge is still leaving the reset
    start = fabric_cycle;
    do begin
      bounded_transfer(1'b0, REG_ID, 32'h0, HANG_CYCLES, data, error, answered);
    end while (answered && error && fabric_cycle - start < SERVICE_CYCLES);
    if (!answered || error || data !== ID_VALUE) begin
      fail($sformatf("the port did not come back from the recovery reset at %0.4f ns: answered %0d, error %0d, ID 0x%08h",
                     core_period, answered, error, data));
      $display("BENCH FAIL: %0d errors", results.errors);
      $finish;
    end
  endtask

  // Appends a finding to a case's list and keeps the kind of the first
  function automatic void note_failure(inout string problems, inout int failure, input int kind, input string message);
    if (problems.len() == 0) failure = kind;
    note_problem(problems, message);
  endfunction

  // Read or write with its expected answer; alive falls once the port hangs
  task automatic order_access(bit write, logic [15:0] address, logic [31:0] value, string what,
                              inout string problems, inout int failure, output bit alive);
    logic [31:0] data;
    bit error;
    bit answered;
    bounded_transfer(write, address, value, HANG_CYCLES, data, error, answered);
    alive = answered;
    if (!answered) note_failure(problems, failure, HUNG, $sformatf("%s unanswered for %0d fabric cycles with ahb_hreadyout low", what, HANG_CYCLES));
    else if (error) note_failure(problems, failure, WRONG_ANSWER, $sformatf("%s got ERROR", what));
    else if (write) model.note_write(address, value);
    else if (data !== value) note_failure(problems, failure, WRONG_ANSWER, $sformatf("%s read 0x%08h, expected 0x%08h", what, data, value));
  endtask

  // One case: accesses, the resets, ID polls until the port serves, then accesses that must each get their own answer
  task automatic reset_order_case(int kind, int step, real period, real phase, real offset, real spacing, int head,
                                  output string problems, output string timing, output int failure, output real served_ns);
    logic [31:0] data;
    logic [31:0] origin;
    bit error;
    bit answered;
    bit alive;
    bit due;
    bit hung;
    realtime anchor;
    realtime released_at;
    real fabric_phase;
    real core_phase;
    longint start;
    int polls;
    problems = "";
    timing = "";
    failure = -1;
    served_ns = -1.0;

    // Write a head register that the reset must clear, and read ID in every other case
    order_access(1'b1, head_register(head, WINDOW_X), 32'(random_range(1, 20'hFFFFF)), "WINDOW_X write before the reset",
                 problems, failure, alive);
    if (alive && step % 2 == 1) order_access(1'b0, REG_ID, ID_VALUE, "ID read before the reset", problems, failure, alive);
    if (!alive || problems.len() > 0) return;

    // Reset in the order of the kind
    set_core_phase(period, phase, anchor);
    if (kind < POWER_ON_KINDS) begin
      order_resets(anchor, offset, spacing, timing);
      released_at = $realtime;
      while (fabric_cycle < fabric_release_cycle + FABRIC_SLAVE_END) @(posedge fabric_clk);
    end else begin
      short_core_pulse(offset, order_width(kind, step, period), fabric_phase, core_phase);
      released_at = $realtime;
      timing = $sformatf("core_rst_n low for %0.3f ns from %0.3f ns after a fabric edge and %0.3f ns after a core edge",
                         order_width(kind, step, period), fabric_phase, core_phase);
    end

    // Poll ID until it is served; ERROR is allowed until the port must serve again
    order_port_due = 1'b0;
    hung = 1'b0;
    fork
      begin
        if (kind < POWER_ON_KINDS) begin
          fork
            wait_core_reset_at_port();
            wait_fabric_reset_at_port();
          join
        end else begin
          wait_core_reset_at_port();
        end
        order_port_due = 1'b1;
      end
      begin
        start = fabric_cycle;
        polls = 0;
        forever begin
          due = order_port_due;
          bounded_transfer(1'b0, REG_ID, 32'h0, HANG_CYCLES, data, error, answered);
          polls++;
          if (!answered) begin
            note_failure(problems, failure, HUNG, $sformatf("ID read %0d unanswered for %0d fabric cycles with ahb_hreadyout low", polls, HANG_CYCLES));
            hung = 1'b1;
            break;
          end
          if (!error) begin
            served_ns = $realtime - released_at;
            if (data !== ID_VALUE) note_failure(problems, failure, WRONG_ANSWER, $sformatf("ID read %0d gave 0x%08h", polls, data));
            break;
          end

          // The counts in fabric cycles are specified at 1.35 GHz and only noted at slower core clocks
          if (due && period < 1.0) note_failure(problems, failure, WRONG_ANSWER, $sformatf("ID read %0d got ERROR after the port must serve again", polls));
          else if (due) late_errors++;
          if (fabric_cycle - start > SERVICE_CYCLES) begin
            note_failure(problems, failure, NO_SERVICE, $sformatf("ID read got ERROR for %0d fabric cycles", fabric_cycle - start));
            break;
          end
        end
      end
    join
    if (hung || failure == NO_SERVICE) return;

    // Write a head register, read it back, and check that the write before the reset is gone
    origin = 32'(random_range(1, 20'hFFFFF));
    order_access(1'b1, head_register(head, ORIGIN_X), origin, $sformatf("head %0d ORIGIN_X write", head), problems, failure, alive);
    if (alive) order_access(1'b0, head_register(head, ORIGIN_X), origin, $sformatf("head %0d ORIGIN_X read back", head), problems, failure, alive);
    if (alive) order_access(1'b0, head_register(head, WINDOW_X), 32'h0, $sformatf("head %0d WINDOW_X after the reset", head), problems, failure, alive);
  endtask

  // Reset orders and core resets alone at core clocks from 0.74 to 5 ns
  //
  // At each core period the power-on reset releases fabric_rst_n 2 to 18 ns before core_rst_n,
  // with it, 1 to 24 ns after it and 50 to 74 ns after it, and core resets alone last 60 ps or
  // 12 or 30 core cycles. Each kind is tried at three phases of core_clk against fabric_clk
  // (+order_phases=N for more), staggered between kinds, so every period sees 18 phases, and the
  // releases move against the fabric_clk edges from case to case. A case that hangs or fails is
  // reported, and a reset in an order that release 1.5's bridge also survives brings the port
  // back for the next case.
  task automatic test_reset_orders();
    int phases;
    int cases;
    int case_index;
    int failed_cases;
    int failure;
    int failed_by_kind [ORDER_KINDS];
    int failed_by_failure [3];
    real period;
    real phase;
    real offset;
    real served_ns;
    real slowest;
    real fastest;
    string problems;
    string timing;
    string outcome;
    string summary;
    if (!$value$plusargs("order_phases=%d", phases)) phases = 3;
    cases = ORDER_PERIODS * ORDER_KINDS * phases;
    $display("Reset orders: %0d cases at %0d core periods, %0d kinds and %0d phases a kind", cases, ORDER_PERIODS, ORDER_KINDS, phases);
    watchdog_us += 4.0 * cases;
    sweep_failures = 0;
    late_errors = 0;
    failed_cases = 0;
    foreach (failed_by_kind[kind]) failed_by_kind[kind] = 0;
    foreach (failed_by_failure[index]) failed_by_failure[index] = 0;
    case_index = 0;

    // Sweep the periods, kinds and phases
    for (int p = 0; p < ORDER_PERIODS; p++) begin
      period = order_period(p);
      for (int kind = 0; kind < ORDER_KINDS; kind++) begin
        outcome = "";
        slowest = 0.0;
        fastest = 1.0e9;
        for (int step = 0; step < phases; step++) begin
          phase = period * (step * ORDER_KINDS + kind + 0.5) / (phases * ORDER_KINDS);
          offset = 2.5 * ((3 * step + kind + p) % 8 + 0.5) / 8.0;
          case_index++;
          reset_order_case(kind, step, period, phase, offset, order_spacing(kind, step, phases), case_index % HEADS,
                           problems, timing, failure, served_ns);
          if (served_ns >= 0.0) begin
            if (served_ns > slowest) slowest = served_ns;
            if (served_ns < fastest) fastest = served_ns;
          end
          outcome = {outcome, problems.len() == 0 ? " pass" : " FAIL"};
          if (problems.len() > 0) begin
            failed_cases++;
            failed_by_kind[kind]++;
            failed_by_failure[failure]++;
            sweep_fail($sformatf("case %0d, %s, core_clk at %0.4f ns and phase %0.3f ns, %s: %s",
                                 case_index, ORDER_LABELS[kind], period, phase, timing, problems));
            recover_port();
          end
        end
        if (slowest > 0.0) $display("  %0.4f ns, %s:%s; ID served %0.1f to %0.1f ns after the last release", period, ORDER_LABELS[kind], outcome, fastest, slowest);
        else $display("  %0.4f ns, %s:%s", period, ORDER_LABELS[kind], outcome);
      end
    end

    // Report the failures by kind
    summary = "";
    foreach (failed_by_kind[kind]) begin
      if (kind > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%0d %s", failed_by_kind[kind], ORDER_LABELS[kind])};
    end
    $display("  %0d ID reads at the slower core clocks got ERROR after the port must serve again by the counts for 1.35 GHz", late_errors);
    $display("Reset orders: %0d of %0d cases failed: %0d %s, %0d %s, %0d %s; by kind: %s", failed_cases, cases,
             failed_by_failure[HUNG], FAILURE_LABELS[HUNG], failed_by_failure[NO_SERVICE], FAILURE_LABELS[NO_SERVICE],
             failed_by_failure[WRONG_ANSWER], FAILURE_LABELS[WRONG_ANSWER], summary);
    sweep_close();

    // Restore the core clock and put both halves in step for whatever follows
    @(posedge core_clk);
    core_period = 0.7407;
    repeat (4) @(posedge core_clk);
    core_reset_pulse(12);
    wait_core_reset_at_port();
    read_check(REG_ID, ID_VALUE);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "ready_patterns": test_ready_patterns();
      "pending_write": test_pending_write();
      "mesh_lines": test_mesh_lines();
      "swap_order": test_swap_order();
      "tile_edges": test_tile_edges();
      "busy_rules": test_busy_rules();
      "far_edges": test_far_edges();
      "north_edges": test_north_edges();
      "row_stripes": test_row_stripes();
      "cut_writes": test_cut_writes();
      "west_kites": test_west_kites();
      "reset_skid": test_reset_skid();
      "slave_reset_end": test_slave_reset_end();
      "late_answer": test_late_answer();
      "mbist_window": test_mbist_window();
      "mbist_partial": test_mbist_partial();
      "short_core_reset": test_short_core_reset();
      "reset_orders": test_reset_orders();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_tests(string list, output string names [$]);
    int begin_at;
    begin_at = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == "+") begin
        names.push_back(list.substr(begin_at, k - 1));
        begin_at = k + 1;
      end
    end
  endfunction

  // Main sequence

  initial begin
    string tests [$];
    model = new();
    source = new();
    results = new();
    core_cycle = 0;
    fabric_cycle = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    quad_last = 1'b0;
    frame_ready = 8'h00;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    presenting = 1'b0;
    request_valid = 1'b0;
    host_at_boundary = 1'b1;
    hold_tiles = 1'b0;
    hold_quads = 1'b0;
    mbist_watch = 1'b0;
    latency_watch = 1'b0;
    mbist_first_active = -1;
    word_interval = 0;
    mirrors_on = 0;
    model.swaps_applied = 0;
    quads_accepted = 0;
    dropped_in_reset = 0;
    last_accept_cycle = 0;
    for (int h = 0; h < HEADS; h++) begin
      ready_percent[h] = 100;
      ready_mode[h] = READY_RANDOM;
      pulse_length[h] = 0;
      low_left[h] = 0;
      low_events[h] = 0;
      held_cycles[h] = 0;
      hold_length[h] = 0;
      longest_hold[h] = 0;
      burst_length[h] = 0;
      longest_burst[h] = 0;
      body_intervals[h] = 0;
      body_cycles[h] = 0;
      joined_frames[h] = 0;
      offered_at[h] = 0;
      pattern_frames[h] = 0;
      words_received[h] = 0;
      frames_received[h] = 0;
      frames_at_reset[h] = 0;
      first_word_cycle[h] = 0;
      last_word_cycle[h] = 0;
      held_valid[h] = 1'b0;
      held_word[h] = '0;
      stall_cycles[h] = 0;
      stall_places[h] = 0;
    end
    reset_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("stuck=%d", fault_value)) fault_value = 1'b1;
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_half=%d", fault_half));
    if (test_name == "mbist_fault") begin
      sram_fault_pkg::fault_head = "u_head_";
      sram_fault_pkg::fault_macro = $sformatf("g_bank[%0d].g_half[%0d].", fault_bank, fault_half);
      sram_fault_pkg::fault_addr = FAULT_ADDRESS;
      sram_fault_pkg::fault_bit = FAULT_BIT;
      sram_fault_pkg::fault_value = fault_value;
      sram_fault_pkg::fault_enable = 1'b1;
    end
    $display("Test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
    power_on_reset();

    // Run each test of a list such as backpressure+ready_patterns in turn, after one reset
    split_tests(test_name, tests);
    foreach (tests[index]) begin
      int errors_before;
      errors_before = results.errors;
      run_test(tests[index]);
      if (tests.size() > 1) $display("Test %s ended with %0d errors", tests[index], results.errors - errors_before);
    end
    repeat (20) @(posedge core_clk);
    for (int h = 0; h < HEADS; h++) begin
      if (model.expected[h].size() > 0) fail($sformatf("head %0d still owes %0d words", h, model.expected[h].size()));
    end
    $display("Done at %0.1f ns, %0d core cycles, %0d tiles, %0d quads, %0d frame words with %0d mirrors on",
             $realtime, core_cycle, model.tiles_accepted, quads_accepted, total_words(), mirrors_on);
    if (results.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", results.errors);
    $finish;
  end

endmodule
