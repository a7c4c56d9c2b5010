// ============================================================================
// reset_mutant_tops.v
// Core reset and direction search, original and mutant
// ============================================================================

// The clock toggles on every step of the formal clock, and rst_n may change
// on any step, so a core reset pulse can fall between two clock edges.
// TEST_MODE selects functional mode (0) or the test bypass of the reset
// synchronizer (1).

module gold_top (
  input         rst_n,
  input         hresetn,
  input         dir_valid,
  input  [39:0] dir_samples,
  input  [4:0]  dir_beat,
  input  [5:0]  dir_unit,
  input         dir_parity,
  input         dir_abort,
  input         rd_parity_a,
  input  [5:0]  rd_unit_a,
  output [2:0]  rd_dir_a,
  output [3:0]  rd_vc_a,
  input         rd_parity_c,
  input  [2:0]  rd_row_c,
  output [63:0] rd_beat_c
);

  reg  clk = 1'b0;
  wire rst;

  always @($global_clock)
    clk <= !clk;

  core_reset u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (`TEST_MODE),
    .hclk      (clk),
    .hresetn   (hresetn),
    .rst       (rst),
    .rst_hold  (),
    .rst_hclk  ()
  );

  dir_search u_dir_search (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .dir_valid   (dir_valid),
    .dir_samples (dir_samples),
    .dir_beat    (dir_beat),
    .dir_unit    (dir_unit),
    .dir_parity  (dir_parity),
    .dir_abort   (dir_abort),
    .rd_parity_a (rd_parity_a),
    .rd_unit_a   (rd_unit_a),
    .rd_dir_a    (rd_dir_a),
    .rd_vc_a     (rd_vc_a),
    .rd_parity_c (rd_parity_c),
    .rd_row_c    (rd_row_c),
    .rd_beat_c   (rd_beat_c)
  );

endmodule

module gate_top (
  input         rst_n,
  input         hresetn,
  input         dir_valid,
  input  [39:0] dir_samples,
  input  [4:0]  dir_beat,
  input  [5:0]  dir_unit,
  input         dir_parity,
  input         dir_abort,
  input         rd_parity_a,
  input  [5:0]  rd_unit_a,
  output [2:0]  rd_dir_a,
  output [3:0]  rd_vc_a,
  input         rd_parity_c,
  input  [2:0]  rd_row_c,
  output [63:0] rd_beat_c
);

  reg  clk = 1'b0;
  wire rst;

  always @($global_clock)
    clk <= !clk;

  core_reset u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (`TEST_MODE),
    .hclk      (clk),
    .hresetn   (hresetn),
    .rst       (rst),
    .rst_hold  (),
    .rst_hclk  ()
  );

  dir_search_mutant u_dir_search (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .dir_valid   (dir_valid),
    .dir_samples (dir_samples),
    .dir_beat    (dir_beat),
    .dir_unit    (dir_unit),
    .dir_parity  (dir_parity),
    .dir_abort   (dir_abort),
    .rd_parity_a (rd_parity_a),
    .rd_unit_a   (rd_unit_a),
    .rd_dir_a    (rd_dir_a),
    .rd_vc_a     (rd_vc_a),
    .rd_parity_c (rd_parity_c),
    .rd_row_c    (rd_row_c),
    .rd_beat_c   (rd_beat_c)
  );

endmodule
