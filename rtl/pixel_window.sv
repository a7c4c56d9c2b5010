// ============================================================================
// pixel_window.sv
// Window fetch and step records for every consumer
// ============================================================================

module pixel_window (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // superblock from sb_sched
  input  logic               win_go,
  input  logic [1:0]         win_cur_copy,
  input  logic [1:0]         win_left_copy,
  input  logic               win_src_buf,
  input  logic [5:0]         win_sx,
  input  logic [5:0]         win_sy,
  input  logic [5:0]         win_rhi_y,
  input  logic [5:0]         win_chi_y,
  input  logic [5:0]         win_rhi_c,
  input  logic [5:0]         win_chi_c,
  input  logic               win_slot,
  input  logic               win_parity,
  output logic               win_go_ready,
  output logic               win_fetch_done,
  input  logic               win_present,

  // copy reads
  output logic               e_rd_en,
  output logic [1:0]         e_rd_copy,
  output logic [7:0]         e_rd_addr,
  input  logic [119:0]       e_rd_data,
  output logic               o_rd_en,
  output logic [1:0]         o_rd_copy,
  output logic [7:0]         o_rd_addr,
  input  logic [119:0]       o_rd_data,
  output logic               l_rd_en,
  output logic [1:0]         l_rd_copy,
  output logic [7:0]         l_rd_addr,
  input  logic [119:0]       l_rd_data,

  // line-bank reads
  output logic               lb_rd_en,
  output logic [7:0]         lb_rd_addr,
  output logic [1:0]         lb_rd_pair,
  input  logic [239:0]       lb_rd_data,

  // source reads
  output logic               sr_rd_en,
  output logic               sr_rd_buf,
  output logic               sr_rd_odd,
  output logic [7:0]         sr_rd_addr,
  input  logic [119:0]       sr_rd_data,

  // consumers
  input  logic               cdef_step_done,
  input  logic               wiener_ready,
  input  logic               sgr_ready,
  input  logic               fifo_stall,
  output logic               step_advance,
  output logic               step_first,

  // current step
  output logic               cur_valid,
  output logic [12:0]        cur_index,
  output logic [1:0]         cur_plane,
  output logic [5:0]         cur_row,
  output logic [5:0]         cur_col,
  output logic [48:0][9:0]   cur_win,
  output logic [48:0]        cur_avail,
  output logic [9:0]         cur_src,
  output logic               cur_in_frame,
  output logic [5:0]         cur_rhi,
  output logic [5:0]         cur_chi,
  output logic               cur_slot,
  output logic               cur_sb_parity,

  // next step
  output logic               nxt_valid,
  output logic [12:0]        nxt_index,
  output logic [1:0]         nxt_plane,
  output logic [5:0]         nxt_row,
  output logic [5:0]         nxt_col,
  output logic [48:0][9:0]   nxt_win,
  output logic [48:0]        nxt_avail,
  output logic [9:0]         nxt_src,
  output logic               nxt_in_frame,
  output logic [5:0]         nxt_rhi,
  output logic [5:0]         nxt_chi,
  output logic               nxt_slot,
  output logic               nxt_sb_parity
);

  // ==========================================================================
  // Passes
  // ==========================================================================

  // A pass is one plane row of a strip: pass p has strip p[6:4], luma rows
  // for p[3] = 0, then U rows (p[3:2] = 2) and V rows (p[3:2] = 3).
  localparam logic [6:0]  LAST_PASS = 7'd127;
  localparam logic [12:0] LAST_STEP = 13'd6143;

  function automatic logic [1:0] pass_plane(logic [6:0] pass);
    return pass[3] ? (pass[2] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic logic [5:0] pass_row(logic [6:0] pass);
    return pass[3] ? {1'b0, pass[6:4], pass[1:0]} : {pass[6:4], pass[2:0]};
  endfunction

  // copy word of plane row r in unit column q
  function automatic logic [7:0] word_addr(logic [1:0] plane, logic [5:0] row, logic [2:0] column);
    if (plane == 2'd0)
      return {row[5:3], column[2:1], row[2:0]};
    else
      return {row[4:2], column[2:1], plane[1], row[1:0]};
  endfunction

  // ==========================================================================
  // Fetch sequence
  // ==========================================================================

  // Words are fetched in step order: for every pass the left word (when the
  // superblock has a left neighbour), then the words of unit columns 0 up to
  // the column of chi. Columns right of chi are never read.
  logic        fetch_busy;
  logic        fetch_words_done;
  logic [6:0]  fetch_pass;
  logic        fetch_left;
  logic [2:0]  fetch_word;
  logic [1:0]  fd_cur_copy;
  logic [1:0]  fd_left_copy;
  logic        fd_src_buf;
  logic [5:0]  fd_sx;
  logic [5:0]  fd_sy;
  logic [5:0]  fd_rhi_y;
  logic [5:0]  fd_chi_y;
  logic [5:0]  fd_rhi_c;
  logic [5:0]  fd_chi_c;
  logic [5:3]  fd_rhi_y_high;
  logic [5:3]  fd_chi_y_high;
  logic [5:2]  fd_rhi_c_high;
  logic [5:2]  fd_chi_c_high;
  logic        fd_slot;
  logic        fd_parity;

  always_ff @(posedge clk) begin
    if (win_go) begin
      fd_cur_copy   <= win_cur_copy;
      fd_left_copy  <= win_left_copy;
      fd_src_buf    <= win_src_buf;
      fd_sx         <= win_sx;
      fd_sy         <= win_sy;
      fd_rhi_y_high <= win_rhi_y[5:3];
      fd_chi_y_high <= win_chi_y[5:3];
      fd_rhi_c_high <= win_rhi_c[5:2];
      fd_chi_c_high <= win_chi_c[5:2];
      fd_slot       <= win_slot;
      fd_parity     <= win_parity;
    end
  end

  // The last row and column are 8n - 1 in luma and 4n - 1 in chroma. Their
  // low bits are constants here and in every copy below, and only the upper
  // bits are registered, because synthesis removes the constant flip-flops
  // and the sign-off rtl check listed their free RTL copies among its
  // unproved registers.
  assign fd_rhi_y = {fd_rhi_y_high, 3'b111};
  assign fd_chi_y = {fd_chi_y_high, 3'b111};
  assign fd_rhi_c = {fd_rhi_c_high, 2'b11};
  assign fd_chi_c = {fd_chi_c_high, 2'b11};

  logic [1:0] fetch_plane;
  logic [1:0] fetch_row_low;
  logic [2:0] fetch_last_word;
  logic       fetch_line;
  logic [5:0] first_row;
  logic [5:0] last_row;
  logic [6:0] first_mask;

  // Pass values are registered, and a dispatch waits for the cycle in which
  // they settle after a pass change.
  logic fetch_fresh;

  always_ff @(posedge clk) begin
    logic [1:0] plane;
    logic [5:0] row;
    logic [5:0] rhi;
    logic [5:0] chi;
    logic       line;
    logic [5:0] low;
    logic [5:0] high;
    logic [2:0] mask_low;
    logic [2:0] mask_high;
    plane = pass_plane(fetch_pass);
    row   = pass_row(fetch_pass);
    rhi   = fetch_pass[3] ? fd_rhi_c : fd_rhi_y;
    chi   = fetch_pass[3] ? fd_chi_c : fd_chi_y;
    line  = (fd_sy != 6'd0) && (row < 6'd3);
    if (row < 6'd3)
      low = 6'd0;
    else if (row - 6'd3 > rhi)
      low = rhi;
    else
      low = row - 6'd3;
    high = ({1'b0, row} + 7'd3 > {1'b0, rhi}) ? rhi : row + 6'd3;

    // window rows of the first copy read: clamped rows at the top, or every
    // row when the whole window is clamped to rhi
    mask_low = line ? 3'd3 - row[2:0] : 3'd0;
    if (low == high)
      mask_high = 3'd6;
    else if (row < 6'd3)
      mask_high = 3'd3 - row[2:0];
    else
      mask_high = 3'd0;

    fetch_plane     <= plane;
    fetch_row_low   <= row[1:0];
    fetch_last_word <= fetch_pass[3] ? chi[4:2] : chi[5:3];
    fetch_line      <= line;
    first_row       <= low;
    last_row        <= high;
    for (int t = 0; t < 7; t++)
      first_mask[t] <= (3'(t) >= mask_low) && (3'(t) <= mask_high);
  end

  // ==========================================================================
  // Word slots
  // ==========================================================================

  // Four slots of 7 rows by 8 columns hold words of unit columns, two for
  // even columns and two for odd ones, each pair filled and emptied in
  // order. The left slot holds the three columns left of the superblock.
  // A slot is written only by its own copy port, straight from the macro
  // outputs, and by the line bank.
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  write_slot;
  logic [3:0]  slot_used;
  logic [3:0]  slot_copy_wait;
  logic [3:0]  slot_line_wait;
  logic [3:0]  slot_ready;
  logic        left_used;
  logic        left_copy_wait;
  logic        left_line_wait;
  logic        left_ready;

  logic        even_busy;
  logic        odd_busy;
  logic        left_busy;
  logic        dispatch_left;
  logic        dispatch_word;
  logic        word_odd;

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot_ready[s] = slot_used[s] && !slot_copy_wait[s] && !slot_line_wait[s];
    left_ready    = left_used && !left_copy_wait && !left_line_wait;
    word_odd      = fetch_word[0];
    write_slot    = {word_odd, write_index[word_odd]};
    dispatch_left = fetch_busy && fetch_fresh && !fetch_words_done && fetch_left && !left_used &&
                    !left_busy;
    dispatch_word = fetch_busy && fetch_fresh && !fetch_words_done && !fetch_left &&
                    !slot_used[write_slot] && !(word_odd ? odd_busy : even_busy);
  end

  always_ff @(posedge clk) begin
    if (rst)
      fetch_fresh <= 1'b0;
    else
      fetch_fresh <= !win_go && !(dispatch_word && (fetch_word == fetch_last_word));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy       <= 1'b0;
      fetch_words_done <= 1'b0;
      fetch_pass       <= '0;
      fetch_left       <= 1'b0;
      fetch_word       <= '0;
    end else if (win_go) begin
      fetch_busy       <= 1'b1;
      fetch_words_done <= 1'b0;
      fetch_pass       <= '0;
      fetch_left       <= (win_sx != 6'd0);
      fetch_word       <= '0;
    end else begin
      if (win_fetch_done)
        fetch_busy <= 1'b0;
      if (dispatch_left)
        fetch_left <= 1'b0;
      if (dispatch_word) begin
        if (fetch_word == fetch_last_word) begin
          fetch_word <= '0;
          fetch_left <= (fd_sx != 6'd0);
          fetch_pass <= fetch_pass + 7'd1;
          if (fetch_pass == LAST_PASS)
            fetch_words_done <= 1'b1;
        end else begin
          fetch_word <= fetch_word + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Copy read ports
  // ==========================================================================

  // One job per port reads the distinct rows of a word, one a cycle. The
  // window rows that show a read row form a run that moves up by one row per
  // read, and the last read also covers the rows clamped at rhi.
  typedef struct packed {
    logic       busy;
    logic [1:0] slot;
    logic [1:0] plane;
    logic [2:0] column;
    logic [5:0] read_row;
    logic [2:0] reads_left;
    logic [6:0] mask;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [1:0] slot;
    logic       chroma;
    logic       luma;
  } pipe_t;

  job_t  even_job;
  job_t  odd_job;
  job_t  left_job;
  pipe_t even_pipe;
  pipe_t odd_pipe;
  pipe_t left_pipe;
  job_t  new_job;

  assign even_busy = even_job.busy;
  assign odd_busy  = odd_job.busy;
  assign left_busy = left_job.busy;

  always_comb begin
    new_job.busy     = 1'b1;
    new_job.slot     = write_slot;
    new_job.plane    = fetch_plane;
    new_job.column   = fetch_left ? 3'd7 : fetch_word;
    new_job.read_row   = first_row;
    new_job.reads_left = 3'(last_row - first_row);
    new_job.mask       = first_mask;
  end

  function automatic job_t job_step(job_t job);
    job_t       next;
    logic [6:0] top;
    logic [6:0] above;
    top             = job.mask & ~(job.mask >> 1);
    above           = top << 1;
    next            = job;
    next.read_row   = job.read_row + 6'd1;
    next.reads_left = job.reads_left - 3'd1;
    next.busy       = (job.reads_left != 3'd0);
    if (job.reads_left == 3'd1)
      next.mask = above | (above << 1) | (above << 2) | (above << 3) | (above << 4) | (above << 5);
    else
      next.mask = above;
    return next;
  endfunction

  function automatic pipe_t job_pipe(job_t job);
    pipe_t pipe;
    pipe.valid  = job.busy;
    pipe.last   = (job.reads_left == 3'd0);
    pipe.slot   = job.slot;
    pipe.chroma = (job.plane != 2'd0);
    pipe.luma   = (job.plane == 2'd0);
    return pipe;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      even_job.busy  <= 1'b0;
      odd_job.busy   <= 1'b0;
      left_job.busy  <= 1'b0;
      even_pipe.valid <= 1'b0;
      odd_pipe.valid  <= 1'b0;
      left_pipe.valid <= 1'b0;
    end else begin
      even_pipe <= job_pipe(even_job);
      odd_pipe  <= job_pipe(odd_job);
      left_pipe <= job_pipe(left_job);
      if (dispatch_word && !word_odd)
        even_job <= new_job;
      else if (even_job.busy)
        even_job <= job_step(even_job);
      if (dispatch_word && word_odd)
        odd_job <= new_job;
      else if (odd_job.busy)
        odd_job <= job_step(odd_job);
      if (dispatch_left)
        left_job <= new_job;
      else if (left_job.busy)
        left_job <= job_step(left_job);
    end
  end

  always_comb begin
    e_rd_en   = even_job.busy;
    e_rd_copy = fd_cur_copy;
    e_rd_addr = word_addr(even_job.plane, even_job.read_row, even_job.column);
    o_rd_en   = odd_job.busy;
    o_rd_copy = fd_cur_copy;
    o_rd_addr = word_addr(odd_job.plane, odd_job.read_row, odd_job.column);
    l_rd_en   = left_job.busy;
    l_rd_copy = fd_left_copy;
    l_rd_addr = word_addr(left_job.plane, left_job.read_row, left_job.column);
  end

  // ==========================================================================
  // Line-bank read port
  // ==========================================================================

  // Rows above the superblock come from the line bank, one read of a macro
  // pair per word. The data leave line_bank three cycles after the
  // dispatch, are registered here after the row pick and written five
  // cycles after the dispatch. A chroma word or the left word uses one
  // macro of the pair.
  typedef struct packed {
    logic       valid;
    logic       left;
    logic       odd;
    logic [1:0] slot;
    logic [1:0] row;
  } line_pipe_t;

  line_pipe_t [5:1] line_pipe;
  logic [5:0]       left_sx;

  assign left_sx = fd_sx - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_rd_en           <= 1'b0;
      line_pipe[1].valid <= 1'b0;
      line_pipe[2].valid <= 1'b0;
      line_pipe[3].valid <= 1'b0;
      line_pipe[4].valid <= 1'b0;
      line_pipe[5].valid <= 1'b0;
    end else begin
      lb_rd_en           <= (dispatch_left || dispatch_word) && fetch_line;
      line_pipe[1].valid <= (dispatch_left || dispatch_word) && fetch_line;
      line_pipe[2]       <= line_pipe[1];
      line_pipe[3]       <= line_pipe[2];
      line_pipe[4]       <= line_pipe[3];
      line_pipe[5]       <= line_pipe[4];
    end
    line_pipe[1].left <= fetch_left;
    line_pipe[1].odd  <= (fetch_plane != 2'd0) && fetch_word[0];
    line_pipe[1].slot <= write_slot;
    line_pipe[1].row  <= fetch_row_low;
    if (fetch_left) begin
      lb_rd_pair <= 2'd3;
      if (fetch_plane == 2'd0)
        lb_rd_addr <= {1'b0, left_sx, 1'b1};
      else
        lb_rd_addr <= {1'b1, fetch_plane[1], left_sx};
    end else begin
      if (fetch_plane == 2'd0) begin
        lb_rd_pair <= fetch_word[1:0];
        lb_rd_addr <= {1'b0, fd_sx, fetch_word[2]};
      end else begin
        lb_rd_pair <= fetch_word[2:1];
        lb_rd_addr <= {1'b1, fetch_plane[1], fd_sx};
      end
    end
  end

  // Window row t shows line-bank row t + r of pass row r. Its row picks are
  // registered one-hot with the data from line_bank, so that no pick drives
  // more than 40 mux inputs. Picks of different rows can share their input,
  // and they are kept apart for that reason. The picked rows are registered
  // once more before they fan out to the slots.
  function automatic logic [39:0] pick_row(logic [2:0] pick, logic [119:0] word);
    return ({40{pick[0]}} & word[39:0]) |
           ({40{pick[1]}} & word[79:40]) |
           ({40{pick[2]}} & word[119:80]);
  endfunction

  logic [2:0]       line_rows;
  logic [2:0][79:0] line_row_data;
  logic [2:0][29:0] line_left_data;

  for (genvar t = 0; t < 3; t++) begin : g_line_row
    logic [1:0]  bank_row;
    logic [2:0]  high_pick;
    logic [2:0]  even_pick;
    logic [2:0]  odd_pick;
    logic [2:0]  left_pick;
    logic        pick_clk;
    logic [79:0] line_q;
    logic [29:0] left_line_q;

    assign bank_row = 2'(t) + line_pipe[3].row;

    (* keep *)
    always_ff @(posedge clk) begin
      high_pick <= 3'b001 << bank_row;
      even_pick <= line_pipe[3].odd ? 3'b000 : 3'b001 << bank_row;
      odd_pick  <= line_pipe[3].odd ? 3'b001 << bank_row : 3'b000;
      left_pick <= 3'b001 << bank_row;
    end

    clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (line_pipe[4].valid),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      line_q[79:40] <= pick_row(high_pick, lb_rd_data[239:120]);
      line_q[39:0]  <= pick_row(even_pick, lb_rd_data[119:0]) |
                       pick_row(odd_pick, lb_rd_data[239:120]);
      left_line_q   <= ({30{left_pick[0]}} & lb_rd_data[130 +: 30]) |
                       ({30{left_pick[1]}} & lb_rd_data[170 +: 30]) |
                       ({30{left_pick[2]}} & lb_rd_data[210 +: 30]);
    end

    assign line_rows[t]      = (3'(t) + {1'b0, line_pipe[5].row}) < 3'd3;
    assign line_row_data[t]  = line_q;
    assign line_left_data[t] = left_line_q;
  end

  // ==========================================================================
  // Slot writes
  // ==========================================================================

  logic [79:0] even_aligned;
  logic [79:0] odd_aligned;
  logic [29:0] left_aligned;

  // The plane pair of each pipe is one-hot, so that a select drives one gate
  // per aligned bit on the one-cycle path from the copy macros.
  always_comb begin
    even_aligned[79:40] = e_rd_data[79:40];
    even_aligned[39:0]  = ({40{even_pipe.chroma}} & e_rd_data[119:80]) |
                          ({40{even_pipe.luma}} & e_rd_data[39:0]);
    odd_aligned[79:40]  = o_rd_data[79:40];
    odd_aligned[39:0]   = ({40{odd_pipe.chroma}} & o_rd_data[119:80]) |
                          ({40{odd_pipe.luma}} & o_rd_data[39:0]);
    left_aligned        = ({30{left_pipe.chroma}} & l_rd_data[119:90]) |
                          ({30{left_pipe.luma}} & l_rd_data[79:50]);
  end

  logic [79:0]           slot_data [4][7];
  logic [6:0][29:0]      left_data;

  // Copy writes are decoded from the job and registered with the pipe. A row
  // that also takes line-bank data selects its source on the one-cycle path,
  // with its own copy and line registers for each half row, kept apart.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar t = 0; t < 7; t++) begin : g_row
      job_t        port_job;
      logic        copy_hit;
      logic        copy_write;
      logic        line_write;
      logic        row_clk;
      logic [79:0] aligned;
      logic [79:0] row_next;
      logic [79:0] row_q;

      if (s < 2) begin : g_even
        assign port_job = even_job;
        assign aligned  = even_aligned;
      end else begin : g_odd
        assign port_job = odd_job;
        assign aligned  = odd_aligned;
      end

      assign copy_hit = port_job.busy && (port_job.slot == 2'(s)) && port_job.mask[t];

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          copy_write <= 1'b0;
        else
          copy_write <= copy_hit;
      end

      if (t < 3) begin : g_line
        logic copy_high;
        logic line_low;
        logic line_high;

        (* keep *)
        always_ff @(posedge clk) begin
          if (rst) begin
            copy_high <= 1'b0;
            line_low  <= 1'b1;
            line_high <= 1'b1;
          end else begin
            copy_high <= copy_hit;
            line_low  <= !copy_hit;
            line_high <= !copy_hit;
          end
        end

        assign line_write      = line_pipe[5].valid && !line_pipe[5].left &&
                                 (line_pipe[5].slot == 2'(s)) && line_rows[t];
        assign row_next[39:0]  = ({40{copy_write}} & aligned[39:0]) |
                                 ({40{line_low}} & line_row_data[t][39:0]);
        assign row_next[79:40] = ({40{copy_high}} & aligned[79:40]) |
                                 ({40{line_high}} & line_row_data[t][79:40]);
      end else begin : g_no_line
        assign line_write = 1'b0;
        assign row_next   = aligned;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (copy_write || line_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= row_next;
      end

      assign slot_data[s][t] = row_q;
    end
  end

  for (genvar t = 0; t < 7; t++) begin : g_left
    logic        copy_hit;
    logic        copy_write;
    logic        line_write;
    logic        row_clk;
    logic [29:0] row_next;
    logic [29:0] row_q;

    assign copy_hit = left_job.busy && left_job.mask[t];

    always_ff @(posedge clk) begin
      if (rst)
        copy_write <= 1'b0;
      else
        copy_write <= copy_hit;
    end

    if (t < 3) begin : g_line
      logic line_pick;

      always_ff @(posedge clk) begin
        if (rst)
          line_pick <= 1'b1;
        else
          line_pick <= !copy_hit;
      end

      assign line_write = line_pipe[5].valid && line_pipe[5].left && line_rows[t];
      assign row_next   = ({30{copy_write}} & left_aligned) |
                          ({30{line_pick}} & line_left_data[t]);
    end else begin : g_no_line
      assign line_write = 1'b0;
      assign row_next   = left_aligned;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_write || line_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_next;
    end

    assign left_data[t] = row_q;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic       gen_fire;
  logic       pop_slot;
  logic       take_left;
  logic       gen_odd;
  logic       next_odd;
  logic [1:0] head_slot;
  logic [1:0] next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index    <= '0;
      read_index     <= '0;
      slot_used      <= '0;
      slot_copy_wait <= '0;
      slot_line_wait <= '0;
      left_used      <= 1'b0;
      left_copy_wait <= 1'b0;
      left_line_wait <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((even_pipe.valid && even_pipe.last && (even_pipe.slot == 2'(s))) ||
            (odd_pipe.valid && odd_pipe.last && (odd_pipe.slot == 2'(s))))
          slot_copy_wait[s] <= 1'b0;
        if (line_pipe[5].valid && !line_pipe[5].left && (line_pipe[5].slot == 2'(s)))
          slot_line_wait[s] <= 1'b0;
        if (gen_fire && pop_slot && (head_slot == 2'(s)))
          slot_used[s] <= 1'b0;
      end
      if (dispatch_word) begin
        slot_used[write_slot]      <= 1'b1;
        slot_copy_wait[write_slot] <= 1'b1;
        slot_line_wait[write_slot] <= fetch_line;
        write_index[word_odd]      <= !write_index[word_odd];
      end
      if (gen_fire && pop_slot)
        read_index <= next_index;

      if (left_pipe.valid && left_pipe.last)
        left_copy_wait <= 1'b0;
      if (line_pipe[5].valid && line_pipe[5].left)
        left_line_wait <= 1'b0;
      if (gen_fire && take_left)
        left_used <= 1'b0;
      if (dispatch_left) begin
        left_used      <= 1'b1;
        left_copy_wait <= 1'b1;
        left_line_wait <= fetch_line;
      end
    end
  end

  // ==========================================================================
  // Source fetch
  // ==========================================================================

  // Source words of the steps, eight per pass, through a two-entry queue.
  // A word is pushed three cycles after its issue: request register, macro,
  // read register in src_bank.
  logic        source_busy;
  logic [6:0]  source_pass;
  logic [2:0]  source_word;
  logic [1:0]  source_count;
  logic [1:0]  source_flight;
  logic        source_issue;
  logic        source_push;
  logic        source_pop;
  logic        source_head;
  logic        source_tail;
  logic [1:0]  source_load;
  logic [79:0] source_next;
  logic [1:0][79:0] source_entry;
  logic        source_read;
  logic [2:1]  source_chroma;
  logic [1:0]  source_pick;
  logic [1:0]  source_plane;
  logic [5:0]  source_row;

  always_comb begin
    source_plane = pass_plane(source_pass);
    source_row   = pass_row(source_pass);
    source_issue = source_busy && ({1'b0, source_count} + {1'b0, source_flight} < 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_busy   <= 1'b0;
      source_pass   <= '0;
      source_word   <= '0;
      source_count  <= '0;
      source_flight <= '0;
      source_head   <= 1'b0;
      source_tail   <= 1'b0;
      sr_rd_en      <= 1'b0;
      source_read   <= 1'b0;
      source_push   <= 1'b0;
      source_load   <= '0;
    end else begin
      sr_rd_en      <= source_issue;
      source_read   <= sr_rd_en;
      source_push   <= source_read;
      source_load   <= {source_read && (source_tail ^ source_push),
                        source_read && !(source_tail ^ source_push)};
      source_flight <= source_flight + {1'b0, source_issue} - {1'b0, source_push};
      source_count  <= source_count + {1'b0, source_push} - {1'b0, source_pop};
      source_tail   <= source_tail ^ source_push;
      source_head   <= source_head ^ source_pop;
      if (win_go) begin
        source_busy <= 1'b1;
        source_pass <= '0;
        source_word <= '0;
      end else if (source_issue) begin
        source_word <= source_word + 3'd1;
        if (source_word == 3'd7) begin
          source_pass <= source_pass + 7'd1;
          if (source_pass == LAST_PASS)
            source_busy <= 1'b0;
        end
      end
    end
    sr_rd_buf        <= fd_src_buf;
    sr_rd_odd        <= source_word[0];
    sr_rd_addr       <= word_addr(source_plane, source_row, source_word);
    source_chroma    <= {source_chroma[1], (source_plane != 2'd0)};
    source_pick      <= {source_chroma[2], !source_chroma[2]};
  end

  // Each queue entry is clock-gated by its own load register, so that no
  // push or tail register steers the 160 entry bits.
  assign source_next = {sr_rd_data[79:40],
                        ({40{source_pick[1]}} & sr_rd_data[119:80]) |
                        ({40{source_pick[0]}} & sr_rd_data[39:0])};

  for (genvar e = 0; e < 2; e++) begin : g_source_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (source_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source_entry[e] <= source_next;
    end
  end

  // ==========================================================================
  // Fetch completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      win_fetch_done <= 1'b0;
    else
      win_fetch_done <= fetch_busy && !win_fetch_done && fetch_words_done && !source_busy &&
                        (source_flight == 2'd0) &&
                        !even_job.busy && !odd_job.busy && !left_job.busy &&
                        !even_pipe.valid && !odd_pipe.valid && !left_pipe.valid &&
                        !lb_rd_en && !line_pipe[1].valid && !line_pipe[2].valid &&
                        !line_pipe[3].valid && !line_pipe[4].valid && !line_pipe[5].valid;
  end

  assign win_go_ready = !fetch_busy && !win_go;

  // ==========================================================================
  // Step generation
  // ==========================================================================

  // The next step's window is the previous one shifted by a column, with
  // the new column from the head slot. The first step of a pass loads all
  // seven columns from the left slot and the head slot. Columns are clamped
  // at chi by repeating the column of chi.
  logic        gen_active;
  logic [6:0]  gen_pass;
  logic [5:0]  gen_col;
  logic [12:0] gen_index;
  logic [5:0]  gd_sx;
  logic [5:0]  gd_sy;
  logic [5:0]  gd_rhi_y;
  logic [5:0]  gd_chi_y;
  logic [5:0]  gd_rhi_c;
  logic [5:0]  gd_chi_c;
  logic [5:3]  gd_rhi_y_high;
  logic [5:3]  gd_chi_y_high;
  logic [5:2]  gd_rhi_c_high;
  logic [5:2]  gd_chi_c_high;
  logic        gd_slot;
  logic        gd_parity;

  logic [1:0]  gen_plane;
  logic [5:0]  gen_row;
  logic [5:0]  gen_rhi;
  logic [5:0]  gen_chi;
  logic        gen_luma;
  logic        gen_first;
  logic        gen_col_last;
  logic        gen_in_frame;
  logic        gen_reach_ok;
  logic [6:0]  gen_row_ok;
  logic [7:0]  source_column;
  logic        gen_ready;
  logic        gen_ready_now;
  logic        pop_source;

  // Pass values of the following pass are prepared during a pass and taken
  // over at the pass change. Those of pass 0 come from the descriptor when
  // the superblock is presented. The last row and column end in 11 in both
  // planes, so only their upper bits are held.
  typedef struct packed {
    logic [1:0] plane;
    logic [5:0] row;
    logic       luma;
    logic [3:0] rhi_high;
    logic [3:0] chi_high;
    logic       row_in;
    logic [6:0] row_ok;
  } pass_info_t;

  // Window row t of pass row r is inside when r - 3 + t lies in [rlo, rhi].
  // The upper bound is held as rhi + 3, so one subtraction gives the room
  // below it.
  function automatic pass_info_t pass_info(logic [6:0] pass, logic [5:0] rhi_y, logic [5:0] chi_y,
                                           logic [5:0] rhi_c, logic [5:0] chi_c, logic [6:0] reach_y,
                                           logic [6:0] reach_c, logic top);
    pass_info_t info;
    logic [5:0] rhi;
    logic [5:0] chi;
    logic [7:0] room;
    logic [6:0] row_ok;
    rhi           = pass[3] ? rhi_c : rhi_y;
    chi           = pass[3] ? chi_c : chi_y;
    info.plane    = pass_plane(pass);
    info.row      = pass_row(pass);
    info.luma     = !pass[3];
    info.rhi_high = rhi[5:2];
    info.chi_high = chi[5:2];
    info.row_in   = (info.row <= rhi);
    room          = {1'b0, pass[3] ? reach_c : reach_y} - {2'b00, info.row};
    for (int t = 0; t < 7; t++)
      row_ok[t] = !room[7] && (room >= 8'(t)) && (!top || (t >= 3) || (info.row >= 6'(3 - t)));
    info.row_ok = row_ok;
    return info;
  endfunction

  pass_info_t gen_info;
  pass_info_t next_info;
  logic [6:0] next_pass;
  logic [6:0] gd_reach_y;
  logic [6:0] gd_reach_c;
  logic [6:0] fd_reach_y;
  logic [6:0] fd_reach_c;
  logic [6:3] gd_reach_y_high;
  logic [6:2] gd_reach_c_high;
  logic [6:3] fd_reach_y_high;
  logic [6:2] fd_reach_c_high;

  // rhi + 3 is 8(n + 1) + 2 in luma and 4(n + 1) + 2 in chroma
  always_ff @(posedge clk) begin
    if (win_go) begin
      fd_reach_y_high <= {1'b0, win_rhi_y[5:3]} + 4'd1;
      fd_reach_c_high <= {1'b0, win_rhi_c[5:2]} + 5'd1;
    end
    if (win_present) begin
      gd_reach_y_high <= fd_reach_y_high;
      gd_reach_c_high <= fd_reach_c_high;
    end
  end

  assign fd_reach_y = {fd_reach_y_high, 3'b010};
  assign fd_reach_c = {fd_reach_c_high, 2'b10};
  assign gd_reach_y = {gd_reach_y_high, 3'b010};
  assign gd_reach_c = {gd_reach_c_high, 2'b10};

  always_ff @(posedge clk) begin
    next_info <= pass_info(next_pass, gd_rhi_y, gd_chi_y, gd_rhi_c, gd_chi_c, gd_reach_y, gd_reach_c,
                           gd_sy == 6'd0);
    if (win_present)
      gen_info <= pass_info(7'd0, fd_rhi_y, fd_chi_y, fd_rhi_c, fd_chi_c, fd_reach_y, fd_reach_c,
                            fd_sy == 6'd0);
    else if (gen_fire && gen_col_last)
      gen_info <= next_info;
  end

  assign gen_plane  = gen_info.plane;
  assign gen_row    = gen_info.row;
  assign gen_luma   = gen_info.luma;
  assign gen_rhi    = {gen_info.rhi_high, 2'b11};
  assign gen_chi    = {gen_info.chi_high, 2'b11};
  assign gen_row_ok = gen_info.row_ok;

  // Column decode of the next generated step, registered. It settles in the
  // cycle after a step is generated, in which no step is generated.
  logic       decode_first;
  logic [6:0] decode_reach;
  logic [5:0] decode_column;
  logic [2:0] decode_select;
  logic [2:0] decode_source;

  always_comb begin
    decode_first = (gen_col == 6'd0);
    decode_reach = {1'b0, gen_col} + 7'd3;
    if (decode_first)
      decode_column = 6'd3;
    else if (decode_reach > {1'b0, gen_chi})
      decode_column = gen_chi;
    else
      decode_column = decode_reach[5:0];
    decode_select = gen_luma ? decode_column[2:0] : {1'b0, decode_column[1:0]};
    decode_source = gen_luma ? gen_col[2:0] : {1'b0, gen_col[1:0]};
  end

  always_ff @(posedge clk) begin
    gen_first     <= decode_first;
    gen_col_last  <= (gen_col == (gen_luma ? 6'd63 : 6'd31));
    gen_in_frame  <= gen_info.row_in && (gen_col <= gen_chi);
    gen_reach_ok  <= (decode_reach <= {1'b0, gen_chi});
    source_column <= 8'b0000_0001 << decode_source;
    take_left     <= decode_first && (gd_sx != 6'd0);
    pop_source    <= gen_luma ? (gen_col[2:0] == 3'd7) : (gen_col[1:0] == 2'd3);
    pop_slot      <= (gen_col == (gen_luma ? 6'd63 : 6'd31)) ||
                     ((decode_column < gen_chi) &&
                      (gen_luma ? (decode_column[2:0] == 3'd7) : (decode_column[1:0] == 2'd3)));
  end

  // The left-slot term is decoded here again, because the registered decode
  // still shows the previous step in the cycle after a step.
  always_comb begin
    gen_ready_now = gen_active && slot_ready[head_slot] && (source_count != 2'd0) &&
                    ((gen_col != 6'd0) || (gd_sx == 6'd0) || left_ready);
  end

  // Readiness is registered and dropped for a cycle after every generated
  // step. Without a generated step it can only rise, so the registered
  // value is safe, and a step lasts two cycles in any case.
  always_ff @(posedge clk) begin
    if (rst)
      gen_ready <= 1'b0;
    else
      gen_ready <= gen_ready_now && !gen_fire && !win_present;
  end

  assign source_pop = gen_fire && pop_source;

  // head slot after a pop, kept in its own register
  logic [1:0] head_next;

  always_comb begin
    next_index          = read_index;
    next_index[gen_odd] = !read_index[gen_odd];
    next_odd            = gen_col_last ? 1'b0 : !gen_odd;
    if (win_present)
      head_next = {1'b0, read_index[0]};
    else if (gen_fire && pop_slot)
      head_next = {next_odd, next_index[next_odd]};
    else
      head_next = head_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_slot <= '0;
    else
      head_slot <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      gen_pass   <= '0;
      next_pass  <= 7'd1;
      gen_col    <= '0;
      gen_index  <= '0;
      gen_odd    <= 1'b0;
    end else if (win_present) begin
      gen_active <= 1'b1;
      gen_pass   <= '0;
      next_pass  <= 7'd1;
      gen_col    <= '0;
      gen_index  <= '0;
      gen_odd    <= 1'b0;
    end else if (gen_fire) begin
      gen_index <= gen_index + 13'd1;
      if (pop_slot)
        gen_odd <= next_odd;
      if (gen_col_last) begin
        gen_col   <= '0;
        gen_pass  <= next_pass;
        next_pass <= next_pass + 7'd1;
        if (gen_pass == LAST_PASS)
          gen_active <= 1'b0;
      end else begin
        gen_col <= gen_col + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_present) begin
      gd_sx         <= fd_sx;
      gd_sy         <= fd_sy;
      gd_rhi_y_high <= fd_rhi_y_high;
      gd_chi_y_high <= fd_chi_y_high;
      gd_rhi_c_high <= fd_rhi_c_high;
      gd_chi_c_high <= fd_chi_c_high;
      gd_slot       <= fd_slot;
      gd_parity     <= fd_parity;
    end
  end

  assign gd_rhi_y = {gd_rhi_y_high, 3'b111};
  assign gd_chi_y = {gd_chi_y_high, 3'b111};
  assign gd_rhi_c = {gd_rhi_c_high, 2'b11};
  assign gd_chi_c = {gd_chi_c_high, 2'b11};

  // head slot and its new column
  function automatic logic [9:0] pick_column(logic [7:0] pick, logic [79:0] row);
    logic [9:0] sample;
    sample = '0;
    for (int c = 0; c < 8; c++)
      sample |= {10{pick[c]}} & row[10 * c +: 10];
    return sample;
  endfunction

  logic [6:0][79:0]     head;
  logic [6:0][9:0]      head_column;
  logic [6:0][6:0][9:0] new_win;
  logic [6:0]           new_row_ok;
  logic [6:0]           new_col_ok;
  logic [9:0]           new_src;
  logic [1:0][9:0]      source_sample;
  logic [6:0]           nxt_row_ok;
  logic [6:0]           nxt_col_ok;

  // Every window row has its own one-hot copies of the head slot (one for
  // each half row), of the column decode and of the entry selects, so that
  // no copy drives more than 40 mux inputs. Synthesis would merge the copies,
  // so they are kept. The left neighbour term may take gd_sx of the cycle
  // before, because no step is generated in the cycle after win_present.
  for (genvar t = 0; t < 7; t++) begin : g_new_row
    logic [7:0] column_pick;
    logic       first_left;
    logic       first_own;
    logic       shift_low;
    logic       first_high;
    logic       shift_high;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [3:0] head_pick;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          head_pick <= 4'b0001;
        else
          head_pick <= 4'b0001 << head_next;
      end

      assign head[t][40 * h +: 40] = ({40{head_pick[0]}} & slot_data[0][t][40 * h +: 40]) |
                                     ({40{head_pick[1]}} & slot_data[1][t][40 * h +: 40]) |
                                     ({40{head_pick[2]}} & slot_data[2][t][40 * h +: 40]) |
                                     ({40{head_pick[3]}} & slot_data[3][t][40 * h +: 40]);
    end

    (* keep *)
    always_ff @(posedge clk) begin
      column_pick <= 8'b0000_0001 << decode_select;
      first_left  <= decode_first && (gd_sx != 6'd0);
      first_own   <= decode_first && (gd_sx == 6'd0);
      shift_low   <= !decode_first;
      first_high  <= decode_first;
      shift_high  <= !decode_first;
    end

    assign head_column[t] = pick_column(column_pick, head[t]);

    // new step window, first step of a pass or shifted by a column
    for (genvar dc = 0; dc < 7; dc++) begin : g_new_entry
      if (dc >= 3) begin : g_right
        if (dc < 6) begin : g_shift
          assign new_win[t][dc] = ({10{first_high}} & head[t][10 * (dc - 3) +: 10]) |
                                  ({10{shift_high}} & nxt_win[7 * t + dc + 1]);
        end else begin : g_new_column
          assign new_win[t][dc] = ({10{first_high}} & head[t][10 * (dc - 3) +: 10]) |
                                  ({10{shift_high}} & head_column[t]);
        end
      end else begin : g_left
        assign new_win[t][dc] = ({10{first_left}} & left_data[t][10 * dc +: 10]) |
                                ({10{first_own}} & head[t][9:0]) |
                                ({10{shift_low}} & nxt_win[7 * t + dc + 1]);
      end
    end
  end

  always_comb begin
    new_row_ok = gen_row_ok;
    if (gen_first)
      new_col_ok = {4'b1111, {3{gd_sx != 6'd0}}};
    else
      new_col_ok = {gen_reach_ok, nxt_col_ok[6:1]};
    source_sample[0] = pick_column(source_column, source_entry[0]);
    source_sample[1] = pick_column(source_column, source_entry[1]);
    new_src          = source_head ? source_sample[1] : source_sample[0];
  end

  // ==========================================================================
  // Current and next step
  // ==========================================================================

  logic nxt_last;
  logic move;
  logic gen_last;
  logic cur_clk;
  logic nxt_clk;
  logic [6:0] cur_row_ok;
  logic [6:0] cur_col_ok;
  logic [5:2] cur_rhi_high;
  logic [5:2] cur_chi_high;
  logic [5:2] nxt_rhi_high;
  logic [5:2] nxt_chi_high;

  assign gen_last = (gen_index == LAST_STEP);

  always_comb begin
    step_advance = cur_valid && cdef_step_done && wiener_ready && sgr_ready && !fifo_stall &&
                   (!nxt_valid || nxt_last || gen_ready);
    move         = step_advance || (!cur_valid && nxt_valid && (nxt_last || gen_ready));
    gen_fire     = gen_ready && ((move && nxt_valid && !nxt_last) || (!nxt_valid && !cur_valid));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid  <= 1'b0;
      nxt_valid  <= 1'b0;
      step_first <= 1'b0;
    end else begin
      step_first <= move && nxt_valid;
      if (move)
        cur_valid <= nxt_valid;
      if (gen_fire)
        nxt_valid <= 1'b1;
      else if (move)
        nxt_valid <= 1'b0;
    end
  end

  clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  clock_gate u_nxt_gate (
    .clk         (clk),
    .enable      (gen_fire),
    .test_enable (scan_en),
    .gated_clk   (nxt_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_index     <= nxt_index;
    cur_plane     <= nxt_plane;
    cur_row       <= nxt_row;
    cur_col       <= nxt_col;
    cur_win       <= nxt_win;
    cur_row_ok    <= nxt_row_ok;
    cur_col_ok    <= nxt_col_ok;
    cur_src       <= nxt_src;
    cur_in_frame  <= nxt_in_frame;
    cur_rhi_high  <= nxt_rhi_high;
    cur_chi_high  <= nxt_chi_high;
    cur_slot      <= nxt_slot;
    cur_sb_parity <= nxt_sb_parity;
  end

  always_ff @(posedge nxt_clk) begin
    nxt_index     <= gen_index;
    nxt_plane     <= gen_plane;
    nxt_row       <= gen_row;
    nxt_col       <= gen_col;
    nxt_win       <= new_win;
    nxt_row_ok    <= new_row_ok;
    nxt_col_ok    <= new_col_ok;
    nxt_src       <= new_src;
    nxt_in_frame  <= gen_in_frame;
    nxt_rhi_high  <= gen_rhi[5:2];
    nxt_chi_high  <= gen_chi[5:2];
    nxt_slot      <= gd_slot;
    nxt_sb_parity <= gd_parity;
    nxt_last      <= gen_last;
  end

  assign cur_rhi = {cur_rhi_high, 2'b11};
  assign cur_chi = {cur_chi_high, 2'b11};
  assign nxt_rhi = {nxt_rhi_high, 2'b11};
  assign nxt_chi = {nxt_chi_high, 2'b11};

  for (genvar t = 0; t < 7; t++) begin : g_avail_row
    for (genvar dc = 0; dc < 7; dc++) begin : g_avail
      assign cur_avail[7 * t + dc] = cur_row_ok[t] && cur_col_ok[dc];
      assign nxt_avail[7 * t + dc] = nxt_row_ok[t] && nxt_col_ok[dc];
    end
  end

endmodule
