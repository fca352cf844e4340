// Scan shift testbench

`ifndef SCAN_TOP
`define SCAN_TOP pg_head
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int TAIL = 64;
  localparam time PERIOD = 10ns;

  logic clock;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int lengths[CHAINS];
  int inverts[CHAINS];
  int longest;
  bit pattern[CHAINS][$];
  bit [CHAINS-1:0] sampled[$];
  int errors;
  bit [31:0] state;

  // Next pattern bit from a xorshift generator
  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Design under shift
  // The functional inputs are left open, because with scan_en high every scan flop takes SI.
  `SCAN_TOP dut (
    .core_clk  (clock),
`ifdef SCAN_FABRIC
    .fabric_clk(clock),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock at 100 MHz
  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD / 2) clock = ~clock;
    end
  end

  // Read each chain's length and polarity
  initial begin
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] <= 0) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      name = $sformatf("chain_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, inverts[chain])) begin
        $fatal(1, "scan: no polarity for chain %0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
  end

  // Shift a random pattern through every chain at once
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    errors = 0;
    state = 32'h2545_f491;
    #1;
    $display("scan: shifting %0d cycles through %0d chains", longest + TAIL, CHAINS);
    @(negedge clock);
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit());
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clock);
      @(negedge clock);
      #1;
      sampled.push_back(scan_out);
      if (cycle % 2000 == 1999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each chain's output with its input, one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic bit invert = inverts[chain][0];
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first = -1;
      for (int cycle = length - 1; cycle < longest + TAIL; cycle++) begin
        automatic logic expected = pattern[chain][cycle - length + 1] ^ invert;
        automatic logic actual = sampled[cycle][chain];
        if (actual !== expected) begin
          if ($isunknown(actual)) begin
            unknown++;
          end else begin
            wrong++;
          end
          if (first < 0) begin
            first = cycle - length + 1;
          end
        end
      end
      if (wrong + unknown == 0) begin
        $display("scan: chain %0d, %0d flops%s, %0d bits out intact", chain, length,
                 invert ? ", inverting" : "", longest + TAIL - length + 1);
      end else begin
        errors++;
        $error("scan: chain %0d, %0d flops, %0d bits wrong and %0d unknown, first at bit %0d",
               chain, length, wrong, unknown, first);
      end
    end

    if (errors == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains broken", errors, CHAINS);
    end
    $finish;
  end

endmodule
