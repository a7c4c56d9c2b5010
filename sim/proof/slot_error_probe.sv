// ============================================================================
// slot_error_probe.sv
// Frame sequence that tells the slot-error mutant apart
// ============================================================================

// Both ingress units, sb_sched and pixel_window run as in amasya_cdef, and
// a copy of the scheduler from sb_sched_mutant takes the same inputs. The
// probe drives both streams with four frames and prints every cycle in which
// the copies' outputs differ.
//
// Frame 2 (slot 1) ends with an error in superblock (1, 0) and frame 3
// (slot 0) with an error on its frame start. The mutant then holds (0, 0)
// as the error position of slot 1, where the original keeps (1, 0). Frame 4
// (slot 1) is one superblock, the source sends all of it and the deblocked
// stream ends it early. The pointer waits at (0, 0) of slot 1 meanwhile, and
// its registered error compare already matches in the mutant, so the error
// record of frame 4 starts a cycle earlier there.

module slot_error_probe;

  import amasya_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // ==========================================================================
  // Units as in amasya_cdef
  // ==========================================================================

  logic             scan_en   = 1'b0;
  logic             cfg_ready = 1'b1;
  cfg_t             pend_cfg;
  logic             pend_load = 1'b0;

  logic [63:0]      dbk_tdata  = '0;
  logic             dbk_tvalid = 1'b0;
  logic             dbk_tready;
  logic             dbk_tlast  = 1'b0;
  logic [3:0]       dbk_tuser  = '0;
  logic [63:0]      src_tdata  = '0;
  logic             src_tvalid = 1'b0;
  logic             src_tready;
  logic             src_tlast  = 1'b0;
  logic [3:0]       src_tuser  = '0;

  logic             dbk_fs_valid;
  logic [2:0]       dbk_fs_tag;
  logic             dbk_sb_done;
  logic             dbk_sb_error;
  logic             dbk_frame_miss;
  logic             dbk_receiving;
  logic             src_fs_valid;
  logic [2:0]       src_fs_tag;
  logic             src_sb_done;
  logic             src_sb_error;
  logic             src_frame_miss;
  logic             src_receiving;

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
  logic             mv_done    = 1'b0;
  logic             rec_start;
  logic [63:0]      rec_header;
  logic             rec_error;
  logic             rec_parity;
  logic [3:0]       rec_unit_rows;
  logic [3:0]       rec_unit_cols;
  logic             rec_ready  = 1'b1;
  logic             sums_taken = 1'b0;
  logic [15:0]      stat_frame_count;
  logic [15:0]      stat_framing_mm;
  logic [15:0]      stat_tag_mm;
  logic [15:0]      stat_commit_frame;
  logic             stat_commit_valid;

  logic [119:0]     e_rd_data  = '0;
  logic [119:0]     o_rd_data  = '0;
  logic [119:0]     l_rd_data  = '0;
  logic [239:0]     lb_rd_data = '0;
  logic [119:0]     sr_rd_data = '0;
  logic             cdef_step_done = 1'b1;
  logic             wiener_ready;
  logic             sgr_ready;
  logic             fifo_stall = 1'b0;
  logic             step_first;

  assign wiener_ready = !step_first;
  assign sgr_ready    = !step_first;

  dbk_ingress u_dbk_ingress (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_ready   (cfg_ready),
    .dbk_tdata   (dbk_tdata),
    .dbk_tvalid  (dbk_tvalid),
    .dbk_tready  (dbk_tready),
    .dbk_tlast   (dbk_tlast),
    .dbk_tuser   (dbk_tuser),
    .fs_valid    (dbk_fs_valid),
    .fs_tag      (dbk_fs_tag),
    .fs_take     (dbk_fs_take),
    .fs_drop     (dbk_fs_drop),
    .sb_done     (dbk_sb_done),
    .sb_error    (dbk_sb_error),
    .frame_miss  (dbk_frame_miss),
    .receiving   (dbk_receiving),
    .wr_allow    (dbk_wr_allow),
    .wr_copy     (dbk_wr_copy),
    .wr_parity   (dbk_wr_parity),
    .last_sb     (dbk_last_sb),
    .stop        (dbk_stop),
    .cw_en       (),
    .cw_copy     (),
    .cw_odd      (),
    .cw_addr     (),
    .cw_data     (),
    .dir_valid   (),
    .dir_samples (),
    .dir_beat    (),
    .dir_unit    (),
    .dir_parity  (),
    .dir_abort   ()
  );

  src_ingress u_src_ingress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cfg_ready  (cfg_ready),
    .src_tdata  (src_tdata),
    .src_tvalid (src_tvalid),
    .src_tready (src_tready),
    .src_tlast  (src_tlast),
    .src_tuser  (src_tuser),
    .fs_valid   (src_fs_valid),
    .fs_tag     (src_fs_tag),
    .fs_take    (src_fs_take),
    .fs_drop    (src_fs_drop),
    .sb_done    (src_sb_done),
    .sb_error   (src_sb_error),
    .frame_miss (src_frame_miss),
    .receiving  (src_receiving),
    .wr_allow   (src_wr_allow),
    .wr_buf     (src_wr_buf),
    .last_sb    (src_last_sb),
    .stop       (src_stop),
    .sw_en      (),
    .sw_buf     (),
    .sw_odd     (),
    .sw_addr    (),
    .sw_data    ()
  );

  sb_sched u_sched (.*);

  pixel_window u_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .win_go         (win_go),
    .win_cur_copy   (win_cur_copy),
    .win_left_copy  (win_left_copy),
    .win_src_buf    (win_src_buf),
    .win_sx         (win_sx),
    .win_sy         (win_sy),
    .win_rhi_y      (win_rhi_y),
    .win_chi_y      (win_chi_y),
    .win_rhi_c      (win_rhi_c),
    .win_chi_c      (win_chi_c),
    .win_slot       (win_slot),
    .win_parity     (win_parity),
    .win_go_ready   (win_go_ready),
    .win_fetch_done (win_fetch_done),
    .win_present    (win_present),
    .e_rd_en        (),
    .e_rd_copy      (),
    .e_rd_addr      (),
    .e_rd_data      (e_rd_data),
    .o_rd_en        (),
    .o_rd_copy      (),
    .o_rd_addr      (),
    .o_rd_data      (o_rd_data),
    .l_rd_en        (),
    .l_rd_copy      (),
    .l_rd_addr      (),
    .l_rd_data      (l_rd_data),
    .lb_rd_en       (),
    .lb_rd_addr     (),
    .lb_rd_pair     (),
    .lb_rd_data     (lb_rd_data),
    .sr_rd_en       (),
    .sr_rd_buf      (),
    .sr_rd_odd      (),
    .sr_rd_addr     (),
    .sr_rd_data     (sr_rd_data),
    .cdef_step_done (cdef_step_done),
    .wiener_ready   (wiener_ready),
    .sgr_ready      (sgr_ready),
    .fifo_stall     (fifo_stall),
    .step_advance   (),
    .step_first     (step_first),
    .cur_valid      (),
    .cur_index      (),
    .cur_plane      (),
    .cur_row        (),
    .cur_col        (),
    .cur_win        (),
    .cur_avail      (),
    .cur_src        (),
    .cur_in_frame   (),
    .cur_rhi        (),
    .cur_chi        (),
    .cur_slot       (),
    .cur_sb_parity  (),
    .nxt_valid      (),
    .nxt_index      (),
    .nxt_plane      (),
    .nxt_row        (),
    .nxt_col        (),
    .nxt_win        (),
    .nxt_avail      (),
    .nxt_src        (),
    .nxt_in_frame   (),
    .nxt_rhi        (),
    .nxt_chi        (),
    .nxt_slot       (),
    .nxt_sb_parity  ()
  );

  // ==========================================================================
  // Scheduler copy
  // ==========================================================================

  cfg_t [1:0]  m_slot_cfg;
  logic [7:0]  m_dbk;
  logic [5:0]  m_src;
  logic        m_win_go;
  logic [42:0] m_win;
  logic        m_win_present;
  logic [8:0]  m_mv;
  logic        m_rec_start;
  logic [63:0] m_rec_header;
  logic        m_rec_error;
  logic        m_rec_parity;
  logic [3:0]  m_rec_unit_rows;
  logic [3:0]  m_rec_unit_cols;
  logic [64:0] m_stat;

  sb_sched_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pend_cfg          (pend_cfg),
    .pend_load         (pend_load),
    .slot_cfg          (m_slot_cfg),
    .dbk_fs_valid      (dbk_fs_valid),
    .dbk_fs_tag        (dbk_fs_tag),
    .dbk_fs_take       (m_dbk[0]),
    .dbk_fs_drop       (m_dbk[1]),
    .dbk_sb_done       (dbk_sb_done),
    .dbk_sb_error      (dbk_sb_error),
    .dbk_frame_miss    (dbk_frame_miss),
    .dbk_receiving     (dbk_receiving),
    .dbk_wr_allow      (m_dbk[2]),
    .dbk_wr_copy       (m_dbk[4:3]),
    .dbk_wr_parity     (m_dbk[5]),
    .dbk_last_sb       (m_dbk[6]),
    .dbk_stop          (m_dbk[7]),
    .src_fs_valid      (src_fs_valid),
    .src_fs_tag        (src_fs_tag),
    .src_fs_take       (m_src[0]),
    .src_fs_drop       (m_src[1]),
    .src_sb_done       (src_sb_done),
    .src_sb_error      (src_sb_error),
    .src_frame_miss    (src_frame_miss),
    .src_receiving     (src_receiving),
    .src_wr_allow      (m_src[2]),
    .src_wr_buf        (m_src[3]),
    .src_last_sb       (m_src[4]),
    .src_stop          (m_src[5]),
    .win_go            (m_win_go),
    .win_cur_copy      (m_win[1:0]),
    .win_left_copy     (m_win[3:2]),
    .win_src_buf       (m_win[4]),
    .win_sx            (m_win[10:5]),
    .win_sy            (m_win[16:11]),
    .win_rhi_y         (m_win[22:17]),
    .win_chi_y         (m_win[28:23]),
    .win_rhi_c         (m_win[34:29]),
    .win_chi_c         (m_win[40:35]),
    .win_slot          (m_win[41]),
    .win_parity        (m_win[42]),
    .win_go_ready      (win_go_ready),
    .win_fetch_done    (win_fetch_done),
    .win_present       (m_win_present),
    .mv_start          (m_mv[0]),
    .mv_copy           (m_mv[2:1]),
    .mv_sx             (m_mv[8:3]),
    .mv_done           (mv_done),
    .rec_start         (m_rec_start),
    .rec_header        (m_rec_header),
    .rec_error         (m_rec_error),
    .rec_parity        (m_rec_parity),
    .rec_unit_rows     (m_rec_unit_rows),
    .rec_unit_cols     (m_rec_unit_cols),
    .rec_ready         (rec_ready),
    .sums_taken        (sums_taken),
    .stat_frame_count  (m_stat[15:0]),
    .stat_framing_mm   (m_stat[31:16]),
    .stat_tag_mm       (m_stat[47:32]),
    .stat_commit_frame (m_stat[63:48]),
    .stat_commit_valid (m_stat[64])
  );

  // ==========================================================================
  // Output compare
  // ==========================================================================

  logic [255:0] gold_outputs;
  logic [255:0] mutant_outputs;
  int           cycle      = 0;
  int           mismatches = 0;

  assign gold_outputs = {
    dbk_stop, dbk_last_sb, dbk_wr_parity, dbk_wr_copy, dbk_wr_allow, dbk_fs_drop, dbk_fs_take,
    src_stop, src_last_sb, src_wr_buf, src_wr_allow, src_fs_drop, src_fs_take,
    win_go, win_parity, win_slot, win_chi_c, win_rhi_c, win_chi_y, win_rhi_y, win_sy, win_sx, win_src_buf,
    win_left_copy, win_cur_copy, win_present, mv_sx, mv_copy, mv_start, rec_start, rec_header, rec_error,
    rec_parity, rec_unit_cols, stat_commit_valid, stat_commit_frame, stat_tag_mm, stat_framing_mm,
    stat_frame_count
  };

  assign mutant_outputs = {
    m_dbk, m_src, m_win_go, m_win, m_win_present, m_mv, m_rec_start, m_rec_header,
    m_rec_error, m_rec_parity, m_rec_unit_cols, m_stat
  };

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && ((gold_outputs !== mutant_outputs) || (slot_cfg !== m_slot_cfg) ||
                 (rec_start && (rec_unit_rows !== m_rec_unit_rows)))) begin
      if (mismatches == 0)
        $display("PROBE DIFFER cycle %0d rec_start %b mutant %b rec_error %b mutant %b", cycle, rec_start,
                 m_rec_start, rec_error, m_rec_error);
      mismatches <= mismatches + 1;
    end
    if (rec_start)
      $display("record cycle %0d error %b header %h", cycle, rec_error, rec_header);
    if (m_rec_start)
      $display("mutant record cycle %0d error %b header %h", cycle, m_rec_error, m_rec_header);
  end

  // ==========================================================================
  // Line moves, records and configurations
  // ==========================================================================

  // A line move ends three cycles after its start, and the sums of a record
  // are taken 20 cycles after it starts.
  logic [2:0] move_timer = '0;
  int         sums_timer = 0;
  cfg_t       frame_cfg [4];
  int         takes      = 0;

  always @(posedge clk) begin
    move_timer <= {move_timer[1:0], mv_start};
    mv_done    <= move_timer[2];
    sums_taken <= 1'b0;
    if (rec_start && !rec_error)
      sums_timer <= 20;
    else if (sums_timer == 1)
      sums_taken <= 1'b1;
    if (!(rec_start && !rec_error) && (sums_timer != 0))
      sums_timer <= sums_timer - 1;
    if (u_sched.take) begin
      takes <= takes + 1;
      if (takes < 3)
        pend_cfg <= frame_cfg[takes + 1];
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  // A beat is driven on the falling edge and held until tready is seen.
  task automatic dbk_beat(input logic start, input logic [2:0] tag, input logic last);
    @(negedge clk);
    dbk_tvalid = 1'b1;
    dbk_tuser  = {tag, start};
    dbk_tlast  = last;
    dbk_tdata  = {$urandom, $urandom};
    do
      @(posedge clk);
    while (!dbk_tready);
    @(negedge clk);
    dbk_tvalid = 1'b0;
  endtask

  task automatic src_beat(input logic start, input logic [2:0] tag, input logic last);
    @(negedge clk);
    src_tvalid = 1'b1;
    src_tuser  = {tag, start};
    src_tlast  = last;
    src_tdata  = {$urandom, $urandom};
    do
      @(posedge clk);
    while (!src_tready);
    @(negedge clk);
    src_tvalid = 1'b0;
  endtask

  // A superblock is 1,536 beats. A last flag at beat early ends it with a
  // framing error, and beats from first on are sent.
  task automatic dbk_superblock(input logic start, input logic [2:0] tag, input int first, input int early);
    for (int beat = first; beat < 1536; beat++) begin
      if (beat == early) begin
        dbk_beat(1'b0, tag, 1'b1);
        return;
      end
      dbk_beat(start && (beat == 0), tag, beat == 1535);
    end
  endtask

  task automatic src_superblock(input logic start, input logic [2:0] tag, input int early);
    for (int beat = 0; beat < 1536; beat++) begin
      if (beat == early) begin
        src_beat(1'b0, tag, 1'b1);
        return;
      end
      src_beat(start && (beat == 0), tag, beat == 1535);
    end
  endtask

  initial begin
    frame_cfg[0]              = '0;
    frame_cfg[0].width_units  = 10'd8;
    frame_cfg[0].height_units = 10'd8;
    frame_cfg[1]              = frame_cfg[0];
    frame_cfg[1].width_units  = 10'd16;
    frame_cfg[2]              = frame_cfg[0];
    frame_cfg[3]              = frame_cfg[0];
    pend_cfg                  = frame_cfg[0];
    repeat (5)
      @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // deblocked stream
  initial begin
    @(negedge rst);
    dbk_superblock(1'b1, 3'd1, 0, -1);
    dbk_superblock(1'b1, 3'd2, 0, -1);
    dbk_superblock(1'b0, 3'd2, 0, 100);
    dbk_beat(1'b1, 3'd3, 1'b1);
    dbk_beat(1'b1, 3'd4, 1'b0);
    wait (takes == 4);
    repeat (4000)
      @(posedge clk);
    dbk_superblock(1'b0, 3'd4, 1, 200);
  end

  // source stream
  initial begin
    @(negedge rst);
    src_superblock(1'b1, 3'd1, -1);
    src_superblock(1'b1, 3'd2, -1);
    src_superblock(1'b0, 3'd2, -1);
    src_beat(1'b1, 3'd3, 1'b1);
    src_superblock(1'b1, 3'd4, -1);
  end

  initial begin
    repeat (60000)
      @(posedge clk);
    $display("PROBE END cycle %0d, %0d cycles differ", cycle, mismatches);
    $finish;
  end

endmodule
