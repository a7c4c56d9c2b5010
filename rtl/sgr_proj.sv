// ============================================================================
// sgr_proj.sv
// Self-guided filters and projection sums
// ============================================================================

module sgr_proj
  import amasya_pkg::SB_STEPS;
  import amasya_pkg::cfg_t;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             step_first,
  input  logic [12:0]      cur_index,
  input  logic [1:0]       cur_plane,
  input  logic [5:0]       cur_row,
  input  logic [5:0]       cur_col,
  input  logic [5:0]       cur_rhi,
  input  logic [5:0]       cur_chi,
  input  logic [48:0][9:0] cur_win,
  input  logic [9:0]       cur_src,
  input  logic             cur_in_frame,
  input  logic             cur_slot,
  input  cfg_t [1:0]       slot_cfg,
  output logic             sgr_ready,

  input  logic [3:0]       sgr_idx,
  output logic [63:0]      sgr_sum,
  output logic             sgr_valid,
  input  logic             sums_taken
);

  localparam int CENTRE = 24;
  localparam int TERMS  = 5;
  localparam int PLANES = 3;

  // |f| <= 16368 and |t| <= 16368, so a product stays below 2^28 and a plane
  // sum below 2^40 in magnitude.
  localparam int SUM_BITS  = 41;
  localparam int LOW_BITS  = 21;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  localparam logic [SUM_BITS-1:0] LOW_MASK = SUM_BITS'((1 << LOW_BITS) - 1);

  // Multi-operand sums are formed as a sum row and a carry row of CS_BITS,
  // and a stage that needs the value adds the two. Each result is cut to its
  // own width, and the low bits of a sum never depend on the high ones.
  localparam int CS_BITS   = 41;
  localparam int ROWS      = 16;
  localparam int WIDE_ROWS = 32;

  // Projection products are carried as the product plus 2^33, which is
  // positive and below 2^34, so that their two rows add up without a lost
  // carry.
  localparam int PROD_BITS = 34;

  localparam logic [PROD_BITS-1:0] PROD_TOP = PROD_BITS'(1) << (PROD_BITS - 1);

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic logic [8:0] a_of_z(input int z);
    if (z == 0) begin
      a_of_z = 9'd1;
    end else if (z == 255) begin
      a_of_z = 9'd256;
    end else begin
      a_of_z = 9'(((z << 8) + (z >> 1)) / (z + 1));
    end
  endfunction

  function automatic logic [2303:0] a_table();
    for (int z = 0; z < 256; z++) begin
      a_table[9*z +: 9] = a_of_z(z);
    end
  endfunction

  function automatic logic [2047:0] complement_table();
    for (int z = 0; z < 256; z++) begin
      complement_table[8*z +: 8] = 8'(256 - a_of_z(z));
    end
  endfunction

  // window entries of the 3x3 box, then the ring that widens it to 5x5
  function automatic logic [53:0] inner_entries();
    int i;
    i = 0;
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        inner_entries[6*i +: 6] = 6'(CENTRE + 7 * dr + dc);
        i++;
      end
    end
  endfunction

  function automatic logic [95:0] ring_entries();
    int i;
    i = 0;
    for (int dr = -2; dr <= 2; dr++) begin
      for (int dc = -2; dc <= 2; dc++) begin
        if (dr == -2 || dr == 2 || dc == -2 || dc == 2) begin
          ring_entries[6*i +: 6] = 6'(CENTRE + 7 * dr + dc);
          i++;
        end
      end
    end
  endfunction

  // plane P of record index 5 P + m, 3 for the unused index
  function automatic logic [31:0] plane_table();
    for (int i = 0; i < 16; i++) begin
      plane_table[2*i +: 2] = (i < PLANES * TERMS) ? 2'(i / TERMS) : 2'd3;
    end
  endfunction

  localparam logic [2303:0] A_TABLE          = a_table();
  localparam logic [2047:0] COMPLEMENT_TABLE = complement_table();
  localparam logic [53:0]   INNER            = inner_entries();
  localparam logic [95:0]   RING             = ring_entries();
  localparam logic [31:0]   PLANE_OF         = plane_table();

  // ==========================================================================
  // Carry-save arithmetic
  // ==========================================================================

  // adder groups in use at each level, four bits a level
  function automatic logic [31:0] group_counts(input int rows);
    int count;
    count        = rows;
    group_counts = '0;
    for (int depth = 0; depth < 8; depth++) begin
      group_counts[4*depth +: 4] = 4'((count + 2) / 3 < rows / 3 ? (count + 2) / 3 : rows / 3);
      count                      = 2 * (count / 3) + count % 3;
    end
  endfunction

  localparam logic [31:0] NARROW_GROUPS = group_counts(ROWS);
  localparam logic [31:0] WIDE_GROUPS   = group_counts(WIDE_ROWS);

  // Full adders take three rows to a sum row and a carry row, level by level,
  // six levels deep for 16 rows and eight for 32. Groups past the last row
  // that a level can hold are left out, and rows that are zero cost no logic.
  function automatic logic [1:0][CS_BITS-1:0] carry_save(input logic [ROWS-1:0][CS_BITS-1:0] rows);
    logic [ROWS-1:0][CS_BITS-1:0] level;
    logic [ROWS-1:0][CS_BITS-1:0] next;
    level = rows;
    for (int depth = 0; depth < 6; depth++) begin
      next = '0;
      for (int g = 0; g < 5; g++) begin
        if (g < int'(NARROW_GROUPS[4*depth +: 4])) begin
          next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                      | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      next[10] = level[15];
      level    = next;
    end
    carry_save = {level[1], level[0]};
  endfunction

  function automatic logic [1:0][CS_BITS-1:0] carry_save_wide(input logic [WIDE_ROWS-1:0][CS_BITS-1:0] rows);
    logic [WIDE_ROWS-1:0][CS_BITS-1:0] level;
    logic [WIDE_ROWS-1:0][CS_BITS-1:0] next;
    level = rows;
    for (int depth = 0; depth < 8; depth++) begin
      next = '0;
      for (int g = 0; g < 10; g++) begin
        if (g < int'(WIDE_GROUPS[4*depth +: 4])) begin
          next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                      | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      next[20] = level[30];
      next[21] = level[31];
      level    = next;
    end
    carry_save_wide = {level[1], level[0]};
  endfunction

  // Rows of x^2. Row i holds x_i (x_i + 2 x_j, j > i) from bit 2i up, and rows
  // i and i + 7 share a row. They meet only in bit 14 of row 0, which gets a
  // row of its own.
  function automatic logic [7:0][CS_BITS-1:0] square_rows(input logic [13:0] x);
    logic [13:0][CS_BITS-1:0] single;
    for (int i = 0; i < 14; i++) begin
      single[i] = x[i] ? ((CS_BITS'(x) >> (i + 1)) << (2 * i + 2)) | (CS_BITS'(1) << (2 * i)) : '0;
    end
    square_rows[0] = (single[0] & ~(CS_BITS'(1) << 14)) | single[7];
    for (int i = 1; i < 7; i++) begin
      square_rows[i] = single[i] | single[i+7];
    end
    square_rows[7] = CS_BITS'(x[0] & x[13]) << 14;
  endfunction

  // Partial products of the signed a b in Baugh-Wooley form. The bits that
  // the sign would subtract are inverted, which leaves every row positive and
  // adds 2^29 - 2^15 to the product. The last row brings that to 2^29 plus
  // the given constant.
  function automatic logic [ROWS-1:0][CS_BITS-1:0] product_rows(input logic [14:0]        a,
                                                                input logic [14:0]        b,
                                                                input logic [CS_BITS-1:0] constant);
    product_rows = '0;
    for (int i = 0; i < 14; i++) begin
      product_rows[i] = CS_BITS'({~(a[14] & b[i]), a[13:0] & {14{b[i]}}}) << i;
    end
    product_rows[14] = CS_BITS'({a[14] & b[14], ~(a[13:0] & {14{b[14]}})}) << 14;
    product_rows[15] = CS_BITS'(1 << 15) + constant;
  endfunction

  // Rows of x^2 for a sample, rows i and i + 5 sharing a row. They meet only
  // in bit 10 of row 0, which gets a row of its own.
  function automatic logic [5:0][CS_BITS-1:0] sample_square_rows(input logic [9:0] x);
    logic [9:0][CS_BITS-1:0] single;
    for (int i = 0; i < 10; i++) begin
      single[i] = x[i] ? ((CS_BITS'(x) >> (i + 1)) << (2 * i + 2)) | (CS_BITS'(1) << (2 * i)) : '0;
    end
    sample_square_rows[0] = (single[0] & ~(CS_BITS'(1) << 10)) | single[5];
    for (int i = 1; i < 5; i++) begin
      sample_square_rows[i] = single[i] | single[i+5];
    end
    sample_square_rows[5] = CS_BITS'(x[0] & x[9]) << 10;
  endfunction

  // Rows of a^2 plus a constant for a signed a (|a| < 2^14). With v the
  // magnitude less the sign s (the ones' complement), a^2 = v^2 + s (2 v + 1).
  function automatic logic [ROWS-1:0][CS_BITS-1:0] signed_square_rows(input logic [14:0]        a,
                                                                      input logic [CS_BITS-1:0] constant);
    logic [13:0] magnitude;
    magnitude               = a[13:0] ^ {14{a[14]}};
    signed_square_rows      = '0;
    signed_square_rows[7:0] = square_rows(magnitude);
    signed_square_rows[8]   = a[14] ? CS_BITS'({magnitude, 1'b1}) : '0;
    signed_square_rows[9]   = constant;
  endfunction

  // Rows of the filter weights, 4 on the edges and the centre and 3 on the
  // diagonals. Values come edges and centre first, then diagonals.
  function automatic logic [ROWS-1:0][CS_BITS-1:0] weight_rows(input logic [8:0][17:0] value);
    weight_rows = '0;
    for (int i = 0; i < 5; i++) begin
      weight_rows[i] = CS_BITS'(value[i]) << 2;
    end
    for (int i = 0; i < 4; i++) begin
      weight_rows[5+i] = CS_BITS'(value[5+i]) << 1;
      weight_rows[9+i] = CS_BITS'(value[5+i]);
    end
  endfunction

  // one field of every tap, in the order of weight_rows
  function automatic logic [8:0][17:0] tap_fields(input logic [2:0][2:0][53:0] taps,
                                                  input int                    offset,
                                                  input logic [17:0]           mask);
    tap_fields[0] = taps[0][1][offset +: 18] & mask;
    tap_fields[1] = taps[1][0][offset +: 18] & mask;
    tap_fields[2] = taps[1][1][offset +: 18] & mask;
    tap_fields[3] = taps[1][2][offset +: 18] & mask;
    tap_fields[4] = taps[2][1][offset +: 18] & mask;
    tap_fields[5] = taps[0][0][offset +: 18] & mask;
    tap_fields[6] = taps[0][2][offset +: 18] & mask;
    tap_fields[7] = taps[2][0][offset +: 18] & mask;
    tap_fields[8] = taps[2][2][offset +: 18] & mask;
  endfunction

  // Rows of (alpha - 8192) x + beta + 256 with alpha and beta as row pairs.
  // Both rows of alpha are multiplied, and -8192 x is an inverted row whose
  // +1 joins the 256.
  function automatic logic [WIDE_ROWS-1:0][CS_BITS-1:0] weighted_rows(input logic [1:0][13:0] alpha,
                                                                      input logic [1:0][23:0] beta,
                                                                      input logic [9:0]       x);
    weighted_rows = '0;
    for (int i = 0; i < 10; i++) begin
      weighted_rows[i]    = x[i] ? CS_BITS'(alpha[0]) << i : '0;
      weighted_rows[10+i] = x[i] ? CS_BITS'(alpha[1]) << i : '0;
    end
    weighted_rows[20] = ~(CS_BITS'(x) << 13);
    weighted_rows[21] = CS_BITS'(beta[0]);
    weighted_rows[22] = CS_BITS'(beta[1]);
    weighted_rows[23] = CS_BITS'(257);
  endfunction

  // ==========================================================================
  // Step capture
  // ==========================================================================

  typedef struct packed {
    logic [3:0] jobs;
    logic       top_clamp;
    logic       left_clamp;
    logic [6:0] address;
    logic       parity;
    logic [1:0] plane;
    logic [9:0] x_above;
    logic [9:0] x_centre;
    logic [9:0] source;
  } tag_t;

  logic       box_first;
  logic       box_second;
  logic       corner;
  logic [1:0] hold_count;
  tag_t       tag_next;

  assign box_first = step_first & cur_in_frame;
  assign corner    = (cur_row == cur_rhi) & (cur_col == cur_chi);

  // Jobs filter {(r, c), (r-1, c), (r, c-1), (r-1, c-1)} from bit 3 down. The
  // last row and column of Q are filtered with the row above and the column to
  // the left, so the plane needs no flush.
  always_comb begin
    tag_next.jobs[0]    = (cur_row != '0) & (cur_col != '0);
    tag_next.jobs[1]    = (cur_row == cur_rhi) & (cur_col != '0);
    tag_next.jobs[2]    = (cur_col == cur_chi) & (cur_row != '0);
    tag_next.jobs[3]    = corner;
    tag_next.top_clamp  = (cur_row == 6'd1);
    tag_next.left_clamp = (cur_col == 6'd1);
    tag_next.parity     = cur_row[0];
    tag_next.plane      = cur_plane;
    tag_next.x_above    = cur_win[CENTRE-7];
    tag_next.x_centre   = cur_win[CENTRE];
    tag_next.source     = cur_src;
    case (cur_plane)
      2'd0:    tag_next.address = {1'b0, cur_col};
      2'd1:    tag_next.address = {2'b10, cur_col[4:0]};
      default: tag_next.address = {2'b11, cur_col[4:0]};
    endcase
  end

  // The corner step has four jobs, so it holds the window two cycles more.
  always_ff @(posedge clk) begin
    if (rst) begin
      box_second <= 1'b0;
      hold_count <= '0;
    end else begin
      box_second <= box_first;
      if (box_first & corner) begin
        hold_count <= 2'd2;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  assign sgr_ready = ~step_first & (hold_count == '0);

  logic [11:0] scale_1;
  logic [11:0] scale_2;

  always_ff @(posedge clk) begin
    if (step_first) begin
      scale_1 <= slot_cfg[cur_slot].sgr_s1;
      scale_2 <= slot_cfg[cur_slot].sgr_s2;
    end
  end

  // tag queue, at most four steps between capture and coefficient word
  logic [3:0][45:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic             queue_pop;

  for (genvar i = 0; i < 4; i++) begin : gen_queue
    logic entry_clk;
    tag_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (box_first & (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= tag_next;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (box_first) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Box sums
  // ==========================================================================

  // The 3x3 box is taken in the capture cycle and the ring in the next one,
  // both from the window of the current step. The squares of each pair of
  // samples, and the samples in groups of eight, leave the stage as a sum
  // row and a carry row.
  logic [15:0][9:0]             box_sample;
  logic [ROWS-1:0][CS_BITS-1:0] group_rows;
  logic [5:0][CS_BITS-1:0]      first_square;
  logic [5:0][CS_BITS-1:0]      second_square;
  logic [1:0][CS_BITS-1:0]      pair;
  logic [15:0][20:0]            square_next;
  logic [3:0][12:0]             sample_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i < 9) begin
        box_sample[i] = box_second ? cur_win[RING[6*i +: 6]] : cur_win[INNER[6*i +: 6]];
      end else begin
        box_sample[i] = box_second ? cur_win[RING[6*i +: 6]] : '0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      first_square  = sample_square_rows(box_sample[2*k]);
      second_square = sample_square_rows(box_sample[2*k+1]);
      group_rows    = '0;
      for (int j = 0; j < 6; j++) begin
        group_rows[j]   = first_square[j];
        group_rows[6+j] = second_square[j];
      end
      pair               = carry_save(group_rows);
      square_next[2*k]   = pair[0][20:0];
      square_next[2*k+1] = pair[1][20:0];
    end
    for (int k = 0; k < 2; k++) begin
      group_rows = '0;
      for (int j = 0; j < 8; j++) begin
        group_rows[j] = CS_BITS'(box_sample[8*k+j]);
      end
      pair               = carry_save(group_rows);
      sample_next[2*k]   = pair[0][12:0];
      sample_next[2*k+1] = pair[1][12:0];
    end
  end

  // stage valid and radius (1: radius 2), stage k visible k + 1 cycles after capture
  logic [8:0] stage_valid;
  logic [8:0] stage_radius;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:0], box_first | box_second};
    end
  end

  always_ff @(posedge clk) begin
    stage_radius <= {stage_radius[7:0], box_second};
  end

  logic [15:0][20:0] c0_square;
  logic [3:0][12:0]  c0_sample;

  always_ff @(posedge clk) begin
    c0_square <= square_next;
    c0_sample <= sample_next;
  end

  // Radius 2 adds the ring to the 3x3 sums of the cycle before. Radius 1
  // starts from the 8 that rounds a.
  logic [WIDE_ROWS-1:0][CS_BITS-1:0] sb_rows;
  logic [ROWS-1:0][CS_BITS-1:0] sa_rows;
  logic [1:0][CS_BITS-1:0]      sb_pair;
  logic [1:0][CS_BITS-1:0]      sa_pair;
  logic [1:0][24:0]             c1_sb;
  logic [1:0][14:0]             c1_sa;

  always_comb begin
    sb_rows = '0;
    sa_rows = '0;
    for (int i = 0; i < 16; i++) begin
      sb_rows[i] = CS_BITS'(c0_square[i]);
    end
    sb_rows[16] = stage_radius[0] ? CS_BITS'(c1_sb[0]) : CS_BITS'(8);
    sb_rows[17] = stage_radius[0] ? CS_BITS'(c1_sb[1]) : '0;
    for (int i = 0; i < 4; i++) begin
      sa_rows[i] = CS_BITS'(c0_sample[i]);
    end
    sa_rows[4] = stage_radius[0] ? CS_BITS'(c1_sa[0]) : '0;
    sa_rows[5] = stage_radius[0] ? CS_BITS'(c1_sa[1]) : '0;
    sb_pair    = carry_save_wide(sb_rows);
    sa_pair    = carry_save(sa_rows);
  end

  always_ff @(posedge clk) begin
    c1_sb[0] <= sb_pair[0][24:0];
    c1_sb[1] <= sb_pair[1][24:0];
    c1_sa[0] <= sa_pair[0][14:0];
    c1_sa[1] <= sa_pair[1][14:0];
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  // a, d and sa
  logic [24:0] sb_total;
  logic [14:0] d_total;
  logic [20:0] c2_a;
  logic [12:0] c2_d;
  logic [14:0] c2_sa;

  assign sb_total = c1_sb[0] + c1_sb[1];
  assign d_total  = c1_sa[0] + c1_sa[1] + 15'd2;

  always_ff @(posedge clk) begin
    c2_a  <= sb_total[24:4];
    c2_d  <= d_total[14:2];
    c2_sa <= c1_sa[0] + c1_sa[1];
  end

  // a n - d d, with -d d as inverted rows and one for each row, and sa m
  logic [ROWS-1:0][CS_BITS-1:0] difference_rows;
  logic [7:0][CS_BITS-1:0]      dd_rows;
  logic [ROWS-1:0][CS_BITS-1:0] sam_rows;
  logic [1:0][CS_BITS-1:0]      difference_pair;
  logic [1:0][CS_BITS-1:0]      sam_pair;
  logic [1:0][27:0]             c3_difference;
  logic [1:0][21:0]             c3_sam;

  always_comb begin
    difference_rows = '0;
    dd_rows         = square_rows(14'(c2_d));
    difference_rows[0] = stage_radius[2] ? CS_BITS'(c2_a) << 4 : '0;
    difference_rows[1] = CS_BITS'(c2_a) << 3;
    difference_rows[2] = CS_BITS'(c2_a);
    for (int i = 0; i < 7; i++) begin
      difference_rows[3+i] = ~dd_rows[i];
    end
    difference_rows[10] = CS_BITS'(7);
    difference_pair     = carry_save(difference_rows);

    // m = 164 for radius 2, 455 for radius 1
    sam_rows    = '0;
    sam_rows[0] = stage_radius[2] ? CS_BITS'(c2_sa) << 2 : CS_BITS'(c2_sa);
    sam_rows[1] = stage_radius[2] ? CS_BITS'(c2_sa) << 5 : CS_BITS'(c2_sa) << 1;
    sam_rows[2] = stage_radius[2] ? CS_BITS'(c2_sa) << 7 : CS_BITS'(c2_sa) << 2;
    sam_rows[3] = stage_radius[2] ? '0 : CS_BITS'(c2_sa) << 6;
    sam_rows[4] = stage_radius[2] ? '0 : CS_BITS'(c2_sa) << 7;
    sam_rows[5] = stage_radius[2] ? '0 : CS_BITS'(c2_sa) << 8;
    sam_pair    = carry_save(sam_rows);
  end

  always_ff @(posedge clk) begin
    c3_difference[0] <= difference_pair[0][27:0];
    c3_difference[1] <= difference_pair[1][27:0];
    c3_sam[0]        <= sam_pair[0][21:0];
    c3_sam[1]        <= sam_pair[1][21:0];
  end

  // p, clamped at zero, and the scale of the radius
  logic [27:0] difference;
  logic [25:0] c4_p;
  logic [21:0] c4_sam;
  logic [11:0] c4_scale;

  assign difference = c3_difference[0] + c3_difference[1];

  always_ff @(posedge clk) begin
    c4_p     <= difference[27] ? '0 : difference[25:0];
    c4_sam   <= c3_sam[0] + c3_sam[1];
    c4_scale <= stage_radius[3] ? scale_2 : scale_1;
  end

  // p s with the rounding 2^19
  logic [ROWS-1:0][CS_BITS-1:0] ps_rows;
  logic [1:0][CS_BITS-1:0]      ps_pair;
  logic [37:0]                  c5_ps_sum;
  logic [37:7]                  c5_ps_carry;
  logic [21:0]                  c5_sam;

  always_comb begin
    ps_rows = '0;
    for (int i = 0; i < 12; i++) begin
      ps_rows[i] = c4_scale[i] ? CS_BITS'(c4_p) << i : '0;
    end
    ps_rows[12] = CS_BITS'(1 << 19);
    ps_pair     = carry_save(ps_rows);
  end

  // The low bits of a carry row are always zero, seven of them in the
  // narrow trees and four in the wide ones. They are not registered, because
  // synthesis removes the constant flip-flops and the sign-off rtl check
  // listed their RTL copies as registers without a partner.
  always_ff @(posedge clk) begin
    c5_ps_sum   <= ps_pair[0][37:0];
    c5_ps_carry <= ps_pair[1][37:7];
    c5_sam      <= c4_sam;
  end

  // z, saturated at 255 where A reaches 256
  logic [37:0] ps_total;
  logic [7:0]  c6_z;
  logic [21:0] c6_sam;

  assign ps_total = c5_ps_sum + {c5_ps_carry, 7'd0};

  always_ff @(posedge clk) begin
    c6_z   <= (ps_total[37:28] != '0) ? 8'd255 : ps_total[27:20];
    c6_sam <= c5_sam;
  end

  // A, and (256 - A) sa m with the rounding 2^11
  logic [7:0]                   complement;
  logic [ROWS-1:0][CS_BITS-1:0] b_rows;
  logic [1:0][CS_BITS-1:0]      b_pair;
  logic [8:0]                   c7_a;
  logic [29:0]                  c7_b_sum;
  logic [29:7]                  c7_b_carry;

  assign complement = COMPLEMENT_TABLE[8*c6_z +: 8];

  always_comb begin
    b_rows = '0;
    for (int i = 0; i < 8; i++) begin
      b_rows[i] = complement[i] ? CS_BITS'(c6_sam) << i : '0;
    end
    b_rows[8] = CS_BITS'(2048);
    b_pair    = carry_save(b_rows);
  end

  always_ff @(posedge clk) begin
    c7_a       <= A_TABLE[9*c6_z +: 9];
    c7_b_sum   <= b_pair[0][29:0];
    c7_b_carry <= b_pair[1][29:7];
  end

  // B
  logic [29:0] b_total;
  logic [8:0]  c8_a;
  logic [17:0] c8_b;

  assign b_total = c7_b_sum + {c7_b_carry, 7'd0};

  always_ff @(posedge clk) begin
    c8_a <= c7_a;
    c8_b <= b_total[29:12];
  end

  // radius 1 waits for radius 2
  logic [8:0]  held_a;
  logic [17:0] held_b;

  always_ff @(posedge clk) begin
    if (stage_valid[8] & ~stage_radius[8]) begin
      held_a <= c8_a;
      held_b <= c8_b;
    end
  end

  // ==========================================================================
  // Coefficient rows
  // ==========================================================================

  // The tag leaves the queue with radius 1 in stage 7. Regfile inputs come
  // straight from flops to keep the macro input paths short.
  tag_t        tag;
  logic        tag_clk;
  logic        read_enable;
  logic [1:0]  write_enable;
  logic        word_ready;
  logic [63:0] word;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  assign queue_pop = stage_valid[7] & ~stage_radius[7];

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= queue[queue_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      write_enable <= '0;
    end else begin
      read_enable     <= queue_pop;
      write_enable[0] <= stage_valid[8] & ~stage_radius[8] & ~tag.parity;
      write_enable[1] <= stage_valid[8] & ~stage_radius[8] & tag.parity;
    end
  end

  assign word_ready = |write_enable;
  assign word       = {tag.source, c8_a, c8_b, held_a, held_b};

  rf_128x64 u_even_rows (
    .clk   (clk),
    .re    (read_enable),
    .raddr (tag.address),
    .rdata (even_rdata),
    .we    (write_enable[0]),
    .waddr (tag.address),
    .wdata (word)
  );

  rf_128x64 u_odd_rows (
    .clk   (clk),
    .re    (read_enable),
    .raddr (tag.address),
    .rdata (odd_rdata),
    .we    (write_enable[1]),
    .waddr (tag.address),
    .wdata (word)
  );

  // ==========================================================================
  // Coefficient window
  // ==========================================================================

  // coef[i][j] holds row r-2+i and column c-2+j of the step being filtered,
  // already clamped into Q at the top and left edges
  logic [53:0]            row_far;
  logic [63:0]            row_near;
  logic                   window_clk;
  logic [2:0][2:0][53:0]  coef;
  logic [2:1][2:1][9:0]   source;
  logic [1:0][1:0][9:0]   deblocked;
  logic [3:0]             job_pending;
  logic [1:0]             job_plane;

  assign row_far  = tag.parity ? odd_rdata[53:0] : even_rdata[53:0];
  assign row_near = tag.parity ? even_rdata : odd_rdata;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    coef[0][0]      <= tag.left_clamp ? coef[0][2] : coef[0][1];
    coef[1][0]      <= tag.left_clamp ? coef[1][2] : coef[1][1];
    coef[2][0]      <= tag.left_clamp ? coef[2][2] : coef[2][1];
    coef[0][1]      <= coef[0][2];
    coef[1][1]      <= coef[1][2];
    coef[2][1]      <= coef[2][2];
    coef[0][2]      <= tag.top_clamp ? row_near[53:0] : row_far;
    coef[1][2]      <= row_near[53:0];
    coef[2][2]      <= word[53:0];
    source[1][1]    <= source[1][2];
    source[2][1]    <= source[2][2];
    source[1][2]    <= row_near[63:54];
    source[2][2]    <= tag.source;
    deblocked[0][0] <= deblocked[0][1];
    deblocked[1][0] <= deblocked[1][1];
    deblocked[0][1] <= tag.x_above;
    deblocked[1][1] <= tag.x_centre;
    job_plane       <= tag.plane;
  end

  // One job a cycle, lowest bit first. The shifts of the job are registered
  // with it, so the tap select comes straight from flops.
  logic [3:0] job_grant;
  logic [3:0] pending_next;
  logic [3:0] grant_next;
  logic       row_shift;
  logic       column_shift;

  assign job_grant    = job_pending & (~job_pending + 4'd1);
  assign pending_next = word_ready ? tag.jobs : job_pending & ~job_grant;
  assign grant_next   = pending_next & (~pending_next + 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending  <= '0;
      row_shift    <= 1'b0;
      column_shift <= 1'b0;
    end else begin
      job_pending  <= pending_next;
      row_shift    <= grant_next[1] | grant_next[3];
      column_shift <= grant_next[2] | grant_next[3];
    end
  end

  // ==========================================================================
  // Filters
  // ==========================================================================

  // Taps of the job, rows moved down for the last row and columns moved right
  // for the last column. Weights are 4 on the edges and the centre and 3 on
  // the diagonals, so alpha and beta are 13 rows each.
  logic [2:0][2:0][53:0]   row_tap;
  logic [2:0][2:0][53:0]   tap;
  logic [1:0][CS_BITS-1:0] alpha_1;
  logic [1:0][CS_BITS-1:0] alpha_2;
  logic [1:0][CS_BITS-1:0] beta_1;
  logic [1:0][CS_BITS-1:0] beta_2;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      row_tap[0][j] = row_shift ? coef[1][j] : coef[0][j];
      row_tap[1][j] = row_shift ? coef[2][j] : coef[1][j];
      row_tap[2][j] = coef[2][j];
    end
    tap[0][0] = column_shift ? row_tap[0][1] : row_tap[0][0];
    tap[0][1] = column_shift ? row_tap[0][2] : row_tap[0][1];
    tap[0][2] = row_tap[0][2];
    tap[1][0] = column_shift ? row_tap[1][1] : row_tap[1][0];
    tap[1][1] = column_shift ? row_tap[1][2] : row_tap[1][1];
    tap[1][2] = row_tap[1][2];
    tap[2][0] = column_shift ? row_tap[2][1] : row_tap[2][0];
    tap[2][1] = column_shift ? row_tap[2][2] : row_tap[2][1];
    tap[2][2] = row_tap[2][2];

    // word fields: radius 1 B, A at 17:0, 26:18, radius 2 at 44:27, 53:45
    alpha_1 = carry_save(weight_rows(tap_fields(tap, 18, 18'h001ff)));
    beta_1  = carry_save(weight_rows(tap_fields(tap, 0, 18'h3ffff)));
    alpha_2 = carry_save(weight_rows(tap_fields(tap, 45, 18'h001ff)));
    beta_2  = carry_save(weight_rows(tap_fields(tap, 27, 18'h3ffff)));
  end

  logic             f0_valid;
  logic [1:0]       f0_plane;
  logic [9:0]       f0_x;
  logic [9:0]       f0_s;
  logic [1:0][13:0] f0_alpha_1;
  logic [1:0][13:0] f0_alpha_2;
  logic [1:0][23:0] f0_beta_1;
  logic [1:0][23:0] f0_beta_2;

  logic [9:0] job_x;
  logic [9:0] job_s;

  always_comb begin
    case ({row_shift, column_shift})
      2'b00: begin
        job_x = deblocked[0][0];
        job_s = source[1][1];
      end
      2'b01: begin
        job_x = deblocked[0][1];
        job_s = source[1][2];
      end
      2'b10: begin
        job_x = deblocked[1][0];
        job_s = source[2][1];
      end
      default: begin
        job_x = deblocked[1][1];
        job_s = source[2][2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    f0_plane <= job_plane;
    f0_x     <= job_x;
    f0_s     <= job_s;
    f0_alpha_1[0] <= alpha_1[0][13:0];
    f0_alpha_1[1] <= alpha_1[1][13:0];
    f0_alpha_2[0] <= alpha_2[0][13:0];
    f0_alpha_2[1] <= alpha_2[1][13:0];
    f0_beta_1[0]  <= beta_1[0][23:0];
    f0_beta_1[1]  <= beta_1[1][23:0];
    f0_beta_2[0]  <= beta_2[0][23:0];
    f0_beta_2[1]  <= beta_2[1][23:0];
  end

  // f = F - 16 x, folded into one multiply-add as ((alpha - 8192) x + beta + 256) >> 9.
  // The sum is taken modulo 2^24, which holds f.
  logic [1:0][CS_BITS-1:0] weighted_1;
  logic [1:0][CS_BITS-1:0] weighted_2;
  logic [1:0]              f1_plane;
  logic [9:0]              f1_x;
  logic [9:0]              f1_s;
  logic [23:0]             f1_weighted_1_sum;
  logic [23:4]             f1_weighted_1_carry;
  logic [23:0]             f1_weighted_2_sum;
  logic [23:4]             f1_weighted_2_carry;

  assign weighted_1 = carry_save_wide(weighted_rows(f0_alpha_1, f0_beta_1, f0_x));
  assign weighted_2 = carry_save_wide(weighted_rows(f0_alpha_2, f0_beta_2, f0_x));

  always_ff @(posedge clk) begin
    f1_plane            <= f0_plane;
    f1_x                <= f0_x;
    f1_s                <= f0_s;
    f1_weighted_1_sum   <= weighted_1[0][23:0];
    f1_weighted_1_carry <= weighted_1[1][23:4];
    f1_weighted_2_sum   <= weighted_2[0][23:0];
    f1_weighted_2_carry <= weighted_2[1][23:4];
  end

  logic [23:0]        weighted_total_1;
  logic [23:0]        weighted_total_2;
  logic [1:0]         f2_plane;
  logic signed [14:0] f2_f1;
  logic signed [14:0] f2_f2;
  logic signed [10:0] f2_t;

  assign weighted_total_1 = f1_weighted_1_sum + {f1_weighted_1_carry, 4'd0};
  assign weighted_total_2 = f1_weighted_2_sum + {f1_weighted_2_carry, 4'd0};

  always_ff @(posedge clk) begin
    f2_plane <= f1_plane;
    f2_f1    <= weighted_total_1[23:9];
    f2_f2    <= weighted_total_2[23:9];
    f2_t     <= $signed({1'b0, f1_s}) - $signed({1'b0, f1_x});
  end

  // Projection products, t carried as (s - x) and scaled by shifting its
  // rows. Each product is carried as its value plus 2^33.
  localparam logic [CS_BITS-1:0] SQUARE_BIAS = CS_BITS'(1) << 33;
  localparam logic [CS_BITS-1:0] BIAS_LIFT   = (CS_BITS'(1) << 33) - (CS_BITS'(1) << 29);

  logic [14:0]                     t_wide;
  logic [ROWS-1:0][CS_BITS-1:0]    t_rows_2;
  logic [ROWS-1:0][CS_BITS-1:0]    t_rows_1;
  logic [1:0][CS_BITS-1:0]         product;
  logic [TERMS-1:0][PROD_BITS-1:0] product_sum;
  logic [TERMS-1:0][PROD_BITS-1:0] product_carry;
  logic                            f3_valid;
  logic [1:0]                      f3_plane;
  logic [TERMS-1:0][PROD_BITS-1:0] f3_sum;
  logic [TERMS-1:0][PROD_BITS-1:0] f3_carry;

  always_comb begin
    t_wide   = 15'(f2_t);
    t_rows_2 = product_rows(f2_f2, t_wide, '0);
    t_rows_1 = product_rows(f2_f1, t_wide, '0);
    for (int i = 0; i < 16; i++) begin
      t_rows_2[i] = t_rows_2[i] << 4;
      t_rows_1[i] = t_rows_1[i] << 4;
    end
    product          = carry_save(signed_square_rows(f2_f2, SQUARE_BIAS));
    product_sum[0]   = product[0][PROD_BITS-1:0];
    product_carry[0] = product[1][PROD_BITS-1:0];
    product          = carry_save(product_rows(f2_f2, f2_f1, BIAS_LIFT));
    product_sum[1]   = product[0][PROD_BITS-1:0];
    product_carry[1] = product[1][PROD_BITS-1:0];
    product          = carry_save(signed_square_rows(f2_f1, SQUARE_BIAS));
    product_sum[2]   = product[0][PROD_BITS-1:0];
    product_carry[2] = product[1][PROD_BITS-1:0];
    product          = carry_save(t_rows_2);
    product_sum[3]   = product[0][PROD_BITS-1:0];
    product_carry[3] = product[1][PROD_BITS-1:0];
    product          = carry_save(t_rows_1);
    product_sum[4]   = product[0][PROD_BITS-1:0];
    product_carry[4] = product[1][PROD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    f3_plane <= f2_plane;
    f3_sum   <= product_sum;
    f3_carry <= product_carry;
  end

  logic f1_valid;
  logic f2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      f0_valid <= |job_pending;
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
  end

  // ==========================================================================
  // Projection sums
  // ==========================================================================

  // Products go into one carry-save accumulator for the plane in hand. When
  // the plane changes, and when the superblock has drained, the accumulator
  // is added up into that plane's sum, the low half in the cycle of the flush
  // and the high half with its carry in the next. Planes follow one another
  // many steps apart, so a plane is never taken up again while its high half
  // is still pending. A plane that has not been written since the last clear
  // reads as zero, so the sums need no reset of their own.
  logic                                   last_seen;
  logic                                   busy;
  logic                                   drain;
  logic                                   switch_plane;
  logic                                   switch_next;
  logic                                   keep;
  logic [PLANES-1:0]                      resume;
  logic [PLANES-1:0]                      fresh_next;
  logic                                   flush;
  logic                                   active_valid;
  logic                                   active_valid_next;
  logic [1:0]                             active_plane;
  logic [1:0]                             active_plane_next;
  logic [TERMS-1:0][SUM_BITS-1:0]         active_sum;
  logic [TERMS-1:0][SUM_BITS-1:0]         active_carry;
  logic [PLANES-1:0]                      fresh;
  logic [PLANES*TERMS*LOW_BITS-1:0]       low_sum;
  logic [PLANES*TERMS*HIGH_BITS-1:0]      high_sum;
  logic [TERMS-1:0][SUM_BITS-1:0]         start_sum;
  logic [ROWS-1:0][CS_BITS-1:0]           accumulate_rows;
  logic [1:0][CS_BITS-1:0]                accumulate_pair;
  logic [TERMS-1:0][SUM_BITS-1:0]         active_sum_next;
  logic [TERMS-1:0][SUM_BITS-1:0]         active_carry_next;

  assign flush = active_valid & ((f3_valid & switch_plane) | drain);

  // Whether the next product starts a plane, and from which sum, is
  // registered ahead of it as one-hot selects: keep the accumulator, or
  // resume a plane that has been written. A fresh plane starts from zero.
  assign active_valid_next = f3_valid | (active_valid & ~flush);
  assign active_plane_next = f3_valid ? f3_plane : active_plane;
  assign switch_next       = ~active_valid_next | (f2_plane != active_plane_next);

  always_comb begin
    fresh_next = fresh;
    if (rst | sums_taken) begin
      fresh_next = '1;
    end else if (flush) begin
      fresh_next[active_plane] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      switch_plane <= 1'b1;
      keep         <= 1'b0;
      resume       <= '0;
    end else begin
      active_valid <= active_valid_next;
      switch_plane <= switch_next;
      keep         <= ~switch_next;
      for (int p = 0; p < PLANES; p++) begin
        resume[p] <= switch_next & (f2_plane == 2'(p)) & ~fresh_next[p];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < TERMS; m++) begin
      start_sum[m] = '0;
      for (int p = 0; p < PLANES; p++) begin
        start_sum[m] = start_sum[m] | ({SUM_BITS{resume[p]}}
                     & {high_sum[HIGH_BITS*(TERMS*p+m) +: HIGH_BITS], low_sum[LOW_BITS*(TERMS*p+m) +: LOW_BITS]});
      end
    end
    for (int m = 0; m < TERMS; m++) begin
      accumulate_rows      = '0;
      accumulate_rows[0]   = (keep ? active_sum[m] : '0) | start_sum[m];
      accumulate_rows[1]   = keep ? active_carry[m] : '0;
      accumulate_rows[2]   = SUM_BITS'($signed(f3_sum[m] ^ PROD_TOP));
      accumulate_rows[3]   = SUM_BITS'(f3_carry[m]);
      accumulate_pair      = carry_save(accumulate_rows);
      active_sum_next[m]   = accumulate_pair[0];
      active_carry_next[m] = accumulate_pair[1];
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      active_plane <= f3_plane;
      active_sum   <= active_sum_next;
      active_carry <= active_carry_next;
    end
  end

  // flush, low half
  logic [TERMS*(LOW_BITS+1)-1:0]  flush_low;
  logic                           pending;
  logic [1:0]                     pending_plane;
  logic [TERMS-1:0]               pending_carry;
  logic [TERMS-1:0][HIGH_BITS-1:0] pending_sum;
  logic [TERMS-1:0][HIGH_BITS-1:0] pending_carry_row;
  logic [TERMS*HIGH_BITS-1:0]     flush_high;

  always_comb begin
    for (int m = 0; m < TERMS; m++) begin
      flush_low[(LOW_BITS+1)*m +: LOW_BITS+1] = (LOW_BITS+1)'(active_sum[m] & LOW_MASK)
                                              + (LOW_BITS+1)'(active_carry[m] & LOW_MASK);
      flush_high[HIGH_BITS*m +: HIGH_BITS]    = pending_sum[m] + pending_carry_row[m]
                                              + HIGH_BITS'(pending_carry[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pending_plane <= active_plane;
      for (int m = 0; m < TERMS; m++) begin
        pending_carry[m]     <= flush_low[(LOW_BITS+1)*m+LOW_BITS];
        pending_sum[m]       <= HIGH_BITS'(active_sum[m] >> LOW_BITS);
        pending_carry_row[m] <= HIGH_BITS'(active_carry[m] >> LOW_BITS);
      end
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : gen_plane
    logic                            low_clk;
    logic                            high_clk;
    logic [TERMS-1:0][LOW_BITS-1:0]  low;
    logic [TERMS*HIGH_BITS-1:0]      high;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (flush & (active_plane == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (pending & (pending_plane == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      for (int m = 0; m < TERMS; m++) begin
        low[m] <= flush_low[(LOW_BITS+1)*m +: LOW_BITS];
      end
    end

    always_ff @(posedge high_clk) begin
      high <= flush_high;
    end

    assign low_sum[TERMS*LOW_BITS*p +: TERMS*LOW_BITS]    = low;
    assign high_sum[TERMS*HIGH_BITS*p +: TERMS*HIGH_BITS] = high;
  end

  always_ff @(posedge clk) begin
    fresh <= fresh_next;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign busy  = (|stage_valid) | box_second | read_enable | word_ready | (|job_pending)
               | f0_valid | f1_valid | f2_valid | f3_valid;
  assign drain = last_seen & ~busy;

  // sgr_valid rises with the high half of the last flush.
  always_ff @(posedge clk) begin
    if (rst | sums_taken) begin
      last_seen <= 1'b0;
      sgr_valid <= 1'b0;
    end else begin
      if (step_first & (cur_index == 13'(SB_STEPS - 1))) begin
        last_seen <= 1'b1;
      end
      if (drain & ~active_valid) begin
        sgr_valid <= 1'b1;
      end
    end
  end

  // read port, one entry per record index
  logic [15:0][SUM_BITS-1:0] entry;
  logic [1:0]                read_plane;

  always_comb begin
    entry = '0;
    for (int i = 0; i < PLANES * TERMS; i++) begin
      entry[i] = {high_sum[HIGH_BITS*i +: HIGH_BITS], low_sum[LOW_BITS*i +: LOW_BITS]};
    end
    read_plane = PLANE_OF[2*sgr_idx +: 2];
  end

  assign sgr_sum = (read_plane == 2'd3) || fresh[read_plane] ? '0 : 64'($signed(entry[sgr_idx]));

endmodule
