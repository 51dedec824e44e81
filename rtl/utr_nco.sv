// Resampler NCO

module utr_nco #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,

  input  logic        ctx_valid,
  input  logic        ctx_after,
  input  logic        ctx_marker,
  input  logic [1:0]  ctx_channel,
  input  logic [7:0]  ctx_modem,
  input  logic        ctx_sob,
  input  logic [2:0]  ctx_status,
  input  logic [23:0] ctx_frac,
  input  logic [15:0] ctx_next,
  input  logic [14:0] ctx_remaining,
  input  logic [15:0] ctx_rate,
  output logic        ctx_take,

  input  logic        slice_yield,
  input  logic        slice_stop,
  input  logic        end_hold,
  output logic        slice_end,
  output logic [23:0] save_frac,
  output logic [15:0] save_next,
  output logic [14:0] save_remaining,
  output logic        save_sob,
  output logic [15:0] nco_newest,

  output logic        stream_start,
  output logic [1:0]  stream_channel,
  output logic [15:0] stream_first,
  input  logic [2:0]  queue_count,
  input  logic        queue_push,
  input  logic        queue_dry,
  output logic [1:0]  queue_pop,

  input  logic        credit_next,
  output logic        issue,

  output logic        shift_en,
  output logic [1:0]  shift,

  output logic        phase_read,
  output logic [5:0]  phase,

  output logic        beat_valid,
  output logic [14:0] beat_tag
);

  // The reload moves two samples per cycle, so an odd TAPS loads one extra
  // older sample that falls off the end of the delay line
  localparam int          RELOAD      = (TAPS + 1) / 2;
  localparam logic [2:0]  RELOAD_STEPS = 3'(RELOAD);
  localparam logic [15:0] RELOAD_SPAN = 16'(2 * RELOAD);

  logic        active;
  logic        marker;
  logic [2:0]  reload_left;
  logic [23:0] acc;
  logic [15:0] rate;
  logic [24:0] step_now;
  logic [25:0] step_pair;
  logic [15:0] newest;
  logic [14:0] remaining;
  logic [6:0]  slice_count;
  logic        sob_pending;
  logic [2:0]  status;
  logic [1:0]  channel;
  logic [7:0]  modem;
  logic        act;

  logic [24:0] step_run;
  logic [24:0] step_load;
  logic [25:0] sum_one;
  logic [25:0] sum_two;
  logic        reloading;
  logic        issue_mode;
  logic        last_beat;
  logic        burst_end;
  logic        slice_full;
  logic        starved;
  logic [2:0]  reload_after;
  logic        issue_after;
  logic [14:0] remaining_after;
  logic [3:0]  queue_after;
  logic [1:0]  need_run;
  logic [1:0]  need;
  logic        en_next;
  logic        step_switch;
  logic        load_clk;
  logic        step_clk;
  logic        newest_clk;
  logic        issue_clk;
  logic        tag_clk;

  // Form the step, 2^24 plus the signed rate
  assign step_run  = {~rate[15], {8{rate[15]}}, rate};
  assign step_load = {~ctx_rate[15], {8{ctx_rate[15]}}, ctx_rate};

  // Accumulate one and two steps ahead
  assign sum_one = {2'b00, acc} + {1'b0, step_now};
  assign sum_two = {2'b00, acc} + step_pair;

  // Decide the shift of this cycle
  assign reloading  = reload_left != 3'd0;
  assign issue_mode = reload_left[2:1] == 2'b00;
  assign shift      = sum_one[25:24] | {reloading, 1'b0};
  assign shift_en   = act;
  assign queue_pop  = act ? shift : 2'd0;
  assign issue      = act & issue_mode;

  // Address the coefficients of the issued output
  assign phase_read = issue & !marker;
  assign phase      = sum_one[23:18];

  // Find the end of the slice
  assign last_beat  = remaining == 15'd1;
  assign burst_end  = issue & last_beat;
  assign slice_full = slice_count[6] | (issue & (slice_count == 7'd63));
  assign starved    = !marker & !reloading & !act & queue_dry;
  assign slice_end  = active & (slice_stop | burst_end | (slice_yield & (slice_full | starved)));

  // Take a new context when idle or at the end of a slice
  assign ctx_take = ctx_valid & (active ? (slice_end & (burst_end | !ctx_after)) : !ctx_after);

  // Return the state of the next output for the slot
  assign save_frac      = issue ? sum_two[23:0] : sum_one[23:0];
  assign save_next      = newest + {12'd0, reload_left, 1'b0} + {14'd0, issue ? sum_two[25:24] : sum_one[25:24]};
  assign save_remaining = remaining - {14'd0, issue};
  assign save_sob       = sob_pending & !issue;
  assign nco_newest     = newest + {12'd0, reload_left, 1'b0};

  // Start the sample stream of the new context
  assign stream_start   = ctx_take & !ctx_marker;
  assign stream_channel = ctx_channel;
  assign stream_first   = ctx_next - RELOAD_SPAN + 16'd1;

  // Look one cycle ahead for samples and credit, so that the enable is a register
  assign reload_after    = (act & reloading) ? reload_left - 3'd1 : reload_left;
  assign issue_after     = reload_after[2:1] == 2'b00;
  assign remaining_after = remaining - {14'd0, issue};
  assign queue_after     = {1'b0, queue_count} + {3'd0, queue_push} - {2'd0, queue_pop};
  assign need_run        = issue ? (sum_two[25:24] - sum_one[25:24]) : sum_one[25:24];

  always_comb begin
    if (marker)
      need = 2'd0;
    else if (reload_after[2:1] != 2'b00)
      need = 2'd2;
    else if (reload_after[0])
      need = queue_dry ? 2'd2 : 2'd3;
    else
      need = need_run;
  end

  assign en_next = active & !slice_end & cfg_enable & (queue_after >= {2'd0, need})
                 & (!issue_after | (credit_next & !(end_hold & (remaining_after == 15'd1))));

  // Track the context state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      act    <= 1'b0;
    end else if (ctx_take) begin
      active <= 1'b1;
      act    <= 1'b0;
    end else begin
      act <= en_next;
      if (slice_end)
        active <= 1'b0;
    end
  end

  // Load the fixed fields of the context
  utr_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (ctx_take),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker  <= 1'b0;
      rate    <= 16'd0;
      status  <= 3'd0;
      channel <= 2'd0;
      modem   <= 8'd0;
    end else begin
      marker  <= ctx_marker;
      rate    <= ctx_rate;
      status  <= ctx_status;
      channel <= ctx_channel;
      modem   <= ctx_modem;
    end
  end

  // Switch the step from the load rate to the running rate
  assign step_switch = act & (reload_left == 3'd1);

  utr_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (ctx_take | step_switch),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_now  <= 25'd0;
      step_pair <= 26'd0;
    end else if (ctx_take) begin
      step_now  <= 25'd0;
      step_pair <= {1'b0, step_load};
    end else begin
      step_now  <= step_run;
      step_pair <= {step_run, 1'b0};
    end
  end

  // Advance the newest sample and the reload on each shift
  utr_clock_gate u_newest_gate (
    .clk     (clk),
    .enable  (ctx_take | act),
    .scan_en (scan_en),
    .gclk    (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_left <= 3'd0;
      newest      <= 16'd0;
    end else if (ctx_take) begin
      reload_left <= ctx_marker ? 3'd0 : RELOAD_STEPS;
      newest      <= ctx_next - RELOAD_SPAN;
    end else begin
      reload_left <= reload_after;
      newest      <= newest + {14'd0, shift};
    end
  end

  // Advance the phase and the counts on each issued output
  utr_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (ctx_take | issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc         <= 24'd0;
      remaining   <= 15'd0;
      slice_count <= 7'd0;
      sob_pending <= 1'b0;
    end else if (ctx_take) begin
      acc         <= ctx_frac;
      remaining   <= ctx_remaining;
      slice_count <= 7'd0;
      sob_pending <= ctx_sob;
    end else begin
      acc         <= sum_one[23:0];
      remaining   <= remaining - 15'd1;
      slice_count <= slice_count + {6'd0, !slice_count[6]};
      sob_pending <= 1'b0;
    end
  end

  // Register the markers of the issued output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  utr_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_tag <= 15'd0;
    end else begin
      beat_tag <= {modem, channel, last_beat ? status : 3'd0, last_beat, sob_pending};
    end
  end

endmodule
