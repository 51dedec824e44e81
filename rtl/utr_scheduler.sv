// Channel contexts and resampler scheduling

module utr_scheduler #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_enable,
  input  logic [2:0]  cfg_shift,
  input  logic [1:0]  cfg_track_k,
  input  logic [22:0] sample_time,
  input  logic [63:0] chan_count,
  input  logic [63:0] origin,
  input  logic [3:0]  origin_valid,
  input  logic [3:0]  chan_silent,
  input  logic [3:0]  chan_restarted,
  input  logic        sample_reset,

  output logic [3:0]  eslot_free,
  input  logic        eload_valid,
  input  logic [1:0]  eload_channel,
  input  logic [7:0]  eload_modem,
  input  logic [22:0] eload_time,
  input  logic [5:0]  eload_phase,
  input  logic [21:0] eload_timing,
  input  logic [15:0] eload_rate,
  input  logic [14:0] eload_outputs,
  input  logic [6:0]  eload_preamble,
  input  logic        eload_reject,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [7:0]  wb_modem,
  output logic        wb_update,
  output logic [21:0] wb_timing,
  output logic [2:0]  wb_status,

  output logic        est_start,
  output logic [1:0]  est_channel,
  output logic [15:0] est_first,
  output logic [6:0]  est_preamble,
  input  logic        est_busy,
  input  logic        est_done,
  input  logic        est_peak_ok,
  input  logic [9:0]  est_error,
  input  logic        est_overrun,

  output logic        resampler_busy,
  input  logic        out_idle,

  output logic        ctx_valid,
  output logic        ctx_after,
  output logic        ctx_marker,
  output logic [1:0]  ctx_channel,
  output logic [7:0]  ctx_modem,
  output logic        ctx_sob,
  output logic [2:0]  ctx_status,
  output logic [23:0] ctx_frac,
  output logic [15:0] ctx_next,
  output logic [14:0] ctx_remaining,
  output logic [15:0] ctx_rate,
  input  logic        ctx_take,

  output logic        slice_yield,
  output logic        slice_stop,
  output logic        end_hold,
  input  logic        slice_end,
  input  logic [23:0] save_frac,
  input  logic [15:0] save_next,
  input  logic [14:0] save_remaining,
  input  logic        save_sob,
  input  logic [15:0] nco_newest
);

  localparam logic [15:0]        HALF          = 16'(TAPS / 2);
  localparam logic signed [15:0] OVERRUN_AHEAD = 16'sd249 - 16'(TAPS);
  localparam logic [15:0]        REACH         = 16'd3 + 16'(TAPS) - HALF;

  localparam logic [2:0] E_WAIT = 3'd0;
  localparam logic [2:0] E_RUN  = 3'd1;
  localparam logic [2:0] E_LAST = 3'd2;
  localparam logic [2:0] E_DONE = 3'd3;
  localparam logic [2:0] E_END  = 3'd4;

  localparam logic [2:0] STATUS_NO_PEAK = 3'd1;
  localparam logic [2:0] STATUS_LATE    = 3'd2;
  localparam logic [2:0] STATUS_ABORT   = 3'd3;
  localparam logic [2:0] STATUS_REJECT  = 3'd4;

  // Slot fields by channel
  logic [3:0]  estimate_valid;
  logic [3:0]  estimate_update;
  logic [3:0]  estimate_converted;
  logic [3:0]  estimate_startable;
  logic [3:0]  estimate_late;
  logic [2:0]  estimate_state    [4];
  logic [2:0]  estimate_status   [4];
  logic [7:0]  estimate_modem    [4];
  logic [22:0] estimate_time     [4];
  logic [5:0]  estimate_phase    [4];
  logic [21:0] estimate_timing   [4];
  logic [15:0] estimate_rate     [4];
  logic [14:0] estimate_outputs  [4];
  logic [6:0]  estimate_preamble [4];
  logic [15:0] estimate_start    [4];

  logic [3:0]  resample_valid;
  logic [3:0]  resample_abort;
  logic [3:0]  resample_marker;
  logic [2:0]  resample_status    [4];
  logic [3:0]  resample_sob;
  logic [7:0]  resample_modem     [4];
  logic [15:0] resample_rate      [4];
  logic [14:0] resample_remaining [4];
  logic [23:0] resample_frac      [4];
  logic [15:0] resample_next      [4];
  logic [15:0] resample_last      [4];

  logic [3:0]  report_valid;
  logic [7:0]  report_modem  [4];
  logic [2:0]  report_status [4];

  logic [3:0]  candidate_resample;
  logic [3:0]  candidate_estimate;
  logic [3:0]  candidate;

  // Shared state
  logic        sample_reset_seen;
  logic        reset_rise;
  logic        active_valid;
  logic [1:0]  active_channel;
  logic        active_marker;
  logic [1:0]  previous_channel;
  logic        offer_valid;
  logic [1:0]  offer_channel;
  logic        offer_from_estimate;
  logic        burst_done;
  logic [15:0] active_ahead;
  logic        active_overrun;

  logic [1:0]  check_channel;
  logic [15:0] check_count;
  logic [15:0] check_start;
  logic [15:0] check_ahead;
  logic [22:0] check_lag;
  logic        check_restarted;
  logic [15:0] reach_count;
  logic [15:0] reach_start;
  logic [15:0] check_reach;
  logic        check_stale;
  logic [22:0] check_mask;
  logic [15:0] check_next_ahead;
  logic [15:0] check_last_ahead;
  logic        check_time_late;
  logic        check_window_ready;
  logic        check_window_late;
  logic        check_estimate_eligible;
  logic        check_written_all;
  logic        check_resample_eligible;
  logic        check_overrun;

  logic        est_running;
  logic [1:0]  est_pointer;
  logic        est_pick_valid;
  logic [1:0]  est_pick;
  logic        est_start_now;
  logic        est_late_now;
  logic [10:0] error_delta;
  logic [10:0] error_shifted;
  logic [21:0] timing_new;
  logic [15:0] start_new;

  logic        tail_busy;
  logic [1:0]  tail_channel;
  logic [3:0]  tail_count;
  logic [14:0] tail_bits;
  logic [30:0] tail_sum;
  logic        tail_pick_valid;
  logic [1:0]  tail_pick;
  logic        tail_finish;
  logic [7:0]  tail_offset;
  logic [15:0] tail_index;
  logic        tail_clk;
  logic        launch_clk;

  logic [2:0]  wb_select;
  logic [7:0]  wb_pending;
  logic [7:0]  wb_remaining;
  logic        wb_taken;
  logic        wb_found;
  logic [2:0]  wb_next;

  logic        offer_found;
  logic [1:0]  offer_pick;
  logic [1:0]  offer_base;

  assign reset_rise = sample_reset & !sample_reset_seen;
  assign burst_done = save_remaining == 15'd0;

  // Check one channel's slots per cycle against its count and the time
  assign check_count = chan_count[16*check_channel +: 16];
  assign check_start = estimate_converted[check_channel]
                     ? estimate_start[check_channel]
                     : estimate_time[check_channel][15:0] - origin[16*check_channel +: 16];
  assign check_ahead = check_count - check_start;
  assign check_lag   = ((estimate_state[check_channel] == E_DONE) ? {7'd0, check_count} : sample_time)
                     - estimate_time[check_channel];
  assign check_mask  = 23'((24'd1 << (5'd15 + {2'd0, cfg_shift})) - 24'd1);

  assign check_time_late         = !check_lag[5'd15 + {2'd0, cfg_shift}] & ((check_lag & check_mask) > 23'd248);
  assign check_window_ready      = signed'(check_ahead) >= signed'({8'd0, estimate_preamble[check_channel], 1'b0} + 16'd4);
  assign check_window_late       = signed'(check_ahead) > 16'sd228;
  assign check_estimate_eligible = (signed'(check_ahead) >= 16'sd17) | (signed'(check_lag[15:0]) >= 16'sd1);

  assign check_next_ahead        = check_count - resample_next[check_channel];
  assign check_last_ahead        = check_count - resample_last[check_channel];
  assign check_written_all       = signed'(check_last_ahead) >= 16'sd1;
  assign check_resample_eligible = (signed'(check_next_ahead) >= 16'sd17) | check_written_all;
  assign check_overrun           = signed'(check_next_ahead) > OVERRUN_AHEAD;

  // A burst whose lowest sample, the estimate window's or the first output's, lies before the
  // channel's count restart would read words written before the sample reset, so it ends late.
  // Hold the operands at 0 while the channel's count has not restarted, so the comparison stays still.
  assign check_restarted = chan_restarted[check_channel];
  assign reach_count     = check_count & {16{check_restarted}};
  assign reach_start     = check_start & {16{check_restarted}};
  assign check_reach     = reach_count - (reach_start - REACH);
  assign check_stale     = check_restarted
                         & (estimate_converted[check_channel] | origin_valid[check_channel])
                         & !check_reach[15] & (check_reach > reach_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_channel <= 2'd0;
    else
      check_channel <= check_channel + 2'd1;
  end

  // Check the running slot against its channel count
  assign active_ahead   = chan_count[16*active_channel +: 16] - nco_newest;
  assign active_overrun = signed'(active_ahead) > OVERRUN_AHEAD;

  // Form the tracker update of a finished estimate
  assign error_delta   = {est_error[9], est_error} - {5'd0, estimate_phase[est_channel]};
  assign error_shifted = signed'(error_delta) >>> cfg_track_k;
  assign timing_new    = estimate_timing[est_channel] + {{11{error_shifted[10]}}, error_shifted};
  assign start_new     = estimate_start[est_channel] + {{12{est_error[9]}}, est_error[9:6]};

  // Find the last sample that a burst needs
  assign tail_offset = 8'(({8'd0, estimate_phase[tail_channel], 18'd0} + {tail_sum[30], tail_sum}) >> 24);
  assign tail_index  = estimate_start[tail_channel] + HALF + {1'b0, estimate_outputs[tail_channel]} - 16'd1
                     + {{8{tail_offset[7]}}, tail_offset};
  assign tail_finish = tail_busy & (tail_count == 4'd15) & (estimate_state[tail_channel] == E_LAST);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        checked_here;
    logic        load_here;
    logic        start_here;
    logic        late_here;
    logic        done_here;
    logic        finish_here;
    logic        take_here;
    logic        take_estimate;
    logic        end_here;
    logic        move_here;
    logic        free_estimate;
    logic        estimate_ready;
    logic        estimate_change;
    logic        overrun;
    logic        abort_here;
    logic        resample_load;
    logic        resample_save;
    logic        resample_change;
    logic        convert_step;
    logic        track_step;
    logic        finish_step;

    logic        e_valid;
    logic [2:0]  e_state;
    logic [2:0]  e_status;
    logic        e_update;
    logic        e_abort;
    logic        e_have_start;
    logic        e_checked;
    logic        e_time_late;
    logic        e_window_ready;
    logic        e_window_late;
    logic        e_eligible;
    logic [22:0] e_time;
    logic [5:0]  e_phase;
    logic [21:0] e_timing;
    logic [15:0] e_start;
    logic [7:0]  e_modem;
    logic [15:0] e_rate;
    logic [14:0] e_outputs;
    logic [6:0]  e_preamble;
    logic        e_clk;
    logic        e_time_clk;
    logic        e_track_clk;
    logic        e_start_clk;

    logic        r_valid;
    logic        r_active;
    logic        r_abort;
    logic        r_marker;
    logic [2:0]  r_status;
    logic        r_checked;
    logic        r_eligible;
    logic        r_overrun;
    logic        r_written_all;
    logic [7:0]  r_modem;
    logic [15:0] r_rate;
    logic [15:0] r_last;
    logic        r_sob;
    logic [14:0] r_remaining;
    logic [23:0] r_frac;
    logic [15:0] r_next;
    logic        r_fixed_clk;
    logic        r_state_clk;

    logic        p_valid;
    logic [7:0]  p_modem;
    logic [2:0]  p_status;
    logic        p_clk;

    // Decode this channel's events
    assign checked_here  = check_channel == 2'(c);
    assign load_here     = eload_valid & (eload_channel == 2'(c)) & !e_valid;
    assign start_here    = (est_start_now | est_late_now) & (est_pick == 2'(c));
    assign late_here     = est_late_now & (est_pick == 2'(c));
    assign done_here     = est_done & est_running & (est_channel == 2'(c));
    assign finish_here   = tail_finish & (tail_channel == 2'(c));
    assign take_here     = ctx_take & (offer_channel == 2'(c));
    assign take_estimate = take_here & offer_from_estimate;
    assign end_here      = slice_end & active_valid & (active_channel == 2'(c));

    assign estimate_ready  = e_valid & ((e_state == E_DONE) | (e_state == E_END)) & !e_update;
    assign move_here       = estimate_ready & !r_valid & !reset_rise;
    assign free_estimate   = move_here | take_estimate;

    assign estimate_startable[c] = e_valid & (e_state == E_WAIT) & e_have_start & e_checked & (e_preamble != 7'd0)
                                 & e_window_ready & !e_time_late;
    assign estimate_late[c]      = e_window_late;
    assign candidate_estimate[c] = estimate_ready & ((e_state == E_END) | (e_checked & e_eligible))
                                 & r_valid & r_active & !reset_rise;

    // Run the estimate slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        e_valid      <= 1'b0;
        e_state      <= E_WAIT;
        e_status     <= 3'd0;
        e_update     <= 1'b0;
        e_abort      <= 1'b0;
        e_have_start <= 1'b0;
      end else if (load_here) begin
        e_valid      <= 1'b1;
        e_state      <= eload_reject ? E_END : E_WAIT;
        e_status     <= eload_reject ? STATUS_REJECT : 3'd0;
        e_update     <= 1'b0;
        e_abort      <= 1'b0;
        e_have_start <= 1'b0;
      end else if (e_valid) begin
        if (wb_taken & (wb_select == 3'(c)))
          e_update <= 1'b0;

        case (e_state)
          E_WAIT: begin
            if (reset_rise | (e_checked & e_time_late)) begin
              e_state  <= E_END;
              e_status <= reset_rise ? STATUS_ABORT : STATUS_LATE;
            end else if (start_here) begin
              e_state  <= late_here ? E_END : E_RUN;
              e_status <= STATUS_LATE;
            end else if (e_have_start & e_checked & (e_preamble == 7'd0)) begin
              e_state  <= e_window_late ? E_END : E_LAST;
              e_status <= e_window_late ? STATUS_LATE : 3'd0;
            end
            // Convert the start to a channel index once the origin is valid
            if (checked_here & origin_valid[c] & !e_have_start) begin
              e_have_start <= 1'b1;
            end
          end

          E_RUN: begin
            if (reset_rise)
              e_abort <= 1'b1;
            if (done_here) begin
              if (e_abort | reset_rise | est_overrun) begin
                e_state  <= E_END;
                e_status <= STATUS_ABORT;
              end else if (est_peak_ok) begin
                e_state  <= E_LAST;
                e_status <= 3'd0;
                e_update <= 1'b1;
              end else begin
                e_state  <= E_LAST;
                e_status <= STATUS_NO_PEAK;
              end
            end
          end

          E_LAST: begin
            if (reset_rise) begin
              e_state  <= E_END;
              e_status <= STATUS_ABORT;
            end else if (finish_here) begin
              e_state <= E_DONE;
            end
          end

          E_DONE: begin
            if (reset_rise) begin
              e_state  <= E_END;
              e_status <= STATUS_ABORT;
            end
          end

          default: begin
          end
        endcase

        if (free_estimate)
          e_valid <= 1'b0;
      end
    end

    // Load the slot's times, tracking and start under their own gates
    assign convert_step = e_valid & (e_state == E_WAIT) & checked_here & origin_valid[c] & !e_have_start;
    assign track_step   = e_valid & (e_state == E_RUN) & done_here & !(e_abort | reset_rise | est_overrun)
                        & est_peak_ok;
    assign finish_step  = e_valid & (e_state == E_LAST) & !reset_rise & finish_here;

    utr_clock_gate u_time_gate (
      .clk     (clk),
      .enable  (load_here | finish_step),
      .scan_en (scan_en),
      .gclk    (e_time_clk)
    );

    always_ff @(posedge e_time_clk or negedge rst_n) begin
      if (!rst_n)
        e_time <= 23'd0;
      else if (load_here)
        e_time <= eload_time;
      else
        e_time <= {e_time[22:16], tail_index};
    end

    utr_clock_gate u_track_gate (
      .clk     (clk),
      .enable  (load_here | track_step),
      .scan_en (scan_en),
      .gclk    (e_track_clk)
    );

    always_ff @(posedge e_track_clk or negedge rst_n) begin
      if (!rst_n) begin
        e_phase  <= 6'd0;
        e_timing <= 22'd0;
      end else if (load_here) begin
        e_phase  <= eload_phase;
        e_timing <= eload_timing;
      end else begin
        e_phase  <= est_error[5:0];
        e_timing <= timing_new;
      end
    end

    utr_clock_gate u_start_gate (
      .clk     (clk),
      .enable  (convert_step | track_step | finish_step),
      .scan_en (scan_en),
      .gclk    (e_start_clk)
    );

    always_ff @(posedge e_start_clk or negedge rst_n) begin
      if (!rst_n)
        e_start <= 16'd0;
      else if (convert_step)
        e_start <= check_start;
      else if (track_step)
        e_start <= start_new;
      else
        e_start <= e_start + HALF;
    end

    // Keep the checks only for the contents they were made on
    assign estimate_change = load_here | finish_here;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        e_checked      <= 1'b0;
        e_time_late    <= 1'b0;
        e_window_ready <= 1'b0;
        e_window_late  <= 1'b0;
        e_eligible     <= 1'b0;
      end else if (estimate_change) begin
        e_checked <= 1'b0;
      end else if (checked_here) begin
        e_checked      <= 1'b1;
        e_time_late    <= check_time_late | check_stale;
        e_window_ready <= check_window_ready;
        e_window_late  <= check_window_late;
        e_eligible     <= check_estimate_eligible;
      end
    end

    // Keep the grant fields for the life of the slot
    utr_clock_gate u_estimate_gate (
      .clk     (clk),
      .enable  (load_here),
      .scan_en (scan_en),
      .gclk    (e_clk)
    );

    always_ff @(posedge e_clk or negedge rst_n) begin
      if (!rst_n) begin
        e_modem    <= 8'd0;
        e_rate     <= 16'd0;
        e_outputs  <= 15'd0;
        e_preamble <= 7'd0;
      end else begin
        e_modem    <= eload_modem;
        e_rate     <= eload_rate;
        e_outputs  <= eload_outputs;
        e_preamble <= eload_preamble;
      end
    end

    assign estimate_valid[c]     = e_valid;
    assign estimate_update[c]    = e_update;
    assign estimate_converted[c] = e_have_start;
    assign estimate_state[c]     = e_state;
    assign estimate_status[c]    = e_status;
    assign estimate_modem[c]     = e_modem;
    assign estimate_time[c]      = e_time;
    assign estimate_phase[c]     = e_phase;
    assign estimate_timing[c]    = e_timing;
    assign estimate_rate[c]      = e_rate;
    assign estimate_outputs[c]   = e_outputs;
    assign estimate_preamble[c]  = e_preamble;
    assign estimate_start[c]     = e_start;

    // End a resample slot that can no longer finish
    assign overrun    = r_active ? (active_overrun & active_valid & (active_channel == 2'(c)))
                                 : (r_checked & r_overrun);
    assign abort_here = r_valid & !r_marker & (reset_rise | overrun | (chan_silent[c] & r_checked & !r_written_all));

    assign candidate_resample[c] = r_valid & !r_active & (r_marker | (r_checked & r_eligible)) & !abort_here;

    assign resample_load   = move_here | take_estimate;
    assign resample_save   = end_here & !burst_done;
    assign resample_change = resample_load | resample_save;

    // Run the resample slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r_valid  <= 1'b0;
        r_active <= 1'b0;
        r_abort  <= 1'b0;
        r_marker <= 1'b0;
        r_status <= 3'd0;
      end else if (resample_load) begin
        r_valid  <= 1'b1;
        r_active <= take_estimate;
        r_abort  <= 1'b0;
        r_marker <= e_state == E_END;
        r_status <= e_status;
      end else begin
        if (end_here) begin
          r_active <= 1'b0;
          if (burst_done)
            r_valid <= 1'b0;
        end else if (take_here) begin
          r_active <= 1'b1;
        end

        if (abort_here & !(end_here & burst_done)) begin
          if ((r_active | take_here) & !end_here) begin
            r_abort <= 1'b1;
          end else begin
            r_marker <= 1'b1;
            r_status <= STATUS_ABORT;
            r_abort  <= 1'b0;
          end
        end else if (resample_save & r_abort) begin
          r_marker <= 1'b1;
          r_status <= STATUS_ABORT;
          r_abort  <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r_checked     <= 1'b0;
        r_eligible    <= 1'b0;
        r_overrun     <= 1'b0;
        r_written_all <= 1'b0;
      end else if (resample_change) begin
        r_checked <= 1'b0;
      end else if (checked_here) begin
        r_checked     <= 1'b1;
        r_eligible    <= check_resample_eligible;
        r_overrun     <= check_overrun;
        r_written_all <= check_written_all;
      end
    end

    utr_clock_gate u_fixed_gate (
      .clk     (clk),
      .enable  (resample_load),
      .scan_en (scan_en),
      .gclk    (r_fixed_clk)
    );

    always_ff @(posedge r_fixed_clk or negedge rst_n) begin
      if (!rst_n) begin
        r_modem <= 8'd0;
        r_rate  <= 16'd0;
        r_last  <= 16'd0;
      end else begin
        r_modem <= e_modem;
        r_rate  <= e_rate;
        r_last  <= e_time[15:0];
      end
    end

    utr_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (resample_change),
      .scan_en (scan_en),
      .gclk    (r_state_clk)
    );

    always_ff @(posedge r_state_clk or negedge rst_n) begin
      if (!rst_n) begin
        r_sob       <= 1'b0;
        r_remaining <= 15'd0;
        r_frac      <= 24'd0;
        r_next      <= 16'd0;
      end else if (resample_load) begin
        r_sob       <= 1'b1;
        r_remaining <= e_outputs;
        r_frac      <= {e_phase, 18'd0};
        r_next      <= e_start;
      end else begin
        r_sob       <= save_sob;
        r_remaining <= save_remaining;
        r_frac      <= save_frac;
        r_next      <= save_next;
      end
    end

    assign resample_valid[c]     = r_valid;
    assign resample_abort[c]     = r_abort;
    assign resample_marker[c]    = r_marker;
    assign resample_status[c]    = r_status;
    assign resample_sob[c]       = r_sob;
    assign resample_modem[c]     = r_modem;
    assign resample_rate[c]      = r_rate;
    assign resample_remaining[c] = r_remaining;
    assign resample_frac[c]      = r_frac;
    assign resample_next[c]      = r_next;
    assign resample_last[c]      = r_last;

    // Hold the status write-back of each ended burst
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_valid <= 1'b0;
      end else if (end_here & burst_done) begin
        p_valid <= 1'b1;
      end else if (wb_taken & (wb_select == 3'(4 + c))) begin
        p_valid <= 1'b0;
      end
    end

    utr_clock_gate u_report_gate (
      .clk     (clk),
      .enable  (end_here & burst_done),
      .scan_en (scan_en),
      .gclk    (p_clk)
    );

    always_ff @(posedge p_clk or negedge rst_n) begin
      if (!rst_n) begin
        p_modem  <= 8'd0;
        p_status <= 3'd0;
      end else begin
        p_modem  <= r_modem;
        p_status <= r_status;
      end
    end

    assign report_valid[c]  = p_valid;
    assign report_modem[c]  = p_modem;
    assign report_status[c] = p_status;
  end

  assign eslot_free = ~estimate_valid;
  assign candidate  = candidate_resample | candidate_estimate;

  // Pick the estimator's next slot round robin
  always_comb begin
    est_pick_valid = 1'b0;
    est_pick       = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      if (!est_pick_valid & estimate_startable[2'(est_pointer + 2'(k))]) begin
        est_pick_valid = 1'b1;
        est_pick       = 2'(est_pointer + 2'(k));
      end
    end
  end

  assign est_late_now  = est_pick_valid & !est_running & !est_busy & cfg_enable & !reset_rise & estimate_late[est_pick];
  assign est_start_now = est_pick_valid & !est_running & !est_busy & cfg_enable & !reset_rise & !estimate_late[est_pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_running <= 1'b0;
      est_pointer <= 2'd0;
      est_start   <= 1'b0;
    end else begin
      est_start <= est_start_now;
      if (est_start_now) begin
        est_running <= 1'b1;
      end else if (est_done) begin
        est_running <= 1'b0;
      end
      if (est_start_now | est_late_now)
        est_pointer <= est_pick;
    end
  end

  utr_clock_gate u_launch_gate (
    .clk     (clk),
    .enable  (est_start_now),
    .scan_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_channel  <= 2'd0;
      est_first    <= 16'd0;
      est_preamble <= 7'd0;
    end else begin
      est_channel  <= est_pick;
      est_first    <= estimate_start[est_pick] - 16'd4;
      est_preamble <= estimate_preamble[est_pick];
    end
  end

  // Multiply (N - 1) by the rate, one bit per cycle from the top
  always_comb begin
    tail_pick_valid = 1'b0;
    tail_pick       = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (estimate_valid[c] & (estimate_state[c] == E_LAST)) begin
        tail_pick_valid = 1'b1;
        tail_pick       = 2'(c);
      end
    end
  end

  // Clock the multiplier only while it is busy or a slot waits in E_LAST. A running product
  // always ends in tail_finish at a count of 15, so the step does not test the count. Idle, the
  // channel and the bits keep stale values until the next pick reloads them.
  utr_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_busy | tail_pick_valid),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_busy    <= 1'b0;
      tail_channel <= 2'd0;
      tail_count   <= 4'd0;
      tail_bits    <= 15'd0;
      tail_sum     <= 31'd0;
    end else if (!tail_busy | (estimate_state[tail_channel] != E_LAST) | tail_finish) begin
      tail_busy    <= tail_pick_valid & !(tail_finish & (tail_pick == tail_channel));
      tail_channel <= tail_pick;
      tail_count   <= 4'd0;
      tail_bits    <= estimate_outputs[tail_pick] - 15'd1;
      tail_sum     <= 31'd0;
    end else begin
      tail_count <= tail_count + 4'd1;
      tail_bits  <= tail_bits << 1;
      tail_sum   <= {tail_sum[29:0], 1'b0}
                  + (tail_bits[14] ? {{15{estimate_rate[tail_channel][15]}}, estimate_rate[tail_channel]} : 31'd0);
    end
  end

  // Offer the next context round robin, after the running channel
  assign offer_base = active_valid ? active_channel : previous_channel;

  always_comb begin
    offer_found = 1'b0;
    offer_pick  = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      if (!offer_found & candidate[2'(offer_base + 2'(k))]) begin
        offer_found = 1'b1;
        offer_pick  = 2'(offer_base + 2'(k));
      end
    end
  end

  // A slot just taken is still a candidate in the cycle of its take, so the
  // offer is dropped for one cycle after each take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid         <= 1'b0;
      offer_channel       <= 2'd0;
      offer_from_estimate <= 1'b0;
      slice_yield         <= 1'b0;
    end else begin
      offer_valid         <= cfg_enable & offer_found & !ctx_take;
      offer_channel       <= offer_pick;
      offer_from_estimate <= !candidate_resample[offer_pick];
      slice_yield         <= cfg_enable & (candidate_resample != 4'd0);
    end
  end

  // Present the offered slot's fields as they stand
  always_comb begin
    if (offer_from_estimate) begin
      ctx_marker    = estimate_state[offer_channel] == E_END;
      ctx_modem     = estimate_modem[offer_channel];
      ctx_sob       = 1'b1;
      ctx_status    = estimate_status[offer_channel];
      ctx_frac      = {estimate_phase[offer_channel], 18'd0};
      ctx_next      = estimate_start[offer_channel];
      ctx_remaining = estimate_outputs[offer_channel];
      ctx_rate      = estimate_rate[offer_channel];
    end else begin
      ctx_marker    = resample_marker[offer_channel];
      ctx_modem     = resample_modem[offer_channel];
      ctx_sob       = resample_sob[offer_channel];
      ctx_status    = resample_status[offer_channel];
      ctx_frac      = resample_frac[offer_channel];
      ctx_next      = resample_next[offer_channel];
      ctx_remaining = resample_remaining[offer_channel];
      ctx_rate      = resample_rate[offer_channel];
    end
    if (ctx_marker)
      ctx_remaining = 15'd1;
  end

  assign ctx_valid   = offer_valid & !reset_rise;
  assign ctx_after   = offer_from_estimate;
  assign ctx_channel = offer_channel;

  // Track the running context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid      <= 1'b0;
      active_channel    <= 2'd0;
      active_marker     <= 1'b0;
      previous_channel  <= 2'd3;
      sample_reset_seen <= 1'b0;
    end else begin
      sample_reset_seen <= sample_reset;
      if (ctx_take) begin
        active_valid     <= 1'b1;
        active_channel   <= offer_channel;
        active_marker    <= ctx_marker;
        previous_channel <= offer_channel;
      end else if (slice_end) begin
        active_valid     <= 1'b0;
      end
    end
  end

  assign slice_stop = active_valid & !active_marker & resample_abort[active_channel];
  assign end_hold   = report_valid[active_channel];

  // Write back tracker updates, then burst status
  assign wb_pending = {report_valid, estimate_update & estimate_valid};
  assign wb_valid   = wb_pending[wb_select];
  assign wb_taken   = wb_valid & wb_ready;

  always_comb begin
    wb_remaining = wb_pending & ~(8'(wb_taken) << wb_select);
    wb_found     = 1'b0;
    wb_next      = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (wb_remaining[k]) begin
        wb_found = 1'b1;
        wb_next  = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wb_select <= 3'd0;
    else if ((!wb_valid | wb_ready) & wb_found)
      wb_select <= wb_next;
  end

  assign wb_update = !wb_select[2];
  assign wb_modem  = wb_select[2] ? report_modem[wb_select[1:0]] : estimate_modem[wb_select[1:0]];
  assign wb_timing = estimate_timing[wb_select[1:0]];
  assign wb_status = report_status[wb_select[1:0]];

  // Report busy while a slot is occupied or beats are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      resampler_busy <= 1'b0;
    else
      resampler_busy <= (estimate_valid != 4'd0) | (resample_valid != 4'd0) | !out_idle;
  end

endmodule
