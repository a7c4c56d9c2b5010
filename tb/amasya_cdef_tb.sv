// ============================================================================
// amasya_cdef_tb.sv
// Self-checking top-level testbench of the statistics engine
// ============================================================================

module amasya_cdef_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int SB_BEATS      = 1536;
  localparam int RECORD_BEATS  = 614;
  localparam int MAX_IN_BEATS  = 65536;
  localparam int MAX_EXP_BEATS = 32768;
  localparam int MAX_RECORDS   = 2048;
  localparam int MAX_FRAMES    = 64;
  localparam int CONFIG_WORDS  = 11;
  localparam int COUNT_WORDS   = 16;
  localparam int MAX_ERRORS    = 25;
  localparam int STALL_CYCLES  = 40000;
  localparam int CYCLES_PER_SB = 30000;
  localparam int BUSY_POLLS    = 400;
  localparam int COPY_AGE      = 40;
  localparam real HCLK_NS      = 2.5;
  localparam int MAX_STARTS    = 64;
  localparam int HOLD_DEPTH    = 2;
  localparam int RESET_CYCLES  = 48;
  localparam int RESET_GAP     = 3;
  localparam int RESET_REACH   = 4;
  localparam int HELD_READS    = 56;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CONTROL_ADDR      = 12'h004;
  localparam logic [11:0] STATUS_ADDR       = 12'h008;
  localparam logic [11:0] ERRORS_ADDR       = 12'h00C;
  localparam logic [11:0] FRAME_SIZE_ADDR   = 12'h010;
  localparam logic [11:0] DAMPING_ADDR      = 12'h014;
  localparam logic [11:0] SGR_ADDR          = 12'h018;
  localparam logic [11:0] PRESET0_ADDR      = 12'h020;
  localparam logic [11:0] COMMIT_FRAME_ADDR = 12'h040;
  localparam logic [11:0] FRAME_COUNT_ADDR  = 12'h044;
  localparam logic [11:0] RECORD_COUNT_ADDR = 12'h048;
  localparam logic [11:0] MISMATCHES_ADDR   = 12'h04C;

  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0040_0040;
  localparam logic [31:0] FRAME_SIZE_MASK  = 32'h1FF8_1FF8;
  localparam logic [31:0] DAMPING_MASK     = 32'h0000_0003;
  localparam logic [31:0] SGR_MASK         = 32'h0FFF_0FFF;
  localparam logic [31:0] PRESET_MASK      = 32'h0000_3F3F;
  localparam logic [63:0] SLOT_BIT         = 64'h0200_0000_0000_0000;

  // commit variants
  localparam int COMMIT_PLAIN       = 0;
  localparam int COMMIT_WRITE_AFTER = 1;
  localparam int COMMIT_REFUSED     = 2;
  localparam int COMMIT_BYTE_LANES  = 3;
  localparam int COMMIT_AS_IS       = 4;

  // commit races
  localparam int RACE_ACCEPTED = 1;
  localparam int RACE_EARLY    = 2;
  localparam int RACE_BOUNDARY = 3;
  localparam int RACE_DELTA    = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;

  logic [63:0] dbk_tdata;
  logic        dbk_tvalid;
  logic        dbk_tready;
  logic        dbk_tlast;
  logic [3:0]  dbk_tuser;

  logic [63:0] src_tdata;
  logic        src_tvalid;
  logic        src_tready;
  logic        src_tlast;
  logic [3:0]  src_tuser;

  logic [63:0] stat_tdata;
  logic        stat_tvalid;
  logic        stat_tready;
  logic        stat_tlast;
  logic        stat_tuser;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // single subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

`ifdef BENCH_LANES
  amasya_cdef #(.LANES(`BENCH_LANES)) dut (.*);
