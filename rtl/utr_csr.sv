// Control and status registers, time base and origins

module utr_csr #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sample domain state
  input  logic [63:0]  count_gray_raw,
  input  logic [3:0]   settled_raw,
  input  logic         sample_reset_raw,

  // Register port handshake
  input  logic         req_raw,
  input  logic         we_hold,
  input  logic [11:0]  addr_hold,
  input  logic [31:0]  wdata_hold,
  output logic         ack_level,
  output logic         busy_level,
  output logic [31:0]  rdata_hold,
  output logic         err_hold,
  output logic         core_in_reset,

  // Configuration
  output logic         cfg_enable,
  output logic [2:0]   cfg_shift,
  output logic [1:0]   cfg_track_k,
  output logic [29:0]  cfg_threshold,
  output logic [127:0] cfg_pattern,

  // Time base and channels
  output logic [22:0]  sample_time,
  output logic         time_tick,
  output logic         time_loaded,
  output logic [63:0]  chan_count,
  output logic [63:0]  origin,
  output logic [3:0]   origin_valid,
  output logic [3:0]   chan_silent,
  output logic [3:0]   chan_restarted,
  output logic         sample_reset,
  input  logic         resampler_busy,

  // Coefficient memory access
  output logic         coef_req,
  output logic         coef_write,
  output logic         coef_select,
  output logic [5:0]   coef_addr,
  output logic [63:0]  coef_wdata,
  input  logic         coef_ack,
  input  logic [63:0]  coef_rdata,

  // Timing table access
  output logic         table_req,
  output logic         table_write,
  output logic [7:0]   table_addr,
  output logic [63:0]  table_wdata,
  input  logic         table_ack,
  input  logic [63:0]  table_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    MEM,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        take;
  logic        armed;
  logic [4:0]  release_count;
  logic        take_clk;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;

  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_time;
  logic        sel_threshold;
  logic        sel_origin;
  logic        sel_count;
  logic        sel_preamble;
  logic        sel_coef;
  logic        sel_table;
  logic        access_error;
  logic        exec;
  logic        write_ok;
  logic        memory_start;
  logic        memory_ack;
  logic [63:0] memory_rdata;
  logic        finish;
  logic        finish_clk;
  logic [31:0] read_value;
  logic [31:0] read_result;

  logic        ctrl_write;
  logic        time_write;
  logic        threshold_write;
  logic        threshold_clk;
  logic        staging_write;
  logic        staging_clk;
  logic [31:0] staging;
  logic [2:0]  shift_code;

  logic [63:0] count_gray;
  logic [3:0]  count_settled;
  logic [63:0] count_binary;
  logic [3:0]  count_moved;
  logic        count_clk;
  logic [2:0]  settle;
  logic [3:0]  count_change;
  logic [3:0]  origin_load;
  logic [3:0]  prescaler;
  logic        time_step;
  logic        time_clk;

  logic [1:0]  drift_pointer;
  logic [1:0]  drift_channel;
  logic [15:0] drift_base;
  logic        drift_armed;
  logic [15:0] drift_diff;
  logic        drift_up;
  logic        drift_down;
  logic [15:0] drift_origin;
  logic [15:0] drift_result;
  logic        drift_clk;

  // Synchronize the sample domain and the request
  utr_sync #(.WIDTH(64)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray_raw),
    .q     (count_gray)
  );

  utr_sync #(.WIDTH(4)) u_settled_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settled_raw),
    .q     (count_settled)
  );

  utr_sync u_sample_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_reset_raw),
    .q     (sample_reset)
  );

  utr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_raw),
    .q     (request)
  );

  // Count 16 cycles after the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 5'd0;
    end else if (!release_count[4]) begin
      release_count <= release_count + 5'd1;
    end
  end

  // Show the reset to the register port until 16 cycles after its release. The port's
  // synchronizer must see the level before the core takes a request, or a request raised just
  // after a short reset is refused by the port and still carried out by the core. This flop has
  // no reset of its own, so that it reads 1 throughout a core reset.
  always_ff @(posedge clk) begin
    core_in_reset <= !release_count[4];
  end

  // Take a request only after the port has seen the reset and the level is low, so one raised
  // before or during a core reset is left alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= 1'b0;
    end else if (release_count[4] && !core_in_reset && !request) begin
      armed <= 1'b1;
    end
  end

  // Copy the held request when taking it
  assign take = (state == IDLE) && request && armed;

  utr_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_we    <= 1'b0;
      command_addr  <= 12'd0;
      command_wdata <= 32'd0;
    end else begin
      command_we    <= we_hold;
      command_addr  <= addr_hold;
      command_wdata <= wdata_hold;
    end
  end

  // Decode the address
  assign sel_id        = (command_addr == 12'h000);
  assign sel_ctrl      = (command_addr == 12'h001);
  assign sel_status    = (command_addr == 12'h002);
  assign sel_time      = (command_addr == 12'h003);
  assign sel_threshold = (command_addr == 12'h004);
  assign sel_origin    = (command_addr[11:2] == 10'h002);
  assign sel_count     = (command_addr[11:2] == 10'h003);
  assign sel_preamble  = (command_addr[11:2] == 10'h004);
  assign sel_coef      = (command_addr[11:8] == 4'h1);
  assign sel_table     = (command_addr[11:9] == 3'b100);

  assign access_error = !(sel_id || sel_ctrl || sel_status || sel_time || sel_threshold
                          || sel_origin || sel_count || sel_preamble || sel_coef || sel_table)
                     || (command_we && (sel_id || sel_status || sel_count))
                     || (command_we && sel_ctrl && (command_wdata[6:4] < 3'd3))
                     || (sel_coef && cfg_enable);

  assign exec         = (state == EXEC);
  assign write_ok     = exec && command_we && !access_error;
  assign memory_start = exec && !access_error && (sel_coef || sel_table) && (!command_we || command_addr[0]);
  assign memory_ack   = (state == MEM) && (coef_ack || table_ack);

  // Select the read value
  assign read_value = ({32{sel_id}}        & {16'h5554, 8'h01, 8'(TAPS)})
                    | ({32{sel_ctrl}}      & {22'd0, cfg_track_k, 1'b0, cfg_shift, 3'd0, cfg_enable})
                    | ({32{sel_status}}    & {25'd0, resampler_busy, origin_valid, sample_reset, time_loaded})
                    | ({32{sel_time}}      & {9'd0, sample_time})
                    | ({32{sel_threshold}} & {2'd0, cfg_threshold})
                    | ({32{sel_origin}}    & {16'd0, origin[16*command_addr[1:0] +: 16]})
                    | ({32{sel_count}}     & {16'd0, chan_count[16*command_addr[1:0] +: 16]})
                    | ({32{sel_preamble}}  & cfg_pattern[32*command_addr[1:0] +: 32]);

  // Return the addressed half of a memory word
  assign memory_rdata = coef_req ? coef_rdata : table_rdata;

  always_comb begin
    if (state == MEM) begin
      read_result = command_we ? 32'd0 : (command_addr[0] ? memory_rdata[63:32] : memory_rdata[31:0]);
    end else begin
      read_result = (command_we || access_error) ? 32'd0 : read_value;
    end
  end

  assign finish = (exec && !memory_start) || memory_ack;

  utr_clock_gate u_finish_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_hold <= 32'd0;
      err_hold   <= 1'b0;
    end else begin
      rdata_hold <= read_result;
      err_hold   <= exec && access_error;
    end
  end

  // Run the access and the four-phase handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy_level <= 1'b0;
      ack_level  <= 1'b0;
      coef_req   <= 1'b0;
      table_req  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state      <= EXEC;
            busy_level <= 1'b1;
          end
        end
        EXEC: begin
          if (memory_start) begin
            state     <= MEM;
            coef_req  <= sel_coef;
            table_req <= sel_table;
          end else begin
            state     <= DONE;
            ack_level <= 1'b1;
          end
        end
        MEM: begin
          if (memory_ack) begin
            state     <= DONE;
            ack_level <= 1'b1;
            coef_req  <= 1'b0;
            table_req <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            state      <= IDLE;
            busy_level <= 1'b0;
            ack_level  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Memory request fields come straight from the copied command
  assign coef_write  = command_we;
  assign coef_select = command_addr[7];
  assign coef_addr   = command_addr[6:1];
  assign coef_wdata  = {command_wdata, staging};
  assign table_write = command_we;
  assign table_addr  = command_addr[8:1];
  assign table_wdata = {command_wdata, staging};

  // Hold the low half of a memory word
  assign staging_write = write_ok && (sel_coef || sel_table) && !command_addr[0];

  utr_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (staging_write),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= command_wdata;
    end
  end

  // Control register; the shift is kept as shift ^ 3 so that it resets to 3 with plain reset flops
  assign ctrl_write = write_ok && sel_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= 1'b0;
      shift_code  <= 3'd0;
      cfg_track_k <= 2'd0;
    end else if (ctrl_write) begin
      cfg_enable  <= command_wdata[0];
      shift_code  <= command_wdata[6:4] ^ 3'b011;
      cfg_track_k <= command_wdata[9:8];
    end
  end

  assign cfg_shift = shift_code ^ 3'b011;

  // Threshold register
  assign threshold_write = write_ok && sel_threshold;

  utr_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (threshold_write),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 30'd0;
    end else begin
      cfg_threshold <= command_wdata[29:0];
    end
  end

  // Preamble pattern, one gated word each
  for (genvar w = 0; w < 4; w++) begin : g_pattern
    logic        pattern_clk;
    logic [31:0] word;

    utr_clock_gate u_pattern_gate (
      .clk     (clk),
      .enable  (write_ok && sel_preamble && (command_addr[1:0] == 2'(w))),
      .scan_en (scan_en),
      .gclk    (pattern_clk)
    );

    always_ff @(posedge pattern_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= command_wdata;
      end
    end

    assign cfg_pattern[32*w +: 32] = word;
  end

  // Advance the time base every 13 cycles
  assign time_write = write_ok && sel_time;
  assign time_step  = prescaler == 4'd12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler   <= 4'd0;
      time_tick   <= 1'b0;
      time_loaded <= 1'b0;
    end else if (time_write) begin
      prescaler   <= 4'd0;
      time_tick   <= 1'b0;
      time_loaded <= 1'b1;
    end else begin
      time_tick <= (prescaler == 4'd11);
      if (time_step) begin
        prescaler <= 4'd0;
      end else begin
        prescaler <= prescaler + 4'd1;
      end
    end
  end

  utr_clock_gate u_time_gate (
    .clk     (clk),
    .enable  (time_write || time_step),
    .scan_en (scan_en),
    .gclk    (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= 23'd0;
    end else if (time_write) begin
      sample_time <= command_wdata[22:0];
    end else begin
      sample_time <= sample_time + 23'd1;
    end
  end

  // Mark the synchronizers refilled after reset; the first decoded counts are not changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // Decode counts, watch for silence, keep origins
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [15:0] gray;
    logic [15:0] binary;
    logic [15:0] last_gray;
    logic [6:0]  quiet;
    logic [15:0] minuend;
    logic [15:0] captured;
    logic        origin_write;
    logic        capture;
    logic        drift_here;
    logic        origin_clk;
    logic [15:0] origin_value;

    assign gray = count_gray[16*c +: 16];

    // Compare in Gray code, so the change needs no decode in front of it
    assign last_gray = chan_count[16*c +: 16] ^ (chan_count[16*c +: 16] >> 1);

    for (genvar b = 0; b < 16; b++) begin : g_bit
      assign binary[b] = ^gray[15:b];
    end

    assign count_moved[c]          = gray != last_gray;
    assign count_binary[16*c +: 16] = binary;

    // Take a count below 256 as restarted only while the sample domain has not seen it pass 256
    // since its reset, so that a wrapped count after a core reset is not mistaken for one.
    assign chan_restarted[c] = !count_settled[c] && (chan_count[16*c+8 +: 8] == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_change[c] <= 1'b0;
      end else begin
        count_change[c] <= settle[2] && count_moved[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet <= 7'd0;
      end else if (count_change[c]) begin
        quiet <= 7'd0;
      end else if (time_tick && !quiet[6]) begin
        quiet <= quiet + 7'd1;
      end
    end

    assign chan_silent[c] = quiet[6];

    // Rebase on a TIME write, capture at the first count change
    assign origin_write = write_ok && sel_origin && (command_addr[1:0] == 2'(c));
    assign capture      = !origin_valid[c] && count_change[c];
    // A TIME write names the sample time that starts now, whose count change is still to come, so
    // its origin is taken one count ahead, as a capture or the tracker in that period takes it.
    assign minuend      = time_write ? command_wdata[15:0] - 16'd1 : sample_time[15:0];
    assign captured     = minuend - chan_count[16*c +: 16];
    assign origin_load[c] = origin_write || time_write || capture;
    assign drift_here     = (drift_up || drift_down) && (drift_channel == 2'(c));

    utr_clock_gate u_origin_gate (
      .clk     (clk),
      .enable  (origin_load[c] || drift_here),
      .scan_en (scan_en),
      .gclk    (origin_clk)
    );

    always_ff @(posedge origin_clk or negedge rst_n) begin
      if (!rst_n) begin
        origin_value <= 16'd0;
      end else if (origin_write) begin
        origin_value <= command_wdata[15:0];
      end else if (time_write || capture) begin
        origin_value <= captured;
      end else begin
        origin_value <= drift_result;
      end
    end

    assign origin[16*c +: 16] = origin_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        origin_valid[c] <= 1'b0;
      end else if (sample_reset) begin
        origin_valid[c] <= 1'b0;
      end else if (origin_write || capture) begin
        origin_valid[c] <= 1'b1;
      end
    end
  end

  // Decode the counts when any of them moves. A count that has not moved decodes to its held
  // value, so one gate serves all four.
  utr_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_moved != 4'd0),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_count <= 64'd0;
    end else begin
      chan_count <= count_binary;
    end
  end

  // Track drift on one channel per tick over three cycles; any origin load in between cancels the step
  utr_clock_gate u_drift_gate (
    .clk     (clk),
    .enable  (time_tick),
    .scan_en (scan_en),
    .gclk    (drift_clk)
  );

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_pointer <= 2'd0;
      drift_channel <= 2'd0;
      drift_base    <= 16'd0;
    end else begin
      drift_pointer <= drift_pointer + 2'd1;
      drift_channel <= drift_pointer;
      drift_base    <= sample_time[15:0] - chan_count[16*drift_pointer +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_armed <= 1'b0;
      drift_up    <= 1'b0;
      drift_down  <= 1'b0;
    end else begin
      drift_armed <= 1'b0;
      if (time_tick) begin
        drift_armed <= origin_valid[drift_pointer] && !chan_silent[drift_pointer] && !origin_load[drift_pointer];
      end
      drift_up   <= drift_armed && !origin_load[drift_channel] && !drift_diff[15] && (drift_diff[15:1] != 15'd0);
      drift_down <= drift_armed && !origin_load[drift_channel] && drift_diff[15] && (drift_diff != 16'hFFFF);
    end
  end

  assign drift_diff   = drift_base - origin[16*drift_channel +: 16];
  assign drift_origin = origin[16*drift_channel +: 16];
  assign drift_result = drift_down ? drift_origin - 16'd1 : drift_origin + 16'd1;

endmodule
