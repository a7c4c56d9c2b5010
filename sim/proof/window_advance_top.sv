// ============================================================================
// window_advance_top.sv
// Step advance mutant checks on the window and its consumers
// ============================================================================

// sb_sched, pixel_window, wiener_corr and stat_egress are connected as in
// amasya_cdef, and every other net that reaches them is a free input. scan_en
// is held low. The mutant lets a step advance when the generator is not
// ready, so the check states that this never happens while a next step is
// waiting: the current step advances only with a ready generator.
//
// present93 proves the first half on its own: a superblock is presented only
// after the last step of the one before has left the generator, because
// stat_egress takes the record sums only after wiener_corr has seen that
// step. check93 adds the lemmas that the word slots, the read jobs, the left
// slot and the source queue hold every word ready when the generator first
// needs it. Each lemma compares the step at which a word is needed with the
// cycles that its read or its dispatch can still take, and a step lasts two
// cycles at least, because wiener_ready is low in its first cycle.

module window_advance_top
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
  input  logic [119:0] e_rd_data,
  input  logic [119:0] o_rd_data,
  input  logic [119:0] l_rd_data,
  input  logic [239:0] lb_rd_data,
  input  logic [119:0] sr_rd_data,
  input  logic         cdef_step_done,
  input  logic         sgr_ready,
  input  logic [63:0]  rd_beat_c,
  input  logic         unit_push,
  input  logic [63:0]  unit_word,
  input  logic [31:0]  plane_sum,
  input  logic         cdef_sums_valid,
  input  logic [63:0]  sgr_sum,
  input  logic         sgr_valid,
  input  logic         stat_tready
);

  logic scan_en;

  assign scan_en = 1'b0;

  // ==========================================================================
  // Units as in amasya_cdef
  // ==========================================================================

  cfg_t [1:0]       slot_cfg;
  logic             dbk_fs_take;
  logic             dbk_fs_drop;
  logic             dbk_wr_allow;
  logic             dbk_wr_parity;
  logic             dbk_last_sb;
  logic             dbk_stop;
  logic [1:0]       dbk_wr_copy;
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
  logic             rec_ready;
  logic             sums_taken;
  logic [15:0]      stat_frame_count;
  logic [15:0]      stat_framing_mm;
  logic [15:0]      stat_tag_mm;
  logic [15:0]      stat_commit_frame;
  logic             stat_commit_valid;

  logic             e_rd_en;
  logic             o_rd_en;
  logic             l_rd_en;
  logic             lb_rd_en;
  logic             sr_rd_en;
  logic             sr_rd_buf;
  logic             sr_rd_odd;
  logic [1:0]       e_rd_copy;
  logic [1:0]       o_rd_copy;
  logic [1:0]       l_rd_copy;
  logic [1:0]       lb_rd_pair;
  logic [7:0]       e_rd_addr;
  logic [7:0]       o_rd_addr;
  logic [7:0]       l_rd_addr;
  logic [7:0]       lb_rd_addr;
  logic [7:0]       sr_rd_addr;
  logic             wiener_ready;
  logic             fifo_stall;
  logic             step_advance;
  logic             step_first;
  logic             cur_valid;
  logic             cur_in_frame;
  logic             cur_slot;
  logic             cur_sb_parity;
  logic [12:0]      cur_index;
  logic [1:0]       cur_plane;
  logic [5:0]       cur_row;
  logic [5:0]       cur_col;
  logic [5:0]       cur_rhi;
  logic [5:0]       cur_chi;
  logic [48:0][9:0] cur_win;
  logic [48:0]      cur_avail;
  logic [9:0]       cur_src;
  logic             nxt_valid;
  logic             nxt_in_frame;
  logic             nxt_slot;
  logic             nxt_sb_parity;
  logic [12:0]      nxt_index;
  logic [1:0]       nxt_plane;
  logic [5:0]       nxt_row;
  logic [5:0]       nxt_col;
  logic [5:0]       nxt_rhi;
  logic [5:0]       nxt_chi;
  logic [48:0][9:0] nxt_win;
  logic [48:0]      nxt_avail;
  logic [9:0]       nxt_src;

  logic [5:0]       wiener_idx;
  logic [63:0]      wiener_sum;
  logic             wiener_valid;
  logic             rd_parity_c;
  logic [2:0]       rd_row_c;
  logic [4:0]       plane_idx;
  logic [3:0]       sgr_idx;
  logic [63:0]      stat_tdata;
  logic             stat_tvalid;
  logic             stat_tlast;
  logic             stat_tuser;
  logic [31:0]      stat_record_count;

  sb_sched u_sched (.*);

  pixel_window u_window (.*);

  wiener_corr u_wiener (.*);

  stat_egress u_egress (.*);

  // ==========================================================================
  // Lemmas
  // ==========================================================================

  localparam logic [12:0] LAST_STEP = 13'd6143;

  typedef struct packed {
    logic       valid;
    logic [7:0] pass;
    logic [2:0] word;
  } position_t;

  function automatic logic [13:0] pass_base(logic [7:0] pass);
    logic [13:0] rows;
    rows = pass[3] ? 14'd512 + {6'd0, pass[2:0], 5'd0} : {5'd0, pass[2:0], 6'd0};
    return {1'b0, pass[7:4], 9'd0} + {2'b0, pass[7:4], 8'd0} + rows;
  endfunction

  function automatic logic [13:0] word_need(position_t x);
    if (x.word == 3'd0)
      return pass_base(x.pass);
    return pass_base(x.pass) + (x.pass[3] ? {9'd0, x.word, 2'd0} : {8'd0, x.word, 3'd0}) - 14'd3;
  endfunction

  function automatic logic [13:0] word_pop(position_t x, logic [2:0] last);
    if (x.word == last)
      return pass_base(x.pass) + (x.pass[3] ? 14'd31 : 14'd63);
    return pass_base(x.pass) + (x.pass[3] ? {9'd0, x.word, 2'd0} : {8'd0, x.word, 3'd0} + 14'd4);
  endfunction

  function automatic position_t first_of(logic p, logic [7:0] pass, logic [2:0] word, logic [2:0] last);
    position_t r;
    r.valid = 1'b1;
    r.pass  = pass;
    r.word  = word;
    if (word[0] != p) begin
      if (word < last) begin
        r.word = word + 3'd1;
      end else if ({2'd0, p} <= last) begin
        r.pass = pass + 8'd1;
        r.word = {2'd0, p};
      end else begin
        r.valid = 1'b0;
      end
    end
    return r;
  endfunction

  function automatic position_t next_of(position_t x, logic [2:0] last);
    position_t r;
    r = x;
    if ({1'b0, x.word} + 4'd2 <= {1'b0, last}) begin
      r.word = x.word + 3'd2;
    end else begin
      r.pass = x.pass + 8'd1;
      r.word = {2'd0, x.word[0]};
    end
    return r;
  endfunction

  function automatic logic same_position(position_t a, position_t b);
    return (a.valid == b.valid) && (!a.valid || ((a.pass == b.pass) && (a.word == b.word)));
  endfunction

  function automatic logic chi_shape(logic [5:0] chi_y, logic [5:0] chi_c);
    return (chi_y[2:0] == 3'd7) && (chi_c == {1'b0, chi_y[5:3], 2'd3});
  endfunction

  // cycles left before the generator can reach a step, against the cycles
  // that the word still needs
  function automatic logic in_time(logic [13:0] need, logic own, logic [12:0] index, logic ready,
                                   logic [4:0] latency);
    if (need == 14'd0 && (!own || index == 13'd0))
      return 1'b1;
    if (own)
      return {need, 1'b0} >= {1'b0, index, 1'b0} + {14'd0, ready} + {10'd0, latency};
    return {need, 1'b0} >= {10'd0, latency};
  endfunction

  // --------------------------------------------------------------------------
  // Ghost state
  // --------------------------------------------------------------------------

  // Each slot and the left slot keep the step at which the generator first
  // needs their word and the step that pops it, and the superblock that the
  // word belongs to. Checks start with the first core reset.
  logic        reset_seen;
  logic        gen_block;
  logic        fetch_block;
  logic        descriptor_valid;
  logic [13:0] slot_need [4];
  logic [13:0] slot_pop [4];
  logic        slot_block [4];
  logic [13:0] left_need;
  logic        left_block;

  logic [2:0]  fetch_last;
  logic [2:0]  gen_last;
  position_t   fetch_at;

  assign fetch_last = u_window.fd_chi_y[5:3];
  assign gen_last   = u_window.gd_chi_y[5:3];
  assign fetch_at   = '{valid: 1'b1, pass: {1'b0, u_window.fetch_pass}, word: u_window.fetch_word};

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;

    if (rst) begin
      gen_block   <= 1'b0;
      fetch_block <= 1'b0;
    end else begin
      if (u_window.win_go)
        fetch_block <= !fetch_block;
      if (u_window.win_present)
        gen_block <= !gen_block;
    end
    if (rst)
      descriptor_valid <= 1'b0;
    else if (u_window.win_go)
      descriptor_valid <= 1'b1;
    if (!rst && u_window.dispatch_word) begin
      slot_need[u_window.write_slot] <= word_need(fetch_at);
      slot_pop[u_window.write_slot]  <= word_pop(fetch_at, fetch_last);
      slot_block[u_window.write_slot]   <= fetch_block;
    end
    if (!rst && u_window.dispatch_left) begin
      left_need <= pass_base(fetch_at.pass);
      left_block   <= fetch_block;
    end
  end

  // --------------------------------------------------------------------------
  // Shorthands
  // --------------------------------------------------------------------------

  logic        ahead;
  logic        fetch_open;
  logic        gen_done;
  logic [12:0] gen_index;
  logic        gen_ready;
  logic [2:0]  head_word;
  logic [3:0]  used;
  logic [3:0]  slot_ready;

  always_comb begin
    ahead      = u_sched.rec_pending;
    fetch_open = u_window.fetch_busy && !u_window.fetch_words_done;
    gen_done   = !u_window.gen_active && !u_window.nxt_valid;
    gen_index  = u_window.gen_index;
    gen_ready  = u_window.gen_ready;
    head_word  = u_window.gen_luma ? u_window.decode_column[5:3] : u_window.decode_column[4:2];
    used       = u_window.slot_used;
    slot_ready = u_window.slot_ready;
  end

  // per parity: read slot, other slot, write slot, last written slot, and
  // the words that the generator and the fetch expect
  logic [1:0] read_slot [2];
  logic [1:0] other_slot [2];
  logic [1:0] write_slot [2];
  logic [1:0] back_slot [2];
  position_t  gen_first [2];
  position_t  gen_second [2];
  position_t  fetch_first [2];
  position_t  fetch_second [2];
  position_t  sb_first [2];
  position_t  sb_second [2];
  logic [1:0] own_count [2];
  logic [1:0] new_count [2];
  position_t  gen_target [2];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_comb begin
      read_slot[p]    = {1'(p), u_window.read_index[p]};
      other_slot[p]   = {1'(p), !u_window.read_index[p]};
      write_slot[p]   = {1'(p), u_window.write_index[p]};
      back_slot[p]    = {1'(p), !u_window.write_index[p]};
      gen_first[p]    = first_of(1'(p), {1'b0, u_window.gen_pass}, head_word, gen_last);
      gen_second[p]   = next_of(gen_first[p], gen_last);
      fetch_first[p]  = first_of(1'(p), fetch_at.pass, fetch_at.word, fetch_last);
      fetch_second[p] = next_of(fetch_first[p], fetch_last);
      sb_first[p]     = first_of(1'(p), 8'd0, 3'd0, fetch_last);
      sb_second[p]    = next_of(sb_first[p], fetch_last);
      own_count[p]    = {1'b0, used[read_slot[p]] && (slot_block[read_slot[p]] == gen_block)} +
                        {1'b0, used[other_slot[p]] && (slot_block[other_slot[p]] == gen_block)};
      new_count[p]    = {1'b0, used[read_slot[p]] && (slot_block[read_slot[p]] == fetch_block)} +
                        {1'b0, used[other_slot[p]] && (slot_block[other_slot[p]] == fetch_block)};
      gen_target[p]   = (own_count[p] == 2'd0) ? gen_first[p] :
                        (own_count[p] == 2'd1) ? gen_second[p] : next_of(gen_second[p], gen_last);
    end
  end

`ifndef PRESENT_ONLY
  // --------------------------------------------------------------------------
  // Scheduler descriptor
  // --------------------------------------------------------------------------

  always_comb if (reset_seen) begin
    for (int k = 0; k < 2; k++) begin
      if (u_sched.frame[k].in_use)
        assert ((u_sched.frame[k].width != 10'd0) && (u_sched.frame[k].width <= 10'd512) &&
                (u_sched.frame[k].last_col == 6'((u_sched.frame[k].width - 10'd1) >> 3)));
      assert (!u_sched.frame[k].pending || u_sched.frame[k].in_use);
    end
    if (u_sched.ptr_frame.pending)
      assert (u_sched.ptr_sx <= u_sched.ptr_frame.last_col);
    else
      assert (u_sched.ptr_sx == 6'd0);
    if (u_sched.phase != 3'd0) begin
      assert (u_sched.ptr_frame.pending);
      assert (u_sched.ptr_row_end == (u_sched.ptr_sx == u_sched.ptr_frame.last_col));
      assert (u_sched.ptr_last == ((u_sched.ptr_sx == u_sched.ptr_frame.last_col) &&
                                   (u_sched.ptr_sy == u_sched.ptr_frame.last_row)));
      assert (chi_shape(u_sched.win_chi_y, u_sched.win_chi_c));
    end
    assert (u_sched.phase <= 3'd4);
    if (u_sched.rec_pending || u_window.win_go)
      assert (u_sched.phase == 3'd1);
    if (descriptor_valid)
      assert (chi_shape(u_window.fd_chi_y, u_window.fd_chi_c));
    if (u_window.fetch_busy || ahead)
      assert (descriptor_valid);
    if (u_window.gen_active) begin
      assert (chi_shape(u_window.gd_chi_y, u_window.gd_chi_c));
      if (!ahead)
        assert ((u_window.gd_chi_y == u_window.fd_chi_y) && (u_window.gd_chi_c == u_window.fd_chi_c) &&
                (u_window.gd_sx == u_window.fd_sx));
    end
  end


  // retire and pointer, as in the scheduler proofs
  logic [2:0] lag;
  logic       presented;

  always_comb begin
    lag       = u_sched.ptr_seq - u_sched.retired;
    presented = (u_sched.phase != 3'd0) && !u_sched.rec_pending && !u_window.win_go;
  end

  always_comb if (reset_seen) begin
    assert (lag <= 3'd1);
    if (lag != 3'd0)
      assert ((u_sched.rec_busy || u_sched.retire_pending) && !presented);
    if (presented)
      assert ((u_sched.rec_busy || u_sched.retire_pending) &&
              (u_sched.retire_last == u_sched.ptr_last) && (u_sched.retire_slot == u_sched.ptr_slot));
    if (u_sched.rec_pending)
      assert ((u_sched.next_last == u_sched.ptr_last) && (u_sched.next_slot == u_sched.ptr_slot));
    if (u_window.win_go)
      assert (u_sched.next_slot == u_sched.ptr_slot);
    if ((lag != 3'd0) && u_sched.retire_last)
      assert (u_sched.frame[u_sched.retire_slot].in_use && !u_sched.frame[u_sched.retire_slot].pending);
    if (u_sched.phase != 3'd0)
      assert (u_sched.ptr_frame.pending);
    if (u_sched.take)
      assert (!u_sched.frame[u_sched.new_slot].in_use);
  end

`endif
  // --------------------------------------------------------------------------
  // Records: a superblock is presented only after its predecessor's last step
  // --------------------------------------------------------------------------

  logic egress_past;

  assign egress_past = u_egress.section[5] || u_egress.sums_taken ||
                       (u_egress.section[4] && (u_egress.item != 9'd0));

  always_comb if (reset_seen) begin
    assert ((u_egress.section != 6'd0) && ((u_egress.section & (u_egress.section - 6'd1)) == 6'd0));
    assert (u_sched.rec_busy == (!u_egress.section[0] || (u_egress.pend_valid && !u_egress.pend_error) ||
                                 u_egress.sums_taken));
    if (u_egress.pend_valid)
      assert (u_egress.section[0] && !u_egress.sums_taken);
    if (u_egress.sums_taken)
      assert (u_egress.section[0]);
    if (egress_past)
      assert (u_wiener.wiener_valid);
    if (u_wiener.wiener_valid)
      assert (u_sched.rec_busy && gen_done && (u_wiener.last_step == 5'd0));
    if (u_wiener.last_step != 5'd0)
      assert (((u_wiener.last_step & (u_wiener.last_step - 5'd1)) == 5'd0) && u_sched.rec_busy && gen_done && !egress_past);
    if (!u_sched.rec_busy)
      assert (gen_done && !gen_ready);
    if (u_window.nxt_valid) begin
      assert (u_window.nxt_last == (u_window.nxt_index == LAST_STEP));
      if (u_window.nxt_last)
        assert (!u_window.gen_active && u_sched.rec_busy && !u_wiener.wiener_valid &&
                (u_wiener.last_step == 5'd0) && !egress_past);
      else
        assert (u_window.gen_active && (gen_index == u_window.nxt_index + 13'd1));
    end
    if (u_window.step_first) begin
      assert (u_window.cur_valid && !gen_ready);
      if (u_window.cur_index == LAST_STEP)
        assert (gen_done && u_sched.rec_busy && !u_wiener.wiener_valid &&
                (u_wiener.last_step == 5'd0) && !egress_past);
    end
    if (u_window.gen_active)
      assert (u_sched.rec_busy);
    if (u_window.win_present)
      assert (gen_done && !gen_ready);
  end

`ifdef BAD_CASE
  // gen_ready stuck at 1 in the move of an idle current step, which is
  // reached after the first step of every superblock
  always_comb if (reset_seen) begin
    assert ((!u_window.cur_valid && u_window.nxt_valid && (u_window.nxt_last || gen_ready)) ==
            (!u_window.cur_valid && u_window.nxt_valid));
  end
`endif

  // --------------------------------------------------------------------------
  // Generator
  // --------------------------------------------------------------------------

  always_comb if (reset_seen) begin
    if (gen_ready)
      assert (u_window.gen_active);
`ifndef PRESENT_ONLY
    if (gen_ready)
      assert (u_window.gen_ready_now);
`endif
    if (u_window.gen_active) begin
      assert (u_window.gen_luma == !u_window.gen_pass[3]);
      assert (u_window.next_pass == u_window.gen_pass + 7'd1);
      assert (u_window.gen_luma ? 1'b1 : !u_window.gen_col[5]);
      assert ({1'b0, gen_index} == pass_base({1'b0, u_window.gen_pass}) + {8'd0, u_window.gen_col});
      assert (u_window.gen_chi == (u_window.gen_luma ? u_window.gd_chi_y : u_window.gd_chi_c));
`ifndef PRESENT_ONLY
      assert (u_window.head_slot == {u_window.gen_odd, u_window.read_index[u_window.gen_odd]});
      assert (u_window.gen_odd == head_word[0]);
`endif
    end
    if (gen_ready) begin
      assert (u_window.next_info.luma == !u_window.next_pass[3]);
      assert (u_window.next_info.chi_high == (u_window.next_pass[3] ? u_window.gd_chi_c[5:2] : u_window.gd_chi_y[5:2]));
      assert (u_window.pop_source == (u_window.gen_luma ? (u_window.gen_col[2:0] == 3'd7) :
                                                          (u_window.gen_col[1:0] == 2'd3)));
      assert (u_window.gen_col_last == (u_window.gen_col == (u_window.gen_luma ? 6'd63 : 6'd31)));
      assert (u_window.take_left == ((u_window.gen_col == 6'd0) && (u_window.gd_sx != 6'd0)));
      assert (u_window.pop_slot == ((u_window.gen_col == (u_window.gen_luma ? 6'd63 : 6'd31)) ||
                                    ((u_window.decode_column < u_window.gen_chi) &&
                                     (u_window.gen_luma ? (u_window.decode_column[2:0] == 3'd7) :
                                                          (u_window.decode_column[1:0] == 2'd3)))));
    end
  end

`ifndef PRESENT_ONLY
  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  always_comb if (reset_seen) begin
    if (u_window.win_go)
      assert (!u_window.fetch_busy);
    if (u_window.win_fetch_done)
      assert (u_window.fetch_busy && u_window.fetch_words_done);
    if (!u_window.fetch_busy || u_window.win_fetch_done)
      assert (!u_window.source_busy && (u_window.source_flight == 2'd0) && !u_window.even_job.busy &&
              !u_window.odd_job.busy && !u_window.left_job.busy && !u_window.even_pipe.valid &&
              !u_window.odd_pipe.valid && !u_window.left_pipe.valid && !u_window.line_pipe[1].valid &&
              !u_window.line_pipe[2].valid && !u_window.line_pipe[3].valid &&
              !u_window.line_pipe[4].valid && !u_window.line_pipe[5].valid);
    assert (u_window.first_row <= u_window.last_row);
    assert (u_window.last_row - u_window.first_row <= 6'd6);
    if (ahead)
      assert (fetch_open);
    if (fetch_open && !ahead)
      assert (u_window.gen_active);
    if (fetch_open) begin
      assert (u_window.fetch_word <= fetch_last);
      if (u_window.fetch_fresh)
        assert (u_window.fetch_last_word == fetch_last);
      if (u_window.fetch_left)
        assert ((u_window.fetch_word == 3'd0) && (u_window.fd_sx != 6'd0));
    end
    if (u_window.even_job.busy)
      assert (u_window.even_job.reads_left <= 3'd6);
    if (u_window.odd_job.busy)
      assert (u_window.odd_job.reads_left <= 3'd6);
    if (u_window.left_job.busy)
      assert (u_window.left_job.reads_left <= 3'd6);
  end

  // --------------------------------------------------------------------------
  // Word slots
  // --------------------------------------------------------------------------

  logic [4:0] dispatch_latency;
  logic [4:0] dispatch_wait [2];

  assign dispatch_latency = 5'(u_window.last_row - u_window.first_row) + 5'd3;

  for (genvar p = 0; p < 2; p++) begin : g_ring
    logic [1:0] r;
    logic [1:0] o;
    logic [1:0] a;
    logic [1:0] b;

    assign r = read_slot[p];
    assign o = other_slot[p];
    assign a = write_slot[p];
    assign b = back_slot[p];

    always_comb if (reset_seen) begin
      // two-entry queue
      if (used[{1'(p), 1'b0}] && used[{1'(p), 1'b1}])
        assert (u_window.write_index[p] == u_window.read_index[p]);
      else if (used[{1'(p), 1'b0}] || used[{1'(p), 1'b1}])
        assert (used[r] && (u_window.write_index[p] != u_window.read_index[p]));
      else
        assert (u_window.write_index[p] == u_window.read_index[p]);

      // words of the presented superblock come before those of the fetched one
      if (used[o] && (slot_block[o] == gen_block))
        assert (used[r] && (slot_block[r] == gen_block));
      for (int i = 0; i < 2; i++) begin
        if (used[{1'(p), 1'(i)}] && !ahead)
          assert (slot_block[{1'(p), 1'(i)}] == gen_block);
        if (used[{1'(p), 1'(i)}] && (slot_block[{1'(p), 1'(i)}] == gen_block))
          assert (u_window.gen_active);
      end

      // words of the generator
      if (u_window.gen_active) begin
        if (used[r] && (slot_block[r] == gen_block))
          assert (gen_first[p].valid && (gen_first[p].pass < 8'd128) && (slot_need[r] == word_need(gen_first[p])) &&
                  (slot_pop[r] == word_pop(gen_first[p], gen_last)));
        if (used[o] && (slot_block[o] == gen_block))
          assert (gen_second[p].valid && (gen_second[p].pass < 8'd128) && (slot_need[o] == word_need(gen_second[p])) &&
                  (slot_pop[o] == word_pop(gen_second[p], gen_last)));
        if (!ahead && fetch_open)
          assert (same_position(fetch_first[p], gen_target[p]));
        if (ahead || !fetch_open)
          assert (!gen_target[p].valid || (gen_target[p].pass >= 8'd128));
      end

      // words of the fetched superblock while the generator has another one
      if (ahead) begin
        if (used[r] && (slot_block[r] == fetch_block))
          assert ((!used[o] || (slot_block[o] == fetch_block)) && sb_first[p].valid && (slot_need[r] == word_need(sb_first[p])) &&
                  (slot_pop[r] == word_pop(sb_first[p], fetch_last)));
        if (used[o] && (slot_block[o] == fetch_block))
          assert (sb_first[p].valid && (slot_need[o] == word_need((slot_block[r] == fetch_block) ? sb_second[p] : sb_first[p])) &&
                  (slot_pop[o] == word_pop((slot_block[r] == fetch_block) ? sb_second[p] : sb_first[p], fetch_last)));
        assert (same_position(fetch_first[p], (new_count[p] == 2'd0) ? sb_first[p] :
                                              (new_count[p] == 2'd1) ? sb_second[p] :
                                              next_of(sb_second[p], fetch_last)));
      end

      // a slot is taken back well before its next word is needed
      if (fetch_open && used[a] && (slot_block[a] == fetch_block) && fetch_first[p].valid)
        assert (slot_pop[a] + 14'd6 <= word_need(fetch_first[p]));
      if (fetch_open && used[b] && (slot_block[b] == fetch_block) && fetch_first[p].valid)
        assert ((slot_need[b] + 14'd4 <= word_need(fetch_first[p])) &&
                (slot_pop[b] + 14'd6 <= word_need(fetch_second[p])));
    end
  end

  // --------------------------------------------------------------------------
  // Read jobs, pipes and line-bank reads against the generator
  // --------------------------------------------------------------------------

  logic [4:0] port_wait [2];

  always_comb begin
    port_wait[0] = u_window.even_job.busy ? 5'(u_window.even_job.reads_left) + 5'd1 : 5'd0;
    port_wait[1] = u_window.odd_job.busy ? 5'(u_window.odd_job.reads_left) + 5'd1 : 5'd0;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    always_comb if (reset_seen) begin
      automatic logic [1:0] js = p ? u_window.odd_job.slot : u_window.even_job.slot;
      automatic logic [2:0] jr = p ? u_window.odd_job.reads_left : u_window.even_job.reads_left;
      automatic logic       jb = p ? u_window.odd_job.busy : u_window.even_job.busy;
      automatic logic       pv = p ? u_window.odd_pipe.valid : u_window.even_pipe.valid;
      automatic logic       pl = p ? u_window.odd_pipe.last : u_window.even_pipe.last;
      automatic logic [1:0] ps = p ? u_window.odd_pipe.slot : u_window.even_pipe.slot;
      if (jb) begin
        assert ((js == back_slot[p]) && used[js] && u_window.slot_copy_wait[js]);
        assert (in_time(slot_need[js], slot_block[js] == gen_block, gen_index, gen_ready, 5'(jr) + 5'd2));
        if (ahead)
          assert (slot_block[js] == fetch_block);
      end
      if (pv)
        assert (ps[1] == 1'(p));
      if (pv && !pl)
        assert (jb && (js == ps));
      if (pv && pl && jb)
        assert (js != ps);
      if (pv && pl) begin
        assert (used[ps] && u_window.slot_copy_wait[ps]);
        assert (in_time(slot_need[ps], slot_block[ps] == gen_block, gen_index, gen_ready, 5'd1));
        if (ahead)
          assert (slot_block[ps] == fetch_block);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_wait
    always_comb if (reset_seen) begin
      automatic logic line_hit = 1'b0;
      for (int k = 1; k <= 5; k++)
        line_hit |= u_window.line_pipe[k].valid && !u_window.line_pipe[k].left &&
                    (u_window.line_pipe[k].slot == 2'(s));
      if (u_window.slot_copy_wait[s])
        assert (used[s] && ((s >= 2) ? (u_window.odd_job.busy && (u_window.odd_job.slot == 2'(s))) ||
                                       (u_window.odd_pipe.valid && u_window.odd_pipe.last &&
                                        (u_window.odd_pipe.slot == 2'(s))) :
                                       (u_window.even_job.busy && (u_window.even_job.slot == 2'(s))) ||
                                       (u_window.even_pipe.valid && u_window.even_pipe.last &&
                                        (u_window.even_pipe.slot == 2'(s)))));
      if (u_window.slot_line_wait[s])
        assert (used[s] && line_hit);
    end
  end

  always_comb if (reset_seen) begin
    automatic logic left_line_hit = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      left_line_hit |= u_window.line_pipe[k].valid && u_window.line_pipe[k].left;
      if (u_window.line_pipe[k].valid && !u_window.line_pipe[k].left) begin
        assert (used[u_window.line_pipe[k].slot] && u_window.slot_line_wait[u_window.line_pipe[k].slot]);
        assert (in_time(slot_need[u_window.line_pipe[k].slot], slot_block[u_window.line_pipe[k].slot] == gen_block,
                        gen_index, gen_ready, 5'(6 - k)));
        if (ahead)
          assert (slot_block[u_window.line_pipe[k].slot] == fetch_block);
      end
      if (u_window.line_pipe[k].valid && u_window.line_pipe[k].left) begin
        assert (u_window.left_used && u_window.left_line_wait);
        assert (in_time(left_need, left_block == gen_block, gen_index, gen_ready, 5'(6 - k)));
        if (ahead)
          assert (left_block == fetch_block);
      end
    end
    assert (u_window.lb_rd_en == u_window.line_pipe[1].valid);
    for (int k = 1; k <= 5; k++)
      for (int j = k + 1; j <= 5; j++)
        if (u_window.line_pipe[k].valid && u_window.line_pipe[j].valid)
          assert ((u_window.line_pipe[k].left != u_window.line_pipe[j].left) ||
                  (!u_window.line_pipe[k].left && (u_window.line_pipe[k].slot != u_window.line_pipe[j].slot)));
    if (u_window.left_copy_wait)
      assert (u_window.left_used && (u_window.left_job.busy || (u_window.left_pipe.valid && u_window.left_pipe.last)));
    if (u_window.left_line_wait)
      assert (u_window.left_used && left_line_hit);
    if (u_window.left_pipe.valid && !u_window.left_pipe.last)
      assert (u_window.left_job.busy);
    if (u_window.left_pipe.valid && u_window.left_pipe.last)
      assert (!u_window.left_job.busy);
    if (u_window.left_job.busy) begin
      assert (u_window.left_used && u_window.left_copy_wait);
      assert (in_time(left_need, left_block == gen_block, gen_index, gen_ready,
                      5'(u_window.left_job.reads_left) + 5'd2));
      if (ahead)
        assert (left_block == fetch_block);
    end
    if (u_window.left_pipe.valid && u_window.left_pipe.last) begin
      assert (u_window.left_used && u_window.left_copy_wait);
      assert (in_time(left_need, left_block == gen_block, gen_index, gen_ready, 5'd1));
      if (ahead)
        assert (left_block == fetch_block);
    end
  end

  // --------------------------------------------------------------------------
  // Left words
  // --------------------------------------------------------------------------

  logic [7:0] next_left;
  logic [7:0] gen_left_next;

  always_comb begin
    next_left     = {1'b0, u_window.fetch_pass} + {7'd0, !u_window.fetch_left};
    gen_left_next = {1'b0, u_window.gen_pass} + {7'd0, u_window.gen_col != 6'd0} +
                    {7'd0, u_window.left_used && (left_block == gen_block)};
  end

  always_comb if (reset_seen) begin
    if (u_window.left_used && (left_block == gen_block)) begin
      assert (u_window.gen_active && (u_window.gd_sx != 6'd0));
      assert ((u_window.gen_col == 6'd0) || (u_window.gen_pass != 7'd127));
      assert (left_need == pass_base({1'b0, u_window.gen_pass} + {7'd0, u_window.gen_col != 6'd0}));
    end
    if (u_window.left_used && !ahead)
      assert (left_block == gen_block);
    if (fetch_open && (u_window.fd_sx == 6'd0))
      assert (!u_window.fetch_left);
    if (u_window.left_used && (left_block == fetch_block) && fetch_open)
      assert ((u_window.fd_sx != 6'd0) && (left_need + 14'd32 <= pass_base(next_left)));
    if (u_window.gen_active && !ahead && (u_window.gd_sx != 6'd0)) begin
      if (fetch_open)
        assert (next_left == gen_left_next);
      else
        assert (gen_left_next >= 8'd128);
    end
    if (ahead && (u_window.fd_sx != 6'd0)) begin
      assert (next_left == {7'd0, u_window.left_used && (left_block == fetch_block)});
      if (u_window.left_used && (left_block == fetch_block))
        assert (left_need == 14'd0);
    end
    if (u_window.gen_active && (u_window.gen_col == 6'd0) && (u_window.gd_sx != 6'd0) && (gen_index != 13'd0))
      assert (u_window.left_used && (left_block == gen_block));
  end

  // --------------------------------------------------------------------------
  // Dispatch in time
  // --------------------------------------------------------------------------

  logic       fetch_parity;
  logic [4:0] left_wait;
  logic [4:0] word_wait;

  always_comb begin
    fetch_parity = u_window.fetch_word[0];
    left_wait    = {4'd0, !u_window.fetch_fresh} +
                   (u_window.left_job.busy ? 5'(u_window.left_job.reads_left) + 5'd1 : 5'd0);
    word_wait    = {4'd0, !u_window.fetch_fresh} + port_wait[fetch_parity] +
                   (u_window.fetch_left ? 5'd1 + (u_window.left_job.busy ?
                                                  5'(u_window.left_job.reads_left) + 5'd1 : 5'd0) : 5'd0);
  end

  always_comb if (reset_seen) begin
    if (fetch_open && !used[write_slot[fetch_parity]] && !(u_window.fetch_left && u_window.left_used))
      assert (in_time(word_need(fetch_at), !ahead, gen_index, gen_ready, 5'd9 + word_wait));
    if (fetch_open && u_window.fetch_left && !u_window.left_used)
      assert (in_time(pass_base(fetch_at.pass), !ahead, gen_index, gen_ready, 5'd9 + left_wait));
    if (u_window.dispatch_word || u_window.dispatch_left)
      assert (dispatch_latency <= 5'd9);
  end

  // --------------------------------------------------------------------------
  // Source queue
  // --------------------------------------------------------------------------

  // Every superblock issues 1,024 source words and its generator pops
  // 1,024. source_left counts the words still to issue for the fetched
  // superblock, and generator_left those still to pop for the presented one.
  logic [10:0] source_left;
  logic [10:0] generator_left;
  logic [10:0] issued;
  logic [10:0] popped;
  logic [11:0] queued;
  logic [9:0]  next_word;
  logic [13:0] next_need;
  logic [4:0]  oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_left    <= '0;
      generator_left <= '0;
    end else begin
      if (u_window.win_go)
        source_left <= 11'd1024;
      else if (u_window.source_issue)
        source_left <= source_left - 11'd1;
      if (u_window.win_present)
        generator_left <= 11'd1024;
      else if (u_window.source_pop)
        generator_left <= generator_left - 11'd1;
    end
  end

  always_comb begin
    issued = 11'd1024 - source_left;
    queued = {10'd0, u_window.source_count} + {10'd0, u_window.source_flight};
    if (u_window.gen_luma)
      popped = {1'b0, u_window.gen_pass, u_window.gen_col[5:3]};
    else
      popped = {1'b0, u_window.gen_pass, u_window.gen_col[4:2]};
    next_word = popped[9:0] + 10'd1;
    next_need = pass_base({1'b0, next_word[9:3]}) +
                (next_word[6] ? {9'd0, next_word[2:0], 2'd0} : {8'd0, next_word[2:0], 3'd0});
    oldest = u_window.source_push ? 5'd1 : u_window.source_read ? 5'd2 : 5'd3;
  end

  always_comb if (reset_seen) begin
    assert ((fetch_block != gen_block) == ahead);
    assert (!(u_window.win_fetch_done && ahead));
    assert (!(u_window.win_fetch_done && u_window.win_go));
    assert (!(u_window.win_go && u_window.win_present));
    assert (queued <= 12'd2);
    assert (u_window.source_flight == {1'b0, u_window.sr_rd_en} + {1'b0, u_window.source_read} +
                                      {1'b0, u_window.source_push});
    if (ahead) begin
      assert ({1'b0, issued} + {1'b0, generator_left} <= queued);
      assert ({10'd0, u_window.source_count} >= {1'b0, generator_left});
    end else begin
      assert ({1'b0, generator_left} <= {1'b0, source_left} + queued);
    end
    if (u_window.source_busy)
      assert (u_window.fetch_busy && (issued == {1'b0, u_window.source_pass, u_window.source_word}));
    else
      assert (source_left == '0);
    if (u_window.gen_active)
      assert (generator_left == 11'd1024 - popped);
    else
      assert (generator_left == '0);

    if (u_window.gen_active && (gen_index != 13'd0))
      assert (u_window.source_count != 2'd0);
    if (u_window.gen_active && (u_window.source_count == 2'd1) && (generator_left >= 11'd2)) begin
      if (u_window.source_flight != 2'd0)
        assert (in_time(next_need, 1'b1, gen_index, gen_ready, oldest));
      else
        assert (u_window.source_busy && !ahead && in_time(next_need, 1'b1, gen_index, gen_ready, 5'd4));
    end
  end

  // --------------------------------------------------------------------------
  // Step advance
  // --------------------------------------------------------------------------

  always_comb if (reset_seen) begin
    if (u_window.step_first && u_window.nxt_valid && !u_window.nxt_last)
      assert (u_window.gen_ready_now && !u_window.win_present);
    if (u_window.cur_valid && u_window.nxt_valid && !u_window.nxt_last && !u_window.step_first)
      assert (gen_ready);
  end

  // the mutated condition
  always_comb if (reset_seen) begin
    assert (!(u_window.cur_valid && u_window.cdef_step_done && u_window.wiener_ready &&
              u_window.sgr_ready && !u_window.fifo_stall && u_window.nxt_valid &&
              !u_window.nxt_last && !gen_ready));
  end

`endif
endmodule
