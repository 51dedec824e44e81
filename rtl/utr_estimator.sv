// Preamble estimator

module utr_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         est_start,
  input  logic [1:0]   est_channel,
  input  logic [15:0]  est_first,
  input  logic [6:0]   est_preamble,
  output logic         est_busy,
  output logic         est_done,
  output logic         est_peak_ok,
  output logic [9:0]   est_error,
  output logic         est_overrun,

  input  logic [127:0] cfg_pattern,
  input  logic [29:0]  cfg_threshold,
  input  logic [63:0]  chan_count,

  output logic         est_rd_req,
  output logic [1:0]   est_rd_channel,
  output logic [7:0]   est_rd_addr,
  input  logic         est_rd_grant,
  input  logic         est_rd_valid,
  input  logic [23:0]  est_rd_data
);

  localparam int LAGS = 9;
  localparam int PAIRS = 5;
  localparam logic [15:0] OVERRUN_LAG = 16'd248;

  logic        start;
  logic [6:0]  preamble;
  logic [15:0] read_index;
  logic [7:0]  read_next;
  logic [7:0]  reads_left;
  logic        last_read;
  logic [15:0] count;
  logic [15:0] behind;

  logic        request_clk;
  logic        read_clk;
  logic        index_clk;
  logic        error_clk;
  logic        fold_clk;
  logic        symbol_clk;
  logic        magnitude_clk;
  logic        power_clk;
  logic        previous_clk;
  logic        peak_clk;
  logic        right_clk;
  logic        ratio_clk;
  logic        divide_clk;

  logic [7:0]  sample_index;
  logic [6:0]  symbol_index;
  logic [7:0]  past_end;
  logic        sample_valid;
  logic        sample_odd;
  logic        sample_final;
  logic signed [12:0] iq_sum;
  logic signed [12:0] iq_difference;
  logic [PAIRS-1:0] symbol_valid;
  logic [PAIRS-1:0] symbol_first;
  logic [PAIRS-1:0] symbol_i;
  logic [PAIRS-1:0] symbol_q;

  logic signed [19:0] corr_i [LAGS];
  logic signed [19:0] corr_q [LAGS];

  logic [3:0]  finished;
  logic [3:0]  pick_lag;
  logic        pick_q;
  logic        pick_active;
  logic signed [15:0] picked;

  logic        magnitude_valid;
  logic        magnitude_first;
  logic [3:0]  magnitude_lag;
  logic [14:0] magnitude;
  logic        magnitude_negative;
  logic [28:0] square;

  logic        power_done;
  logic [3:0]  power_lag;
  logic [28:0] power;
  logic [28:0] power_previous;
  logic [28:0] peak;
  logic [28:0] peak_left;
  logic [28:0] peak_right;
  logic [3:0]  peak_lag;
  logic        new_peak;
  logic        take_right;
  logic        peak_last;

  logic [31:0] difference;
  logic [29:0] denominator;
  logic [31:0] remainder;
  logic [31:0] trial;
  logic        fits;
  logic        negative;
  logic        dividing;
  logic [6:0]  quotient;
  logic signed [6:0] fraction;

  assign start = est_start && !est_busy;

  // Capture the request and count the reads that fetch has granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_busy    <= 1'b0;
      est_overrun <= 1'b0;
    end else begin
      if (start) begin
        est_busy    <= 1'b1;
        est_overrun <= 1'b0;
      end else begin
        if (est_done) begin
          est_busy <= 1'b0;
        end
        if (est_rd_grant) begin
          if (behind > OVERRUN_LAG) begin
            est_overrun <= 1'b1;
          end
        end
      end
    end
  end

  utr_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_channel <= 2'd0;
      preamble       <= 7'd0;
    end else begin
      est_rd_channel <= est_channel;
      preamble       <= est_preamble;
    end
  end

  utr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (start || est_rd_grant),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 16'd0;
      reads_left <= 8'd0;
    end else if (start) begin
      read_index <= est_first;
      // Read 2L + 7 samples, since the last one of the 2L + 8 window meets no lag
      reads_left <= {est_preamble, 1'b1} + 8'd6;
    end else begin
      read_index <= read_index + 16'd1;
      reads_left <= reads_left - 8'd1;
    end
  end

  // Present the next address in the grant cycle itself, because fetch grants a
  // read one cycle after taking it and would otherwise take every other cycle
  assign read_next   = read_index[7:0] + 8'd1;
  assign last_read   = reads_left == 8'd1;
  assign est_rd_addr = est_rd_grant ? read_next : read_index[7:0];
  assign est_rd_req  = reads_left != 8'd0 && !(last_read && est_rd_grant);

  // Measure how far the granted read trails its channel's count
  always_comb begin
    case (est_rd_channel)
      2'd0:    count = chan_count[15:0];
      2'd1:    count = chan_count[31:16];
      2'd2:    count = chan_count[47:32];
      default: count = chan_count[63:48];
    endcase
    behind = count - read_index;
  end

  // Index the pattern by the newest symbol a sample can meet
  assign symbol_index = sample_index[7:1];
  assign past_end     = {1'b0, symbol_index} + 8'd1 - {1'b0, preamble};

  // Count the samples as they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= est_rd_valid;
    end
  end

  utr_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (start || est_rd_valid),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 8'd0;
    end else if (start) begin
      sample_index <= 8'd0;
    end else begin
      sample_index <= sample_index + 8'd1;
    end
  end

  // Fold each sample into I+Q and I-Q
  utr_clock_gate u_fold_gate (
    .clk     (clk),
    .enable  (est_rd_valid),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_odd    <= 1'b0;
      sample_final  <= 1'b0;
      iq_sum        <= 13'sd0;
      iq_difference <= 13'sd0;
    end else begin
      sample_odd    <= sample_index[0];
      sample_final  <= !past_end[7];
      iq_sum        <= $signed(est_rd_data[11:0]) + $signed(est_rd_data[23:12]);
      iq_difference <= $signed(est_rd_data[11:0]) - $signed(est_rd_data[23:12]);
    end
  end

  // Shift a symbol into the window on every even sample
  utr_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (start || (est_rd_valid && !sample_index[0])),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= '0;
      symbol_first <= '0;
      symbol_i     <= '0;
      symbol_q     <= '0;
    end else begin
      symbol_valid <= start ? '0 : {symbol_valid[PAIRS-2:0], past_end[7] || past_end == 8'd0};
      symbol_first <= {symbol_first[PAIRS-2:0], symbol_index == 7'd0};
      symbol_i     <= {symbol_i[PAIRS-2:0], cfg_pattern[{symbol_index[5:0], 1'b0}]};
      symbol_q     <= {symbol_q[PAIRS-2:0], cfg_pattern[{symbol_index[5:0], 1'b1}]};
    end
  end

  // Accumulate the nine lags, two of opposite parity sharing each adder
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int EVEN = 2 * pair;
    localparam int ODD  = (pair < PAIRS - 1) ? 2 * pair + 1 : 2 * pair;

    logic               sign_i;
    logic               sign_q;
    logic               take_even;
    logic signed [12:0] term_i;
    logic signed [12:0] term_q;
    logic signed [19:0] base_i;
    logic signed [19:0] base_q;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    logic               even_clk;
    logic signed [19:0] even_i;
    logic signed [19:0] even_q;

    // Meet symbol floor(k/2) - pair in lag 2 pair on even samples and in lag 2 pair + 1 on odd ones
    assign sign_i    = symbol_i[pair];
    assign sign_q    = symbol_q[pair];
    assign take_even = sample_valid && !sample_odd && symbol_valid[pair];

    // Select x * conj(p) as +-(I+Q) or +-(I-Q), inverted here and completed by the carry
    assign term_i = ((sign_i == sign_q) ? iq_sum : iq_difference) ^ {13{sign_i}};
    assign term_q = ((sign_i == sign_q) ? iq_difference : iq_sum) ^ {13{!sign_q}};

    // Start each lag from zero at its first symbol
    always_comb begin
      base_i = '0;
      base_q = '0;
      if (!symbol_first[pair]) begin
        base_i = sample_odd ? corr_i[ODD] : corr_i[EVEN];
        base_q = sample_odd ? corr_q[ODD] : corr_q[EVEN];
      end
    end

    assign sum_i = base_i + 20'(term_i) + 20'(sign_i);
    assign sum_q = base_q + 20'(term_q) + 20'(!sign_q);

    utr_clock_gate u_even_gate (
      .clk     (clk),
      .enable  (take_even),
      .scan_en (scan_en),
      .gclk    (even_clk)
    );

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_i <= 20'sd0;
        even_q <= 20'sd0;
      end else begin
        even_i <= sum_i;
        even_q <= sum_q;
      end
    end

    assign corr_i[EVEN] = even_i;
    assign corr_q[EVEN] = even_q;

    if (pair < PAIRS - 1) begin : g_odd
      logic               take_odd;
      logic               odd_clk;
      logic signed [19:0] odd_i;
      logic signed [19:0] odd_q;

      assign take_odd = sample_valid && sample_odd && symbol_valid[pair];

      utr_clock_gate u_odd_gate (
        .clk     (clk),
        .enable  (take_odd),
        .scan_en (scan_en),
        .gclk    (odd_clk)
      );

      always_ff @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
          odd_i <= 20'sd0;
          odd_q <= 20'sd0;
        end else begin
          odd_i <= sum_i;
          odd_q <= sum_q;
        end
      end

      assign corr_i[ODD] = odd_i;
      assign corr_q[ODD] = odd_q;
    end
  end

  // Pick I then Q of each lag once its last sample is in
  assign pick_active = pick_lag < finished;

  always_comb begin
    if (pick_lag[3]) begin
      picked = pick_q ? corr_q[8][19:4] : corr_i[8][19:4];
    end else begin
      picked = pick_q ? corr_q[{1'b0, pick_lag[2:0]}][19:4] : corr_i[{1'b0, pick_lag[2:0]}][19:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished        <= 4'd0;
      pick_lag        <= 4'd0;
      pick_q          <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= pick_active;
      if (start) begin
        finished <= 4'd0;
        pick_lag <= 4'd0;
        pick_q   <= 1'b0;
      end else begin
        if (sample_valid && sample_final) begin
          finished <= finished + 4'd1;
        end
        if (pick_active) begin
          pick_q <= !pick_q;
          if (pick_q) begin
            pick_lag <= pick_lag + 4'd1;
          end
        end
      end
    end
  end

  utr_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (pick_active),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  // Keep a negative part as its ones' complement and let the square add the missing one
  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_first    <= 1'b0;
      magnitude_lag      <= 4'd0;
      magnitude          <= 15'd0;
      magnitude_negative <= 1'b0;
    end else begin
      magnitude_first    <= !pick_q;
      magnitude_lag      <= pick_lag;
      magnitude          <= picked[14:0] ^ {15{picked[15]}};
      magnitude_negative <= picked[15];
    end
  end

  // Square a negative part as (x + 1)^2 = x^2 + 2x + 1
  assign square = magnitude * magnitude + (magnitude_negative ? {13'd0, magnitude, 1'b1} : 29'd0);

  // Sum the squares of I and Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_done <= 1'b0;
    end else begin
      power_done <= magnitude_valid && !magnitude_first;
    end
  end

  utr_clock_gate u_power_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_lag <= 4'd0;
      power     <= 29'd0;
    end else begin
      power_lag <= magnitude_lag;
      power     <= (magnitude_first ? 29'd0 : power) + square;
    end
  end

  // Track the first strict maximum and its two neighbours
  assign new_peak = power_lag == 4'd0 || power > peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_right <= 1'b0;
      peak_last  <= 1'b0;
    end else begin
      peak_last <= power_done && power_lag == 4'd8;
      if (power_done) begin
        take_right <= new_peak;
      end
    end
  end

  utr_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (power_done),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_previous <= 29'd0;
    end else begin
      power_previous <= power;
    end
  end

  utr_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (power_done && new_peak),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak      <= 29'd0;
      peak_lag  <= 4'd0;
      peak_left <= 29'd0;
    end else begin
      peak      <= power;
      peak_lag  <= power_lag;
      peak_left <= power_previous;
    end
  end

  utr_clock_gate u_right_gate (
    .clk     (clk),
    .enable  (power_done && !new_peak && take_right),
    .scan_en (scan_en),
    .gclk    (right_clk)
  );

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_right <= 29'd0;
    end else begin
      peak_right <= power;
    end
  end

  // Form the interpolation ratio and test the threshold
  assign difference = {3'd0, peak_right} - {3'd0, peak_left};

  utr_clock_gate u_ratio_gate (
    .clk     (clk),
    .enable  (peak_last),
    .scan_en (scan_en),
    .gclk    (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_peak_ok <= 1'b0;
      denominator <= 30'd0;
      negative    <= 1'b0;
    end else begin
      est_peak_ok <= {1'b0, peak} >= cfg_threshold;
      denominator <= 30'({peak, 1'b0} - {1'b0, peak_left} - {1'b0, peak_right});
      negative    <= difference[31];
    end
  end

  // Divide the magnitude one quotient bit a cycle, behind a marker bit that counts the six steps
  assign trial = negative ? remainder + {2'd0, denominator} : remainder - {2'd0, denominator};

  // Count a zero trial as a fit, since a negative remainder fits once it reaches minus the denominator
  assign fits = negative ? (trial[31] || trial == 32'd0) : !trial[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
    end else if (peak_last) begin
      dividing <= 1'b1;
    end else if (quotient[6]) begin
      dividing <= 1'b0;
    end
  end

  utr_clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (peak_last || (dividing && !quotient[6])),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'd0;
      quotient  <= 7'd0;
    end else if (peak_last) begin
      remainder <= difference;
      quotient  <= 7'd1;
    end else begin
      remainder <= {(fits ? trial[30:0] : remainder[30:0]), 1'b0};
      quotient  <= {quotient[5:0], fits};
    end
  end

  // Add the fraction to the peak lag
  always_comb begin
    fraction = '0;
    if (peak_lag != 4'd0 && peak_lag != 4'd8) begin
      fraction = negative ? -$signed({1'b0, quotient[5:0]}) : $signed({1'b0, quotient[5:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_done <= 1'b0;
    end else begin
      est_done <= dividing && quotient[6];
    end
  end

  utr_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (dividing && quotient[6]),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_error <= 10'd0;
    end else begin
      est_error <= {peak_lag - 4'd4, 6'd0} + 10'(fraction);
    end
  end

endmodule
