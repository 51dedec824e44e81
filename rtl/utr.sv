// Upstream timing tracker and resampler

module utr #(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        sample_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        sample_rst_n,
  input  logic        reg_rst_n,

  input  logic        smp0_valid,
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp1_valid,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp2_valid,
  input  logic [11:0] smp2_i,
  input  logic [11:0] smp2_q,
  input  logic        smp3_valid,
  input  logic [11:0] smp3_i,
  input  logic [11:0] smp3_q,

  input  logic        gnt_valid,
  output logic        gnt_ready,
  input  logic [7:0]  gnt_modem,
  input  logic [1:0]  gnt_channel,
  input  logic [15:0] gnt_start,
  input  logic [7:0]  gnt_length,
  input  logic [6:0]  gnt_preamble,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  output logic        dmd_valid,
  input  logic        dmd_ready,
  output logic [11:0] dmd_i,
  output logic [11:0] dmd_q,
  output logic [7:0]  dmd_modem,
  output logic [1:0]  dmd_channel,
  output logic        dmd_sob,
  output logic        dmd_eob,
  output logic [2:0]  dmd_status,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic sample_reset_n;
  logic reg_reset_n;

  // Sample intake and burst buffers
  logic [3:0]   smp_valid;
  logic [11:0]  smp_i [4];
  logic [11:0]  smp_q [4];
  logic [3:0]   wr_en;
  logic [7:0]   wr_addr [4];
  logic [31:0]  wr_data [4];
  logic [63:0]  count_gray_raw;
  logic [3:0]   count_settled;
  logic [3:0]   buf_read;
  logic [31:0]  buf_addr;
  logic [127:0] buf_data;

  // Register port crossing
  logic        req_level;
  logic        we_hold;
  logic [11:0] addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_level;
  logic        busy_level;
  logic [31:0] rdata_hold;
  logic        err_hold;
  logic        core_in_reset;

  // Configuration, time base, channels
  logic         cfg_enable;
  logic [2:0]   cfg_shift;
  logic [1:0]   cfg_track_k;
  logic [29:0]  cfg_threshold;
  logic [127:0] cfg_pattern;
  logic [22:0]  sample_time;
  logic         time_loaded;
  logic [63:0]  chan_count;
  logic [63:0]  origin;
  logic [3:0]   origin_valid;
  logic [3:0]   chan_silent;
  logic [3:0]   chan_restarted;
  logic         sample_reset;
  logic         resampler_busy;

  // Memory access from the registers
  logic        coef_req;
  logic        coef_write;
  logic        coef_select;
  logic [5:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic [63:0] coef_rdata;
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic        table_ack;
  logic [63:0] table_rdata;

  // Grant path
  logic        head_pop;
  logic        head_valid;
  logic [7:0]  head_modem;
  logic [1:0]  head_channel;
  logic [15:0] head_start;
  logic [7:0]  head_length;
  logic [6:0]  head_preamble;
  logic [3:0]  eslot_free;
  logic        eload_valid;
  logic [1:0]  eload_channel;
  logic [7:0]  eload_modem;
  logic [22:0] eload_time;
  logic [5:0]  eload_phase;
  logic [21:0] eload_timing;
  logic [15:0] eload_rate;
  logic [14:0] eload_outputs;
  logic [6:0]  eload_preamble;
  logic        eload_reject;
  logic        rd_req;
  logic [7:0]  rd_modem;
  logic        rd_grant;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        wb_valid;
  logic        wb_ready;
  logic [7:0]  wb_modem;
  logic        wb_update;
  logic [21:0] wb_timing;
  logic [2:0]  wb_status;
  logic        wb_pending;

  // Estimator
  logic        est_start;
  logic [1:0]  est_channel;
  logic [15:0] est_first;
  logic [6:0]  est_preamble;
  logic        est_busy;
  logic        est_done;
  logic        est_peak_ok;
  logic [9:0]  est_error;
  logic        est_overrun;
  logic        est_rd_req;
  logic [1:0]  est_rd_channel;
  logic [7:0]  est_rd_addr;
  logic        est_rd_grant;
  logic        est_rd_valid;
  logic [23:0] est_rd_data;

  // Resampler context and slices
  logic        ctx_valid;
  logic        ctx_after;
  logic        ctx_marker;
  logic [1:0]  ctx_channel;
  logic [7:0]  ctx_modem;
  logic        ctx_sob;
  logic [2:0]  ctx_status;
  logic [23:0] ctx_frac;
  logic [15:0] ctx_next;
  logic [14:0] ctx_remaining;
  logic [15:0] ctx_rate;
  logic        ctx_take;
  logic        slice_yield;
  logic        slice_stop;
  logic        end_hold;
  logic        slice_end;
  logic [23:0] save_frac;
  logic [15:0] save_next;
  logic [14:0] save_remaining;
  logic        save_sob;
  logic [15:0] nco_newest;

  // Sample stream into the delay line
  logic        stream_start;
  logic [1:0]  stream_channel;
  logic [15:0] stream_first;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_dry;
  logic [1:0]  queue_pop;
  logic [23:0] queue_head0;
  logic [23:0] queue_head1;

  // Resampler pipeline and output
  logic                 credit_next;
  logic                 issue;
  logic                 shift_en;
  logic [1:0]           shift;
  logic                 phase_read;
  logic [5:0]           phase;
  logic                 beat_valid;
  logic [14:0]          beat_tag;
  logic [24*TAPS-1:0]   taps;
  logic [10*TAPS-1:0]   coef;
  logic                 out_valid;
  logic [14:0]          out_tag;
  logic [11:0]          out_i;
  logic [11:0]          out_q;
  logic                 out_idle;

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // Reset synchronizers
  utr_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  utr_reset_sync #(.SYNC_ASSERT(1'b0)) u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_reset_n)
  );

  utr_reset_sync #(.SYNC_ASSERT(1'b0)) u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Gather the sample buses
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_i[0]  = smp0_i;
  assign smp_i[1]  = smp1_i;
  assign smp_i[2]  = smp2_i;
  assign smp_i[3]  = smp3_i;
  assign smp_q[0]  = smp0_q;
  assign smp_q[1]  = smp1_q;
  assign smp_q[2]  = smp2_q;
  assign smp_q[3]  = smp3_q;

  // Intake and buffer per channel
  utr_intake u_intake0 (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .scan_en       (scan_en),
    .in_valid      (smp_valid[0]),
    .in_i          (smp_i[0]),
    .in_q          (smp_q[0]),
    .wr_en         (wr_en[0]),
    .wr_addr       (wr_addr[0]),
    .wr_data       (wr_data[0]),
    .count_gray    (count_gray_raw[15:0]),
    .count_settled (count_settled[0])
  );

  utr_intake u_intake1 (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .scan_en       (scan_en),
    .in_valid      (smp_valid[1]),
    .in_i          (smp_i[1]),
    .in_q          (smp_q[1]),
    .wr_en         (wr_en[1]),
    .wr_addr       (wr_addr[1]),
    .wr_data       (wr_data[1]),
    .count_gray    (count_gray_raw[31:16]),
    .count_settled (count_settled[1])
  );

  utr_intake u_intake2 (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .scan_en       (scan_en),
    .in_valid      (smp_valid[2]),
    .in_i          (smp_i[2]),
    .in_q          (smp_q[2]),
    .wr_en         (wr_en[2]),
    .wr_addr       (wr_addr[2]),
    .wr_data       (wr_data[2]),
    .count_gray    (count_gray_raw[47:32]),
    .count_settled (count_settled[2])
  );

  utr_intake u_intake3 (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .scan_en       (scan_en),
    .in_valid      (smp_valid[3]),
    .in_i          (smp_i[3]),
    .in_q          (smp_q[3]),
    .wr_en         (wr_en[3]),
    .wr_addr       (wr_addr[3]),
    .wr_data       (wr_data[3]),
    .count_gray    (count_gray_raw[63:48]),
    .count_settled (count_settled[3])
  );

  utr_sram_2p256x32 u_buffer0 (
    .a_clk   (sample_clk),
    .a_write (wr_en[0]),
    .a_addr  (wr_addr[0]),
    .a_data  (wr_data[0]),
    .b_clk   (core_clk),
    .b_read  (buf_read[0]),
    .b_addr  (buf_addr[7:0]),
    .b_data  (buf_data[31:0])
  );

  utr_sram_2p256x32 u_buffer1 (
    .a_clk   (sample_clk),
    .a_write (wr_en[1]),
    .a_addr  (wr_addr[1]),
    .a_data  (wr_data[1]),
    .b_clk   (core_clk),
    .b_read  (buf_read[1]),
    .b_addr  (buf_addr[15:8]),
    .b_data  (buf_data[63:32])
  );

  utr_sram_2p256x32 u_buffer2 (
    .a_clk   (sample_clk),
    .a_write (wr_en[2]),
    .a_addr  (wr_addr[2]),
    .a_data  (wr_data[2]),
    .b_clk   (core_clk),
    .b_read  (buf_read[2]),
    .b_addr  (buf_addr[23:16]),
    .b_data  (buf_data[95:64])
  );

  utr_sram_2p256x32 u_buffer3 (
    .a_clk   (sample_clk),
    .a_write (wr_en[3]),
    .a_addr  (wr_addr[3]),
    .a_data  (wr_data[3]),
    .b_clk   (core_clk),
    .b_read  (buf_read[3]),
    .b_addr  (buf_addr[31:24]),
    .b_data  (buf_data[127:96])
  );

  // Register port and bank
  utr_csr_port u_csr_port (
    .clk               (reg_clk),
    .rst_n             (reg_reset_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_err           (csr_err),
    .req_level         (req_level),
    .we_hold           (we_hold),
    .addr_hold         (addr_hold),
    .wdata_hold        (wdata_hold),
    .ack_raw           (ack_level),
    .busy_raw          (busy_level),
    .core_in_reset_raw (core_in_reset),
    .rdata_hold        (rdata_hold),
    .err_hold          (err_hold)
  );

  utr_csr #(.TAPS(TAPS)) u_csr (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .count_gray_raw   (count_gray_raw),
    .settled_raw      (count_settled),
    .sample_reset_raw (!sample_reset_n),
    .req_raw          (req_level),
    .we_hold          (we_hold),
    .addr_hold        (addr_hold),
    .wdata_hold       (wdata_hold),
    .ack_level        (ack_level),
    .busy_level       (busy_level),
    .rdata_hold       (rdata_hold),
    .err_hold         (err_hold),
    .core_in_reset    (core_in_reset),
    .cfg_enable       (cfg_enable),
    .cfg_shift        (cfg_shift),
    .cfg_track_k      (cfg_track_k),
    .cfg_threshold    (cfg_threshold),
    .cfg_pattern      (cfg_pattern),
    .sample_time      (sample_time),
    /* verilator lint_off PINCONNECTEMPTY */
    .time_tick        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .time_loaded      (time_loaded),
    .chan_count       (chan_count),
    .origin           (origin),
    .origin_valid     (origin_valid),
    .chan_silent      (chan_silent),
    .chan_restarted   (chan_restarted),
    .sample_reset     (sample_reset),
    .resampler_busy   (resampler_busy),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_select      (coef_select),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata)
  );

  // Grant queue, dispatch and timing table
  utr_grant_queue u_grant_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .time_loaded   (time_loaded),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_modem     (gnt_modem),
    .gnt_channel   (gnt_channel),
    .gnt_start     (gnt_start),
    .gnt_length    (gnt_length),
    .gnt_preamble  (gnt_preamble),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_modem    (head_modem),
    .head_channel  (head_channel),
    .head_start    (head_start),
    .head_length   (head_length),
    .head_preamble (head_preamble)
  );

  utr_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_shift      (cfg_shift),
    .sample_time    (sample_time),
    .head_valid     (head_valid),
    .head_modem     (head_modem),
    .head_channel   (head_channel),
    .head_start     (head_start),
    .head_length    (head_length),
    .head_preamble  (head_preamble),
    .head_pop       (head_pop),
    .eslot_free     (eslot_free),
    .wb_pending     (wb_pending),
    .rd_req         (rd_req),
    .rd_modem       (rd_modem),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .eload_valid    (eload_valid),
    .eload_channel  (eload_channel),
    .eload_modem    (eload_modem),
    .eload_time     (eload_time),
    .eload_phase    (eload_phase),
    .eload_timing   (eload_timing),
    .eload_rate     (eload_rate),
    .eload_outputs  (eload_outputs),
    .eload_preamble (eload_preamble),
    .eload_reject   (eload_reject)
  );

  utr_timing_table u_timing_table (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_modem    (wb_modem),
    .wb_update   (wb_update),
    .wb_timing   (wb_timing),
    .wb_status   (wb_status),
    .wb_pending  (wb_pending),
    .rd_req      (rd_req),
    .rd_modem    (rd_modem),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .table_req   (table_req),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_rdata (table_rdata)
  );

  // Buffer reads for the estimator and the resampler
  utr_fetch u_fetch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .chan_count     (chan_count),
    .buf_read       (buf_read),
    .buf_addr       (buf_addr),
    .buf_data       (buf_data),
    .est_rd_req     (est_rd_req),
    .est_rd_channel (est_rd_channel),
    .est_rd_addr    (est_rd_addr),
    .est_rd_grant   (est_rd_grant),
    .est_rd_valid   (est_rd_valid),
    .est_rd_data    (est_rd_data),
    .stream_start   (stream_start),
    .stream_channel (stream_channel),
    .stream_first   (stream_first),
    .queue_count    (queue_count),
    .queue_push     (queue_push),
    .queue_dry      (queue_dry),
    .queue_pop      (queue_pop),
    .queue_head0    (queue_head0),
    .queue_head1    (queue_head1)
  );

  utr_estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .est_start      (est_start),
    .est_channel    (est_channel),
    .est_first      (est_first),
    .est_preamble   (est_preamble),
    .est_busy       (est_busy),
    .est_done       (est_done),
    .est_peak_ok    (est_peak_ok),
    .est_error      (est_error),
    .est_overrun    (est_overrun),
    .cfg_pattern    (cfg_pattern),
    .cfg_threshold  (cfg_threshold),
    .chan_count     (chan_count),
    .est_rd_req     (est_rd_req),
    .est_rd_channel (est_rd_channel),
    .est_rd_addr    (est_rd_addr),
    .est_rd_grant   (est_rd_grant),
    .est_rd_valid   (est_rd_valid),
    .est_rd_data    (est_rd_data)
  );

  // Channel contexts and the resampler
  utr_scheduler #(.TAPS(TAPS)) u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_shift      (cfg_shift),
    .cfg_track_k    (cfg_track_k),
    .sample_time    (sample_time),
    .chan_count     (chan_count),
    .origin         (origin),
    .origin_valid   (origin_valid),
    .chan_silent    (chan_silent),
    .chan_restarted (chan_restarted),
    .sample_reset   (sample_reset),
    .eslot_free     (eslot_free),
    .eload_valid    (eload_valid),
    .eload_channel  (eload_channel),
    .eload_modem    (eload_modem),
    .eload_time     (eload_time),
    .eload_phase    (eload_phase),
    .eload_timing   (eload_timing),
    .eload_rate     (eload_rate),
    .eload_outputs  (eload_outputs),
    .eload_preamble (eload_preamble),
    .eload_reject   (eload_reject),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_modem       (wb_modem),
    .wb_update      (wb_update),
    .wb_timing      (wb_timing),
    .wb_status      (wb_status),
    .est_start      (est_start),
    .est_channel    (est_channel),
    .est_first      (est_first),
    .est_preamble   (est_preamble),
    .est_busy       (est_busy),
    .est_done       (est_done),
    .est_peak_ok    (est_peak_ok),
    .est_error      (est_error),
    .est_overrun    (est_overrun),
    .resampler_busy (resampler_busy),
    .out_idle       (out_idle),
    .ctx_valid      (ctx_valid),
    .ctx_after      (ctx_after),
    .ctx_marker     (ctx_marker),
    .ctx_channel    (ctx_channel),
    .ctx_modem      (ctx_modem),
    .ctx_sob        (ctx_sob),
    .ctx_status     (ctx_status),
    .ctx_frac       (ctx_frac),
    .ctx_next       (ctx_next),
    .ctx_remaining  (ctx_remaining),
    .ctx_rate       (ctx_rate),
    .ctx_take       (ctx_take),
    .slice_yield    (slice_yield),
    .slice_stop     (slice_stop),
    .end_hold       (end_hold),
    .slice_end      (slice_end),
    .save_frac      (save_frac),
    .save_next      (save_next),
    .save_remaining (save_remaining),
    .save_sob       (save_sob),
    .nco_newest     (nco_newest)
  );

  utr_nco #(.TAPS(TAPS)) u_nco (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .ctx_valid      (ctx_valid),
    .ctx_after      (ctx_after),
    .ctx_marker     (ctx_marker),
    .ctx_channel    (ctx_channel),
    .ctx_modem      (ctx_modem),
    .ctx_sob        (ctx_sob),
    .ctx_status     (ctx_status),
    .ctx_frac       (ctx_frac),
    .ctx_next       (ctx_next),
    .ctx_remaining  (ctx_remaining),
    .ctx_rate       (ctx_rate),
    .ctx_take       (ctx_take),
    .slice_yield    (slice_yield),
    .slice_stop     (slice_stop),
    .end_hold       (end_hold),
    .slice_end      (slice_end),
    .save_frac      (save_frac),
    .save_next      (save_next),
    .save_remaining (save_remaining),
    .save_sob       (save_sob),
    .nco_newest     (nco_newest),
    .stream_start   (stream_start),
    .stream_channel (stream_channel),
    .stream_first   (stream_first),
    .queue_count    (queue_count),
    .queue_push     (queue_push),
    .queue_dry      (queue_dry),
    .queue_pop      (queue_pop),
    .credit_next    (credit_next),
    .issue          (issue),
    .shift_en       (shift_en),
    .shift          (shift),
    .phase_read     (phase_read),
    .phase          (phase),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag)
  );

  utr_delay_line #(.TAPS(TAPS)) u_delay_line (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .shift_en    (shift_en),
    .shift       (shift),
    .queue_head0 (queue_head0),
    .queue_head1 (queue_head1),
    .taps        (taps)
  );

  utr_coef #(.TAPS(TAPS)) u_coef (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .phase_read  (phase_read),
    .phase       (phase),
    .coef        (coef),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_select (coef_select),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata)
  );

  utr_fir #(.TAPS(TAPS)) u_fir (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .taps       (taps),
    .coef       (coef),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  utr_output u_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (out_valid),
    .in_tag      (out_tag),
    .in_i        (out_i),
    .in_q        (out_q),
    .issue       (issue),
    .credit_next (credit_next),
    .idle        (out_idle),
    .dmd_valid   (dmd_valid),
    .dmd_ready   (dmd_ready),
    .dmd_i       (dmd_i),
    .dmd_q       (dmd_q),
    .dmd_modem   (dmd_modem),
    .dmd_channel (dmd_channel),
    .dmd_sob     (dmd_sob),
    .dmd_eob     (dmd_eob),
    .dmd_status  (dmd_status)
  );

endmodule
