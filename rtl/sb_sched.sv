// ============================================================================
// sb_sched.sv
// Superblock sequencing, copy rotation, framing agreement, slots
// ============================================================================

module sb_sched
  import amasya_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration
  input  cfg_t        pend_cfg,
  input  logic        pend_load,
  output cfg_t [1:0]  slot_cfg,

  // deblocked input
  input  logic        dbk_fs_valid,
  input  logic [2:0]  dbk_fs_tag,
  output logic        dbk_fs_take,
  output logic        dbk_fs_drop,
  input  logic        dbk_sb_done,
  input  logic        dbk_sb_error,
  input  logic        dbk_frame_miss,
  input  logic        dbk_receiving,
  output logic        dbk_wr_allow,
  output logic [1:0]  dbk_wr_copy,
  output logic        dbk_wr_parity,
  output logic        dbk_last_sb,
  output logic        dbk_stop,

  // source input
  input  logic        src_fs_valid,
  input  logic [2:0]  src_fs_tag,
  output logic        src_fs_take,
  output logic        src_fs_drop,
  input  logic        src_sb_done,
  input  logic        src_sb_error,
  input  logic        src_frame_miss,
  input  logic        src_receiving,
  output logic        src_wr_allow,
  output logic        src_wr_buf,
  output logic        src_last_sb,
  output logic        src_stop,

  // pixel window
  output logic        win_go,
  output logic [1:0]  win_cur_copy,
  output logic [1:0]  win_left_copy,
  output logic        win_src_buf,
  output logic [5:0]  win_sx,
  output logic [5:0]  win_sy,
  output logic [5:0]  win_rhi_y,
  output logic [5:0]  win_chi_y,
  output logic [5:0]  win_rhi_c,
  output logic [5:0]  win_chi_c,
  output logic        win_slot,
  output logic        win_parity,
  input  logic        win_go_ready,
  input  logic        win_fetch_done,
  output logic        win_present,

  // line move
  output logic        mv_start,
  output logic [1:0]  mv_copy,
  output logic [5:0]  mv_sx,
  input  logic        mv_done,

  // records
  output logic        rec_start,
  output logic [63:0] rec_header,
  output logic        rec_error,
  output logic        rec_parity,
  output logic [3:0]  rec_unit_rows,
  output logic [3:0]  rec_unit_cols,
  input  logic        rec_ready,
  input  logic        sums_taken,

  // status
  output logic [15:0] stat_frame_count,
  output logic [15:0] stat_framing_mm,
  output logic [15:0] stat_tag_mm,
  output logic [15:0] stat_commit_frame,
  output logic        stat_commit_valid
);

  // ==========================================================================
  // Frame descriptors
  // ==========================================================================

  // One descriptor per configuration slot. A frame holds its slot from its
  // start until its last superblock retires or its error record leaves.
  // Sequence numbers count superblocks received on both inputs, modulo 8,
  // and never run more than two ahead of the retired count.
  typedef struct packed {
    logic        in_use;
    logic        pending;
    logic [15:0] number;
    logic [2:0]  tag;
    logic [9:0]  width;
    logic [9:0]  height;
    logic [5:0]  last_col;
    logic [5:0]  last_row;
    logic        aborted;
    logic [5:0]  error_sx;
    logic [5:0]  error_sy;
  } frame_t;

  frame_t [1:0] frame;
  logic         rx_slot;
  logic         ptr_slot;
  frame_t       rx_frame;
  frame_t       ptr_frame;

  assign rx_frame  = frame[rx_slot];
  assign ptr_frame = frame[ptr_slot];

  // frame size of a new configuration
  logic [9:0] new_width;
  logic [9:0] new_height;

  always_comb begin
    new_width  = pend_cfg.width_units;
    new_height = pend_cfg.height_units;
    if ((new_width == 10'd0) || (new_width > 10'd512))
      new_width = 10'd512;
    if ((new_height == 10'd0) || (new_height > 10'd512))
      new_height = 10'd512;
  end

  // ==========================================================================
  // Input positions
  // ==========================================================================

  logic [5:0] dbk_sx;
  logic [5:0] dbk_sy;
  logic       dbk_end;
  logic [2:0] dbk_seq;
  logic [1:0] dbk_copy;
  logic [5:0] src_sx;
  logic [5:0] src_sy;
  logic       src_end;
  logic [2:0] src_seq;
  logic [2:0] retired;

  function automatic logic at_or_past(logic [5:0] sx, logic [5:0] sy, logic past,
                                      logic [5:0] ex, logic [5:0] ey);
    return past || (sy > ey) || ((sy == ey) && (sx >= ex));
  endfunction

  function automatic logic [1:0] next_copy(logic [1:0] copy);
    return (copy == 2'd2) ? 2'd0 : copy + 2'd1;
  endfunction

  logic [2:0] dbk_seq_next;
  logic [2:0] src_seq_next;
  logic [2:0] retired_next;

  assign dbk_wr_copy   = dbk_copy;
  assign dbk_wr_parity = dbk_seq[0];
  assign src_wr_buf    = src_seq[0];

  // ==========================================================================
  // Joint frame start
  // ==========================================================================

  // The input that is behind drops its frame when the tags differ. A new
  // frame waits for its slot, for room in the copies and for the error
  // record of the previous frame. Both decisions are registered, because
  // the frame starts stay at the heads of both inputs until they are taken
  // and every other condition can only turn true in between.
  logic tags_equal;
  logic error_pending;
  logic take;
  logic take_ready;
  logic drop_dbk;
  logic drop_src;
  logic dbk_behind;
  logic new_slot;

  assign new_slot      = !rx_slot;
  assign tags_equal    = (dbk_fs_tag == src_fs_tag);
  assign error_pending = rx_frame.in_use && rx_frame.aborted;
  assign dbk_behind    = ((src_fs_tag - dbk_fs_tag) >= 3'd1) && ((src_fs_tag - dbk_fs_tag) <= 3'd4);

  always_comb begin
    take_ready = dbk_fs_valid && src_fs_valid && tags_equal && !error_pending &&
                 !frame[new_slot].in_use && dbk_wr_allow && src_wr_allow;
    drop_dbk   = dbk_fs_valid && src_fs_valid && !tags_equal && dbk_behind;
    drop_src   = dbk_fs_valid && src_fs_valid && !tags_equal && !dbk_behind;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take        <= 1'b0;
      dbk_fs_drop <= 1'b0;
      src_fs_drop <= 1'b0;
    end else begin
      take        <= take_ready && !take;
      dbk_fs_drop <= drop_dbk && !dbk_fs_drop;
      src_fs_drop <= drop_src && !src_fs_drop;
    end
  end

  assign dbk_fs_take = take;
  assign src_fs_take = take;

  // ==========================================================================
  // Framing errors
  // ==========================================================================

  // e is the first superblock in which either input found a mismatch. An
  // error found with the frame start itself is superblock 0. The error is
  // registered before it reaches the descriptor, which delays only the stop
  // of the other input by a cycle.
  logic       error_slot;
  logic [5:0] dbk_error_sx;
  logic [5:0] dbk_error_sy;
  logic [5:0] src_error_sx;
  logic [5:0] src_error_sy;
  logic       any_error;
  logic [5:0] first_sx;
  logic [5:0] first_sy;
  logic       first_is_dbk;

  always_comb begin
    error_slot   = take ? new_slot : rx_slot;
    dbk_error_sx = take ? 6'd0 : dbk_sx;
    dbk_error_sy = take ? 6'd0 : dbk_sy;
    src_error_sx = take ? 6'd0 : src_sx;
    src_error_sy = take ? 6'd0 : src_sy;
    any_error    = dbk_sb_error || src_sb_error;
    if (dbk_sb_error && src_sb_error)
      first_is_dbk = !at_or_past(dbk_error_sx, dbk_error_sy, 1'b0, src_error_sx, src_error_sy) ||
                     ((dbk_error_sx == src_error_sx) && (dbk_error_sy == src_error_sy));
    else
      first_is_dbk = dbk_sb_error;
    first_sx = first_is_dbk ? dbk_error_sx : src_error_sx;
    first_sy = first_is_dbk ? dbk_error_sy : src_error_sy;
  end

  logic       error_q;
  logic       error_slot_q;
  logic [5:0] error_sx_q;
  logic [5:0] error_sy_q;

  always_ff @(posedge clk) begin
    if (rst)
      error_q <= 1'b0;
    else
      error_q <= any_error;
    error_slot_q <= error_slot;
    error_sx_q   <= first_sx;
    error_sy_q   <= first_sy;
  end

  // ==========================================================================
  // Processing pointer
  // ==========================================================================

  typedef enum logic [2:0] {
    WAIT,
    FETCH,
    MOVE_LEFT,
    MOVE_SELF,
    ADVANCE
  } phase_t;

  phase_t     phase;
  logic [5:0] ptr_sx;
  logic [5:0] ptr_sy;
  logic [2:0] ptr_seq;
  logic [1:0] ptr_copy;
  logic [1:0] left_copy;
  logic       move_self;
  logic       ptr_last;
  logic       ptr_row_end;
  logic       ptr_at_error;
  logic       both_received;
  logic       emit_ready;
  logic       emit_error;
  logic       go;

  logic       rec_pending;
  logic       rec_busy;
  logic       retire_pending;
  logic       retire_now;
  logic       retire_slot;
  logic       retire_last;

  always_comb begin
    left_copy     = (ptr_copy == 2'd0) ? 2'd2 : ptr_copy - 2'd1;
    both_received = ((dbk_seq - ptr_seq) != 3'd0) && ((src_seq - ptr_seq) != 3'd0);
    emit_ready    = (phase == WAIT) && ptr_frame.pending && ptr_frame.aborted && ptr_at_error &&
                    !dbk_receiving && !src_receiving && !rec_busy && !rec_pending;
    emit_error    = emit_ready && rec_ready;
    go            = (phase == WAIT) && ptr_frame.pending && !emit_ready && both_received &&
                    !rec_pending && win_go_ready;
    retire_now    = (sums_taken || retire_pending) && (ptr_seq != retired);
  end

  // remaining units below and right of the superblock
  logic [9:0] units_down;
  logic [9:0] units_right;

  always_comb begin
    units_down  = ptr_frame.height - {1'b0, ptr_sy, 3'd0};
    units_right = ptr_frame.width - {1'b0, ptr_sx, 3'd0};
  end

  // Position compares are registered. They are read only in the phases
  // after a superblock was handed over, and the error compare is cleared in
  // the cycle after the pointer moves.
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_last     <= 1'b0;
      ptr_row_end  <= 1'b0;
      ptr_at_error <= 1'b0;
    end else begin
      ptr_last     <= (ptr_sx == ptr_frame.last_col) && (ptr_sy == ptr_frame.last_row);
      ptr_row_end  <= (ptr_sx == ptr_frame.last_col);
      ptr_at_error <= (ptr_sx == ptr_frame.error_sx) && (ptr_sy == ptr_frame.error_sy) &&
                      !emit_error && (phase != ADVANCE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= WAIT;
      ptr_slot  <= 1'b0;
      ptr_sx    <= '0;
      ptr_sy    <= '0;
      ptr_seq   <= '0;
      ptr_copy  <= '0;
      move_self <= 1'b0;
      win_go    <= 1'b0;
      mv_start  <= 1'b0;
    end else begin
      win_go   <= go;
      mv_start <= 1'b0;
      case (phase)
        WAIT: begin
          if (emit_error) begin
            ptr_slot <= !ptr_slot;
            ptr_sx   <= '0;
            ptr_sy   <= '0;
          end else if (go) begin
            phase <= FETCH;
          end
        end
        FETCH: begin
          if (win_fetch_done) begin
            move_self <= ptr_row_end && !ptr_last;
            if (ptr_sx != 6'd0) begin
              mv_start <= 1'b1;
              mv_copy  <= left_copy;
              mv_sx    <= ptr_sx - 6'd1;
              phase    <= MOVE_LEFT;
            end else if (ptr_row_end && !ptr_last) begin
              mv_start <= 1'b1;
              mv_copy  <= ptr_copy;
              mv_sx    <= ptr_sx;
              phase    <= MOVE_SELF;
            end else begin
              phase <= ADVANCE;
            end
          end
        end
        MOVE_LEFT: begin
          if (mv_done) begin
            if (move_self) begin
              mv_start <= 1'b1;
              mv_copy  <= ptr_copy;
              mv_sx    <= ptr_sx;
              phase    <= MOVE_SELF;
            end else begin
              phase <= ADVANCE;
            end
          end
        end
        MOVE_SELF: begin
          if (mv_done)
            phase <= ADVANCE;
        end
        default: begin
          phase    <= WAIT;
          ptr_seq  <= ptr_seq + 3'd1;
          ptr_copy <= next_copy(ptr_copy);
          if (ptr_last) begin
            ptr_slot <= !ptr_slot;
            ptr_sx   <= '0;
            ptr_sy   <= '0;
          end else if (ptr_row_end) begin
            ptr_sx <= '0;
            ptr_sy <= ptr_sy + 6'd1;
          end else begin
            ptr_sx <= ptr_sx + 6'd1;
          end
        end
      endcase
    end
  end

  // superblock handed to the window
  logic [5:3] win_rhi_y_high;
  logic [5:3] win_chi_y_high;
  logic [5:2] win_rhi_c_high;
  logic [5:2] win_chi_c_high;

  always_ff @(posedge clk) begin
    if (go) begin
      win_cur_copy   <= ptr_copy;
      win_left_copy  <= left_copy;
      win_src_buf    <= ptr_seq[0];
      win_sx         <= ptr_sx;
      win_sy         <= ptr_sy;
      win_slot       <= ptr_slot;
      win_parity     <= ptr_seq[0];
      win_rhi_y_high <= (units_down >= 10'd8) ? 3'd7 : units_down[2:0] - 3'd1;
      win_chi_y_high <= (units_right >= 10'd8) ? 3'd7 : units_right[2:0] - 3'd1;
      win_rhi_c_high <= (units_down >= 10'd8) ? 4'd7 : {1'b0, units_down[2:0]} - 4'd1;
      win_chi_c_high <= (units_right >= 10'd8) ? 4'd7 : {1'b0, units_right[2:0]} - 4'd1;
    end
  end

  // The last row and column are 8n - 1 in luma and 4n - 1 in chroma, so
  // their low bits are constants and only the upper bits are registered.
  // Synthesis removes constant flip-flops, and the sign-off rtl check listed
  // their free RTL copies among its unproved registers.
  assign win_rhi_y = {win_rhi_y_high, 3'b111};
  assign win_chi_y = {win_chi_y_high, 3'b111};
  assign win_rhi_c = {win_rhi_c_high, 2'b11};
  assign win_chi_c = {win_chi_c_high, 2'b11};

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [63:0] next_header;
  logic        next_parity;
  logic [3:0]  next_rows;
  logic [3:0]  next_cols;
  logic        next_slot;
  logic        next_last;
  logic        normal_start;
  logic [63:0] next_header_q;

  // The window takes the descriptor with win_go, one cycle after go, so the
  // record becomes pending only then.
  assign normal_start = rec_pending && !rec_busy && rec_ready;

  always_comb begin
    next_header        = '0;
    next_header[5:0]   = ptr_sx;
    next_header[21:16] = ptr_sy;
    next_header[47:32] = ptr_frame.number;
    next_header[50:48] = ptr_frame.tag;
    next_header[56]    = emit_ready;
    next_header[57]    = ptr_slot;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      next_parity <= ptr_seq[0];
      next_rows   <= (units_down >= 10'd8) ? 4'd8 : {1'b0, units_down[2:0]};
      next_cols   <= (units_right >= 10'd8) ? 4'd8 : {1'b0, units_right[2:0]};
      next_slot   <= ptr_slot;
    end
    if (win_go)
      next_last <= ptr_last;
    if (go)
      next_header_q <= next_header;
  end

  always_comb begin
    retired_next = retired + {2'd0, retire_now};
    if (emit_error) begin
      dbk_seq_next = ptr_seq;
      src_seq_next = ptr_seq;
    end else begin
      dbk_seq_next = dbk_seq + {2'd0, dbk_sb_done};
      src_seq_next = src_seq + {2'd0, src_sb_done};
    end
  end

  // rec_start is formed in the cycle in which rec_ready is seen
  always_comb begin
    rec_start   = emit_error || normal_start;
    rec_error   = emit_error;
    win_present = normal_start;
    if (emit_ready) begin
      rec_header    = next_header;
      rec_parity    = 1'b0;
      rec_unit_rows = '0;
      rec_unit_cols = '0;
    end else begin
      rec_header    = next_header_q;
      rec_parity    = next_parity;
      rec_unit_rows = next_rows;
      rec_unit_cols = next_cols;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pending    <= 1'b0;
      rec_busy       <= 1'b0;
      retire_pending <= 1'b0;
      retired        <= '0;
    end else begin
      if (win_go)
        rec_pending <= 1'b1;
      else if (normal_start)
        rec_pending <= 1'b0;
      if (normal_start)
        rec_busy <= 1'b1;
      else if (sums_taken)
        rec_busy <= 1'b0;
      retire_pending <= (sums_taken || retire_pending) && !retire_now;
      retired <= retired_next;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_start) begin
      retire_slot <= next_slot;
      retire_last <= next_last;
    end
  end

  // ==========================================================================
  // Input permissions
  // ==========================================================================

  // The write permission is registered from the next state, because a
  // superblock may start in the cycle after the previous one ends. The last
  // superblock flag and the stop are first used a superblock later, or
  // only discard beats, so they are registered from the present state. The
  // stop of the previous frame is dropped with the frame start.
  always_ff @(posedge clk) begin
    if (rst) begin
      dbk_wr_allow <= 1'b1;
      src_wr_allow <= 1'b1;
      dbk_last_sb  <= 1'b0;
      src_last_sb  <= 1'b0;
      dbk_stop     <= 1'b0;
      src_stop     <= 1'b0;
    end else begin
      dbk_wr_allow <= ((dbk_seq_next - retired_next) <= 3'd1);
      src_wr_allow <= ((src_seq_next - retired_next) <= 3'd1);
      dbk_last_sb  <= (dbk_sx == rx_frame.last_col) && (dbk_sy == rx_frame.last_row);
      src_last_sb  <= (src_sx == rx_frame.last_col) && (src_sy == rx_frame.last_row);
      dbk_stop     <= !take && rx_frame.aborted &&
                      at_or_past(dbk_sx, dbk_sy, dbk_end, rx_frame.error_sx, rx_frame.error_sy);
      src_stop     <= !take && rx_frame.aborted &&
                      at_or_past(src_sx, src_sy, src_end, rx_frame.error_sx, rx_frame.error_sy);
    end
  end

  // ==========================================================================
  // Descriptor and input updates
  // ==========================================================================

  logic [1:0] miss_pending;
  logic       frame_complete;

  assign frame_complete = dbk_end && src_end && !rx_frame.aborted;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_slot  <= 1'b1;
      dbk_sx   <= '0;
      dbk_sy   <= '0;
      dbk_end  <= 1'b0;
      dbk_seq  <= '0;
      dbk_copy <= '0;
      src_sx   <= '0;
      src_sy   <= '0;
      src_end  <= 1'b0;
      src_seq  <= '0;
    end else begin

      // frame start
      if (take) begin
        rx_slot <= new_slot;
        dbk_sx  <= '0;
        dbk_sy  <= '0;
        dbk_end <= 1'b0;
        src_sx  <= '0;
        src_sy  <= '0;
        src_end <= 1'b0;
      end

      // superblocks received
      dbk_seq <= dbk_seq_next;
      src_seq <= src_seq_next;
      if (dbk_sb_done) begin
        dbk_copy <= next_copy(dbk_copy);
        if (dbk_last_sb) begin
          dbk_end <= 1'b1;
        end else if (dbk_sx == rx_frame.last_col) begin
          dbk_sx <= '0;
          dbk_sy <= dbk_sy + 6'd1;
        end else begin
          dbk_sx <= dbk_sx + 6'd1;
        end
      end
      if (src_sb_done) begin
        if (src_last_sb) begin
          src_end <= 1'b1;
        end else if (src_sx == rx_frame.last_col) begin
          src_sx <= '0;
          src_sy <= src_sy + 6'd1;
        end else begin
          src_sx <= src_sx + 6'd1;
        end
      end

      // error record sent, both inputs restart from the pointer
      if (emit_error)
        dbk_copy <= ptr_copy;
    end
  end

  // frame descriptors
  for (genvar k = 0; k < 2; k++) begin : g_frame
    frame_t desc;

    always_ff @(posedge clk) begin
      if (rst) begin
        desc.in_use  <= 1'b0;
        desc.pending <= 1'b0;
        desc.aborted <= 1'b0;
      end else begin
        if (take && (new_slot == 1'(k))) begin
          desc.in_use   <= 1'b1;
          desc.pending  <= 1'b1;
          desc.number   <= stat_frame_count;
          desc.tag      <= dbk_fs_tag;
          desc.width    <= new_width;
          desc.height   <= new_height;
          desc.last_col <= 6'((new_width - 10'd1) >> 3);
          desc.last_row <= 6'((new_height - 10'd1) >> 3);
          desc.aborted  <= 1'b0;
        end

        // framing mismatch, e moves to the earliest superblock
        if (error_q && (error_slot_q == 1'(k))) begin
          desc.aborted <= 1'b1;
          if (!desc.aborted || !at_or_past(error_sx_q, error_sy_q, 1'b0, desc.error_sx, desc.error_sy)) begin
            desc.error_sx <= error_sx_q;
            desc.error_sy <= error_sy_q;
          end
        end

        // error record sent, or the pointer leaves the frame
        if (emit_error && (ptr_slot == 1'(k))) begin
          desc.in_use  <= 1'b0;
          desc.pending <= 1'b0;
        end
        if ((phase == ADVANCE) && ptr_last && (ptr_slot == 1'(k)))
          desc.pending <= 1'b0;

        // last superblock retired
        if (retire_now && retire_last && (retire_slot == 1'(k)))
          desc.in_use <= 1'b0;
      end
    end

    assign frame[k] = desc;
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;
    cfg_t slot_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && (new_slot == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= pend_cfg;
    end

    assign slot_cfg[k] = slot_q;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A missing frame start counts only once the frame has ended well on both
  // inputs, because a mismatch on the other input ends the frame without it.
  logic       commit_armed;
  logic [1:0] framing_add;
  logic [1:0] framing_add_q;
  logic       tag_add_q;
  logic       frame_add_q;

  always_comb begin
    framing_add = '0;
    if (error_q && !frame[error_slot_q].aborted)
      framing_add = framing_add + 2'd1;
    if (frame_complete && miss_pending[0])
      framing_add = framing_add + 2'd1;
    if (frame_complete && miss_pending[1])
      framing_add = framing_add + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_frame_count  <= '0;
      stat_framing_mm   <= '0;
      stat_tag_mm       <= '0;
      stat_commit_frame <= '0;
      stat_commit_valid <= 1'b0;
      commit_armed      <= 1'b0;
      miss_pending      <= '0;
      framing_add_q     <= '0;
      tag_add_q         <= 1'b0;
      frame_add_q       <= 1'b0;
    end else begin
      framing_add_q    <= framing_add;
      tag_add_q        <= dbk_fs_drop || src_fs_drop;
      frame_add_q      <= take;
      stat_frame_count <= stat_frame_count + {15'd0, frame_add_q};
      stat_framing_mm  <= stat_framing_mm + {14'd0, framing_add_q};
      stat_tag_mm      <= stat_tag_mm + {15'd0, tag_add_q};
      if (take && (pend_load || commit_armed)) begin
        stat_commit_frame <= stat_frame_count;
        stat_commit_valid <= 1'b1;
        commit_armed      <= 1'b0;
      end else if (pend_load) begin
        commit_armed <= 1'b1;
      end
      if (frame_complete || rx_frame.aborted || take)
        miss_pending <= '0;
      if (dbk_frame_miss)
        miss_pending[0] <= 1'b1;
      if (src_frame_miss)
        miss_pending[1] <= 1'b1;
    end
  end

endmodule
