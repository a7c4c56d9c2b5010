// ============================================================================
// dir_search.sv
// CDEF direction and variance class of each unit
// ============================================================================

module dir_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // deblocked beats
  input  logic        dir_valid,
  input  logic [39:0] dir_samples,
  input  logic [4:0]  dir_beat,
  input  logic [5:0]  dir_unit,
  input  logic        dir_parity,
  input  logic        dir_abort,

  // trial lookup
  input  logic        rd_parity_a,
  input  logic [5:0]  rd_unit_a,
  output logic [2:0]  rd_dir_a,
  output logic [3:0]  rd_vc_a,

  // record lookup
  input  logic        rd_parity_c,
  input  logic [2:0]  rd_row_c,
  output logic [63:0] rd_beat_c
);

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // Beat 2i + h of a unit carries columns 4h to 4h + 3 of luma row i. The beat
  // is registered with its phase decoded and its pair and row sums formed.
  logic [2:0] in_row;
  logic       in_luma;
  logic       in_first_row;

  assign in_row       = dir_beat[3:1];
  assign in_luma      = dir_valid && !dir_beat[4];
  assign in_first_row = in_row == 3'd0;

  logic       luma_beat;
  logic       low_half;
  logic       high_half;
  logic       first_row;
  logic       row_step;
  logic       pair_step;
  logic       unit_end;
  logic       chroma_end;
  logic       beat_abort;
  logic [2:0] row;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_beat  <= 1'b0;
      low_half   <= 1'b0;
      high_half  <= 1'b0;
      row_step   <= 1'b0;
      pair_step  <= 1'b0;
      unit_end   <= 1'b0;
      chroma_end <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      luma_beat  <= in_luma;
      low_half   <= in_luma && !dir_beat[0];
      high_half  <= in_luma && dir_beat[0];
      row_step   <= in_luma && !dir_beat[0] && !in_first_row;
      pair_step  <= in_luma && !dir_beat[0] && !in_first_row && !in_row[0];
      unit_end   <= in_luma && (dir_beat == 5'd15);
      chroma_end <= dir_valid && (dir_beat == 5'd23);
      beat_abort <= dir_abort;
    end
  end

  // x = (sample >> 2) - 128
  logic signed [7:0] in_pixel [4];
  logic signed [8:0] in_pair  [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_pixel[i] = $signed({~dir_samples[10 * i + 9], dir_samples[10 * i + 2 +: 7]});
    end
    in_pair[0] = 9'(in_pixel[0]) + 9'(in_pixel[1]);
    in_pair[1] = 9'(in_pixel[2]) + 9'(in_pixel[3]);
  end

  logic signed [10:0] pixel [4];
  logic signed [10:0] pair  [2];
  logic signed [10:0] quad;
  logic [5:0]         beat_unit;
  logic               beat_parity;
  logic               beat_clk;

  clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (dir_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    row         <= in_row;
    first_row   <= in_first_row;
    beat_unit   <= dir_unit;
    beat_parity <= dir_parity;
    for (int i = 0; i < 4; i++) begin
      pixel[i] <= 11'(in_pixel[i]);
    end
    pair[0]     <= 11'(in_pair[0]);
    pair[1]     <= 11'(in_pair[1]);
    quad        <= 11'(in_pair[0]) + 11'(in_pair[1]);
  end

  // ==========================================================================
  // Drain sequence
  // ==========================================================================

  // The partial sums of each direction sit in a chain ordered by line, and a
  // chain steps at the first beat of a row, sending its completed line to the
  // squarer. After row 7 the chains drain one line a cycle while the chroma
  // beats pass. Phase 9 sends the last row sum and phase 15 takes the costs.
  logic [4:0] phase;
  logic [4:0] phase_next;
  logic       unit_whole;
  logic       drain;
  logic       drain_first;
  logic       drain_second;
  logic       drain_start;
  logic       last_row_sum;
  logic       snapshot;

  // A cut superblock abandons only a unit whose chroma beats are still
  // missing, because the next superblock's beats may already follow a whole
  // unit that is draining.
  always_comb begin
    if (beat_abort && !unit_whole) begin
      phase_next = 5'd0;
    end else if (unit_end) begin
      phase_next = 5'd1;
    end else if ((phase == 5'd0) || (phase == 5'd15)) begin
      phase_next = 5'd0;
    end else begin
      phase_next = phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= 5'd0;
      drain        <= 1'b0;
      drain_first  <= 1'b0;
      drain_second <= 1'b0;
      drain_start  <= 1'b0;
      last_row_sum <= 1'b0;
      snapshot     <= 1'b0;
    end else begin
      phase        <= phase_next;
      drain        <= (phase_next >= 5'd1) && (phase_next <= 5'd8);
      drain_first  <= (phase_next >= 5'd1) && (phase_next <= 5'd4);
      drain_second <= (phase_next >= 5'd5) && (phase_next <= 5'd8);
      drain_start  <= phase_next == 5'd1;
      last_row_sum <= phase_next == 5'd9;
      snapshot     <= phase_next == 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_whole <= 1'b0;
    end else if (unit_end) begin
      unit_whole <= 1'b0;
    end else if (chroma_end) begin
      unit_whole <= 1'b1;
    end
  end

  // ==========================================================================
  // Partial sum chains
  // ==========================================================================

  // Rising chains add column j at place j, falling chains at place 7 - j.
  //   rise[0] direction 0, line i + j, steps every row
  //   rise[1] direction 7, line i/2 + j, steps every second row
  //   rise[2] direction 6, line j, never steps before the drain
  //   fall[0] direction 4, line 7 + i - j, steps every row
  //   fall[1] direction 5, line 3 - i/2 + j, steps every second row
  logic signed [10:0] rise      [3][8];
  logic signed [10:0] rise_next [3][8];
  logic signed [10:0] fall      [2][8];
  logic signed [10:0] fall_next [2][8];
  logic               rise_step [3];
  logic               fall_step [2];

  assign rise_step[0] = row_step;
  assign rise_step[1] = pair_step;
  assign rise_step[2] = 1'b0;
  assign fall_step[0] = row_step;
  assign fall_step[1] = pair_step;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        rise_next[c][k] = rise[c][k];
      end
      if (drain) begin
        for (int k = 0; k < 7; k++) begin
          rise_next[c][k] = rise[c][k + 1];
        end
        rise_next[c][7] = '0;
      end else if (low_half && first_row) begin
        for (int k = 0; k < 4; k++) begin
          rise_next[c][k]     = pixel[k];
          rise_next[c][k + 4] = '0;
        end
      end else if (low_half && rise_step[c]) begin
        for (int k = 0; k < 4; k++) begin
          rise_next[c][k] = rise[c][k + 1] + pixel[k];
        end
        for (int k = 4; k < 7; k++) begin
          rise_next[c][k] = rise[c][k + 1];
        end
        rise_next[c][7] = '0;
      end else if (low_half) begin
        for (int k = 0; k < 4; k++) begin
          rise_next[c][k] = rise[c][k] + pixel[k];
        end
      end else if (high_half) begin
        for (int k = 0; k < 4; k++) begin
          rise_next[c][k + 4] = rise[c][k + 4] + pixel[k];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        fall_next[c][k] = fall[c][k];
      end
      if (drain) begin
        for (int k = 0; k < 7; k++) begin
          fall_next[c][k] = fall[c][k + 1];
        end
        fall_next[c][7] = '0;
      end else if (low_half && first_row) begin
        for (int k = 0; k < 4; k++) begin
          fall_next[c][7 - k] = pixel[k];
          fall_next[c][k]     = '0;
        end
      end else if (low_half && fall_step[c]) begin
        for (int k = 0; k < 4; k++) begin
          fall_next[c][k] = fall[c][k + 1];
        end
        fall_next[c][7] = pixel[0];
        for (int k = 1; k < 4; k++) begin
          fall_next[c][7 - k] = fall[c][8 - k] + pixel[k];
        end
      end else if (low_half) begin
        for (int k = 0; k < 4; k++) begin
          fall_next[c][7 - k] = fall[c][7 - k] + pixel[k];
        end
      end else if (high_half) begin
        for (int k = 0; k < 4; k++) begin
          fall_next[c][3 - k] = fall[c][3 - k] + pixel[k];
        end
      end
    end
  end

  // Column pairs. Direction 1 (line i + j/2) steps at the first beat of a
  // row. Direction 3 (line 3 + i - j/2) keeps one extra place and steps at the
  // second beat instead, so the two never send a line in the same cycle and
  // share one squarer.
  logic signed [10:0] up_pair        [4];
  logic signed [10:0] up_pair_next   [4];
  logic signed [10:0] down_pair      [5];
  logic signed [10:0] down_pair_next [5];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      up_pair_next[k] = up_pair[k];
    end
    if (drain) begin
      for (int k = 0; k < 3; k++) begin
        up_pair_next[k] = up_pair[k + 1];
      end
      up_pair_next[3] = '0;
    end else if (low_half && first_row) begin
      up_pair_next[0] = pair[0];
      up_pair_next[1] = pair[1];
      up_pair_next[2] = '0;
      up_pair_next[3] = '0;
    end else if (low_half) begin
      up_pair_next[0] = up_pair[1] + pair[0];
      up_pair_next[1] = up_pair[2] + pair[1];
      up_pair_next[2] = up_pair[3];
      up_pair_next[3] = '0;
    end else if (high_half) begin
      up_pair_next[2] = up_pair[2] + pair[0];
      up_pair_next[3] = up_pair[3] + pair[1];
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      down_pair_next[k] = down_pair[k];
    end
    if (drain_second) begin
      for (int k = 0; k < 4; k++) begin
        down_pair_next[k] = down_pair[k + 1];
      end
      down_pair_next[4] = '0;
    end else if (low_half && first_row) begin
      down_pair_next[0] = '0;
      down_pair_next[1] = '0;
      down_pair_next[2] = '0;
      down_pair_next[3] = pair[1];
      down_pair_next[4] = pair[0];
    end else if (low_half) begin
      down_pair_next[3] = down_pair[3] + pair[1];
      down_pair_next[4] = down_pair[4] + pair[0];
    end else if (high_half) begin
      down_pair_next[0] = down_pair[1] + pair[1];
      down_pair_next[1] = down_pair[2] + pair[0];
      down_pair_next[2] = down_pair[3];
      down_pair_next[3] = down_pair[4];
      down_pair_next[4] = '0;
    end
  end

  // direction 2: one row sum
  logic signed [10:0] row_sum;
  logic signed [10:0] row_sum_next;

  always_comb begin
    row_sum_next = row_sum;
    if (low_half) begin
      row_sum_next = quad;
    end else if (high_half) begin
      row_sum_next = row_sum + quad;
    end
  end

  logic chain_clk;

  clock_gate u_cg_chain (
    .clk         (clk),
    .enable      (luma_beat || drain),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 3; c++) begin
        rise[c][k] <= rise_next[c][k];
      end
      for (int c = 0; c < 2; c++) begin
        fall[c][k] <= fall_next[c][k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      up_pair[k] <= up_pair_next[k];
    end
    for (int k = 0; k < 5; k++) begin
      down_pair[k] <= down_pair_next[k];
    end
    row_sum <= row_sum_next;
  end

  // ==========================================================================
  // Lines to the squarers
  // ==========================================================================

  // Six squarers: directions 0, 4, 5 and 7 each have one, 1 and 3 share one,
  // and 2 and 6 share one (the row sums leave during the rows, the column sums
  // in the drain, and the last row sum in phase 9). Each line carries its
  // length n as n - 1, which selects the weight 840 / n.
  localparam int SQUARERS = 6;

  logic               line_valid  [SQUARERS];
  logic               line_first  [SQUARERS];
  logic signed [10:0] line_value  [SQUARERS];
  logic [2:0]         line_length [SQUARERS];
  logic               line_second [SQUARERS];

  // line length code of the odd directions, lines 0 to 10
  function automatic logic [2:0] odd_length(input logic [3:0] line);
    case (line)
      4'd0, 4'd10: odd_length = 3'd1;
      4'd1, 4'd9:  odd_length = 3'd3;
      4'd2, 4'd8:  odd_length = 3'd5;
      default:     odd_length = 3'd7;
    endcase
  endfunction

  logic [3:0] drain_line;
  logic [2:0] diagonal_length;

  assign drain_line      = phase[3:0];
  assign diagonal_length = drain ? 3'(4'd8 - drain_line) : row - 3'd1;

  always_comb begin
    // directions 0 and 4: line i - 1 in the rows, lines 7 to 14 in the drain
    line_valid[0]  = row_step || drain;
    line_first[0]  = row_step && (row == 3'd1);
    line_value[0]  = rise[0][0];
    line_length[0] = diagonal_length;
    line_second[0] = 1'b0;

    line_valid[1]  = row_step || drain;
    line_first[1]  = row_step && (row == 3'd1);
    line_value[1]  = fall[0][0];
    line_length[1] = diagonal_length;
    line_second[1] = 1'b0;

    // direction 5: lines 10, 9, 8 in the rows, lines 7 to 0 in the drain
    line_valid[2]  = pair_step || drain;
    line_first[2]  = pair_step && (row == 3'd2);
    line_value[2]  = fall[1][0];
    line_length[2] = drain ? odd_length(4'd8 - drain_line) : odd_length(4'd11 - {2'b00, row[2:1]});
    line_second[2] = 1'b0;

    // direction 7: lines 0, 1, 2 in the rows, lines 3 to 10 in the drain
    line_valid[3]  = pair_step || drain;
    line_first[3]  = pair_step && (row == 3'd2);
    line_value[3]  = rise[1][0];
    line_length[3] = drain ? odd_length(drain_line + 4'd2) : odd_length({2'b00, row[2:1]} - 4'd1);
    line_second[3] = 1'b0;

    // directions 1 and 3
    line_valid[4]  = row_step || (high_half && !first_row) || drain;
    line_first[4]  = luma_beat && (row == 3'd1);
    line_second[4] = high_half || drain_second;
    line_value[4]  = line_second[4] ? down_pair[0] : up_pair[0];
    if (drain_first) begin
      line_length[4] = odd_length(drain_line + 4'd6);
    end else if (drain_second) begin
      line_length[4] = odd_length(drain_line + 4'd2);
    end else begin
      line_length[4] = odd_length({1'b0, row} - 4'd1);
    end

    // directions 2 and 6
    line_valid[5]  = row_step || drain || last_row_sum;
    line_first[5]  = (row_step && (row == 3'd1)) || drain_start;
    line_second[5] = drain;
    line_value[5]  = drain ? rise[2][0] : row_sum;
    line_length[5] = 3'd7;
  end

  // ==========================================================================
  // Squares and weighted costs
  // ==========================================================================

  // pipeline: magnitude, square parts, square, weighted square as two
  // carry-save rows, cost low half, cost high half
  logic [SQUARERS-1:0]       magnitude_valid;
  logic [SQUARERS-1:0]       part_valid;
  logic [SQUARERS-1:0]       square_valid;
  logic [SQUARERS-1:0]       weight_valid;
  logic [SQUARERS-1:0][10:0] magnitude;
  logic [SQUARERS-1:0][2:0]  magnitude_length;
  logic [SQUARERS-1:0]       magnitude_first;
  logic [SQUARERS-1:0]       magnitude_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SQUARERS; s++) begin
        magnitude_valid[s] <= 1'b0;
        part_valid[s]      <= 1'b0;
        square_valid[s]    <= 1'b0;
        weight_valid[s]    <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SQUARERS; s++) begin
        magnitude_valid[s] <= line_valid[s];
        part_valid[s]      <= magnitude_valid[s];
        square_valid[s]    <= part_valid[s];
        weight_valid[s]    <= square_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      magnitude[s]        <= line_value[s][10] ? 11'(-line_value[s]) : 11'(line_value[s]);
      magnitude_length[s] <= line_length[s];
      magnitude_first[s]  <= line_first[s];
      magnitude_second[s] <= line_second[s];
    end
  end

  // The square of m = 64 h + l is (h^2 << 12 | l^2) + (h l << 7). The first
  // stage forms the three small products, the second adds them.
  logic [SQUARERS-1:0][9:0]  part_high;
  logic [SQUARERS-1:0][10:0] part_cross;
  logic [SQUARERS-1:0][11:0] part_low;
  logic [SQUARERS-1:0][2:0]  part_length;
  logic [SQUARERS-1:0]       part_first;
  logic [SQUARERS-1:0]       part_second;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      logic [10:0] value;
      logic [4:0]  high;
      logic [5:0]  low;
      value = magnitude[s];
      high  = value[10:6];
      low   = value[5:0];
      part_high[s]   <= {5'd0, high} * {5'd0, high};
      part_cross[s]  <= {6'd0, high} * {5'd0, low};
      part_low[s]    <= {6'd0, low} * {6'd0, low};
      part_length[s] <= magnitude_length[s];
      part_first[s]  <= magnitude_first[s];
      part_second[s] <= magnitude_second[s];
    end
  end

  // a line sum is at most 1,024 in magnitude, so the square fits 21 bits
  logic [SQUARERS-1:0][20:0] square_value;
  logic [SQUARERS-1:0][2:0]  square_length;
  logic [SQUARERS-1:0]       square_first;
  logic [SQUARERS-1:0]       square_second;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      square_value[s]  <= 21'({part_high[s], part_low[s]}) + {3'd0, part_cross[s], 7'd0};
      square_length[s] <= part_length[s];
      square_first[s]  <= part_first[s];
      square_second[s] <= part_second[s];
    end
  end

  // The weight 840 / n is a sum of at most four powers of two:
  //   840 = 512 + 256 + 64 + 8     420 = 256 + 128 + 32 + 4
  //   280 = 256 + 16 + 8           210 = 128 + 64 + 16 + 2
  //   168 = 128 + 32 + 8           140 = 128 + 8 + 4
  //   120 = 64 + 32 + 16 + 8       105 = 64 + 32 + 8 + 1
  // The four shifted squares are reduced to two rows without a carry chain.
  function automatic logic [1:0][29:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [3:0][29:0] weight_terms(input logic [20:0] value, input logic [2:0] length);
    logic [29:0] v;
    v = 30'(value);
    case (length)
      3'd0:    return {v << 9, v << 8, v << 6, v << 3};
      3'd1:    return {v << 8, v << 7, v << 5, v << 2};
      3'd2:    return {v << 8, v << 4, v << 3, 30'd0};
      3'd3:    return {v << 7, v << 6, v << 4, v << 1};
      3'd4:    return {v << 7, v << 5, v << 3, 30'd0};
      3'd5:    return {v << 7, v << 3, v << 2, 30'd0};
      3'd6:    return {v << 6, v << 5, v << 4, v << 3};
      default: return {v << 6, v << 5, v << 3, v};
    endcase
  endfunction

  logic [SQUARERS-1:0][29:0] weight_sum;
  logic [SQUARERS-1:0][29:0] weight_carry;
  logic [SQUARERS-1:0]       weight_first;
  logic [SQUARERS-1:0]       weight_second;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      logic [3:0][29:0] term;
      logic [1:0][29:0] level1;
      logic [1:0][29:0] level2;
      term   = weight_terms(square_value[s], square_length[s]);
      level1 = compress(term[0], term[1], term[2]);
      level2 = compress(level1[0], level1[1], term[3]);
      weight_sum[s]    <= level2[0];
      weight_carry[s]  <= level2[1];
      weight_first[s]  <= square_first[s];
      weight_second[s] <= square_second[s];
    end
  end

  // The cost adds both rows, bits 14:0 in one cycle and bits 29:15 in the
  // next, with the two carries out of bit 14 passed between them. The high
  // half repeats each step of the low half one cycle later. The first line
  // of each direction starts its cost from zero, so nothing of a unit that
  // was cut remains.
  localparam int SPLIT = 15;

  logic [SQUARERS-1:0][29:SPLIT] upper_sum;
  logic [SQUARERS-1:0][29:SPLIT] upper_carry;
  logic [SQUARERS-1:0]           upper_valid;
  logic [SQUARERS-1:0]           upper_first;
  logic [SQUARERS-1:0]           upper_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SQUARERS; s++) begin
        upper_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SQUARERS; s++) begin
        upper_valid[s] <= weight_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      logic [29:0] sum_word;
      logic [29:0] carry_word;
      sum_word        = weight_sum[s];
      carry_word      = weight_carry[s];
      upper_sum[s]    <= sum_word[29:SPLIT];
      upper_carry[s]  <= carry_word[29:SPLIT];
      upper_first[s]  <= weight_first[s];
      upper_second[s] <= weight_second[s];
    end
  end

  // squarer of each direction
  function automatic int cost_source(input int direction);
    case (direction)
      1, 3:    return 4;
      2, 6:    return 5;
      4:       return 1;
      5:       return 2;
      7:       return 3;
      default: return 0;
    endcase
  endfunction

  // direction 1 or 2 takes the first line of a shared squarer, 3 or 6 the second
  function automatic logic cost_takes(input int direction, input logic valid, input logic second);
    case (direction)
      1, 2:    return valid && !second;
      3, 6:    return valid && second;
      default: return valid;
    endcase
  endfunction

  logic [29:0] cost [8];

  for (genvar d = 0; d < 8; d++) begin : g_cost
    localparam int S = cost_source(d);

    logic [SPLIT-1:0] cost_low;
    logic [29:SPLIT]  cost_high;
    logic [SPLIT-1:0] low_base;
    logic [29:SPLIT]  high_base;
    logic [1:0][29:0] low_rows;
    logic [1:0][29:0] high_rows;
    logic [SPLIT:0]   low_total;
    logic [1:0]       low_carry;

    // three rows to two, then one carry-propagate add per half
    assign low_base  = weight_first[S] ? '0 : cost_low;
    assign low_rows  = compress(30'(low_base), 30'(weight_sum[S][SPLIT-1:0]), 30'(weight_carry[S][SPLIT-1:0]));
    assign low_total = {1'b0, low_rows[0][SPLIT-1:0]} + {1'b0, low_rows[1][SPLIT-1:0]};

    assign high_base = upper_first[S] ? '0 : cost_high;
    assign high_rows = compress({high_base, {SPLIT{1'b0}}}, {upper_sum[S], {SPLIT{1'b0}}}, {upper_carry[S], {SPLIT{1'b0}}});

    always_ff @(posedge clk) begin
      if (cost_takes(d, weight_valid[S], weight_second[S])) begin
        cost_low  <= low_total[SPLIT-1:0];
        low_carry <= {low_rows[1][SPLIT], low_total[SPLIT]};
      end
      if (cost_takes(d, upper_valid[S], upper_second[S])) begin
        cost_high <= high_rows[0][29:SPLIT] + {high_rows[1][29:SPLIT+1], low_carry[1]} + (30 - SPLIT)'(low_carry[0]);
      end
    end

    assign cost[d] = {cost_high, cost_low};
  end

  // ==========================================================================
  // Best direction and variance class
  // ==========================================================================

  // The costs are held while the next unit builds its own. The best
  // direction is found one cost every two cycles, first on ties: a cost is
  // read into a register, its halves are compared with the best so far, and
  // the best is taken over in the next cycle.
  logic [7:0][29:0] held;
  logic             held_clk;
  logic [5:0]       held_unit;
  logic             held_parity;
  logic [5:0]       write_unit;
  logic             write_parity;

  clock_gate u_cg_held (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int d = 0; d < 8; d++) begin
      held[d] <= cost[d];
    end
    held_unit   <= write_unit;
    held_parity <= write_parity;
  end

  always_ff @(posedge clk) begin
    if (unit_end) begin
      write_unit   <= beat_unit;
      write_parity <= beat_parity;
    end
  end

  // pick phase 2 d + 1 reads cost d, 2 d + 2 compares its halves, 2 d + 3
  // takes it over; phase 18 reads the cost across from the best, 19 and 20
  // subtract it in two halves, 21 forms the entry and 22 writes the table
  logic [4:0]  pick_phase;
  logic [2:0]  pick;
  logic [29:0] picked;
  logic [29:0] best_cost;
  logic [2:0]  best_direction;
  logic        upper_greater;
  logic        upper_equal;
  logic        lower_greater;
  logic [5:0]  lower_difference;
  logic [19:0] variance;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_phase <= 5'd0;
    end else if (snapshot) begin
      pick_phase <= 5'd1;
    end else if (pick_phase == 5'd22) begin
      pick_phase <= 5'd0;
    end else if (pick_phase != 5'd0) begin
      pick_phase <= pick_phase + 5'd1;
    end
  end

  assign pick = (pick_phase == 5'd18) ? best_direction + 3'd4 : 3'((pick_phase - 5'd1) >> 1);

  always_ff @(posedge clk) begin
    if (pick_phase <= 5'd18) begin
      picked <= held[pick];
    end
    upper_greater <= picked[29:15] > best_cost[29:15];
    upper_equal   <= picked[29:15] == best_cost[29:15];
    lower_greater <= picked[14:0] > best_cost[14:0];
    if (pick_phase == 5'd1) begin
      best_cost      <= '0;
      best_direction <= '0;
    end else if ((pick_phase[0] == 1'b1) && (pick_phase <= 5'd17)
                 && (upper_greater || (upper_equal && lower_greater))) begin
      best_cost      <= picked;
      best_direction <= 3'(pick_phase[4:1] - 4'd1);
    end
    if (pick_phase == 5'd19) begin
      lower_difference <= 6'(({1'b0, best_cost[14:0]} - {1'b0, picked[14:0]}) >> 10);
    end
    if (pick_phase == 5'd20) begin
      variance <= 20'({best_cost[29:15] - picked[29:15] - {14'd0, lower_difference[5]}, lower_difference[4:0]});
    end
  end

  logic [3:0] variance_class;
  logic [3:0] variance_log;

  always_comb begin
    variance_log = 4'd0;
    for (int b = 1; b < 14; b++) begin
      if (variance[b + 6]) begin
        variance_log = 4'(b);
      end
    end
    if (variance == 20'd0) begin
      variance_class = 4'd0;
    end else if (variance[19:6] == 14'd0) begin
      variance_class = 4'd1;
    end else if (variance_log >= 4'd12) begin
      variance_class = 4'd13;
    end else begin
      variance_class = variance_log + 4'd1;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  // the entry is registered once before it fans out to every table entry
  logic       write_entry;
  logic [6:0] entry_value;

  assign write_entry = pick_phase == 5'd22;

  always_ff @(posedge clk) begin
    if (pick_phase == 5'd21) begin
      entry_value <= {best_direction, variance_class};
    end
  end

  logic [6:0] table_entry [128];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar u = 0; u < 64; u++) begin : g_unit
      logic entry_clk;

      clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (write_entry && (held_parity == 1'(p)) && (held_unit == 6'(u))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [6:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= entry_value;
      end

      assign table_entry[64 * p + u] = entry;
    end
  end

  assign {rd_dir_a, rd_vc_a} = table_entry[{rd_parity_a, rd_unit_a}];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [6:0] entry;
      entry                 = table_entry[{rd_parity_c, rd_row_c, 3'(c)}];
      rd_beat_c[8 * c +: 8] = {1'b0, entry[3:0], entry[6:4]};
    end
  end

endmodule
