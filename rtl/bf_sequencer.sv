// Transmit sequencer

module bf_sequencer
  import bf_pkg::*;
#(
  parameter int NUM_LINES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Live configuration
  input  logic                              ctrl_enable,
  input  logic [6:0]                        cfg_lag,
  input  logic [11:0]                       cfg_depth,
  input  logic [9:0]                        cfg_pitch,
  input  logic [15:0]                       cfg_carrier,
  input  logic [11:0]                       cfg_fnum,
  input  logic [10:0]                       cfg_focus,
  input  logic [NUM_LINES-1:0][5:0]         cfg_line_pos,
  input  logic [NUM_LINES-1:0][13:0]        cfg_line_elev,
  input  logic [31:0][7:0]                  cfg_apod,
  input  logic [2:0]                        cfg_write,

  // Marker and ingest
  input  logic                              marker_pulse,
  input  logic                              wr_valid,
  input  logic [2:0]                        wr_tag,
  input  logic                              wr_ready,
  input  logic                              set_written,
  output logic                              wr_allow_new_set,
  input  logic                              abort_flush,
  input  logic                              abort_overflow,
  input  logic                              abort_tag,
  output logic                              tx_active,

  // Status
  output logic                              ready,
  output logic                              ev_flush,
  output logic                              ev_fifo_overflow,
  output logic                              ev_tag_error,
  output logic                              ev_marker_ignored,
  input  logic [NUM_LINES-1:0][3:0]         lane_window_miss,
  output logic [4:0]                        window_miss_count,

  // Delay engines
  output logic                              engine_load,
  output logic                              engine_step,
  output logic [24:0]                       receive_square,
  output logic [8:0]                        receive_offset,
  output logic [24:0]                       transmit_square,
  output logic [8:0]                        transmit_offset,
  output logic                              after_focus,
  output logic                              const_write_receive,
  output logic [5:0]                        const_index,
  output logic [31:0]                       const_value,
  output logic [NUM_LINES-1:0]              const_write_transmit,
  output logic [27:0]                       transmit_const,

  // Front pipeline
  output logic                              front_adv,
  output logic [4:0]                        head_slot,
  output logic                              slot_issue,
  output logic [4:0]                        front_slot,
  output logic [11:0]                       front_n,
  output logic                              front_n_ok,
  output logic                              front_first,
  output logic                              front_last,
  output logic [6:0]                        front_fmod,
  output logic [15:0]                       front_acc,
  output logic [15:0]                       front_apstep,

  // Shadow configuration
  output logic [6:0]                        sh_lag,
  output logic [15:0]                       sh_carrier,
  output logic [NUM_LINES-1:0][5:0]         sh_line_pos,
  output logic [31:0][7:0]                  sh_apod,

  // Line accumulators
  output logic                              emit_terminators
);

  localparam int ENGINE_STEPS = 22;
  localparam int PRIME_STEPS = 3;
  localparam int DRAIN_CYCLES = 20;
  localparam int DIVIDE_STEPS = 16;

  // Release the ring slot of set f + 2 after slot 19, the last read of rows 0 to 14.
  // Row 15, read in slots 20 to 23, is written in the third cycle of a group's second
  // word, at least five cycles later. Waiting for slot 23 would cap the input at one set
  // per 25 cycles, below the ADC clock's 1% fast case.
  localparam int RELEASE_SLOT = 19;

  typedef enum logic [2:0] {
    IDLE,
    START,
    LOAD,
    CALC,
    PRIME,
    RUN,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic        accept;
  logic        abort_any;
  logic        aborted;
  logic [1:0]  prime_count;
  logic [4:0]  drain_count;

  // Shadow copies without a broadcast
  logic [11:0] sh_depth;
  logic [11:0] sh_fnum;
  logic [12:0] frame_total;

  // Precompute of the delay constants
  logic        pending;
  logic        pre_running;
  logic        pre_start;
  logic [3:0]  mul_step;
  logic [2:0]  mul_index;
  logic [13:0] mul_operand;
  logic [13:0] mul_multiplier;
  logic [27:0] mul_product;
  logic [13:0] next_operand;
  logic [19:0] pitch_square;
  logic [10:0] pre_focus;
  logic [21:0] focus_square;
  logic        row_active;
  logic [5:0]  row_index;
  logic [31:0] row_square;
  logic [26:0] row_increment;

  // Frame values, sq_* for the next frame to load, comp_* for the frame in the engines
  logic signed [13:0] sq_n;
  logic [12:0]        sq_m;
  logic signed [13:0] sq_u;
  logic [24:0]        sq_m_square;
  logic [24:0]        sq_u_square;
  logic [6:0]         sq_fmod;
  logic [15:0]        sq_acc;
  logic signed [13:0] comp_n;
  logic [8:0]         comp_m;
  logic signed [13:0] comp_u;
  logic [6:0]         comp_fmod;
  logic [15:0]        comp_acc;
  logic [8:0]         comp_u_magnitude;
  logic [4:0]         step_count;

  // Aperture step divider
  logic        divide_init;
  logic [4:0]  divide_count;
  logic [12:0] divisor;
  logic [12:0] divide_remainder;
  logic [15:0] divide_low;
  logic [15:0] divide_quotient;
  logic        divide_saturated;
  logic [13:0] divide_trial;

  // Front pipeline
  logic        in_transmit;
  logic        report_event;
  logic        entry;
  logic        frame_load;
  logic        issuing;
  logic        start_frame;
  logic        frame_done;
  logic        frame_release;
  logic        set_started;
  logic [12:0] frames_started;
  logic [2:0]  sets_pending;
  logic [2:0]  sets_open;
  logic [4:0]  stage1_slot;
  logic [4:0]  stage2_slot;
  logic [11:0] pending_n;
  logic        pending_n_ok;
  logic        pending_first;
  logic        pending_last;
  logic [6:0]  pending_fmod;
  logic [15:0] pending_acc;
  logic [15:0] pending_apstep;
  logic        comp_n_ok;
  logic        comp_first;
  logic        comp_last;

  // Accept markers only when enabled and ready
  assign ready = !tx_active && !pending && !pre_running;
  assign accept = marker_pulse && ctrl_enable && ready;
  assign abort_any = abort_flush | abort_overflow | abort_tag;

  // An error ends the transmit only until the last frame has been issued, since it also
  // brings the terminator words; in the drain after that the transmit is whole.
  assign in_transmit = phase inside {START, LOAD, CALC, PRIME, RUN};

  // After an error every later event is reported too, through the drain in which the terminator
  // words are sent, until tx_active falls.
  assign report_event = in_transmit || (phase == DRAIN && aborted);

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_flush <= 1'b0;
      ev_fifo_overflow <= 1'b0;
      ev_tag_error <= 1'b0;
      ev_marker_ignored <= 1'b0;
      window_miss_count <= '0;
    end else begin
      ev_flush <= abort_flush && report_event;
      ev_fifo_overflow <= abort_overflow && report_event;
      ev_tag_error <= abort_tag && report_event;
      ev_marker_ignored <= marker_pulse && !accept;
      window_miss_count <= 5'($countones(lane_window_miss));
    end
  end

  // Take the shadow copies at the accepted marker
  always_ff @(posedge clk) begin
    if (accept) begin
      sh_lag <= cfg_lag;
      sh_depth <= cfg_depth;
      sh_carrier <= cfg_carrier;
      sh_fnum <= cfg_fnum;
      sh_line_pos <= cfg_line_pos;
      sh_apod <= cfg_apod;
      frame_total <= 13'(cfg_lag) + 13'(cfg_depth);
    end
  end

  // Rerun the precompute after a write of PITCH, FOCUS or LINE_ELEV, only between transmits
  assign pre_start = pending && !pre_running && !tx_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      pre_running <= 1'b0;
      mul_step <= '0;
      mul_index <= '0;
      row_active <= 1'b0;
      row_index <= '0;
    end else begin
      if (cfg_write != 3'b000) begin
        pending <= 1'b1;
      end else if (pre_start) begin
        pending <= 1'b0;
      end

      if (pre_start) begin
        pre_running <= 1'b1;
        mul_step <= '0;
        mul_index <= '0;
      end else if (pre_running) begin
        if (mul_index == 3'd6) begin
          pre_running <= 1'b0;
        end else if (mul_step == 4'd14) begin
          mul_step <= '0;
          mul_index <= mul_index + 3'd1;
        end else begin
          mul_step <= mul_step + 4'd1;
        end
      end

      if (pre_running && mul_index == 3'd1 && mul_step == 4'd0) begin
        row_active <= 1'b1;
        row_index <= '0;
      end else if (row_active) begin
        row_index <= row_index + 6'd1;
        if (row_index == 6'd63) begin
          row_active <= 1'b0;
        end
      end
    end
  end

  // Pick the operand to square: pitch, focus, then each line elevation
  always_comb begin
    next_operand = '0;
    case (mul_index)
      3'd0: next_operand = 14'(cfg_pitch);
      3'd1: next_operand = 14'(cfg_focus);
      default: begin
        for (int line = 0; line < NUM_LINES; line++) begin
          if (int'(mul_index) == line + 2) begin
            next_operand = cfg_line_elev[line];
          end
        end
      end
    endcase
  end

  // Square serially, one multiplier bit per cycle from the top
  always_ff @(posedge clk) begin
    if (pre_running && mul_step == 4'd0) begin
      mul_operand <= next_operand;
      mul_multiplier <= next_operand;
      mul_product <= '0;
      if (mul_index == 3'd1) begin
        pitch_square <= mul_product[19:0];
        pre_focus <= cfg_focus;
      end
      if (mul_index == 3'd2) begin
        focus_square <= mul_product[21:0];
      end
    end else if (pre_running) begin
      mul_product <= {mul_product[26:0], 1'b0} + (mul_multiplier[13] ? 28'(mul_operand) : 28'd0);
      mul_multiplier <= {mul_multiplier[12:0], 1'b0};
    end
  end

  // Step (k * p)^2 through k, the increment grows by 2 p^2 a row
  always_ff @(posedge clk) begin
    if (pre_running && mul_index == 3'd1 && mul_step == 4'd0) begin
      row_square <= '0;
      row_increment <= 27'(mul_product[19:0]);
    end else if (row_active) begin
      row_square <= row_square + 32'(row_increment);
      row_increment <= row_increment + 27'({pitch_square, 1'b0});
    end
  end

  // Write the constants into the engines
  assign const_write_receive = row_active;
  assign const_index = row_index;
  assign const_value = row_square;
  assign transmit_const = mul_product;

  always_comb begin
    for (int line = 0; line < NUM_LINES; line++) begin
      const_write_transmit[line] = pre_running && mul_step == 4'd0 && int'(mul_index) == line + 3;
    end
  end

  // Run the transmit phases
  assign frame_done = issuing && front_slot == 5'(SLOTS - 1);
  assign start_frame = phase == RUN
                    && !aborted
                    && !abort_any
                    && frames_started != frame_total
                    && (!issuing || frame_done)
                    && (sets_pending != 3'd0 || set_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      tx_active <= 1'b0;
      aborted <= 1'b0;
      prime_count <= '0;
      drain_count <= '0;
      emit_terminators <= 1'b0;
    end else begin
      emit_terminators <= phase == DRAIN && aborted && drain_count == 5'(DRAIN_CYCLES);

      if (abort_any && in_transmit) begin
        aborted <= 1'b1;
      end

      if (phase != DRAIN) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end

      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= START;
            tx_active <= 1'b1;
            aborted <= 1'b0;
          end
        end
        START: begin
          phase <= abort_any ? DRAIN : LOAD;
        end
        LOAD: begin
          phase <= abort_any ? DRAIN : CALC;
        end
        CALC: begin
          prime_count <= '0;
          if (abort_any) begin
            phase <= DRAIN;
          end else if (step_count == 5'd0) begin
            phase <= PRIME;
          end
        end
        PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (abort_any) begin
            phase <= DRAIN;
          end else if (prime_count == 2'(PRIME_STEPS - 1)) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if ((!issuing || frame_done) && !start_frame) begin
            if (aborted || abort_any || frames_started == frame_total) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd1) begin
            phase <= IDLE;
            tx_active <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Count sets against frames for the start rule and the write interlock
  assign set_started = wr_valid && wr_ready && wr_tag == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      frame_release <= 1'b0;
      frames_started <= '0;
      sets_pending <= '0;
      sets_open <= '0;
    end else begin
      frame_release <= issuing && front_slot == 5'(RELEASE_SLOT);
      if (accept) begin
        issuing <= 1'b0;
        frames_started <= '0;
        sets_pending <= '0;
        sets_open <= '0;
      end else begin
        if (start_frame) begin
          issuing <= 1'b1;
        end else if (frame_done) begin
          issuing <= 1'b0;
        end
        if (start_frame) begin
          frames_started <= frames_started + 13'd1;
        end
        sets_pending <= sets_pending + 3'(set_written) - 3'(start_frame);
        sets_open <= sets_open + 3'(set_started) - 3'(frame_release);
      end
    end
  end

  // Let set s start only in the cycle after frame s-2 has issued its reads. The read of that last slot
  // reaches the SRAM one edge later, so a tag-0 word accepted now is written at least one edge after it.
  assign wr_allow_new_set = !(phase inside {START, LOAD, CALC, PRIME, RUN})
                         ? !(phase == DRAIN && drain_count > 5'(DRAIN_CYCLES - 2))
                         : sets_open <= 3'd1 || (sets_open == 3'd2 && frame_release);

  // Advance the front while priming and issuing
  assign front_adv = issuing || phase == PRIME;
  assign slot_issue = issuing;
  assign entry = front_adv && head_slot == 5'd0;

  // Load twice at the start, the first load only clocks the squares of frame 0 into the banks
  assign frame_load = phase == LOAD || entry;
  assign engine_load = phase == START || frame_load;
  assign engine_step = step_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= '0;
      stage1_slot <= '0;
      stage2_slot <= '0;
      front_slot <= '0;
      step_count <= '0;
    end else begin
      if (accept) begin
        head_slot <= '0;
      end else if (front_adv) begin
        head_slot <= head_slot == 5'(SLOTS - 1) ? 5'd0 : head_slot + 5'd1;
      end
      if (front_adv) begin
        stage1_slot <= head_slot;
        stage2_slot <= stage1_slot;
        front_slot <= stage2_slot;
      end
      if (frame_load) begin
        step_count <= 5'(ENGINE_STEPS);
      end else if (step_count != 5'd0) begin
        step_count <= step_count - 5'd1;
      end
    end
  end

  // Step the squares of the next frame, m = max(n, 0) and u = m - 2F
  always_ff @(posedge clk) begin
    if (accept) begin
      sq_n <= -14'(cfg_lag);
      sq_m <= '0;
      sq_u <= -14'({pre_focus, 1'b0});
      sq_m_square <= '0;
      sq_u_square <= 25'({focus_square, 2'b00});
      sq_fmod <= '0;
      sq_acc <= '0;
    end else if (frame_load) begin
      sq_n <= sq_n + 14'sd1;
      sq_fmod <= sq_fmod == 7'(RING - 1) ? 7'd0 : sq_fmod + 7'd1;
      if (sq_n >= 0) begin
        sq_m <= sq_m + 13'd1;
        sq_m_square <= sq_m_square + 25'({sq_m, 1'b1});
        sq_u <= sq_u + 14'sd1;
        sq_u_square <= sq_u_square + 25'(signed'({sq_u, 1'b1}));
        sq_acc <= sq_acc + sh_carrier;
      end
    end
  end

  // Keep the frame that the engines compute
  always_ff @(posedge clk) begin
    if (frame_load) begin
      comp_n <= sq_n;
      comp_m <= sq_m[8:0];
      comp_u <= sq_u;
      comp_fmod <= sq_fmod;
      comp_acc <= sq_acc;
    end
  end

  assign comp_u_magnitude = comp_u < 0 ? 9'(-comp_u) : 9'(comp_u);
  assign receive_square = sq_m_square;
  assign transmit_square = sq_u_square;
  assign receive_offset = comp_m;
  assign transmit_offset = comp_u_magnitude;
  assign after_focus = comp_u >= 0;

  // Divide FNUM * 4096 by max(n, 16), a quotient of 2^16 or more saturates
  assign divisor = comp_n < 14'sd16 ? 13'd16 : 13'(comp_n);
  assign divide_trial = {divide_remainder, divide_low[15]} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_init <= 1'b0;
      divide_count <= '0;
    end else begin
      divide_init <= frame_load;
      if (divide_init) begin
        divide_count <= 5'(DIVIDE_STEPS);
      end else if (divide_count != 5'd0) begin
        divide_count <= divide_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_init) begin
      divide_saturated <= 17'(sh_fnum) >= {divisor, 4'b0000};
      divide_remainder <= 13'(sh_fnum[11:4]);
      divide_low <= {sh_fnum[3:0], 12'd0};
    end else if (divide_count != 5'd0) begin
      divide_low <= {divide_low[14:0], 1'b0};
      divide_quotient <= {divide_quotient[14:0], !divide_trial[13]};
      if (!divide_trial[13]) begin
        divide_remainder <= divide_trial[12:0];
      end else begin
        divide_remainder <= {divide_remainder[11:0], divide_low[15]};
      end
    end
  end

  // Move the frame values into the front with the engine results
  assign comp_n_ok = comp_n >= 0 && comp_n < 14'(sh_depth);
  assign comp_first = comp_n == 14'sd0;
  assign comp_last = comp_n == 14'(sh_depth) - 14'sd1;

  always_ff @(posedge clk) begin
    if (entry) begin
      pending_n <= comp_n[11:0];
      pending_fmod <= comp_fmod;
      pending_acc <= comp_acc;
      pending_apstep <= divide_saturated ? 16'hffff : divide_quotient;
    end
    if (front_adv && stage2_slot == 5'd0) begin
      front_n <= pending_n;
      front_fmod <= pending_fmod;
      front_acc <= pending_acc;
      front_apstep <= pending_apstep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_n_ok <= 1'b0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      front_n_ok <= 1'b0;
      front_first <= 1'b0;
      front_last <= 1'b0;
    end else begin
      if (entry) begin
        pending_n_ok <= comp_n_ok;
        pending_first <= comp_first;
        pending_last <= comp_last;
      end
      if (front_adv && stage2_slot == 5'd0) begin
        front_n_ok <= pending_n_ok;
        front_first <= pending_first;
        front_last <= pending_last;
      end
    end
  end

  // Engines finish within 22 steps, before the next load
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  engine_done : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !engine_load || step_count == 5'd0);
  divide_done : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !entry || (divide_count == 5'd0 && !divide_init));

  // Frames start at least 24 cycles apart and only from a primed front
  frame_spacing : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !(slot_issue && front_slot != 5'd23 && start_frame));
  frame_first_slot : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !$past(start_frame) || (slot_issue && front_slot == 5'd0));
  frame_primed : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !start_frame
    || ((issuing ? stage2_slot == 5'd0 : front_slot == 5'd0) && head_slot == (issuing ? 5'd2 : 5'd3)));

  // Every issued slot belongs to the frame whose engine results were loaded for it
  entry_alignment : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !(front_adv && head_slot == 5'd0) || (engine_load && !engine_step));
  frame_values : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !slot_issue || front_n == 12'(frames_started - 13'd1 - 13'(sh_lag)));
  slot_order : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || !$past(slot_issue && front_slot != 5'd23)
    || (slot_issue && front_slot == $past(front_slot) + 5'd1));

  // Set counters stay small because of the interlock
  set_counts : assert property (@(posedge clk) disable iff (!rst_n || !tx_active)
    !$past(rst_n) || (sets_pending <= 3'd3 && sets_open <= 3'd2));

endmodule
