// ============================================================================
// sched_window_top.sv
// Scheduler mutant checks on sb_sched and pixel_window
// ============================================================================

// sb_sched and pixel_window are connected as in amasya_cdef, and every other
// net that reaches them is a free input, as if the rest of the top level
// were cut out. scan_en is held low. A lockstep copy of the scheduler with
// the mutant takes the same inputs and must drive the same outputs, and the
// record rows are compared only with rec_start.
//
// The other assertions are lemmas that make the check provable by
// induction. Each one is itself proved, so none of them restricts the
// inputs. They state that the copies differ only in the mutated register,
// that the window fetch cannot end before its superblock is presented,
// and that the scheduler's pointer and frame slot stay in place while a
// record is pending.
//
// With REACH_ONLY the scheduler copy is left out, and the same lemmas
// prove the check of the chroma reach mutant in pixel_window instead.

module sched_window_top
  import amasya_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         pend_cfg,
  input  logic         pend_load,
  input  logic         dbk_fs_valid,
  input  logic [2:0]   dbk_fs_tag,
  input  logic         dbk_sb_done,
  input  logic         dbk_sb_error,
  input  logic         dbk_frame_miss,
  input  logic         dbk_receiving,
  input  logic         src_fs_valid,
  input  logic [2:0]   src_fs_tag,
  input  logic         src_sb_done,
  input  logic         src_sb_error,
  input  logic         src_frame_miss,
  input  logic         src_receiving,
  input  logic         mv_done,
  input  logic         rec_ready,
  input  logic         sums_taken,
  input  logic [119:0] e_rd_data,
  input  logic [119:0] o_rd_data,
  input  logic [119:0] l_rd_data,
  input  logic [239:0] lb_rd_data,
  input  logic [119:0] sr_rd_data,
  input  logic         cdef_step_done,
  input  logic         wiener_ready,
  input  logic         sgr_ready,
  input  logic         fifo_stall
);

  logic scan_en;

  assign scan_en = 1'b0;

  // ==========================================================================
  // Scheduler and window as in amasya_cdef
  // ==========================================================================

  cfg_t [1:0]       slot_cfg;
  logic             dbk_fs_take;
  logic             dbk_fs_drop;
  logic             dbk_wr_allow;
  logic [1:0]       dbk_wr_copy;
  logic             dbk_wr_parity;
  logic             dbk_last_sb;
  logic             dbk_stop;
  logic             src_fs_take;
  logic             src_fs_drop;
  logic             src_wr_allow;
  logic             src_wr_buf;
  logic             src_last_sb;
  logic             src_stop;
  logic             win_go;
  logic [1:0]       win_cur_copy;
  logic [1:0]       win_left_copy;
  logic             win_src_buf;
  logic [5:0]       win_sx;
  logic [5:0]       win_sy;
  logic [5:0]       win_rhi_y;
  logic [5:0]       win_chi_y;
  logic [5:0]       win_rhi_c;
  logic [5:0]       win_chi_c;
  logic             win_slot;
  logic             win_parity;
  logic             win_go_ready;
  logic             win_fetch_done;
  logic             win_present;
  logic             mv_start;
  logic [1:0]       mv_copy;
  logic [5:0]       mv_sx;
  logic             rec_start;
  logic [63:0]      rec_header;
  logic             rec_error;
  logic             rec_parity;
  logic [3:0]       rec_unit_rows;
  logic [3:0]       rec_unit_cols;
  logic [15:0]      stat_frame_count;
  logic [15:0]      stat_framing_mm;
  logic [15:0]      stat_tag_mm;
  logic [15:0]      stat_commit_frame;
  logic             stat_commit_valid;

  logic             e_rd_en;
  logic [1:0]       e_rd_copy;
  logic [7:0]       e_rd_addr;
  logic             o_rd_en;
  logic [1:0]       o_rd_copy;
  logic [7:0]       o_rd_addr;
  logic             l_rd_en;
  logic [1:0]       l_rd_copy;
  logic [7:0]       l_rd_addr;
  logic             lb_rd_en;
  logic [7:0]       lb_rd_addr;
  logic [1:0]       lb_rd_pair;
  logic             sr_rd_en;
  logic             sr_rd_buf;
  logic             sr_rd_odd;
  logic [7:0]       sr_rd_addr;
  logic             step_advance;
  logic             step_first;
  logic             cur_valid;
  logic [12:0]      cur_index;
  logic [1:0]       cur_plane;
  logic [5:0]       cur_row;
  logic [5:0]       cur_col;
  logic [48:0][9:0] cur_win;
  logic [48:0]      cur_avail;
  logic [9:0]       cur_src;
  logic             cur_in_frame;
  logic [5:0]       cur_rhi;
  logic [5:0]       cur_chi;
  logic             cur_slot;
  logic             cur_sb_parity;
  logic             nxt_valid;
  logic [12:0]      nxt_index;
  logic [1:0]       nxt_plane;
  logic [5:0]       nxt_row;
  logic [5:0]       nxt_col;
  logic [48:0][9:0] nxt_win;
  logic [48:0]      nxt_avail;
  logic [9:0]       nxt_src;
  logic             nxt_in_frame;
  logic [5:0]       nxt_rhi;
  logic [5:0]       nxt_chi;
  logic             nxt_slot;
  logic             nxt_sb_parity;

  sb_sched u_sched (.*);

  pixel_window u_window (.*);

  // ==========================================================================
  // Source fetch against the generator
  // ==========================================================================

  // Every superblock issues 1,024 source words and its generator pops
  // 1,024. fetch_left counts the words still to issue for the fetched
  // superblock, and generator_left those still to pop for the presented
  // one. A generator cut short by the next win_present only leaves more
  // words in the queue. While the fetched superblock waits for
  // win_present, at most two of its words are issued, so its fetch cannot
  // end.
  logic        ahead;
  logic [10:0] fetch_left;
  logic [10:0] generator_left;
  logic [10:0] issued;
  logic [10:0] popped;
  logic [11:0] queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead          <= 1'b0;
      fetch_left     <= '0;
      generator_left <= '0;
    end else begin
      if (win_go)
        ahead <= 1'b1;
      else if (win_present)
        ahead <= 1'b0;

      if (win_go)
        fetch_left <= 11'd1024;
      else if (u_window.source_issue)
        fetch_left <= fetch_left - 11'd1;

      if (win_present)
        generator_left <= 11'd1024;
      else if (u_window.source_pop)
        generator_left <= generator_left - 11'd1;
    end
  end

  always_comb begin
    issued = 11'd1024 - fetch_left;
    queued = {10'd0, u_window.source_count} + {10'd0, u_window.source_flight};
    if (u_window.gen_luma)
      popped = {1'b0, u_window.gen_pass, u_window.gen_col[5:3]};
    else
      popped = {1'b0, u_window.gen_pass, u_window.gen_col[4:2]};
  end

  always_comb begin
    assert (!(win_fetch_done && u_sched.rec_pending));
    assert (!(win_fetch_done && win_go));
    assert (!(win_go && win_present));
    assert (ahead == u_sched.rec_pending);
    if (win_go)
      assert (!u_window.fetch_busy);

    // queue
    assert (queued <= 12'd2);
    assert (u_window.source_flight == {1'b0, u_window.sr_rd_en} + {1'b0, u_window.source_read} +
                                      {1'b0, u_window.source_push});
    if (ahead)
      assert ({1'b0, issued} + {1'b0, generator_left} <= queued);
    else
      assert ({1'b0, generator_left} <= {1'b0, fetch_left} + queued);

    // fetch position
    if (u_window.source_busy)
      assert (u_window.fetch_busy && (issued == {1'b0, u_window.source_pass, u_window.source_word}));
    else
      assert (fetch_left == '0);

    // generator position
    if (u_window.gen_active)
      assert (generator_left == 11'd1024 - popped);
    else
      assert (generator_left == '0);
    if (u_window.gen_active) begin
      assert (u_window.gen_luma == !u_window.gen_pass[3]);
      assert (u_window.next_pass == u_window.gen_pass + 7'd1);
      if (!u_window.gen_luma)
        assert (!u_window.gen_col[5]);
    end
    if (u_window.gen_ready) begin
      assert (u_window.gen_active);
      assert (u_window.pop_source == (u_window.gen_luma ? (u_window.gen_col[2:0] == 3'd7) :
                                                          (u_window.gen_col[1:0] == 2'd3)));
      assert (u_window.gen_col_last == (u_window.gen_col == (u_window.gen_luma ? 6'd63 : 6'd31)));
      assert (u_window.next_info.luma == !u_window.next_pass[3]);
    end
  end

  // ==========================================================================
  // Scheduler pointer while a record is pending
  // ==========================================================================

  // lag counts superblocks that the pointer has passed and that have not
  // retired. A retire clears the slot of the last presented superblock, so
  // it must never reach the slot under the pointer while its record is
  // pending, and no frame start may load that slot.
  logic [2:0] lag;
  logic       presented;

  always_comb begin
    lag       = u_sched.ptr_seq - u_sched.retired;
    presented = (u_sched.phase != 3'd0) && !u_sched.rec_pending && !win_go;
  end

  always_comb begin
    assert (lag <= 3'd1);
    if (lag != 3'd0)
      assert ((u_sched.rec_busy || u_sched.retire_pending) && !presented);
    if (presented)
      assert ((u_sched.rec_busy || u_sched.retire_pending) &&
              (u_sched.retire_last == u_sched.ptr_last) && (u_sched.retire_slot == u_sched.ptr_slot));
    if (u_sched.rec_pending)
      assert ((u_sched.next_last == u_sched.ptr_last) && (u_sched.next_slot == u_sched.ptr_slot));
    if ((lag != 3'd0) && u_sched.retire_last)
      assert (u_sched.frame[u_sched.retire_slot].in_use && !u_sched.frame[u_sched.retire_slot].pending);
    if (u_sched.rec_pending || win_go)
      assert (u_sched.phase == 3'd1);
    if (u_sched.phase != 3'd0)
      assert (u_sched.ptr_frame.pending);
    assert (!u_sched.frame[0].pending || u_sched.frame[0].in_use);
    assert (!u_sched.frame[1].pending || u_sched.frame[1].in_use);
    if (u_sched.take)
      assert (!u_sched.frame[u_sched.new_slot].in_use);
  end

  // ==========================================================================
  // Chroma reach of the generator
  // ==========================================================================

  // The mutant loads gd_reach_c_high in every cycle, so it holds the reach
  // of the fetched superblock one cycle after win_go, while the original
  // keeps that of the presented one until win_present. gd_reach_c is read
  // only where next_info is formed, and only for a chroma pass. A win_go
  // needs an ended fetch, so at most two source words of the presented
  // superblock are left to pop. Its generator is then idle or in pass 127,
  // and the next pass is luma either way. The design with the mutant thus
  // forms the same next_info in every cycle and steps through the same
  // states.
  logic [6:2] mutant_reach;

  always_ff @(posedge clk)
    mutant_reach <= u_window.fd_reach_c_high;

  always_comb begin
    if (u_window.next_pass[3])
      assert (u_window.gen_active && !ahead);
    if (u_window.gen_active && !ahead)
      assert ((u_window.gd_reach_c_high == u_window.fd_reach_c_high) &&
              (mutant_reach == u_window.fd_reach_c_high));
`ifdef BAD_REACH
    assert (mutant_reach == u_window.gd_reach_c_high);
`else
    if (u_window.next_pass[3])
      assert (mutant_reach == u_window.gd_reach_c_high);
`endif
  end

`ifndef REACH_ONLY

  // ==========================================================================
  // Scheduler copy with the mutant
  // ==========================================================================

  cfg_t [1:0]  m_slot_cfg;
  logic        m_dbk_fs_take;
  logic        m_dbk_fs_drop;
  logic        m_dbk_wr_allow;
  logic [1:0]  m_dbk_wr_copy;
  logic        m_dbk_wr_parity;
  logic        m_dbk_last_sb;
  logic        m_dbk_stop;
  logic        m_src_fs_take;
  logic        m_src_fs_drop;
  logic        m_src_wr_allow;
  logic        m_src_wr_buf;
  logic        m_src_last_sb;
  logic        m_src_stop;
  logic        m_win_go;
  logic [1:0]  m_win_cur_copy;
  logic [1:0]  m_win_left_copy;
  logic        m_win_src_buf;
  logic [5:0]  m_win_sx;
  logic [5:0]  m_win_sy;
  logic [5:0]  m_win_rhi_y;
  logic [5:0]  m_win_chi_y;
  logic [5:0]  m_win_rhi_c;
  logic [5:0]  m_win_chi_c;
  logic        m_win_slot;
  logic        m_win_parity;
  logic        m_win_present;
  logic        m_mv_start;
  logic [1:0]  m_mv_copy;
  logic [5:0]  m_mv_sx;
  logic        m_rec_start;
  logic [63:0] m_rec_header;
  logic        m_rec_error;
  logic        m_rec_parity;
  logic [3:0]  m_rec_unit_rows;
  logic [3:0]  m_rec_unit_cols;
  logic [15:0] m_stat_frame_count;
  logic [15:0] m_stat_framing_mm;
  logic [15:0] m_stat_tag_mm;
  logic [15:0] m_stat_commit_frame;
  logic        m_stat_commit_valid;

  sb_sched_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pend_cfg          (pend_cfg),
    .pend_load         (pend_load),
    .slot_cfg          (m_slot_cfg),
    .dbk_fs_valid      (dbk_fs_valid),
    .dbk_fs_tag        (dbk_fs_tag),
    .dbk_fs_take       (m_dbk_fs_take),
    .dbk_fs_drop       (m_dbk_fs_drop),
    .dbk_sb_done       (dbk_sb_done),
    .dbk_sb_error      (dbk_sb_error),
    .dbk_frame_miss    (dbk_frame_miss),
    .dbk_receiving     (dbk_receiving),
    .dbk_wr_allow      (m_dbk_wr_allow),
    .dbk_wr_copy       (m_dbk_wr_copy),
    .dbk_wr_parity     (m_dbk_wr_parity),
    .dbk_last_sb       (m_dbk_last_sb),
    .dbk_stop          (m_dbk_stop),
    .src_fs_valid      (src_fs_valid),
    .src_fs_tag        (src_fs_tag),
    .src_fs_take       (m_src_fs_take),
    .src_fs_drop       (m_src_fs_drop),
    .src_sb_done       (src_sb_done),
    .src_sb_error      (src_sb_error),
    .src_frame_miss    (src_frame_miss),
    .src_receiving     (src_receiving),
    .src_wr_allow      (m_src_wr_allow),
    .src_wr_buf        (m_src_wr_buf),
    .src_last_sb       (m_src_last_sb),
    .src_stop          (m_src_stop),
    .win_go            (m_win_go),
    .win_cur_copy      (m_win_cur_copy),
    .win_left_copy     (m_win_left_copy),
    .win_src_buf       (m_win_src_buf),
    .win_sx            (m_win_sx),
    .win_sy            (m_win_sy),
    .win_rhi_y         (m_win_rhi_y),
    .win_chi_y         (m_win_chi_y),
    .win_rhi_c         (m_win_rhi_c),
    .win_chi_c         (m_win_chi_c),
    .win_slot          (m_win_slot),
    .win_parity        (m_win_parity),
    .win_go_ready      (win_go_ready),
    .win_fetch_done    (win_fetch_done),
    .win_present       (m_win_present),
    .mv_start          (m_mv_start),
    .mv_copy           (m_mv_copy),
    .mv_sx             (m_mv_sx),
    .mv_done           (mv_done),
    .rec_start         (m_rec_start),
    .rec_header        (m_rec_header),
    .rec_error         (m_rec_error),
    .rec_parity        (m_rec_parity),
    .rec_unit_rows     (m_rec_unit_rows),
    .rec_unit_cols     (m_rec_unit_cols),
    .rec_ready         (rec_ready),
    .sums_taken        (sums_taken),
    .stat_frame_count  (m_stat_frame_count),
    .stat_framing_mm   (m_stat_framing_mm),
    .stat_tag_mm       (m_stat_tag_mm),
    .stat_commit_frame (m_stat_commit_frame),
    .stat_commit_valid (m_stat_commit_valid)
  );

  // outputs
  always_comb begin
    assert ({
    m_slot_cfg, m_dbk_fs_take, m_dbk_fs_drop, m_dbk_wr_allow, m_dbk_wr_copy, m_dbk_wr_parity,
    m_dbk_last_sb, m_dbk_stop, m_src_fs_take, m_src_fs_drop, m_src_wr_allow, m_src_wr_buf,
    m_src_last_sb, m_src_stop, m_win_go, m_win_cur_copy, m_win_left_copy, m_win_src_buf, m_win_sx,
    m_win_sy, m_win_rhi_y, m_win_chi_y, m_win_rhi_c, m_win_chi_c, m_win_slot, m_win_parity,
    m_win_present, m_mv_start, m_mv_copy, m_mv_sx, m_rec_start, m_rec_header, m_rec_error,
    m_rec_parity, m_rec_unit_cols, m_stat_frame_count, m_stat_framing_mm, m_stat_tag_mm,
    m_stat_commit_frame, m_stat_commit_valid
    } == {
    slot_cfg, dbk_fs_take, dbk_fs_drop, dbk_wr_allow, dbk_wr_copy, dbk_wr_parity, dbk_last_sb,
    dbk_stop, src_fs_take, src_fs_drop, src_wr_allow, src_wr_buf, src_last_sb, src_stop, win_go,
    win_cur_copy, win_left_copy, win_src_buf, win_sx, win_sy, win_rhi_y, win_chi_y, win_rhi_c,
    win_chi_c, win_slot, win_parity, win_present, mv_start, mv_copy, mv_sx, rec_start, rec_header,
    rec_error, rec_parity, rec_unit_cols, stat_frame_count, stat_framing_mm, stat_tag_mm,
    stat_commit_frame, stat_commit_valid
    });
    if (rec_start)
      assert (m_rec_unit_rows == rec_unit_rows);
  end

  // state, equal but for the mutated register
  always_comb begin
    assert (u_mutant.take == u_sched.take);
    assert (u_mutant.error_q == u_sched.error_q);
    assert (u_mutant.error_slot_q == u_sched.error_slot_q);
    assert (u_mutant.error_sx_q == u_sched.error_sx_q);
    assert (u_mutant.error_sy_q == u_sched.error_sy_q);
    assert (u_mutant.ptr_last == u_sched.ptr_last);
    assert (u_mutant.ptr_row_end == u_sched.ptr_row_end);
    assert (u_mutant.ptr_at_error == u_sched.ptr_at_error);
    assert (u_mutant.phase == u_sched.phase);
    assert (u_mutant.ptr_slot == u_sched.ptr_slot);
    assert (u_mutant.ptr_sx == u_sched.ptr_sx);
    assert (u_mutant.ptr_sy == u_sched.ptr_sy);
    assert (u_mutant.ptr_seq == u_sched.ptr_seq);
    assert (u_mutant.ptr_copy == u_sched.ptr_copy);
    assert (u_mutant.move_self == u_sched.move_self);
    assert (u_mutant.next_parity == u_sched.next_parity);
    assert (u_mutant.next_cols == u_sched.next_cols);
    assert (u_mutant.next_slot == u_sched.next_slot);
    assert (u_mutant.next_last == u_sched.next_last);
    assert (u_mutant.next_header_q == u_sched.next_header_q);
    assert (u_mutant.rec_pending == u_sched.rec_pending);
    assert (u_mutant.rec_busy == u_sched.rec_busy);
    assert (u_mutant.retire_pending == u_sched.retire_pending);
    assert (u_mutant.retired == u_sched.retired);
    assert (u_mutant.retire_slot == u_sched.retire_slot);
    assert (u_mutant.retire_last == u_sched.retire_last);
    assert (u_mutant.rx_slot == u_sched.rx_slot);
    assert (u_mutant.dbk_sx == u_sched.dbk_sx);
    assert (u_mutant.dbk_sy == u_sched.dbk_sy);
    assert (u_mutant.dbk_end == u_sched.dbk_end);
    assert (u_mutant.dbk_seq == u_sched.dbk_seq);
    assert (u_mutant.dbk_copy == u_sched.dbk_copy);
    assert (u_mutant.src_sx == u_sched.src_sx);
    assert (u_mutant.src_sy == u_sched.src_sy);
    assert (u_mutant.src_end == u_sched.src_end);
    assert (u_mutant.src_seq == u_sched.src_seq);
    assert (u_mutant.g_slot[0].u_gate.u_icg.enable_latch == u_sched.g_slot[0].u_gate.u_icg.enable_latch);
    assert (u_mutant.g_slot[1].u_gate.u_icg.enable_latch == u_sched.g_slot[1].u_gate.u_icg.enable_latch);
    assert (u_mutant.commit_armed == u_sched.commit_armed);
    assert (u_mutant.miss_pending == u_sched.miss_pending);
    assert (u_mutant.framing_add_q == u_sched.framing_add_q);
    assert (u_mutant.tag_add_q == u_sched.tag_add_q);
    assert (u_mutant.frame_add_q == u_sched.frame_add_q);
    assert (u_mutant.frame == u_sched.frame);
  end

  // ==========================================================================
  // Record rows
  // ==========================================================================

  // The original loads next_rows with go, and the mutant in every cycle from
  // the pointer of the cycle before. From win_go until the record start the
  // pointer and its frame slot stay, so both hold the same rows.
  logic [3:0] rows_now;

  assign rows_now = (u_sched.units_down >= 10'd8) ? 4'd8 : {1'b0, u_sched.units_down[2:0]};

  always_comb begin
    if (u_sched.rec_pending || win_go)
      assert (u_sched.next_rows == rows_now);
`ifndef BAD_CASE
    if (u_sched.rec_pending)
      assert (u_mutant.next_rows == u_sched.next_rows);
`endif
  end

`endif

endmodule
