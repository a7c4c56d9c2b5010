// ============================================================================
// control_mutants_top.sv
// Control mutant checks on the original top level
// ============================================================================

// The top level runs in functional mode with scan and test mode held low.
//
// A lockstep copy takes the inputs of u_sb_sched and must drive the same
// outputs in every cycle. Because the rest of the design then sees the same
// values, the design with the mutant steps through the same states. The
// record rows are compared only with rec_start, the one cycle in which
// stat_egress samples them.

module control_mutants_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] dbk_tdata,
  input  logic        dbk_tvalid,
  input  logic        dbk_tlast,
  input  logic [3:0]  dbk_tuser,
  input  logic [63:0] src_tdata,
  input  logic        src_tvalid,
  input  logic        src_tlast,
  input  logic [3:0]  src_tuser,
  input  logic        stat_tready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready
);

  amasya_cdef u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dbk_tdata     (dbk_tdata),
    .dbk_tvalid    (dbk_tvalid),
    .dbk_tready    (),
    .dbk_tlast     (dbk_tlast),
    .dbk_tuser     (dbk_tuser),
    .src_tdata     (src_tdata),
    .src_tvalid    (src_tvalid),
    .src_tready    (),
    .src_tlast     (src_tlast),
    .src_tuser     (src_tuser),
    .stat_tdata    (),
    .stat_tvalid   (),
    .stat_tready   (stat_tready),
    .stat_tlast    (),
    .stat_tuser    (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // ==========================================================================
  // Scheduler in lockstep
  // ==========================================================================

  amasya_pkg::cfg_t [1:0] slot_cfg;
  logic        dbk_fs_take;
  logic        dbk_fs_drop;
  logic        dbk_wr_allow;
  logic [1:0]  dbk_wr_copy;
  logic        dbk_wr_parity;
  logic        dbk_last_sb;
  logic        dbk_stop;
  logic        src_fs_take;
  logic        src_fs_drop;
  logic        src_wr_allow;
  logic        src_wr_buf;
  logic        src_last_sb;
  logic        src_stop;
  logic        win_go;
  logic [1:0]  win_cur_copy;
  logic [1:0]  win_left_copy;
  logic        win_src_buf;
  logic [5:0]  win_sx;
  logic [5:0]  win_sy;
  logic [5:0]  win_rhi_y;
  logic [5:0]  win_chi_y;
  logic [5:0]  win_rhi_c;
  logic [5:0]  win_chi_c;
  logic        win_slot;
  logic        win_parity;
  logic        win_present;
  logic        mv_start;
  logic [1:0]  mv_copy;
  logic [5:0]  mv_sx;
  logic        rec_start;
  logic [63:0] rec_header;
  logic        rec_error;
  logic        rec_parity;
  logic [3:0]  rec_unit_rows;
  logic [3:0]  rec_unit_cols;
  logic [15:0] stat_frame_count;
  logic [15:0] stat_framing_mm;
  logic [15:0] stat_tag_mm;
  logic [15:0] stat_commit_frame;
  logic        stat_commit_valid;

  sb_sched_mutant u_mutant (
    .clk               (u_dut.u_sb_sched.clk),
    .rst               (u_dut.u_sb_sched.rst),
    .scan_en           (u_dut.u_sb_sched.scan_en),
    .pend_cfg          (u_dut.u_sb_sched.pend_cfg),
    .pend_load         (u_dut.u_sb_sched.pend_load),
    .slot_cfg          (slot_cfg),
    .dbk_fs_valid      (u_dut.u_sb_sched.dbk_fs_valid),
    .dbk_fs_tag        (u_dut.u_sb_sched.dbk_fs_tag),
    .dbk_fs_take       (dbk_fs_take),
    .dbk_fs_drop       (dbk_fs_drop),
    .dbk_sb_done       (u_dut.u_sb_sched.dbk_sb_done),
    .dbk_sb_error      (u_dut.u_sb_sched.dbk_sb_error),
    .dbk_frame_miss    (u_dut.u_sb_sched.dbk_frame_miss),
    .dbk_receiving     (u_dut.u_sb_sched.dbk_receiving),
    .dbk_wr_allow      (dbk_wr_allow),
    .dbk_wr_copy       (dbk_wr_copy),
    .dbk_wr_parity     (dbk_wr_parity),
    .dbk_last_sb       (dbk_last_sb),
    .dbk_stop          (dbk_stop),
    .src_fs_valid      (u_dut.u_sb_sched.src_fs_valid),
    .src_fs_tag        (u_dut.u_sb_sched.src_fs_tag),
    .src_fs_take       (src_fs_take),
    .src_fs_drop       (src_fs_drop),
    .src_sb_done       (u_dut.u_sb_sched.src_sb_done),
    .src_sb_error      (u_dut.u_sb_sched.src_sb_error),
    .src_frame_miss    (u_dut.u_sb_sched.src_frame_miss),
    .src_receiving     (u_dut.u_sb_sched.src_receiving),
    .src_wr_allow      (src_wr_allow),
    .src_wr_buf        (src_wr_buf),
    .src_last_sb       (src_last_sb),
    .src_stop          (src_stop),
    .win_go            (win_go),
    .win_cur_copy      (win_cur_copy),
    .win_left_copy     (win_left_copy),
    .win_src_buf       (win_src_buf),
    .win_sx            (win_sx),
    .win_sy            (win_sy),
    .win_rhi_y         (win_rhi_y),
    .win_chi_y         (win_chi_y),
    .win_rhi_c         (win_rhi_c),
    .win_chi_c         (win_chi_c),
    .win_slot          (win_slot),
    .win_parity        (win_parity),
    .win_go_ready      (u_dut.u_sb_sched.win_go_ready),
    .win_fetch_done    (u_dut.u_sb_sched.win_fetch_done),
    .win_present       (win_present),
    .mv_start          (mv_start),
    .mv_copy           (mv_copy),
    .mv_sx             (mv_sx),
    .mv_done           (u_dut.u_sb_sched.mv_done),
    .rec_start         (rec_start),
    .rec_header        (rec_header),
    .rec_error         (rec_error),
    .rec_parity        (rec_parity),
    .rec_unit_rows     (rec_unit_rows),
    .rec_unit_cols     (rec_unit_cols),
    .rec_ready         (u_dut.u_sb_sched.rec_ready),
    .sums_taken        (u_dut.u_sb_sched.sums_taken),
    .stat_frame_count  (stat_frame_count),
    .stat_framing_mm   (stat_framing_mm),
    .stat_tag_mm       (stat_tag_mm),
    .stat_commit_frame (stat_commit_frame),
    .stat_commit_valid (stat_commit_valid)
  );

  always_comb begin
    assert ({
    slot_cfg, dbk_fs_take, dbk_fs_drop, dbk_wr_allow, dbk_wr_copy, dbk_wr_parity, dbk_last_sb,
    dbk_stop, src_fs_take, src_fs_drop, src_wr_allow, src_wr_buf, src_last_sb, src_stop, win_go,
    win_cur_copy, win_left_copy, win_src_buf, win_sx, win_sy, win_rhi_y, win_chi_y, win_rhi_c,
    win_chi_c, win_slot, win_parity, win_present, mv_start, mv_copy, mv_sx, rec_start, rec_header,
    rec_error, rec_parity, rec_unit_cols, stat_frame_count, stat_framing_mm, stat_tag_mm,
    stat_commit_frame, stat_commit_valid
    } == {
    u_dut.u_sb_sched.slot_cfg, u_dut.u_sb_sched.dbk_fs_take, u_dut.u_sb_sched.dbk_fs_drop,
    u_dut.u_sb_sched.dbk_wr_allow, u_dut.u_sb_sched.dbk_wr_copy, u_dut.u_sb_sched.dbk_wr_parity,
    u_dut.u_sb_sched.dbk_last_sb, u_dut.u_sb_sched.dbk_stop, u_dut.u_sb_sched.src_fs_take,
    u_dut.u_sb_sched.src_fs_drop, u_dut.u_sb_sched.src_wr_allow, u_dut.u_sb_sched.src_wr_buf,
    u_dut.u_sb_sched.src_last_sb, u_dut.u_sb_sched.src_stop, u_dut.u_sb_sched.win_go,
    u_dut.u_sb_sched.win_cur_copy, u_dut.u_sb_sched.win_left_copy, u_dut.u_sb_sched.win_src_buf,
    u_dut.u_sb_sched.win_sx, u_dut.u_sb_sched.win_sy, u_dut.u_sb_sched.win_rhi_y,
    u_dut.u_sb_sched.win_chi_y, u_dut.u_sb_sched.win_rhi_c, u_dut.u_sb_sched.win_chi_c,
    u_dut.u_sb_sched.win_slot, u_dut.u_sb_sched.win_parity, u_dut.u_sb_sched.win_present,
    u_dut.u_sb_sched.mv_start, u_dut.u_sb_sched.mv_copy, u_dut.u_sb_sched.mv_sx,
    u_dut.u_sb_sched.rec_start, u_dut.u_sb_sched.rec_header, u_dut.u_sb_sched.rec_error,
    u_dut.u_sb_sched.rec_parity, u_dut.u_sb_sched.rec_unit_cols, u_dut.u_sb_sched.stat_frame_count,
    u_dut.u_sb_sched.stat_framing_mm, u_dut.u_sb_sched.stat_tag_mm,
    u_dut.u_sb_sched.stat_commit_frame, u_dut.u_sb_sched.stat_commit_valid
    });
    if (rec_start)
      assert (rec_unit_rows == u_dut.u_sb_sched.rec_unit_rows);
  end

endmodule