`else
  amasya_cdef dut (.*);
`endif

  // ==========================================================================
  // Run settings and case data
  // ==========================================================================

  string       test_name;
  bit          dump_records;
  string       case_dir;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         hclk_drive_ns;
  bit          setup_done = 0;
  bit          run_finished = 0;
  event        never;
  int          error_count;

  logic [71:0] dbk_mem   [MAX_IN_BEATS];
  logic [71:0] src_mem   [MAX_IN_BEATS];
  logic [71:0] exp_mem   [MAX_EXP_BEATS];
  logic [71:0] late_mem  [MAX_EXP_BEATS];
  logic [31:0] config_mem [MAX_FRAMES * CONFIG_WORDS];
  logic [31:0] count_mem [COUNT_WORDS];

  int          stream_beats [2];
  int          exp_beats;
  int          n_frames;
  int          n_optional;
  int          trigger_beat;
  int          first_frame_beats;
  bit          have_late;
  bit          have_final_counts;

  int          exp_records;
  int          exp_rec_start [MAX_RECORDS];
  int          exp_rec_len   [MAX_RECORDS];

  int          n_starts      [2];
  int          start_beat    [2][MAX_STARTS];
  int          start_partner [2][MAX_STARTS];
  int          start_joint   [2][MAX_STARTS];
  int          n_joint;
  int          joint_start   [2][MAX_FRAMES];

  int          input_rate [2];
  bit          stat_backpressure;
  bit          core_reset_armed;
  longint      watchdog_cycles;

  // ==========================================================================
  // Core domain state
  // ==========================================================================

  longint      core_cycle;
  longint      last_activity;
  int          reset_edges;
  bit          rst_hold;
  bit          core_reset_trigger;
  int          core_reset_left;
  bit          second_reset_armed;
  longint      second_reset_cycle;
  longint      reset_fall [2];
  longint      reset_rise [2];
  bit          first_cycle_after_release;
  bit          powered_up;
  int          epoch;

  bit          dbk_fire;
  bit          src_fire;
  bit          stat_fire;
  int          stream_index [2];
  bit          stream_valid [2];
  logic [71:0] stream_beat  [2];
  logic [31:0] lfsr [3];
  int          stall_left;

  int          frames_released;
  bit          start_seen  [2][MAX_STARTS];
  longint      start_cycle [2][MAX_STARTS];
  bit          race_armed;
  longint      race_release_cycle;
  int          race_release_frames;
  int          frames_paired;
  longint      paired_cycle [MAX_FRAMES];
  bit          start_evident [MAX_FRAMES];
  realtime     evident_time  [MAX_FRAMES];
  int          frames_since_reset;
  int          frames_evident;
  realtime     release_time;
  int          frame_number_of   [MAX_FRAMES];
  int          frame_epoch_of    [MAX_FRAMES];
  bit          first_after_reset [MAX_FRAMES];
  bit          race_frame        [MAX_FRAMES];
  int          race_delta        [MAX_FRAMES];
  int          race_mode         [MAX_FRAMES];
  bit          outcome_known     [MAX_FRAMES];
  bit          frame_late        [MAX_FRAMES];
  int          expect_commit_frame;

  bit          stat_hold;
  logic [65:0] stat_held;

  bit          collecting;
  bit          record_cut;
  bit          record_overrun;
  int          record_beats;
  logic [63:0] got [RECORD_BEATS];
  int          exp_ptr;
  int          records_done;
  int          rec_started_since_reset;
  int          rec_done_since_reset;
  int          error_records_since_reset;
  longint      rec_end_cycle [MAX_RECORDS];
  bit          slot_known;
  int          slot_epoch;
  logic [15:0] slot_frame;
  logic        slot_value;

  // ==========================================================================
  // Register port state
  // ==========================================================================

  bit          ahb_checks_on = 0;
  bit          ahb_release_pending;
  int          xfer_count;
  bit          xfer_write [64];
  bit          xfer_sel   [64];
  logic [11:0] xfer_addr  [64];
  logic [2:0]  xfer_size  [64];
  logic [31:0] xfer_wdata [64];
  logic [31:0] xfer_rdata [64];
  longint      xfer_cycle [64];
  logic [31:0] last_mismatches;
  int          last_mismatch_epoch;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    $display("run %s: %0d core cycles, %0d records checked, %0d errors", test_name, core_cycle,
             records_done, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR [%s] at %s: %s", test_name, now_ns(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("frame %0d tag %0d sy %0d sx %0d error %0d slot %0d", header[47:32],
                     header[50:48], header[31:16], header[15:0], header[56], header[57]);
  endfunction

  // ==========================================================================
  // Pseudo-random sources (own generators, reproducible on gates)
  // ==========================================================================

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic logic [11:0] config_addr(input int word);
    if (word == 0)
      return FRAME_SIZE_ADDR;
    if (word == 1)
      return DAMPING_ADDR;
    if (word == 2)
      return SGR_ADDR;
    return PRESET0_ADDR + 12'(4 * (word - 3));
  endfunction

  function automatic logic [31:0] config_mask(input int word);
    if (word == 0)
      return FRAME_SIZE_MASK;
    if (word == 1)
      return DAMPING_MASK;
    if (word == 2)
      return SGR_MASK;
    return PRESET_MASK;
  endfunction

  // entry n of frames.hex, or of commits.hex in the commit race
  function automatic logic [31:0] config_value(input int entry, input int word);
    return config_mem[entry * CONFIG_WORDS + word];
  endfunction

  function automatic int superblocks(input logic [31:0] frame_size);
    int width;
    int height;
    width = frame_size[12:3] == 0 || frame_size[12:3] > 512 ? 512 : int'(frame_size[12:3]);
    height = frame_size[28:19] == 0 || frame_size[28:19] > 512 ? 512 : int'(frame_size[28:19]);
    return ((width + 7) / 8) * ((height + 7) / 8);
  endfunction

  task automatic load_case();
    int file;
    int start;

    case_dir = {"tests/cases/", test_name, "/"};
    file = $fopen({case_dir, "counts.hex"}, "r");
    if (file == 0) begin
      fail({"no case data in ", case_dir});
      finish_run();
    end
    $fclose(file);

    for (int i = 0; i < MAX_IN_BEATS; i++) begin
      dbk_mem[i] = '0;
      src_mem[i] = '0;
    end
    for (int i = 0; i < MAX_EXP_BEATS; i++) begin
      exp_mem[i] = '0;
      late_mem[i] = '1;
    end
    for (int i = 0; i < MAX_FRAMES * CONFIG_WORDS; i++)
      config_mem[i] = '0;
    for (int i = 0; i < COUNT_WORDS; i++)
      count_mem[i] = '1;

    $readmemh({case_dir, "counts.hex"}, count_mem);
    stream_beats[0] = int'(count_mem[0]);
    stream_beats[1] = int'(count_mem[1]);
    exp_beats = int'(count_mem[2]);
    n_frames = int'(count_mem[3]);
    if (count_mem[3] == '1 || stream_beats[0] > MAX_IN_BEATS || stream_beats[1] > MAX_IN_BEATS ||
        exp_beats > MAX_EXP_BEATS || n_frames > MAX_FRAMES || n_frames < 1 || exp_beats < 1) begin
      fail($sformatf("counts.hex out of the bench's range: %0d %0d %0d %0d", count_mem[0],
                     count_mem[1], count_mem[2], count_mem[3]));
      finish_run();
    end
    have_final_counts = count_mem[4] != '1 && count_mem[5] != '1 && count_mem[6] != '1 &&
                        count_mem[7] != '1;
    trigger_beat = count_mem[8] == '1 ? 0 : int'(count_mem[8]);
    n_optional = 0;

    $readmemh({case_dir, "dbk.hex"}, dbk_mem, 0, stream_beats[0] - 1);
    $readmemh({case_dir, "src.hex"}, src_mem, 0, stream_beats[1] - 1);

    // core_reset: records that may complete before the reset come first, all optional
    if (test_name == "core_reset") begin
      if (count_mem[9] == '1 || count_mem[10] == '1 || exp_beats + int'(count_mem[9]) > MAX_EXP_BEATS) begin
        fail("core_reset: counts.hex lacks the size of expect_pre.hex");
        finish_run();
      end
      start = int'(count_mem[9]);
      $readmemh({case_dir, "expect_pre.hex"}, exp_mem, 0, start - 1);
      $readmemh({case_dir, "expect.hex"}, exp_mem, start, start + exp_beats - 1);
      exp_beats += start;
      n_optional = int'(count_mem[10]);
    end else begin
      $readmemh({case_dir, "expect.hex"}, exp_mem, 0, exp_beats - 1);
    end

    // commit_race: commits.hex holds what is committed, expect_alt.hex the late reading
    have_late = 0;
    if (test_name == "commit_race") begin
      if (int'(count_mem[8]) != exp_beats) begin
        fail("commit_race: expect_alt.hex and expect.hex differ in size");
        finish_run();
      end
      $readmemh({case_dir, "expect_alt.hex"}, late_mem, 0, exp_beats - 1);
      $readmemh({case_dir, "commits.hex"}, config_mem, 0, 4 * CONFIG_WORDS - 1);
      have_late = 1;
    end else begin
      $readmemh({case_dir, "frames.hex"}, config_mem, 0, n_frames * CONFIG_WORDS - 1);
    end
    first_frame_beats = SB_BEATS * superblocks(config_value(0, 0));

    // expected records
    exp_records = 0;
    start = -1;
    for (int b = 0; b < exp_beats; b++) begin
      if (exp_mem[b][68]) begin
        if (start >= 0)
          fail($sformatf("expect.hex: record at beat %0d has no last beat", start));
        start = b;
      end
      if (start < 0)
        fail($sformatf("expect.hex: beat %0d lies outside a record", b));
      if (exp_mem[b][64] && start >= 0) begin
        if (exp_records < MAX_RECORDS) begin
          exp_rec_start[exp_records] = start;
          exp_rec_len[exp_records] = b - start + 1;
        end
        exp_records++;
        start = -1;
      end
    end
    if (exp_records > MAX_RECORDS) begin
      fail("expect.hex holds more records than the bench allows");
      finish_run();
    end
    for (int r = 0; r < exp_records; r++)
      if (exp_rec_len[r] != RECORD_BEATS && exp_rec_len[r] != 1)
        fail($sformatf("expect.hex: record %0d has %0d beats", r, exp_rec_len[r]));
    if (have_late)
      for (int b = 0; b < exp_beats; b++)
        if (late_mem[b][71:64] != exp_mem[b][71:64])
          fail($sformatf("expect_alt.hex: framing differs from expect.hex at beat %0d", b));

    find_frame_starts();

    $display("case %s: %0d deblocked beats, %0d source beats, %0d records, %0d frames", test_name,
             stream_beats[0], stream_beats[1], exp_records, n_frames);
  endtask

  // Frame starts pair in stream order. Where the tags differ, the input that is
  // behind discards its frame and the next pair is compared. Every frame start
  // is resolved by one comparison, and its partner is the frame start that the
  // other input held for it.
  task automatic find_frame_starts();
    int next [2];
    int discards;
    int behind;

    for (int s = 0; s < 2; s++) begin
      n_starts[s] = 0;
      for (int b = 0; b < stream_beats[s]; b++) begin
        if ((s == 0 ? dbk_mem[b][68] : src_mem[b][68]) !== 1'b1)
          continue;
        if (n_starts[s] >= MAX_STARTS) begin
          fail("case holds more frame starts than the bench allows");
          finish_run();
        end
        start_beat[s][n_starts[s]] = b;
        start_partner[s][n_starts[s]] = -1;
        start_joint[s][n_starts[s]] = -1;
        n_starts[s]++;
      end
    end

    n_joint = 0;
    discards = 0;
    next[0] = 0;
    next[1] = 0;
    while (next[0] < n_starts[0] && next[1] < n_starts[1]) begin
      logic [2:0] tag [2];
      for (int s = 0; s < 2; s++)
        tag[s] = s == 0 ? dbk_mem[start_beat[0][next[0]]][71:69] : src_mem[start_beat[1][next[1]]][71:69];
      start_partner[0][next[0]] = next[1];
      start_partner[1][next[1]] = next[0];
      if (tag[0] == tag[1]) begin
        if (n_joint < MAX_FRAMES)
          for (int s = 0; s < 2; s++) begin
            joint_start[s][n_joint] = start_beat[s][next[s]];
            start_joint[s][next[s]] = n_joint;
          end
        n_joint++;
        next[0]++;
        next[1]++;
      end else begin
        behind = tag[1] - tag[0] >= 3'd1 && tag[1] - tag[0] <= 3'd4 ? 0 : 1;
        next[behind]++;
        discards++;
      end
    end

    if (n_joint != n_frames || (have_final_counts && discards != int'(count_mem[7]))) begin
      fail($sformatf("bench: the streams pair into %0d frames with %0d tag discards, the case gives %0d and %0d",
                     n_joint, discards, n_frames, count_mem[7]));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Per-run settings
  // ==========================================================================

  task automatic configure_run();
    int full_records;

    input_rate[0] = 100;
    input_rate[1] = 100;
    stat_backpressure = 0;
    core_reset_armed = 0;

    case (test_name)
      "workload", "narrow", "odd_size", "presets", "fabric_reset", "reset_commit",
      "commit_race", "framing_src": ;
      "core_reset":
        core_reset_armed = 1;
      "framing_dbk", "frame_tags": begin
        input_rate[0] = 85;
        input_rate[1] = 70;
      end
      // the deblocked input falls behind, so its late tlast comes after the whole source superblock
      "slot_errors":
        input_rate[0] = 80;
      "backpressure": begin
        input_rate[0] = 90;
        input_rate[1] = 80;
        stat_backpressure = 1;
      end
      default: begin
        fail({"unknown run ", test_name});
        finish_run();
      end
    endcase

    full_records = 0;
    for (int r = 0; r < exp_records; r++)
      if (exp_rec_len[r] == RECORD_BEATS)
        full_records++;
    watchdog_cycles = longint'(60000 + CYCLES_PER_SB * (full_records + 1) + 4000 * exp_records);
    if (test_name == "commit_race")
      watchdog_cycles += 10000 * n_frames;
    if (stat_backpressure)
      watchdog_cycles *= 2;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic start_clocks();
    int units;

    // core edges fall on whole picoseconds and fabric edges half a picosecond off,
    // so that the two clocks never share an edge
    units = int'(period_ns * 10000.0 + 0.5);
    clk_high_ns = real'((units / 20) * 10) / 10000.0;
    clk_low_ns = real'(units - (units / 20) * 10) / 10000.0;
    hclk_drive_ns = 0.2;

    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(0.3005);
        forever begin
          #(1.25) hclk = 1;
          #(1.25) hclk = 0;
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Core domain: drive and sample at the falling edge
  // ==========================================================================

  // The design takes its inputs only on rising edges of clk. Each falling
  // edge first applies the transfers of the rising edge before it and then
  // samples what the next rising edge will see, which saves the simulator
  // one event per cycle.
  initial begin : core_domain
    wait (setup_done);
    forever begin
      @(negedge clk);
      core_drive();
      core_sample();
    end
  end

  task automatic core_sample();
    bit in_reset;

    dbk_fire = dbk_tvalid && dbk_tready;
    src_fire = src_tvalid && src_tready;
    stat_fire = stat_tvalid && stat_tready;
    in_reset = !rst_n && reset_edges >= 4;

    // stream ports in and just after reset
    if (in_reset && (dbk_tready || src_tready || stat_tvalid))
      fail($sformatf("stream port active in core reset: dbk_tready %0d src_tready %0d stat_tvalid %0d",
                     dbk_tready, src_tready, stat_tvalid));
    if (first_cycle_after_release) begin
      first_cycle_after_release = 0;
      if (dbk_tready || src_tready)
        fail("input ready in the first cycle after core reset, before the configuration can arrive");
      if (stat_tvalid)
        fail("stat_tvalid in the first cycle after core reset");
    end
    // flops may start anywhere on gates, so nothing counts before the first release
    if (in_reset || !powered_up) begin
      dbk_fire = 0;
      src_fire = 0;
      stat_fire = 0;
    end

    // output held while not accepted
    if (stat_hold && rst_n) begin
      if (!stat_tvalid)
        fail("stat_tvalid withdrawn before the beat was accepted");
      else if ({stat_tuser, stat_tlast, stat_tdata} != stat_held)
        fail($sformatf("stat beat changed while stalled: %h to %h", stat_held,
                       {stat_tuser, stat_tlast, stat_tdata}));
    end
    stat_hold = rst_n && stat_tvalid && !stat_tready;
    stat_held = {stat_tuser, stat_tlast, stat_tdata};

    if (dbk_fire || src_fire || stat_fire)
      last_activity = core_cycle;

    if (dump_records && ((dbk_fire && dbk_tuser[0]) || (src_fire && src_tuser[0])))
      $display("dump frame-start beat taken at core cycle %0d: deblocked %0d (beat %0d) source %0d (beat %0d)",
               core_cycle, dbk_fire && dbk_tuser[0], stream_index[0], src_fire && src_tuser[0],
               stream_index[1]);

    // frame starts held at the inputs
    if (dbk_fire)
      beat_accepted(0);
    if (src_fire)
      beat_accepted(1);

    if (stat_fire)
      collect_beat();

    // core reset point: the deblocked input has taken the case's beat, a record is in
    // flight and both inputs are inside a superblock of the first frame, where they
    // pause until the record has sent its first unit words
    if (core_reset_armed && stream_index[0] + int'(dbk_fire) > trigger_beat && collecting &&
        record_beats >= 16 && mid_superblock(0) && mid_superblock(1)) begin
      core_reset_armed = 0;
      core_reset_trigger = 1;
      $display("core reset at %s: record beat %0d, deblocked beat %0d, source beat %0d", now_ns(),
               record_beats, stream_index[0], stream_index[1]);
    end
  endtask

  function automatic bit mid_superblock(input int stream);
    int position;
    position = stream_index[stream] % SB_BEATS;
    return position >= 1 && position < SB_BEATS - 1 && stream_index[stream] < first_frame_beats;
  endfunction

  function automatic string stream_name(input int stream);
    if (stream == 0)
      return "deblocked";
    return "source";
  endfunction

  // A frame start waits at the head of its input, and the input holds at most
  // two beats. The beat two after a frame start is therefore accepted only once
  // that frame start has left the head, which needs the other input to hold its
  // partner, taken at the port in an earlier cycle. For a frame that pairs it
  // also shows that the frame has started.
  task automatic beat_accepted(input int stream);
    int other;
    int partner;
    int joint;

    other = 1 - stream;
    for (int k = 0; k < n_starts[stream]; k++) begin
      partner = start_partner[stream][k];
      joint = start_joint[stream][k];

      if (stream_index[stream] == start_beat[stream][k]) begin
        start_seen[stream][k] = 1;
        start_cycle[stream][k] = core_cycle;
        if (joint >= 0 && start_seen[other][partner])
          frame_paired(joint);
      end

      if (stream_index[stream] == start_beat[stream][k] + HOLD_DEPTH && partner >= 0) begin
        if (!start_seen[other][partner] || start_cycle[other][partner] >= core_cycle)
          fail($sformatf("%0s beat %0d taken, %0d after a frame start (tag %0d), before the %0s input held its frame start at beat %0d",
                         stream_name(stream), stream_index[stream], HOLD_DEPTH,
                         stream == 0 ? dbk_mem[start_beat[0][k]][71:69] : src_mem[start_beat[1][k]][71:69],
                         stream_name(other), start_beat[other][partner]));
        else if (joint >= 0 && joint < frames_paired && frame_epoch_of[joint] == epoch &&
                 !start_evident[joint]) begin
          start_evident[joint] = 1;
          evident_time[joint] = $realtime;
          if (frames_evident < frame_number_of[joint] + 1)
            frames_evident = frame_number_of[joint] + 1;
        end
      end
    end
  endtask

  // Both inputs hold the frame start, so the frame can start from now on.
  task automatic frame_paired(input int joint);
    if (dump_records)
      $display("dump frame %0d held on both inputs at %s, core cycle %0d", joint, now_ns(), core_cycle);
    if (joint != frames_paired)
      fail($sformatf("bench: frame %0d paired after %0d frames", joint, frames_paired));
    if (joint < MAX_FRAMES) begin
      frame_number_of[joint] = frames_since_reset;
      frame_epoch_of[joint] = epoch;
      first_after_reset[joint] = frames_since_reset == 0 && epoch > 0;
      paired_cycle[joint] = core_cycle;
    end
    frames_paired++;
    frames_since_reset++;
  endtask

  task automatic core_drive();
    bit next_rst_n;

    core_cycle++;

    // core reset pin
    if (core_reset_trigger) begin
      core_reset_trigger = 0;
      core_reset_left = RESET_CYCLES;
    end
    if (second_reset_armed && core_cycle >= second_reset_cycle) begin
      second_reset_armed = 0;
      core_reset_left = RESET_CYCLES;
    end
    next_rst_n = !(rst_hold || core_reset_left > 0);
    if (core_reset_left > 0)
      core_reset_left--;
    if (rst_n && !next_rst_n)
      core_reset_asserted();
    if (!rst_n && next_rst_n) begin
      first_cycle_after_release = 1;
      powered_up = 1;
      if (epoch > 0)
        core_reset_released();
    end
    rst_n = next_rst_n;
    if (rst_n)
      reset_edges = 0;
    else if (reset_edges < 1000)
      reset_edges++;

    // race release
    if (race_armed && core_cycle >= race_release_cycle) begin
      race_armed = 0;
      frames_released = race_release_frames;
    end

    drive_stream(0);
    drive_stream(1);

    dbk_tvalid = stream_valid[0];
    dbk_tdata = stream_beat[0][63:0];
    dbk_tlast = stream_beat[0][64];
    dbk_tuser = stream_beat[0][71:68];
    src_tvalid = stream_valid[1];
    src_tdata = stream_beat[1][63:0];
    src_tlast = stream_beat[1][64];
    src_tuser = stream_beat[1][71:68];

    // statistics back-pressure
    if (stat_backpressure) begin
      lfsr[2] = next_random(lfsr[2]);
      if (stall_left > 0) begin
        stall_left--;
        stat_tready = 0;
      end else if (lfsr[2][15:4] == 0) begin
        stall_left = 1000 + int'(lfsr[2][31:21]);
        stat_tready = 0;
      end else begin
        stat_tready = lfsr[2][3:0] < 7;
      end
    end else begin
      stat_tready = 1;
    end

    // watchdogs
    if (!run_finished && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles, %0d of %0d records checked", core_cycle, exp_ptr,
                     exp_records));
      finish_run();
    end
    if (!run_finished && rst_n && core_cycle - last_activity > 64'(STALL_CYCLES)) begin
      fail($sformatf("no stream transfer for %0d cycles: deblocked beat %0d of %0d, source beat %0d of %0d, %0d of %0d records checked",
                     STALL_CYCLES, stream_index[0], stream_beats[0], stream_index[1],
                     stream_beats[1], exp_ptr, exp_records));
      finish_run();
    end
  endtask

  task automatic drive_stream(input int stream);
    bit          fire;
    bit          offer;
    int          rate;
    logic [71:0] beat;

    fire = stream == 0 ? dbk_fire : src_fire;
    if (fire) begin
      stream_index[stream]++;
      stream_valid[stream] = 0;
    end
    if (stream_valid[stream] || stream_index[stream] >= stream_beats[stream])
      return;

    beat = stream == 0 ? dbk_mem[stream_index[stream]] : src_mem[stream_index[stream]];
    rate = input_rate[stream];
    lfsr[stream] = next_random(lfsr[stream]);
    offer = int'(lfsr[stream][31:25]) * 100 < rate * 128;

    // inputs wait inside the first frame until a record is well under way
    if (core_reset_armed && stream_index[stream] > trigger_beat && mid_superblock(stream))
      offer = 0;
    if (beat[68] && !start_released(stream, stream_index[stream]))
      offer = 0;
    if (offer) begin
      stream_valid[stream] = 1;
      stream_beat[stream] = beat;
    end
  endtask

  // A frame start is offered once the configuration of its frame has been
  // committed. A frame start that will be discarded waits for the frame after it.
  function automatic bit start_released(input int stream, input int beat);
    for (int j = 0; j < n_joint && j < MAX_FRAMES; j++)
      if (joint_start[stream][j] >= beat)
        return j < frames_released;
    return 1;
  endfunction

  // Beats may still pass in the cycles before the reset reaches the logic, so the
  // record and counter bookkeeping moves to the release.
  task automatic core_reset_asserted();
    if (epoch / 2 < 2)
      reset_fall[epoch / 2] = core_cycle;
    epoch++;
    stat_hold = 0;
  endtask

  // The core_reset run asserts the core reset a second time a few cycles after
  // the first release, while the fabric side still answers the first reset.
  task automatic core_reset_released();
    epoch++;
    if (epoch / 2 - 1 < 2)
      reset_rise[epoch / 2 - 1] = core_cycle;
    if (test_name == "core_reset" && epoch == 2) begin
      second_reset_armed = 1;
      second_reset_cycle = core_cycle + RESET_GAP;
    end
    if (collecting)
      record_cut = 1;
    if (exp_ptr > n_optional)
      fail($sformatf("bench: core reset after %0d records, but only %0d are optional", exp_ptr,
                     n_optional));
    else
      exp_ptr = n_optional;
    frames_since_reset = 0;
    frames_evident = 0;
    release_time = $realtime;
    rec_started_since_reset = 0;
    rec_done_since_reset = 0;
    error_records_since_reset = 0;
  endtask

  // ==========================================================================
  // Record collection and checking
  // ==========================================================================

  task automatic collect_beat();
    if (stat_tuser) begin
      if (collecting) begin
        if (record_cut)
          $display("record cut by core reset dropped after %0d beats", record_beats);
        else
          fail($sformatf("new record after %0d beats of a record, without a core reset",
                         record_beats));
      end
      collecting = 1;
      record_cut = 0;
      record_overrun = 0;
      record_beats = 0;
      rec_started_since_reset++;
    end else if (!collecting) begin
      if (!record_overrun)
        fail("stat beat outside a record (no stat_tuser)");
      return;
    end else if (record_cut) begin
      fail("record cut by core reset was continued after the reset");
      collecting = 0;
      return;
    end

    if (record_beats < RECORD_BEATS)
      got[record_beats] = stat_tdata;
    record_beats++;
    if (stat_tlast) begin
      collecting = 0;
      check_record();
    end else if (record_beats >= RECORD_BEATS) begin
      fail($sformatf("record without stat_tlast on beat %0d (header %s)", RECORD_BEATS - 1,
                     header_text(got[0])));
      collecting = 0;
      record_overrun = 1;
    end
  endtask

  task automatic check_record();
    int          start;
    int          length;
    int          frame;
    int          mismatches;
    bit          late;
    string       reading;
    logic [63:0] expected;
    logic [63:0] header;

    header = got[0];
    if (dump_records)
      $display("dump record %0d end at %s, core cycle %0d", records_done, now_ns(), core_cycle);
    if (dump_records)
      for (int b = 0; b < record_beats && b < RECORD_BEATS; b++)
        $display("dump record %0d beat %0d %h", records_done, b, got[b]);
    if (records_done < MAX_RECORDS)
      rec_end_cycle[records_done] = core_cycle;
    records_done++;
    rec_done_since_reset++;
    if (header[56])
      error_records_since_reset++;

    if (exp_ptr >= exp_records) begin
      fail($sformatf("unexpected record %0d: %s, %0d beats", records_done - 1, header_text(header),
                     record_beats));
      return;
    end
    start = exp_rec_start[exp_ptr];
    length = exp_rec_len[exp_ptr];

    // outcome of a commit race selects the expected configuration
    late = 0;
    if (test_name == "commit_race") begin
      frame = int'(exp_mem[start][47:32]);
      if (frame < MAX_FRAMES && race_frame[frame]) begin
        if (!outcome_known[frame])
          fail($sformatf("record of race frame %0d before COMMIT_FRAME was read", frame));
        late = frame_late[frame];
        if (late && !have_late)
          fail("commit_race: a late commit needs expect_late.hex, which the case lacks");
      end
    end

    reading = "";
    if (test_name == "commit_race")
      reading = late ? " (late reading, expect_alt.hex)" : " (early reading, expect.hex)";
    expected = late ? late_mem[start][63:0] : exp_mem[start][63:0];
    if ((header & ~SLOT_BIT) != (expected & ~SLOT_BIT)) begin
      fail($sformatf("record %0d header: got %h (%s) expected %h (%s)", exp_ptr, header,
                     header_text(header), expected, header_text(expected)));
      exp_ptr++;
      return;
    end
    if (record_beats != length) begin
      fail($sformatf("record %0d (%s): %0d beats, expected %0d", exp_ptr, header_text(header),
                     record_beats, length));
      exp_ptr++;
      return;
    end

    mismatches = 0;
    for (int b = 1; b < length; b++) begin
      expected = late ? late_mem[start + b][63:0] : exp_mem[start + b][63:0];
      if (got[b] != expected) begin
        if (mismatches < 4)
          $display("  record %0d (%s) beat %0d: got %h expected %h", exp_ptr, header_text(header), b,
                   got[b], expected);
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("record %0d (%s): %0d of %0d beats differ%s", exp_ptr, header_text(header),
                     mismatches, length, reading));

    // one slot for every record of a frame
    if (slot_known && slot_epoch == epoch && slot_frame == header[47:32] && slot_value != header[57])
      fail($sformatf("record %0d: slot %0d differs from the slot of its frame", exp_ptr, header[57]));
    slot_known = 1;
    slot_epoch = epoch;
    slot_frame = header[47:32];
    slot_value = header[57];

    exp_ptr++;
  endtask

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(negedge hclk) begin
    if (ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    if (!hresetn)
      ahb_checks_on = 1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic xfer_clear();
    xfer_count = 0;
  endtask

  task automatic xfer_add(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, input bit sel = 1);
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_size[xfer_count] = size;
    xfer_wdata[xfer_count] = wdata;
    xfer_sel[xfer_count] = sel;
    xfer_rdata[xfer_count] = '0;
    xfer_cycle[xfer_count] = 0;
    xfer_count++;
  endtask

  task automatic xfer_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    xfer_add(1, addr, 3'd2, wdata);
  endtask

  task automatic xfer_read(input logic [11:0] addr);
    xfer_add(0, addr, 3'd2, 32'h0);
  endtask

  // Transfers run back to back, each data phase overlapping the next address phase.
  task automatic xfer_run();
    for (int c = 0; c <= xfer_count; c++) begin
      @(posedge hclk);
      #(hclk_drive_ns);
      if (ahb_release_pending) begin
        ahb_release_pending = 0;
        hresetn = 1;
      end
      if (c < xfer_count) begin
        ahb_hsel = xfer_sel[c];
        ahb_haddr = xfer_addr[c];
        ahb_htrans = 2'b10;
        ahb_hwrite = xfer_write[c];
        ahb_hsize = xfer_size[c];
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
      end
      if (c > 0 && xfer_write[c - 1])
        ahb_hwdata = xfer_wdata[c - 1];
      @(negedge hclk);
      if (c > 0 && !xfer_write[c - 1]) begin
        xfer_rdata[c - 1] = ahb_hrdata;
        xfer_cycle[c - 1] = core_cycle;
      end
    end
  endtask

  task automatic expect_read(input int index, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    if ((xfer_rdata[index] & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from 0x%03h, expected %h (mask %h)", what, xfer_rdata[index],
                     xfer_addr[index], expected & mask, mask));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    xfer_clear();
    xfer_read(addr);
    xfer_run();
    value = xfer_rdata[0];
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // hresetn falls after the next edge and holds for the given number of edges; the
  // next transfer sequence releases it together with its first address phase
  task automatic fabric_reset(input int edges);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    repeat (edges - 1) @(posedge hclk);
    ahb_release_pending = 1;
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  // status: expected BUSY, or -1 where it is not yet defined
  task automatic check_reset_values(input bit counters, input int status, input string what);
    xfer_clear();
    xfer_read(ID_ADDR);
    xfer_read(STATUS_ADDR);
    xfer_read(ERRORS_ADDR);
    for (int w = 0; w < CONFIG_WORDS; w++)
      xfer_read(config_addr(w));
    xfer_read(12'h01C);
    xfer_read(12'h050);
    xfer_read(12'h800);
    xfer_read(12'hFFC);
    if (counters) begin
      xfer_read(COMMIT_FRAME_ADDR);
      xfer_read(FRAME_COUNT_ADDR);
      xfer_read(RECORD_COUNT_ADDR);
      xfer_read(MISMATCHES_ADDR);
    end
    xfer_run();
    expect_read(0, {16'hCDEF, 16'(LANES)}, '1, {what, " ID"});
    expect_read(1, status > 0 ? 32'h1 : 32'h0, status < 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF,
                {what, " STATUS"});
    expect_read(2, 32'h0, '1, {what, " ERRORS"});
    expect_read(3, FRAME_SIZE_RESET, '1, {what, " FRAME_SIZE"});
    for (int w = 1; w < CONFIG_WORDS; w++)
      expect_read(3 + w, 32'h0, '1, {what, " configuration"});
    for (int i = 0; i < 4; i++)
      expect_read(3 + CONFIG_WORDS + i, 32'h0, '1, {what, " unlisted address"});
    if (counters)
      for (int i = 0; i < 4; i++)
        expect_read(7 + CONFIG_WORDS + i, 32'h0, '1, {what, " counter copy"});
  endtask

  task automatic check_register_access();
    logic [31:0] value;

    // every field of every RW register, and read-only and unlisted addresses
    xfer_clear();
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      xfer_write_word(config_addr(w), 32'hFFFF_FFFF);
      xfer_read(config_addr(w));
    end
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      xfer_write_word(config_addr(w), 32'h0);
      xfer_read(config_addr(w));
    end
    xfer_write_word(ID_ADDR, 32'h1234_5678);
    xfer_read(ID_ADDR);
    xfer_write_word(STATUS_ADDR, 32'hFFFF_FFFF);
    xfer_read(STATUS_ADDR);
    xfer_write_word(ERRORS_ADDR, 32'hFFFF_FFFF);
    xfer_read(ERRORS_ADDR);
    xfer_write_word(12'h01C, 32'hFFFF_FFFF);
    xfer_read(12'h01C);
    xfer_write_word(12'h050, 32'hFFFF_FFFF);
    xfer_read(12'h050);
    for (int i = 0; i < 4; i++) begin
      xfer_write_word(COMMIT_FRAME_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
      xfer_read(COMMIT_FRAME_ADDR + 12'(4 * i));
    end
    xfer_run();
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      expect_read(2 * w + 1, config_mask(w), '1, "RW fields after writing ones");
      expect_read(2 * CONFIG_WORDS + 2 * w + 1, 32'h0, '1, "RW fields after writing zeros");
    end
    expect_read(4 * CONFIG_WORDS + 1, {16'hCDEF, 16'(LANES)}, '1, "ID after a write");
    expect_read(4 * CONFIG_WORDS + 3, 32'h1, '1, "STATUS (BUSY, core in reset) after a write");
    expect_read(4 * CONFIG_WORDS + 5, 32'h0, '1, "ERRORS after writing ones with none set");
    expect_read(4 * CONFIG_WORDS + 7, 32'h0, '1, "unlisted 0x01C after a write");
    expect_read(4 * CONFIG_WORDS + 9, 32'h0, '1, "unlisted 0x050 after a write");
    for (int i = 0; i < 4; i++)
      expect_read(4 * CONFIG_WORDS + 11 + 2 * i, 32'h0, '1, "counter copy after a write");

    // byte and halfword lanes, other lanes carrying noise
    xfer_clear();
    xfer_add(1, SGR_ADDR + 12'd2, 3'd0, 32'hA5_2C_5A_C3);
    xfer_read(SGR_ADDR);
    xfer_add(1, SGR_ADDR, 3'd1, 32'h5A5A_0ABC);
    xfer_read(SGR_ADDR);
    xfer_add(1, SGR_ADDR + 12'd3, 3'd0, 32'h0F_A5_A5_A5);
    xfer_read(SGR_ADDR);
    xfer_add(1, SGR_ADDR + 12'd2, 3'd1, 32'h0123_FFFF);
    xfer_read(SGR_ADDR);
    xfer_add(1, PRESET0_ADDR + 12'd12 + 12'd1, 3'd0, 32'hFF_FF_2B_FF);
    xfer_read(PRESET0_ADDR + 12'd12);
    xfer_add(1, PRESET0_ADDR + 12'd12, 3'd0, 32'hFF_FF_FF_1A);
    xfer_read(PRESET0_ADDR + 12'd12);
    xfer_run();
    expect_read(1, 32'h002C_0000, '1, "byte write, lane 2");
    expect_read(3, 32'h002C_0ABC, '1, "halfword write, lanes 0 and 1");
    expect_read(5, 32'h0F2C_0ABC, '1, "byte write, lane 3");
    expect_read(7, 32'h0123_0ABC, '1, "halfword write, lanes 2 and 3");
    expect_read(9, 32'h0000_2B00, '1, "byte write, PRESET3 lane 1");
    expect_read(11, 32'h0000_2B1A, '1, "byte write, PRESET3 lane 0");

    // transfers that must be ignored: not selected, and idle
    xfer_clear();
    xfer_add(1, SGR_ADDR, 3'd2, 32'h0555_0555, 0);
    xfer_read(SGR_ADDR);
    xfer_write_word(CONTROL_ADDR, 32'h0);
    xfer_read(STATUS_ADDR);
    xfer_run();
    expect_read(1, 32'h0123_0ABC, '1, "write with ahb_hsel low");
    expect_read(3, 32'h1, '1, "STATUS (BUSY, core in reset) after writing COMMIT = 0");

    @(posedge hclk);
    #(hclk_drive_ns);
    ahb_hsel = 1;
    ahb_haddr = SGR_ADDR;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(hclk_drive_ns);
    ahb_hwdata = 32'h0AAA_0AAA;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    reg_read(SGR_ADDR, value);
    if (value !== 32'h0123_0ABC)
      fail($sformatf("idle transfer changed SGR to %h", value));
  endtask

  // ==========================================================================
  // Configuration commit
  // ==========================================================================

  // While the core is in reset, and until the resend after it has been taken,
  // BUSY reads 1 and a commit is refused.
  task automatic busy_in_core_reset(input string what);
    hclk_wait(8);
    xfer_clear();
    xfer_read(STATUS_ADDR);
    xfer_write_word(CONTROL_ADDR, 32'h1);
    xfer_read(ERRORS_ADDR);
    xfer_write_word(ERRORS_ADDR, 32'h1);
    xfer_read(ERRORS_ADDR);
    xfer_run();
    expect_read(0, 32'h1, '1, {"STATUS.BUSY during core reset, ", what});
    expect_read(2, 32'h1, '1, {"ERRORS.REFUSED after a commit during core reset, ", what});
    expect_read(4, 32'h0, '1, {"ERRORS after clearing REFUSED, ", what});
  endtask

  // The counter copies are read back to back across both core resets of the
  // core_reset run. Once a reset has reached the logic and until rst_n rises,
  // every read of a copy must return the value of its first read in that
  // time, because the copies are not refreshed while the core is in reset.
  task automatic copies_held_in_reset();
    int          first [2][4];
    int          held [2];
    logic [11:0] addr;

    xfer_clear();
    for (int k = 0; k < HELD_READS; k++)
      xfer_read(COMMIT_FRAME_ADDR + 12'(4 * (k % 4)));
    xfer_run();
    if (epoch < 4 || second_reset_armed) begin
      fail("bench: the second core reset was not over when the reads ended");
      return;
    end

    for (int r = 0; r < 2; r++) begin
      held[r] = 0;
      for (int j = 0; j < 4; j++)
        first[r][j] = -1;
    end
    for (int k = 0; k < HELD_READS; k++)
      for (int r = 0; r < 2; r++) begin
        if (xfer_cycle[k] <= reset_fall[r] + RESET_REACH || xfer_cycle[k] > reset_rise[r])
          continue;
        held[r]++;
        addr = xfer_addr[k];
        if (first[r][k % 4] < 0)
          first[r][k % 4] = k;
        else if (xfer_rdata[k] !== xfer_rdata[first[r][k % 4]])
          fail($sformatf("copy at 0x%03h changed from %h to %h in core reset %0d (core cycle %0d, reset from %0d to %0d)",
                         addr, xfer_rdata[first[r][k % 4]], xfer_rdata[k], r + 1, xfer_cycle[k],
                         reset_fall[r], reset_rise[r]));
      end
    if (held[1] < 8)
      fail($sformatf("bench: only %0d counter reads fell inside the second core reset", held[1]));
    $display("core resets at cycles %0d to %0d and %0d to %0d, %0d and %0d counter reads inside", reset_fall[0],
             reset_rise[0], reset_fall[1], reset_rise[1], held[0], held[1]);
  endtask

  task automatic wait_not_busy(input string what, output int polls);
    logic [31:0] value;
    polls = 0;
    forever begin
      reg_read(STATUS_ADDR, value);
      polls++;
      if (value[0] == 0)
        return;
      if (polls >= BUSY_POLLS) begin
        fail({what, ": STATUS.BUSY never cleared"});
        finish_run();
      end
    end
  endtask

  task automatic write_config(input int frame, input int variant);
    logic [31:0] value;
    int          index;

    // COMMIT_AS_IS writes nothing and commits what the registers hold
    xfer_clear();
    for (int w = 0; w < CONFIG_WORDS && variant != COMMIT_AS_IS; w++) begin
      value = config_value(frame, w);
      if (variant == COMMIT_BYTE_LANES) begin
        xfer_add(1, config_addr(w), 3'd2, ~value);
        xfer_add(1, config_addr(w) + 12'd1, 3'd0, {~value[31:16], value[15:8], ~value[7:0]});
        xfer_add(1, config_addr(w), 3'd0, {~value[31:8], value[7:0]});
        xfer_add(1, config_addr(w) + 12'd2, 3'd1, {value[31:16], ~value[15:0]});
      end else begin
        xfer_write_word(config_addr(w), value);
      end
    end
    for (int w = 0; w < CONFIG_WORDS; w++)
      xfer_read(config_addr(w));
    xfer_run();
    index = variant == COMMIT_BYTE_LANES ? 4 * CONFIG_WORDS : variant == COMMIT_AS_IS ? 0 : CONFIG_WORDS;
    for (int w = 0; w < CONFIG_WORDS; w++)
      expect_read(index + w, config_value(frame, w), config_mask(w),
                  $sformatf("configuration %0d read back", frame));
  endtask

  task automatic release_frame(input int frame);
    if (frames_released < frame + 1)
      frames_released = frame + 1;
  endtask

  // The commit is written, its completion is polled, and frame starts are let
  // through once it has reached the core.
  task automatic commit_config(input int frame, input int variant);
    int          polls;
    logic [31:0] value;
    logic [31:0] noise;

    write_config(frame, variant);
    wait_not_busy($sformatf("before commit %0d", frame), polls);

    xfer_clear();
    xfer_write_word(CONTROL_ADDR, 32'h1);
    case (variant)
      COMMIT_WRITE_AFTER: begin
        noise = ~config_value(frame, 3) & PRESET_MASK;
        xfer_write_word(PRESET0_ADDR, noise);
        xfer_read(PRESET0_ADDR);
        xfer_read(ERRORS_ADDR);
      end
      COMMIT_REFUSED: begin
        xfer_write_word(CONTROL_ADDR, 32'h1);
        xfer_read(ERRORS_ADDR);
        xfer_write_word(ERRORS_ADDR, 32'h0);
        xfer_read(ERRORS_ADDR);
        xfer_write_word(ERRORS_ADDR, 32'h1);
        xfer_read(ERRORS_ADDR);
      end
      default: begin
        xfer_read(STATUS_ADDR);
        xfer_read(ERRORS_ADDR);
      end
    endcase
    xfer_run();
    case (variant)
      COMMIT_WRITE_AFTER: begin
        expect_read(2, noise, '1, "PRESET0 written in the transfer after a commit");
        expect_read(3, 32'h0, '1, "ERRORS after a commit");
      end
      COMMIT_REFUSED: begin
        expect_read(2, 32'h1, '1, "ERRORS.REFUSED after a commit written while BUSY");
        expect_read(4, 32'h1, '1, "ERRORS.REFUSED after writing 0");
        expect_read(6, 32'h0, '1, "ERRORS.REFUSED after writing 1");
      end
      default: begin
        expect_read(1, 32'h1, '1, "STATUS in the transfer after a commit");
        expect_read(2, 32'h0, '1, "ERRORS after a commit");
      end
    endcase

    wait_not_busy($sformatf("commit %0d", frame), polls);
    reg_read(ERRORS_ADDR, value);
    if (value !== 32'h0)
      fail($sformatf("ERRORS %h after commit %0d", value, frame));
    if (variant == COMMIT_REFUSED) begin
      // a refused commit must not start a second transfer
      hclk_wait(COPY_AGE);
      reg_read(STATUS_ADDR, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS %h after a refused commit", value));
    end
    release_frame(frame);
  endtask

  // A fabric reset lands while the commit is in flight. The commit must complete
  // and apply although the registers return to their reset values.
  task automatic commit_across_fabric_reset(input int frame);
    int          polls;
    logic [31:0] value;
    bit          seen_idle;

    write_config(frame, COMMIT_PLAIN);
    wait_not_busy($sformatf("before commit %0d", frame), polls);
    xfer_clear();
    xfer_write_word(CONTROL_ADDR, 32'h1);
    xfer_run();
    fabric_reset(1);

    xfer_clear();
    xfer_read(STATUS_ADDR);
    xfer_read(STATUS_ADDR);
    xfer_read(ERRORS_ADDR);
    for (int w = 0; w < CONFIG_WORDS; w++)
      xfer_read(config_addr(w));
    xfer_run();
    $display("fabric reset during commit %0d at %s: STATUS %h in the first transfer after release",
             frame, now_ns(), xfer_rdata[0]);
    if (xfer_rdata[0][0] == 0 && xfer_rdata[1][0] == 1)
      fail("STATUS.BUSY rose again after reading 0 following the fabric reset");
    expect_read(2, 32'h0, '1, "ERRORS after fabric reset");
    expect_read(3, FRAME_SIZE_RESET, '1, "FRAME_SIZE after fabric reset");
    for (int w = 1; w < CONFIG_WORDS; w++)
      expect_read(3 + w, 32'h0, '1, "configuration after fabric reset");

    seen_idle = 0;
    polls = 0;
    forever begin
      reg_read(STATUS_ADDR, value);
      polls++;
      if (value[0] == 0)
        seen_idle = 1;
      else if (seen_idle)
        fail("STATUS.BUSY rose again after the commit completed");
      if (seen_idle && polls >= 4)
        break;
      if (polls >= BUSY_POLLS) begin
        fail("commit across fabric reset never completed");
        finish_run();
      end
    end
    hclk_wait(COPY_AGE);
    reg_read(STATUS_ADDR, value);
    if (value !== 32'h0)
      fail("fabric reset started a configuration transfer of its own");
    reg_read(ERRORS_ADDR, value);
    if (value !== 32'h0)
      fail($sformatf("ERRORS %h after commit across fabric reset", value));
    release_frame(frame);
  endtask

  // ==========================================================================
  // Status after each frame start
  // ==========================================================================

  // Counter copies may be up to COPY_AGE hclk cycles old, so each is held between
  // the bench's own count before that wait and its count now.
  task automatic check_counters(input int frames_low, input int records_low, input int errors_low,
                                input int snap_epoch, output logic [31:0] commit_value);
    xfer_clear();
    xfer_read(COMMIT_FRAME_ADDR);
    xfer_read(FRAME_COUNT_ADDR);
    xfer_read(RECORD_COUNT_ADDR);
    xfer_read(MISMATCHES_ADDR);
    xfer_run();
    commit_value = xfer_rdata[0];
    if (snap_epoch != epoch)
      return;
    if (int'(xfer_rdata[1][15:0]) < frames_low || int'(xfer_rdata[1][15:0]) > frames_since_reset)
      fail($sformatf("FRAME_COUNT %0d outside %0d to %0d", xfer_rdata[1][15:0], frames_low,
                     frames_since_reset));
    if (int'(xfer_rdata[2]) < records_low || int'(xfer_rdata[2]) > rec_started_since_reset)
      fail($sformatf("RECORD_COUNT %0d outside %0d to %0d", xfer_rdata[2], records_low,
                     rec_started_since_reset));
    if (last_mismatch_epoch == epoch &&
        (xfer_rdata[3][15:0] < last_mismatches[15:0] || xfer_rdata[3][31:16] < last_mismatches[31:16]))
      fail($sformatf("MISMATCHES went back from %h to %h", last_mismatches, xfer_rdata[3]));
    if (int'(xfer_rdata[3][15:0]) < errors_low)
      fail($sformatf("MISMATCHES framing count %0d below the %0d error records seen",
                     xfer_rdata[3][15:0], errors_low));
    last_mismatches = xfer_rdata[3];
    last_mismatch_epoch = epoch;
  endtask

  // FRAME_COUNT is polled until it shows the frame, as firmware does before it
  // commits the next configuration. A frame starts only after both inputs hold
  // its first beat, and it may wait there for the frame two before it.
  task automatic wait_frame_start(input int frame, output logic [31:0] commit_value);
    int          frames_low;
    int          records_low;
    int          errors_low;
    int          snap_epoch;
    longint      limit;
    int          polls;
    realtime     poll_time;
    logic [31:0] commit_later;

    wait (frames_paired > frame);
    snap_epoch = frame_epoch_of[frame];
    while ($realtime < release_time + COPY_AGE * HCLK_NS)
      @(posedge hclk);
    limit = longint'(CYCLES_PER_SB) * (stat_backpressure ? 8 : 2);
    polls = 0;
    forever begin
      poll_time = $realtime;
      xfer_clear();
      xfer_read(FRAME_COUNT_ADDR);
      xfer_read(COMMIT_FRAME_ADDR);
      xfer_run();
      polls++;
      commit_value = xfer_rdata[1];
      if (snap_epoch != epoch)
        return;
      if (int'(xfer_rdata[0][15:0]) > frames_since_reset)
        fail($sformatf("FRAME_COUNT %0d, but only %0d frames are held on both inputs",
                       xfer_rdata[0][15:0], frames_since_reset));
      if (int'(xfer_rdata[0][15:0]) > frame_number_of[frame])
        break;
      if (start_evident[frame] && poll_time > evident_time[frame] + COPY_AGE * HCLK_NS) begin
        fail($sformatf("FRAME_COUNT %0d does not show frame %0d, which had started by %0.3f ns (an input took the beat %0d after its first)",
                       xfer_rdata[0][15:0], frame, evident_time[frame], HOLD_DEPTH));
        finish_run();
      end
      if (core_cycle - paired_cycle[frame] > limit) begin
        fail($sformatf("frame %0d held on both inputs for %0d core cycles, FRAME_COUNT still %0d",
                       frame, limit, xfer_rdata[0][15:0]));
        finish_run();
      end
      hclk_wait(8);
    end
    if (dump_records)
      $display("dump frame %0d seen in FRAME_COUNT at %s after %0d polls", frame, now_ns(), polls);

    frames_low = int'(xfer_rdata[0][15:0]);
    if (frames_low < frames_evident)
      frames_low = frames_evident;
    records_low = rec_done_since_reset;
    errors_low = error_records_since_reset;
    hclk_wait(COPY_AGE);
    check_counters(frames_low, records_low, errors_low, snap_epoch, commit_later);
  endtask

  // COMMIT_FRAME names the frame that first used the last commit. It is read
  // after FRAME_COUNT has shown the frame, and no later commit has been written
  // by then. In the commit race it also tells which configuration a race frame
  // took, except in the early race, where the commit had finished before the
  // frame start was offered.
  task automatic check_commit_frame(input int frame, input logic [31:0] value);
    if (frame_epoch_of[frame] != epoch)
      return;
    if (first_after_reset[frame]) begin
      expect_commit_frame = -1;
      return;
    end

    if (test_name == "commit_race" && race_frame[frame]) begin
      if (race_mode[frame] == RACE_EARLY)
        frame_late[frame] = 0;
      else
        frame_late[frame] = value[15:0] != 16'(frame_number_of[frame]);
      outcome_known[frame] = 1;
      if (value[31] !== 1'b1)
        fail($sformatf("COMMIT_FRAME %h after race frame %0d", value, frame));
      else if (frame_late[frame] && int'(value[15:0]) != expect_commit_frame)
        fail($sformatf("COMMIT_FRAME %h after race frame %0d started: names neither that frame nor frame %0d of the previous commit",
                       value, frame, expect_commit_frame));
      else if (!frame_late[frame] && int'(value[15:0]) != frame_number_of[frame])
        fail($sformatf("COMMIT_FRAME %h: a commit completed before frame %0d was offered was not applied to it",
                       value, frame));
      if (!frame_late[frame])
        expect_commit_frame = frame_number_of[frame];
      if (race_mode[frame] == RACE_BOUNDARY)
        $display("race frame %0d: frame start offered %0d core cycles after the commit edge, COMMIT_FRAME %h, configuration %0s",
                 frame, race_delta[frame], value, frame_late[frame] ? "late" : "early");
      else if (race_mode[frame] == RACE_ACCEPTED)
        $display("race frame %0d: commit written after both inputs took the frame start, COMMIT_FRAME %h, configuration %0s",
                 frame, value, frame_late[frame] ? "late" : "early");
      else
        $display("race frame %0d: early race, COMMIT_FRAME %h", frame, value);
      return;
    end

    if (test_name != "commit_race" || frame == 0 || (race_frame[frame - 1] && frame_late[frame - 1]))
      expect_commit_frame = frame_number_of[frame];
    if (value[31] !== 1'b1 || int'(value[15:0]) != expect_commit_frame)
      fail($sformatf("COMMIT_FRAME %h after frame %0d started, expected frame %0d with bit 31 set",
                     value, frame, expect_commit_frame));
  endtask

  // ==========================================================================
  // Mid-traffic fabric reset
  // ==========================================================================

  task automatic fabric_reset_in_traffic();
    logic [31:0] value;
    int          frames_low;
    int          records_low;
    int          errors_low;
    int          snap_epoch;

    wait (stream_index[0] > trigger_beat);
    frames_low = frames_evident;
    records_low = rec_done_since_reset;
    errors_low = error_records_since_reset;
    snap_epoch = epoch;
    fabric_reset(3);
    $display("fabric reset released at %s: deblocked beat %0d, record beat %0d", now_ns(),
             stream_index[0], record_beats);

    // first transfer in the cycle after release, read back in the next
    xfer_clear();
    xfer_write_word(PRESET0_ADDR, 32'h0000_1234);
    xfer_read(PRESET0_ADDR);
    xfer_run();
    expect_read(1, 32'h0000_1234, '1, "write in the first cycle after fabric reset");
    xfer_clear();
    xfer_write_word(PRESET0_ADDR, 32'h0);
    xfer_run();
    check_reset_values(0, 0, "after fabric reset");

    hclk_wait(COPY_AGE);
    check_counters(frames_low, records_low, errors_low, snap_epoch, value);
  endtask

  // ==========================================================================
  // Commit race
  // ==========================================================================

  // Three kinds of race. The first writes COMMIT once both inputs have taken the
  // frame start at their ports. The frame may start later than that, so
  // COMMIT_FRAME decides. An early race lets the frame start through only after
  // BUSY has cleared, so it must apply to this frame. A boundary race drains the
  // design and offers the frame start a few core cycles after the commit edge,
  // where COMMIT_FRAME decides again.
  task automatic race_commit(input int frame, input int mode, input int commit);
    int          polls;
    int          first_record;
    logic [31:0] value;

    race_frame[frame] = 1;
    race_mode[frame] = mode;
    race_delta[frame] = RACE_DELTA;
    write_config(commit, COMMIT_PLAIN);
    wait_not_busy($sformatf("before race %0d", frame), polls);

    xfer_clear();
    xfer_write_word(CONTROL_ADDR, 32'h1);
    case (mode)
      RACE_ACCEPTED: begin
        release_frame(frame);
        wait (frames_paired > frame);
        xfer_run();
      end
      RACE_EARLY: begin
        xfer_run();
        wait_not_busy($sformatf("race commit %0d", frame), polls);
        release_frame(frame);
      end
      default: begin
        first_record = 0;
        while (first_record < exp_records &&
               int'(exp_mem[exp_rec_start[first_record]][47:32]) < frame)
          first_record++;
        wait (exp_ptr >= first_record);
        hclk_wait(20);
        xfer_run();
        @(posedge hclk);
        race_release_cycle = core_cycle + 64'(RACE_DELTA);
        race_release_frames = frame + 1;
        race_armed = 1;
      end
    endcase

    wait_not_busy($sformatf("race commit %0d", frame), polls);
    reg_read(ERRORS_ADDR, value);
    if (value !== 32'h0)
      fail($sformatf("ERRORS %h after race commit %0d", value, frame));
  endtask

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  task automatic run_frames();
    logic [31:0] commit_value;

    expect_commit_frame = 0;

    for (int i = 1; i <= n_frames; i++) begin
      if (test_name == "core_reset" && i == 2) begin
        wait (epoch >= 1);
        busy_in_core_reset("in traffic");
        copies_held_in_reset();
      end
      wait_frame_start(i - 1, commit_value);
      check_commit_frame(i - 1, commit_value);
      if (i == n_frames)
        break;

      case (test_name)
        "presets":
          commit_config(i, i == 1 ? COMMIT_WRITE_AFTER : i == 2 ? COMMIT_REFUSED :
                        i == 3 ? COMMIT_BYTE_LANES : COMMIT_PLAIN);
        "reset_commit":
          if (i == 1)
            commit_across_fabric_reset(i);
          else if (i == 2)
            commit_config(i, COMMIT_AS_IS);
          else
            commit_config(i, COMMIT_PLAIN);
        "commit_race":
          case (i)
            1:       race_commit(i, RACE_ACCEPTED, 1);
            2:       release_frame(i);
            3:       race_commit(i, RACE_EARLY, 2);
            default: race_commit(i, RACE_BOUNDARY, 3);
          endcase
        default:
          commit_config(i, COMMIT_PLAIN);
      endcase

      if (test_name == "fabric_reset" && i == 1)
        fabric_reset_in_traffic();
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic final_checks();
    longint      span;
    longint      steady;
    longint      limit;

    wait (exp_ptr >= exp_records);
    repeat (600) @(posedge clk);

    // inputs may still be discarding after the last record
    for (int c = 0; c < 20000 && !(stream_index[0] == stream_beats[0] &&
                                   stream_index[1] == stream_beats[1]); c++)
      @(posedge clk);
    hclk_wait(COPY_AGE);

    xfer_clear();
    xfer_read(COMMIT_FRAME_ADDR);
    xfer_read(FRAME_COUNT_ADDR);
    xfer_read(RECORD_COUNT_ADDR);
    xfer_read(MISMATCHES_ADDR);
    xfer_read(ERRORS_ADDR);
    xfer_read(STATUS_ADDR);
    xfer_run();
    $display("final registers: COMMIT_FRAME %h FRAME_COUNT %h RECORD_COUNT %h MISMATCHES %h", xfer_rdata[0],
             xfer_rdata[1], xfer_rdata[2], xfer_rdata[3]);

    if (xfer_rdata[1][15:0] !== 16'(frames_since_reset))
      fail($sformatf("FRAME_COUNT %0d, but %0d frames were held on both inputs since core reset",
                     xfer_rdata[1][15:0], frames_since_reset));
    if (xfer_rdata[2] !== 32'(rec_done_since_reset))
      fail($sformatf("RECORD_COUNT %0d, but %0d records were sent since core reset", xfer_rdata[2],
                     rec_done_since_reset));
    if (have_final_counts) begin
      if (xfer_rdata[2] !== count_mem[4])
        fail($sformatf("RECORD_COUNT %h, model %h", xfer_rdata[2], count_mem[4]));
      if (xfer_rdata[1] !== {16'h0, count_mem[5][15:0]})
        fail($sformatf("FRAME_COUNT %h, model %h", xfer_rdata[1], count_mem[5]));
      if (xfer_rdata[3] !== {count_mem[7][15:0], count_mem[6][15:0]})
        fail($sformatf("MISMATCHES %h, model framing %0d tag %0d", xfer_rdata[3], count_mem[6],
                       count_mem[7]));
    end else begin
      fail("counts.hex gives no final RECORD_COUNT, FRAME_COUNT and MISMATCHES");
    end
    expect_read(4, 32'h0, '1, "ERRORS at the end");
    expect_read(5, 32'h0, '1, "STATUS at the end");

    if (expect_commit_frame >= 0 &&
        (xfer_rdata[0][31] !== 1'b1 || int'(xfer_rdata[0][15:0]) != expect_commit_frame))
      fail($sformatf("COMMIT_FRAME %h at the end, expected frame %0d with bit 31 set", xfer_rdata[0],
                     expect_commit_frame));

    if (stream_index[0] != stream_beats[0] || stream_index[1] != stream_beats[1])
      fail($sformatf("inputs not drained: deblocked %0d of %0d beats, source %0d of %0d",
                     stream_index[0], stream_beats[0], stream_index[1], stream_beats[1]));
    if (collecting)
      fail("a record was left unfinished");
    if (core_reset_armed)
      fail("the core reset point (mid-record, both inputs mid-superblock) was never reached");

    // sustained rate
    if (test_name == "workload" && records_done >= 3) begin
      steady = longint'(records_done - 1);
      span = rec_end_cycle[records_done - 1] - rec_end_cycle[0];
      limit = longint'((49152 + LANES - 1) / LANES);
      if (limit < 12288)
        limit = 12288;
      limit += 700;
      $display("FIGURE cycles_per_superblock %0d", span / steady);
      if (span / steady > limit)
        fail($sformatf("%0d cycles per superblock, above %0d for %0d lanes", span / steady, limit,
                       LANES));
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin : sequencer
    int polls;

    // every input driven from time 0
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    dbk_tdata = '0;
    dbk_tvalid = 0;
    dbk_tlast = 0;
    dbk_tuser = '0;
    src_tdata = '0;
    src_tvalid = 0;
    src_tlast = 0;
    src_tuser = '0;
    stat_tready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    setup_done = 0;
    run_finished = 0;
    error_count = 0;
    core_cycle = 0;
    last_activity = 0;
    reset_edges = 0;
    rst_hold = 1;
    core_reset_trigger = 0;
    core_reset_left = 0;
    second_reset_armed = 0;
    second_reset_cycle = 0;
    for (int r = 0; r < 2; r++) begin
      reset_fall[r] = 0;
      reset_rise[r] = 0;
    end
    first_cycle_after_release = 0;
    powered_up = 0;
    epoch = 0;
    dbk_fire = 0;
    src_fire = 0;
    stat_fire = 0;
    for (int s = 0; s < 2; s++) begin
      stream_index[s] = 0;
      stream_valid[s] = 0;
      stream_beat[s] = '0;
    end
    lfsr[0] = 32'h1B2C_3D4F;
    lfsr[1] = 32'h6A5B_4C3D;
    lfsr[2] = 32'h0F1E_2D3C;
    stall_left = 0;
    frames_released = 0;
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < MAX_STARTS; k++) begin
        start_seen[s][k] = 0;
        start_cycle[s][k] = 0;
      end
    race_armed = 0;
    race_release_cycle = 0;
    race_release_frames = 0;
    frames_paired = 0;
    frames_since_reset = 0;
    frames_evident = 0;
    release_time = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_number_of[f] = 0;
      frame_epoch_of[f] = 0;
      paired_cycle[f] = 0;
      start_evident[f] = 0;
      evident_time[f] = 0;
      first_after_reset[f] = 0;
      race_frame[f] = 0;
      race_delta[f] = 0;
      race_mode[f] = 0;
      outcome_known[f] = 0;
      frame_late[f] = 0;
    end
    stat_hold = 0;
    stat_held = '0;
    collecting = 0;
    record_cut = 0;
    record_overrun = 0;
    record_beats = 0;
    exp_ptr = 0;
    records_done = 0;
    rec_started_since_reset = 0;
    rec_done_since_reset = 0;
    error_records_since_reset = 0;
    slot_known = 0;
    slot_epoch = 0;
    slot_frame = '0;
    slot_value = 0;
    ahb_checks_on = 0;
    ahb_release_pending = 0;
    xfer_count = 0;
    last_mismatches = '0;
    last_mismatch_epoch = -1;
    expect_commit_frame = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    dump_records = $test$plusargs("dump");
    load_case();
    configure_run();
    start_clocks();
    setup_done = 1;

    // power-on: fabric reset first, core held in reset while the registers are read
    repeat (6) @(posedge hclk);
    ahb_release_pending = 1;
    check_reset_values(1, -1, "after power-on reset");
    busy_in_core_reset("power-on");
    if (test_name == "presets")
      check_register_access();

    // core release, then the configuration resend must settle before the first commit
    @(posedge hclk);
    rst_hold = 0;
    wait (rst_n);
    hclk_wait(64);
    wait_not_busy("after core reset", polls);
    commit_config(0, COMMIT_PLAIN);

    run_frames();
    final_checks();
    finish_run();
  end

endmodule
