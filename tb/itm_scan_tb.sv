`timescale 1ns/1ps

// Scan shift flush of the gate-level netlist: a pseudo-random stream through every chain
module itm_scan_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam real PERIOD = 10.0;
  localparam real RING_PHASE = 2.5;
  localparam int EXTRA_CLOCKS = 64;
  localparam int MAX_CLOCKS = 16384;
  localparam int SEARCH = 16;
  localparam int MAX_REPORTS = 4;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire vo_valid;
  wire vo_sol;
  wire vo_sof;
  wire [11:0] vo_r;
  wire [11:0] vo_g;
  wire [11:0] vo_b;
  wire ring_out_valid;
  wire ring_out_start;
  wire [7:0] ring_out_data;

  // Both resets stay asserted. They act through D, which shift mode does not read.
  itm dut (
    .pix_clk(pix_clk),
    .pix_rst_n(1'b0),
    .vi_valid(1'b0),
    .vi_sol(1'b0),
    .vi_sof(1'b0),
    .vi_r(10'd0),
    .vi_g(10'd0),
    .vi_b(10'd0),
    .vo_valid(vo_valid),
    .vo_sol(vo_sol),
    .vo_sof(vo_sof),
    .vo_r(vo_r),
    .vo_g(vo_g),
    .vo_b(vo_b),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_start(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int clocks;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][MAX_CLOCKS];
  logic seen [CHAINS][MAX_CLOCKS];
  int known_from [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Per-chain xorshift stream
  function automatic logic next_bit(int chain, int clock);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    sent[chain][clock] = value[31];
    return value[31];
  endfunction

  // Shift the chains of one clock. The sample is taken at the falling edge after rising
  // edge n, and scan_in changes there for rising edge n + 1.
  task automatic flush(int first, int last, bit ring);
    logic expected;
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = next_bit(chain, 0);
    for (int n = 0; n < clocks; n++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge pix_clk);
      for (int chain = first; chain <= last; chain++) begin
        seen[chain][n] = scan_out[chain];
        if (known_from[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
          known_from[chain] = n;
        // Every SDFH hop inverts, so an odd chain returns the stream inverted. The bit
        // that rising edge t takes in is on scan_out after edge t + length - 1.
        if (n >= length[chain] - 1) begin
          expected = sent[chain][n - length[chain] + 1] ^ (length[chain] % 2 != 0);
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS)
              $display("- chain %0d clock %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
          end
        end
        if (n + 1 < clocks)
          scan_in[chain] = next_bit(chain, n + 1);
      end
    end
  endtask

  // Nearest chain length that explains the recorded output, in either polarity. Icarus
  // crashes on a return from inside these loops, so the search runs to the end.
  function automatic string fit(int chain);
    string result;
    bit found;
    result = $sformatf("matches no length within %0d", SEARCH);
    found = 1'b0;
    for (int distance = 0; distance <= SEARCH; distance++) begin
      for (int side = 0; side < 4; side++) begin
        int candidate;
        bit invert;
        bit match;
        candidate = side < 2 ? length[chain] - distance : length[chain] + distance;
        invert = side % 2 != 0;
        match = !found && candidate >= 1 && candidate < clocks;
        for (int n = candidate - 1; match && n < clocks; n++)
          if (seen[chain][n] !== (sent[chain][n - candidate + 1] ^ invert))
            match = 1'b0;
        if (match) begin
          result = $sformatf("output matches %0d flops", candidate);
          if (invert != (candidate % 2 != 0))
            result = {result, " and one more inversion"};
          found = 1'b1;
        end
      end
    end
    return result;
  endfunction

  initial begin
    int longest;
    int seed;
    int failed;
    bit ready;

    // Lengths from the chain report, as plusargs
    longest = 0;
    ready = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        ready = 1'b0;
      end
      length[chain] = value;
      if (value > longest)
        longest = value;
    end
    clocks = longest + EXTRA_CLOCKS;
    if (clocks > MAX_CLOCKS) begin
      $display("SCAN FLUSH FAIL: %0d clocks exceed the bench's %0d", clocks, MAX_CLOCKS);
      ready = 1'b0;
    end
    if (!ready)
      $fatal(1);

    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h1f2e3d4c;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = seed ^ ((chain + 1) * 32'h9e3779b9);
      known_from[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    fork
      flush(0, RING_CHAIN - 1, 1'b0);
      flush(RING_CHAIN, RING_CHAIN, 1'b1);
    join

    // One line per chain. The chain's output must turn known exactly after rising edge
    // length - 1, since every flop starts unknown.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string clock;
      verdict = "pass";
      if (mismatches[chain] != 0 || known_from[chain] != length[chain] - 1) begin
        verdict = $sformatf("FAIL, %s", fit(chain));
        failed++;
      end
      clock = "pix_clk";
      if (chain == RING_CHAIN)
        clock = "ring_clk";
      $display("chain %2d %-8s length %5d  known from clock %5d  checked %5d  mismatches %5d  unknown %5d  %s",
               chain, clock, length[chain], known_from[chain], checked[chain], mismatches[chain],
               unknowns[chain], verdict);
    end

    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d clocks", CHAINS, clocks);
      $finish;
    end
    $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_CLOCKS + 16));
    $display("SCAN FLUSH FAIL: watchdog");
    $fatal(1);
  end

endmodule
