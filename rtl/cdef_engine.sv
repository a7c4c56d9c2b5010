// ============================================================================
// cdef_engine.sv
// CDEF trial dispatch, filter lanes and error sums
// ============================================================================

module cdef_engine
  import amasya_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // current step
  input  logic                cur_valid,
  input  logic [12:0]         cur_index,
  input  logic [1:0]          cur_plane,
  input  logic [5:0]          cur_row,
  input  logic [5:0]          cur_col,
  input  logic [24:0][9:0]    cur_win,
  input  logic [24:0]         cur_avail,
  input  logic [9:0]          cur_src,
  input  logic                cur_in_frame,
  input  logic                cur_slot,
  input  logic                cur_sb_parity,

  // next step
  input  logic                nxt_valid,
  input  logic [1:0]          nxt_plane,
  input  logic [5:0]          nxt_row,
  input  logic [5:0]          nxt_col,
  input  logic [24:0][9:0]    nxt_win,
  input  logic [24:0]         nxt_avail,
  input  logic [9:0]          nxt_src,
  input  logic                nxt_in_frame,

  output logic                cdef_step_done,

  // frame slots
  input  preset_t [1:0][7:0]  slot_presets,
  input  logic [1:0][1:0]     slot_damping,

  // direction table
  output logic                rd_parity_a,
  output logic [5:0]          rd_unit_a,
  input  logic [2:0]          rd_dir_a,
  input  logic [3:0]          rd_vc_a,

  // results
  output logic                unit_push,
  output logic [63:0]         unit_word,
  input  logic [4:0]          plane_idx,
  output logic [31:0]         plane_sum,
  output logic                cdef_sums_valid,
  input  logic                sums_taken
);

  // With 4 or 8 lanes the trials of a cycle never straddle two steps.
  localparam bit STRADDLE = (8 % LANES) != 0;

  localparam int TAG_BITS  = 8;
  localparam int DESC_BITS = 1 + 3 + 2 * TAG_BITS;

  // step tag bits, shared with cdef_accum
  localparam int TAG_IN_FRAME   = 0;
  localparam int TAG_LUMA       = 1;
  localparam int TAG_UNIT_LOAD  = 2;
  localparam int TAG_RUN_END    = 3;
  localparam int TAG_UNIT_DONE  = 4;
  localparam int TAG_PLANE_LOAD = 5;
  localparam int TAG_PLANE_END  = 6;
  localparam int TAG_LAST       = 7;

  // Cdef_Directions: offset of tap k = 0 or 1 along direction d, as
  // 5 x row + column in the 5 x 5 centre
  function automatic int direction_offset(input int direction, input int k);
    case (direction)
      0:       return (k == 0) ? -5 + 1 : -10 + 2;
      1:       return (k == 0) ?  0 + 1 :  -5 + 2;
      2:       return (k == 0) ?  0 + 1 :   0 + 2;
      3:       return (k == 0) ?  0 + 1 :   5 + 2;
      4:       return (k == 0) ?  5 + 1 :  10 + 2;
      5:       return (k == 0) ?  5 + 0 :  10 + 1;
      6:       return (k == 0) ?  5 + 0 :  10 + 0;
      default: return (k == 0) ?  5 + 0 :  10 - 1;
    endcase
  endfunction

  // Window entry of lane tap t for direction d. Taps 0 to 3 are the primary
  // pairs k = 0 and 1, taps 4 to 11 the secondary quads of k = 0 and 1 along
  // d + 2 and d - 2, each as the + and - offset.
  function automatic int tap_entry(input int direction, input int tap);
    int k;
    int sign;
    int line;
    if (tap < 4) begin
      k    = tap / 2;
      sign = (tap % 2 == 0) ? 1 : -1;
      line = direction;
    end else begin
      k    = (tap - 4) / 4;
      sign = (tap % 2 == 0) ? 1 : -1;
      line = ((tap - 4) % 4 < 2) ? (direction + 2) % 8 : (direction + 6) % 8;
    end
    return 12 + sign * direction_offset(line, k);
  endfunction

  // unit of a step index: strips of 768 steps, 512 luma then 128 U and 128 V
  function automatic logic [5:0] step_unit(input logic [12:0] index);
    logic [4:0] group;
    logic [2:0] strip;
    logic       chroma;
    group  = index[12:8];
    strip  = 3'(group / 5'd3);
    chroma = (group % 5'd3) == 5'd2;
    return {strip, chroma ? index[4:2] : index[5:3]};
  endfunction

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // Trial k = 8 x step + preset runs on lane k mod LANES in cycle k / LANES
  // of the superblock. base_step and base_offset name the first trial of the
  // cycle, which issues when the window holds that step, and the next step
  // too if the cycle reaches into it. The lanes past the superblock's last
  // trial stay idle in its last cycle.
  localparam logic [12:0] LAST_STEP = 13'(SB_STEPS - 1);

  logic [12:0] base_step;
  logic [2:0]  base_offset;
  logic        lookup_ready;
  logic [6:0]  current_unit;
  logic [6:0]  next_unit;

  logic [3:0]  offset_end;
  logic        crossing;
  logic        straddle;
  logic        last_step;
  logic        aligned;
  logic        issue;

  // the next step's distances are registered, for a trial that reaches into it
  logic        next_ready;

  assign offset_end = {1'b0, base_offset} + 4'(LANES);
  assign crossing   = offset_end >= 4'd8;
  assign straddle   = offset_end > 4'd8;
  assign last_step  = cur_index == LAST_STEP;
  assign aligned    = cur_valid && (cur_index == base_step);
  assign issue      = aligned && lookup_ready && (!STRADDLE || !straddle || last_step || next_ready);

  assign cdef_step_done = cur_valid && (!aligned || (issue && crossing));

  // one table read: the first unit at a superblock start, then two steps ahead
  assign rd_parity_a = cur_sb_parity;
  assign rd_unit_a   = lookup_ready ? step_unit(base_step + 13'd2) : step_unit(base_step);

  logic [12:0] base_step_next;
  logic [2:0]  base_offset_next;
  logic        lookup_ready_next;

  always_comb begin
    base_step_next    = base_step;
    base_offset_next  = base_offset;
    lookup_ready_next = lookup_ready;
    if (aligned && !lookup_ready) begin
      lookup_ready_next = 1'b1;
    end else if (issue && crossing && last_step) begin
      base_step_next    = '0;
      base_offset_next  = '0;
      lookup_ready_next = 1'b0;
    end else if (issue && crossing) begin
      base_step_next    = base_step + 13'd1;
      base_offset_next  = 3'(offset_end - 4'd8);
    end else if (issue) begin
      base_offset_next  = 3'(offset_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_step    <= '0;
      base_offset  <= '0;
      lookup_ready <= 1'b0;
    end else begin
      base_step    <= base_step_next;
      base_offset  <= base_offset_next;
      lookup_ready <= lookup_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned && !lookup_ready) begin
      current_unit <= {rd_dir_a, rd_vc_a};
      next_unit    <= {rd_dir_a, rd_vc_a};
    end else if (issue && crossing) begin
      current_unit <= next_unit;
      next_unit    <= {rd_dir_a, rd_vc_a};
    end
  end

  // ==========================================================================
  // Tap distances
  // ==========================================================================

  // The window fills the current step only from the next one, so the tap
  // distances are formed from the next step and registered. The current
  // step's register loads them in every cycle in which the current step needs
  // no more trials, and so holds each step from the cycle in which it becomes
  // current. Trials that reach into the next step read a second register.

  // neighbour e of the 5 x 5 centre, skipping the sample itself
  function automatic int neighbour(input int entry);
    return (entry < 12) ? entry : entry - 1;
  endfunction

  // taps as distance and sign, an unavailable neighbour counting as distance 0
  logic [23:0][10:0] next_distance;
  logic [10:0]       next_offset;

  always_comb begin
    for (int e = 0; e < 25; e++) begin
      if (e != 12) begin
        if (!nxt_avail[e]) begin
          next_distance[neighbour(e)] = 11'd0;
        end else if (nxt_win[e] < nxt_win[12]) begin
          next_distance[neighbour(e)] = {1'b1, nxt_win[12] - nxt_win[e]};
        end else begin
          next_distance[neighbour(e)] = {1'b0, nxt_win[e] - nxt_win[12]};
        end
      end
    end
  end

  assign next_offset = {1'b0, nxt_win[12]} - {1'b0, nxt_src};

  logic [23:0][10:0] current_distance;
  logic [10:0]       current_offset;
  logic              current_chroma;
  logic              current_clk;

  clock_gate u_cg_current (
    .clk         (clk),
    .enable      (!cur_valid || cdef_step_done),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_distance <= next_distance;
    current_offset   <= next_offset;
    current_chroma   <= nxt_plane != 2'd0;
  end

  // Register 0 holds the current step and register 1 the next one. Only the
  // lanes that can take a trial of the next step read register 1.
  localparam int STEPS = STRADDLE ? 2 : 1;

  logic [STEPS-1:0][23:0][10:0] step_distance;
  logic [STEPS-1:0][10:0]       step_offset;
  logic [STEPS-1:0]             step_chroma;
  logic [STEPS-1:0][2:0]        step_dir;

  assign step_distance[0] = current_distance;
  assign step_offset[0]   = current_offset;
  assign step_chroma[0]   = current_chroma;
  assign step_dir[0]      = current_unit[6:4];

  if (STRADDLE) begin : g_ahead
    logic [23:0][10:0] ahead_distance;
    logic [10:0]       ahead_offset;
    logic              ahead_chroma;
    logic              ahead_clk;

    // The window moves cur_index on by one, so bit 0 shows a move. Trials of
    // the next step wait until its distances are registered, which costs no
    // cycle while every step stays current for at least two cycles.
    logic last_index;
    logic last_valid;
    logic last_nxt_valid;
    logic moved;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_valid     <= 1'b0;
        last_nxt_valid <= 1'b0;
      end else begin
        last_valid     <= cur_valid;
        last_nxt_valid <= nxt_valid;
      end
    end

    always_ff @(posedge clk) begin
      last_index <= cur_index[0];
    end

    assign moved      = !last_valid || (cur_index[0] != last_index);
    assign next_ready = nxt_valid && last_nxt_valid && !moved;

    // the next step can change only with a move or while it is not valid
    clock_gate u_cg_ahead (
      .clk         (clk),
      .enable      (moved || !last_nxt_valid),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      ahead_distance <= next_distance;
      ahead_offset   <= next_offset;
      ahead_chroma   <= nxt_plane != 2'd0;
    end

    assign step_distance[1] = ahead_distance;
    assign step_offset[1]   = ahead_offset;
    assign step_chroma[1]   = ahead_chroma;
    assign step_dir[1]      = next_unit[6:4];
  end else begin : g_alone
    assign next_ready = 1'b0;
  end

  // taps of each register along its step's direction, and along direction 0
  logic [STEPS-1:0][7:0][11:0][10:0] by_direction;
  logic [STEPS-1:0][11:0][10:0]      directed;
  logic [STEPS-1:0][11:0][10:0]      plain;

  for (genvar x = 0; x < STEPS; x++) begin : g_step
    for (genvar d = 0; d < 8; d++) begin : g_direction
      for (genvar t = 0; t < 12; t++) begin : g_tap
        assign by_direction[x][d][t] = step_distance[x][neighbour(tap_entry(d, t))];
      end
    end

    assign directed[x] = by_direction[x][step_dir[x]];
    assign plain[x]    = by_direction[x][0];
  end

  // ==========================================================================
  // Step tags
  // ==========================================================================

  function automatic logic [TAG_BITS-1:0] step_tag(input logic [1:0] plane,
                                                   input logic [5:0] row,
                                                   input logic [5:0] col,
                                                   input logic       in_frame);
    logic [TAG_BITS-1:0] tag;
    logic                luma;
    luma                = plane == 2'd0;
    tag                 = '0;
    tag[TAG_IN_FRAME]   = in_frame;
    tag[TAG_LUMA]       = luma;
    tag[TAG_PLANE_LOAD] = (row == 6'd0) && (col == 6'd0);
    tag[TAG_LAST]       = (plane == 2'd2) && (row == 6'd31) && (col == 6'd31);
    if (luma) begin
      tag[TAG_UNIT_LOAD] = (row[2:0] == 3'd0) && (col[2:0] == 3'd0);
      tag[TAG_RUN_END]   = col[2:0] == 3'd7;
      tag[TAG_PLANE_END] = (row[2:0] == 3'd7) && (col == 6'd63);
    end else begin
      tag[TAG_UNIT_LOAD] = (plane == 2'd1) && (row[1:0] == 2'd0) && (col[1:0] == 2'd0);
      tag[TAG_RUN_END]   = col[1:0] == 2'd3;
      tag[TAG_UNIT_DONE] = (plane == 2'd2) && (row[1:0] == 2'd3) && (col[1:0] == 2'd3);
      tag[TAG_PLANE_END] = (row[1:0] == 2'd3) && (col == 6'd31);
    end
    return tag;
  endfunction

  logic [TAG_BITS-1:0]  cur_tag;
  logic [TAG_BITS-1:0]  nxt_tag;
  logic [DESC_BITS-1:0] descriptor;

  assign cur_tag    = step_tag(cur_plane, cur_row, cur_col, cur_in_frame);
  assign nxt_tag    = step_tag(nxt_plane, nxt_row, nxt_col, nxt_in_frame);
  assign descriptor = {nxt_tag, cur_tag, base_offset, issue};

  // ==========================================================================
  // Lanes
  // ==========================================================================

  preset_t [7:0] presets;
  logic [1:0]    damping;

  assign presets = slot_presets[cur_slot];
  assign damping = slot_damping[cur_slot];

  logic [LANES-1:0][19:0] lane_error;
  logic [DESC_BITS-1:0]   trial_descriptor;

  // Each lane keeps its preset index and preset registered, so that the preset
  // select stays off the strength path. The index only holds, moves on by
  // LANES, or restarts at the lane's own number with the superblock.
  logic restart;
  logic advance;

  assign restart = (aligned && !lookup_ready) || (issue && crossing && last_step);
  assign advance = issue && !restart;

  // When LANES divides 8, the low log2(LANES) bits of a lane's index always
  // equal those of the lane number. They are constants here and only the
  // upper bits are registered, because synthesis removes the constant
  // flip-flops and the sign-off rtl check listed their free RTL copies among
  // its unproved registers.
  localparam int INDEX_FIXED = STRADDLE ? 0 : $clog2(LANES);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [2:0] LANE_INDEX = 3'(l);

    logic [2:0]        preset_index;
    logic [2:0]        preset_step;
    preset_t           preset;
    logic              use_next;
    logic              chroma;
    logic              primary_zero;
    logic [11:0][10:0] taps;

    assign preset_step = preset_index + 3'(LANES);

    if (INDEX_FIXED == 3) begin : g_index_fixed
      assign preset_index = LANE_INDEX;
    end else begin : g_index_stepped
      logic [2-INDEX_FIXED:0] index_high;

      always_ff @(posedge clk) begin
        if (restart)
          index_high <= LANE_INDEX[2:INDEX_FIXED];
        else if (advance)
          index_high <= preset_step[2:INDEX_FIXED];
      end

      always_comb begin
        preset_index                = LANE_INDEX;
        preset_index[2:INDEX_FIXED] = index_high;
      end
    end

    always_ff @(posedge clk) begin
      if (restart)
        preset <= presets[l];
      else if (advance)
        preset <= presets[preset_step];
    end

    // the index wrapped past 7: the trial belongs to the next step, which
    // never happens to lane 0
    if (l == 0) begin : g_first
      assign use_next = 1'b0;
    end else begin : g_other
      assign use_next = STRADDLE && (preset_index < 3'(l));
    end

    // a zero primary strength filters along direction 0
    assign chroma       = step_chroma[use_next ? STEPS - 1 : 0];
    assign primary_zero = chroma ? (preset.chroma_primary == 4'd0) : (preset.luma_primary == 4'd0);

    always_comb begin
      case ({use_next, primary_zero})
        2'b00:   taps = directed[0];
        2'b01:   taps = plain[0];
        2'b10:   taps = directed[STEPS-1];
        default: taps = plain[STEPS-1];
      endcase
    end

    logic [11:0][9:0] magnitude;
    logic [11:0]      negative;

    always_comb begin
      for (int t = 0; t < 12; t++) begin
        logic [10:0] tap;
        tap          = taps[t];
        negative[t]  = tap[10];
        magnitude[t] = tap[9:0];
      end
    end

    cdef_lane u_lane (
      .clk                 (clk),
      .in_luma_primary     (preset.luma_primary),
      .in_luma_secondary   (preset.luma_secondary),
      .in_chroma_primary   (preset.chroma_primary),
      .in_chroma_secondary (preset.chroma_secondary),
      .in_damping          (damping),
      .in_chroma           (chroma),
      .in_class            (use_next ? next_unit[3:0] : current_unit[3:0]),
      .in_offset           (step_offset[use_next ? STEPS - 1 : 0]),
      .in_magnitude        (magnitude),
      .in_negative         (negative),
      .out_error           (lane_error[l])
    );
  end

  // Descriptor delay for the nine register stages of cdef_lane. cdef_accum
  // decodes it per preset while the last lane stage squares the error.
  localparam int DESC_DEPTH = 8;

  logic [DESC_DEPTH-1:0][DESC_BITS-2:0] descriptor_pipe;
  logic [DESC_DEPTH-1:0]                issue_pipe;

  always_ff @(posedge clk) begin
    descriptor_pipe <= {descriptor_pipe[DESC_DEPTH-2:0], descriptor[DESC_BITS-1:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pipe <= '0;
    end else begin
      issue_pipe <= {issue_pipe[DESC_DEPTH-2:0], descriptor[0]};
    end
  end

  assign trial_descriptor = {descriptor_pipe[DESC_DEPTH-1], issue_pipe[DESC_DEPTH-1]};

  // ==========================================================================
  // Error sums
  // ==========================================================================

  cdef_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_error   (lane_error),
    .trial_valid  (trial_descriptor[0]),
    .trial_base   (trial_descriptor[3:1]),
    .cur_tag      (trial_descriptor[4 +: TAG_BITS]),
    .nxt_tag      (trial_descriptor[4 + TAG_BITS +: TAG_BITS]),
    .unit_push    (unit_push),
    .unit_word    (unit_word),
    .plane_idx    (plane_idx),
    .plane_sum    (plane_sum),
    .sums_valid   (cdef_sums_valid),
    .sums_taken   (sums_taken)
  );

endmodule
