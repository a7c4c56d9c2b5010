// ============================================================================
// dbk_ingress.sv
// Deblocked stream intake, framing check and word packing
// ============================================================================

module dbk_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_ready,

  // deblocked stream
  input  logic [63:0]  dbk_tdata,
  input  logic         dbk_tvalid,
  output logic         dbk_tready,
  input  logic         dbk_tlast,
  input  logic [3:0]   dbk_tuser,

  // frame and superblock events, sb_sched
  output logic         fs_valid,
  output logic [2:0]   fs_tag,
  input  logic         fs_take,
  input  logic         fs_drop,
  output logic         sb_done,
  output logic         sb_error,
  output logic         frame_miss,
  output logic         receiving,
  input  logic         wr_allow,
  input  logic [1:0]   wr_copy,
  input  logic         wr_parity,
  input  logic         last_sb,
  input  logic         stop,

  // copy writes
  output logic         cw_en,
  output logic [1:0]   cw_copy,
  output logic         cw_odd,
  output logic [7:0]   cw_addr,
  output logic [119:0] cw_data,

  // direction search feed
  output logic         dir_valid,
  output logic [39:0]  dir_samples,
  output logic [4:0]   dir_beat,
  output logic [5:0]   dir_unit,
  output logic         dir_parity,
  output logic         dir_abort
);

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries behind a registered tready keep the port at one beat a cycle
  // without a combinational path from the framing logic to the port. The
  // reset also gates tready directly, so that no beat is taken in the first
  // cycle of a reset.
  typedef struct packed {
    logic [3:0]  user;
    logic        last;
    logic [39:0] samples;
  } beat_t;

  beat_t [1:0] entry;
  logic [1:0]  entry_valid;
  logic [1:0]  entry_valid_next;
  logic [1:0]  entry_clk;
  logic        write_ptr;
  logic        read_ptr;
  logic        push;
  logic        pop;
  logic        ready_q;

  assign dbk_tready = ready_q && !rst;
  assign push       = dbk_tvalid && dbk_tready;

  // entry flags
  always_comb begin
    for (int i = 0; i < 2; i++)
      entry_valid_next[i] = (entry_valid[i] && !(pop && (read_ptr == 1'(i)))) ||
                            (push && (write_ptr == 1'(i)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr   <= write_ptr ^ push;
      read_ptr    <= read_ptr ^ pop;
      ready_q     <= cfg_ready && !(&entry_valid_next);
    end
  end

  // The entry at the write pointer is free whenever tready is asserted, so it
  // takes the port data in every such cycle. This keeps tvalid away from the
  // data enables.
  beat_t incoming;

  assign incoming = {dbk_tuser, dbk_tlast, dbk_tdata[57:48], dbk_tdata[41:32], dbk_tdata[25:16], dbk_tdata[9:0]};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q && (write_ptr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= incoming;
    end
  end

  logic  head_valid;
  beat_t head;

  assign head_valid = |entry_valid;
  assign head       = entry[read_ptr];

  // ==========================================================================
  // Framing
  // ==========================================================================

  typedef enum logic [1:0] {
    SEEK,
    START,
    RECEIVE,
    EXPECT
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] unit;
  logic [4:0] beat;
  logic       last_beat;
  logic       accept;
  logic       abandon;

  assign fs_valid  = (state == START);
  assign fs_tag    = head.user[3:1];
  assign receiving = (state == RECEIVE);

  always_comb begin
    state_next = state;
    pop        = 1'b0;
    accept     = 1'b0;
    abandon    = 1'b0;
    sb_done    = 1'b0;
    sb_error   = 1'b0;
    frame_miss = 1'b0;
    case (state)
      SEEK: begin
        if (head_valid) begin
          if (head.user[0])
            state_next = START;
          else
            pop = 1'b1;
        end
      end
      START: begin
        if (fs_take) begin
          pop = 1'b1;
          if (head.last) begin
            sb_error   = 1'b1;
            state_next = SEEK;
          end else begin
            accept     = 1'b1;
            state_next = RECEIVE;
          end
        end else if (fs_drop) begin
          pop        = 1'b1;
          state_next = SEEK;
        end
      end
      RECEIVE: begin
        if (stop) begin
          abandon    = 1'b1;
          state_next = SEEK;
        end else if (head_valid) begin
          // a misplaced frame start stays in the buffer as the next one
          if (head.user[0]) begin
            sb_error   = 1'b1;
            abandon    = 1'b1;
            state_next = SEEK;
          end else if (head.last != last_beat) begin
            pop        = 1'b1;
            sb_error   = 1'b1;
            abandon    = 1'b1;
            state_next = SEEK;
          end else if (wr_allow) begin
            pop    = 1'b1;
            accept = 1'b1;
            if (last_beat) begin
              sb_done = 1'b1;
              if (last_sb)
                state_next = EXPECT;
            end
          end
        end
      end
      default: begin
        if (stop) begin
          state_next = SEEK;
        end else if (head_valid) begin
          if (head.user[0]) begin
            state_next = START;
          end else begin
            pop        = 1'b1;
            frame_miss = 1'b1;
            state_next = SEEK;
          end
        end
      end
    endcase
  end

  // last_beat marks beat 1,535 of the superblock, kept as a flag
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= SEEK;
      unit      <= '0;
      beat      <= '0;
      last_beat <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != RECEIVE) begin
        unit      <= '0;
        beat      <= '0;
        last_beat <= 1'b0;
      end else if (accept) begin
        beat      <= (beat == 5'd23) ? 5'd0 : beat + 5'd1;
        last_beat <= (unit == 6'd63) && (beat == 5'd22);
        if (beat == 5'd23)
          unit <= unit + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Word packing
  // ==========================================================================

  // Luma rows wait here for the chroma row that completes their word.
  logic [15:0]       luma_load;
  logic [15:0]       luma_clk;
  logic [15:0][39:0] luma;
  logic [2:0]        word;

  for (genvar i = 0; i < 16; i++) begin : g_luma
    assign luma_load[i] = accept && (beat == 5'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (luma_load[i]),
      .test_enable (scan_en),
      .gated_clk   (luma_clk[i])
    );

    logic [39:0] row_q;

    always_ff @(posedge luma_clk[i]) begin
      row_q <= head.samples;
    end

    assign luma[i] = row_q;
  end

  assign word = beat[2:0];

  always_ff @(posedge clk) begin
    if (rst)
      cw_en <= 1'b0;
    else
      cw_en <= accept && beat[4];
    cw_copy <= wr_copy;
    cw_addr <= {unit[5:3], unit[2:1], word};
    cw_data <= {head.samples, luma[{word, 1'b1}], luma[{word, 1'b0}]};
  end

  // The copy write and the direction search take the same unit and samples
  // in the same cycle, so each value has one register and both ports read it.
  assign cw_odd = dir_unit[0];

  // ==========================================================================
  // Direction search feed
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_valid <= 1'b0;
      dir_abort <= 1'b0;
    end else begin
      dir_valid <= accept;
      dir_abort <= abandon;
    end
    dir_beat    <= beat;
    dir_unit    <= unit;
    dir_parity  <= wr_parity;
  end

  assign dir_samples = cw_data[119:80];

endmodule
