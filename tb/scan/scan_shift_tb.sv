// ============================================================================
// scan_shift_tb.sv
// Scan shift bench of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic              clk;
  logic              hclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design, functional inputs held
  // ==========================================================================

  amasya_cdef u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .dbk_tdata     (64'd0),
    .dbk_tvalid    (1'b0),
    .dbk_tready    (),
    .dbk_tlast     (1'b0),
    .dbk_tuser     (4'd0),
    .src_tdata     (64'd0),
    .src_tvalid    (1'b0),
    .src_tready    (),
    .src_tlast     (1'b0),
    .src_tuser     (4'd0),
    .stat_tdata    (),
    .stat_tvalid   (),
    .stat_tready   (1'b1),
    .stat_tlast    (),
    .stat_tuser    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern source
  // ==========================================================================

  logic [31:0] pattern_state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = pattern_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    pattern_state[chain] = value;
    return value[0];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int                chain_length [CHAINS];
  logic              chain_invert [CHAINS];
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] observed [$];

  int longest;
  int lead_cycles;
  int random_cycles;
  int total_cycles;

  function automatic logic wrong(int chain, int cycle, int length, logic invert);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] sent;
    seen = observed[cycle];
    sent = driven[cycle - length];
    return seen[chain] !== (sent[chain] ^ invert);
  endfunction

  // Counts cycles in the window [first, last) where scan_out of a chain
  // differs from scan_in delayed by length, inverted as given.
  function automatic int mismatches(int chain, int length, logic invert, int first, int last);
    int count;
    count = 0;
    for (int cycle = first; cycle < last; cycle++)
      if (wrong(chain, cycle, length, invert))
        count++;
    return count;
  endfunction

  function automatic string polarity(logic invert);
    return invert ? "inverted" : "direct";
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value))
        value = 0;
      chain_length[chain] = value;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value))
        value = 0;
      chain_invert[chain] = value[0];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      pattern_state[chain] = 32'h2545_F491 + 32'h9E37_79B9 * (chain + 1);
    end

    // A lead of zeros flushes the chains, and a pseudo-random run longer
    // than any chain follows. The tail lets a chain up to 64 flops longer
    // than the longest traced one show its true length.
    lead_cycles   = longest + 16;
    random_cycles = longest + 64;
    total_cycles  = lead_cycles + random_cycles + longest + 64;

    clk  = 1'b0;
    hclk = 1'b0;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < lead_cycles) ? 1'b0 : next_bit(chain);
      driven.push_back(scan_in);
      #1;
      observed.push_back(scan_out);
      #1.5;
      clk  = 1'b1;
      hclk = 1'b1;
      #2.5;
      clk  = 1'b0;
      hclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    errors;
      int    first_error;
      logic  found;
      string finding;
      length = chain_length[chain];

      errors = 0;
      first_error = -1;
      if (length > 0)
        for (int cycle = length; cycle < total_cycles; cycle++)
          if (wrong(chain, cycle, length, chain_invert[chain])) begin
            if (errors == 0)
              first_error = cycle;
            errors++;
          end

      if (length > 0 && errors == 0) begin
        $display("SCAN PASS chain %2d  length %5d  %s", chain, length, polarity(chain_invert[chain]));
        continue;
      end

      // search the random run for the shift that the chain really has
      found = 1'b0;
      finding = "the pattern is not seen at scan_out";
      for (int delay = 1; delay <= total_cycles - lead_cycles - random_cycles && !found; delay++)
        for (int invert = 0; invert < 2 && !found; invert++)
          if (mismatches(chain, delay, invert[0], lead_cycles + delay,
                         lead_cycles + random_cycles + delay) == 0) begin
            found = 1'b1;
            finding = $sformatf("the pattern comes out after %0d cycles, %s", delay, polarity(invert[0]));
          end

      if (length > 0)
        $display("SCAN FAIL chain %2d  length %5d  %s  %0d of %0d cycles wrong from cycle %0d, %s",
                 chain, length, polarity(chain_invert[chain]), errors, total_cycles - length,
                 first_error, finding);
      else
        $display("SCAN FAIL chain %2d  no traced length, %s", chain, finding);
    end

    $display("SCAN BENCH END %0d cycles", total_cycles);
    $finish;
  end

endmodule
