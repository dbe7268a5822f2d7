// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 16;
  localparam realtime HALF_PERIOD = 20ns;

  // Ports
  logic         tester_clk = 1'b0;
  logic [63:0]  out_data;
  logic         out_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Drive every clock from the one tester clock, resets inactive, shift enabled
  sestri_bf dut (
    .clk       (tester_clk),
    .rst_n     (1'b1),
    .adc_clk   (tester_clk),
    .adc_rst_n (1'b1),
    .adc_valid (1'b0),
    .adc_tag   (3'b000),
    .adc_data  (192'b0),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .tx_marker (1'b0),
    .pclk      (tester_clk),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'b0),
    .pwdata    (32'b0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Start low, so that every clock gate opens before the first rising edge
  initial begin
    forever #HALF_PERIOD tester_clk = ~tester_clk;
  end

  int   length [CHAINS];
  int   longest;
  int   failed = 0;
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Give each chain its own pseudo-random pattern from a 32-bit LFSR
  function automatic void make_pattern(int chain, int bits);
    logic [31:0] state;
    state = 32'h1F3D_5B79 ^ (32'(chain + 1) * 32'h9E37_79B9);
    pattern[chain].delete();
    for (int index = 0; index < bits; index++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[chain].push_back(state[0]);
    end
  endfunction

  // Expected scan_out after a number of edges for a given chain delay
  function automatic logic expected(int chain, int edges, int delay);
    int index;
    index = edges - delay;
    return (index < pattern[chain].size()) ? pattern[chain][index] : 1'b0;
  endfunction

  // Find the one delay under which every later output is the pattern, or -1
  function automatic int measure_delay(int chain);
    for (int delay = 1; delay + EXTRA <= observed[chain].size(); delay++) begin
      bit match;
      match = 1'b1;
      for (int edges = delay; edges <= observed[chain].size(); edges++) begin
        if (observed[chain][edges - 1] !== expected(chain, edges, delay)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int edges;

    $timeformat(-9, 1, " ns", 0);

    // Take the chain lengths of the layout flow
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      make_pattern(chain, length[chain] + EXTRA);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    edges = longest + EXTRA;
    $display("scan_shift: shifting %0d bits at 25 MHz, longest chain %0d", edges, longest);

    // Shift, with scan_in set and scan_out sampled while the clock is low
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = expected(chain, edge_count - 1, 0);
      end
      @(posedge tester_clk);
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
      if (edge_count % 1000 == 0) begin
        $display("scan_shift: %0d of %0d bits shifted at %0t", edge_count, edges, $realtime);
      end
    end

    // Compare each chain with its pattern delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int delay;
      unknown = 0;
      wrong = 0;
      for (int edge_count = length[chain]; edge_count <= edges; edge_count++) begin
        logic bit_out;
        bit_out = observed[chain][edge_count - 1];
        if ($isunknown(bit_out)) begin
          unknown++;
        end else if (bit_out !== expected(chain, edge_count, length[chain])) begin
          wrong++;
        end
      end
      delay = measure_delay(chain);
      if (unknown == 0 && wrong == 0 && delay == length[chain]) begin
        $display("scan_shift: chain %0d PASS, %0d stages as reported, %0d bits compared",
                 chain, length[chain], edges - length[chain] + 1);
      end else begin
        failed++;
        $display("scan_shift: chain %0d FAIL, reported %0d stages, shifts as %s, %0d unknown and %0d wrong bits",
                 chain, length[chain], (delay < 0) ? "no fixed delay" : $sformatf("%0d stages", delay), unknown, wrong);
      end
    end

    $display("scan_shift: RESULT chains=%0d failed=%0d", CHAINS, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
