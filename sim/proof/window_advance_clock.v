// ============================================================================
// window_advance_clock.v
// Formal clock for the step advance mutant checks
// ============================================================================

// The core clock toggles in every step of the formal clock, so that the
// latches of the clock gates open and close as in the design and every
// induction step is half a cycle. The inputs of window_advance_top are left
// open and become free inputs.

module window_advance_clock;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  window_advance_top u_top (
    .clk (clk)
  );

endmodule
