// Lockstep wrapper of two utr versions

`timescale 1ns/1ps

module utr (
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Outputs of both versions
  logic        a_gnt_ready, b_gnt_ready;
  logic        a_csr_ack, b_csr_ack;
  logic [31:0] a_csr_rdata, b_csr_rdata;
  logic        a_csr_err, b_csr_err;
  logic        a_dmd_valid, b_dmd_valid;
  logic [11:0] a_dmd_i, b_dmd_i;
  logic [11:0] a_dmd_q, b_dmd_q;
  logic [7:0]  a_dmd_modem, b_dmd_modem;
  logic [1:0]  a_dmd_channel, b_dmd_channel;
  logic        a_dmd_sob, b_dmd_sob;
  logic        a_dmd_eob, b_dmd_eob;
  logic [2:0]  a_dmd_status, b_dmd_status;
  logic [7:0]  a_scan_out, b_scan_out;

  a_utr u_a (
    .*,
    .gnt_ready   (a_gnt_ready),
    .csr_ack     (a_csr_ack),
    .csr_rdata   (a_csr_rdata),
    .csr_err     (a_csr_err),
    .dmd_valid   (a_dmd_valid),
    .dmd_i       (a_dmd_i),
    .dmd_q       (a_dmd_q),
    .dmd_modem   (a_dmd_modem),
    .dmd_channel (a_dmd_channel),
    .dmd_sob     (a_dmd_sob),
    .dmd_eob     (a_dmd_eob),
    .dmd_status  (a_dmd_status),
    .scan_out    (a_scan_out)
  );

  b_utr u_b (
    .*,
    .gnt_ready   (b_gnt_ready),
    .csr_ack     (b_csr_ack),
    .csr_rdata   (b_csr_rdata),
    .csr_err     (b_csr_err),
    .dmd_valid   (b_dmd_valid),
    .dmd_i       (b_dmd_i),
    .dmd_q       (b_dmd_q),
    .dmd_modem   (b_dmd_modem),
    .dmd_channel (b_dmd_channel),
    .dmd_sob     (b_dmd_sob),
    .dmd_eob     (b_dmd_eob),
    .dmd_status  (b_dmd_status),
    .scan_out    (b_scan_out)
  );

  // Drive the ports from version A
  assign gnt_ready   = a_gnt_ready;
  assign csr_ack     = a_csr_ack;
  assign csr_rdata   = a_csr_rdata;
  assign csr_err     = a_csr_err;
  assign dmd_valid   = a_dmd_valid;
  assign dmd_i       = a_dmd_i;
  assign dmd_q       = a_dmd_q;
  assign dmd_modem   = a_dmd_modem;
  assign dmd_channel = a_dmd_channel;
  assign dmd_sob     = a_dmd_sob;
  assign dmd_eob     = a_dmd_eob;
  assign dmd_status  = a_dmd_status;
  assign scan_out    = a_scan_out;

  // Beats in the order of the output register: modem, channel, status, eob, sob, q, i
  logic [38:0] a_beat, b_beat;
  assign a_beat = {a_dmd_modem, a_dmd_channel, a_dmd_status, a_dmd_eob, a_dmd_sob, a_dmd_q, a_dmd_i};
  assign b_beat = {b_dmd_modem, b_dmd_channel, b_dmd_status, b_dmd_eob, b_dmd_sob, b_dmd_q, b_dmd_i};

  //--------------------------------------------------------------------------
  // Bookkeeping
  //--------------------------------------------------------------------------

  localparam int CLASSES = 7;
  localparam int C_REFUSED = 0;
  localparam int C_ID = 1;
  localparam int C_REGISTER = 2;
  localparam int C_TABLE = 3;
  localparam int C_TAINTED = 4;
  localparam int C_DISPLACED = 5;
  localparam int C_UNEXPLAINED = 6;
  localparam int PRINT_LIMIT = 3;
  localparam int FAIL_PRINT_LIMIT = 20;

  string class_name [CLASSES] = '{"refused", "id_version", "register_read", "table_read",
                                  "tainted_burst", "displaced", "unexplained"};

  // Rule "lock" allows the register lock's differences, rule "none" allows nothing
  string rule = "none";
  bit trace;
  bit window_was_open = 1'b0;
  bit allow_lock;

  longint edges = 0;
  longint core_cycles = 0;
  longint class_edges [CLASSES];
  longint class_episodes [CLASSES];
  int printed [CLASSES];
  longint window_writes = 0;
  longint refusals_outside = 0;
  longint bursts_matched = 0;
  longint bursts_tainted = 0;
  longint bursts_mismatched = 0;
  longint stray_beats = 0;

  // Refused writes of version B
  realtime refused_time [$];
  int refused_addr [$];
  logic [31:0] refused_data [$];
  bit refused_open [$];
  longint refused_explains [$];
  int last_refusal = -1;

  // Cause of each register's divergence (THRESHOLD, PREAMBLE0 to 3) and of each table entry's
  int register_cause [5] = '{-1, -1, -1, -1, -1};
  int table_cause [256];

  // Bursts as each version runs them, by channel in dispatch order
  class burst_t;
    int side;
    int ordinal;
    int channel;
    int modem;
    bit reject;
    bit tainted;
    int cause;
    bit cut;
    logic [38:0] beats [$];
  endclass

  burst_t open_bursts [2][4][$];
  burst_t closed_bursts [2][4][$];
  burst_t estimating [2];
  burst_t offered [2];
  int ordinal [2][4];
  bit was_in_reset [2];

  // The schedules are out of step from a tainted burst until both versions are idle again
  bit window_open = 1'b0;
  int window_cause = -1;
  int last_window_cause = -1;

  // Accesses on the register port and each version's answers, numbered from 1 in order
  longint access_number = 0;
  logic csr_req_seen = 1'b0;
  bit access_we [longint];
  logic [11:0] access_addr [longint];
  logic [31:0] access_wdata [longint];
  longint answered [2] = '{0, 0};
  logic [32:0] answers [2][longint];
  logic ack_seen [2] = '{1'b0, 1'b0};
  longint shifted_access = -10;
  longint taken [2] = '{0, 0};

  // The window as the register block saw it when it executed the access being answered
  bit access_window = 1'b0;
  int access_cause = -1;
  bit access_table_differs = 1'b0;

  // Last verdict of each port group, to report an episode once
  string last_key [4] = '{"", "", "", ""};

  initial begin
    void'($value$plusargs("lockstep_rule=%s", rule));
    allow_lock = (rule == "lock");
    trace = $test$plusargs("lockstep_trace");
    for (int m = 0; m < 256; m++) table_cause[m] = -1;
    for (int k = 0; k < CLASSES; k++) begin
      class_edges[k] = 0;
      class_episodes[k] = 0;
      printed[k] = 0;
    end
    for (int x = 0; x < 2; x++) begin
      for (int c = 0; c < 4; c++) ordinal[x][c] = 0;
      was_in_reset[x] = 1'b0;
    end
    $display("lockstep: comparing versions A and B, rule %s", rule);
  end

  function automatic string cause_text(int cause);
    if (cause < 0) return "no refused write";
    return $sformatf("refused write #%0d (%0.3f ns, 0x%03h <= 0x%08h)", cause + 1,
                     refused_time[cause], refused_addr[cause], refused_data[cause]);
  endfunction

  // Count one differing edge; a new verdict of a port group starts an episode
  function automatic void record(int group, int kind, int cause, string detail);
    string key;
    key = $sformatf("%0d/%0d/%s", kind, cause, detail);
    class_edges[kind]++;
    if (key == last_key[group]) return;
    last_key[group] = key;
    class_episodes[kind]++;
    if (kind == C_UNEXPLAINED) begin
      if (printed[kind] < FAIL_PRINT_LIMIT)
        $display("lockstep: FAIL at %0.3f ns: %s", $realtime, detail);
      else if (printed[kind] == FAIL_PRINT_LIMIT)
        $display("lockstep: further unexplained differences are counted only");
    end else begin
      if (cause >= 0) refused_explains[cause]++;
      if (printed[kind] < PRINT_LIMIT)
        $display("lockstep: allowed %s at %0.3f ns: %s, %s", class_name[kind], $realtime, detail,
                 kind == C_ID ? "ID version field" : cause_text(cause));
      else if (printed[kind] == PRINT_LIMIT)
        $display("lockstep: further %s differences are counted only", class_name[kind]);
    end
    printed[kind]++;
  endfunction

  function automatic void quiet(int group);
    last_key[group] = "";
  endfunction

  //--------------------------------------------------------------------------
  // Internal state of both versions
  //--------------------------------------------------------------------------

  function automatic logic [31:0] register_value(int x, int r);
    if (x == 0) return (r == 0) ? {2'd0, u_a.u_csr.cfg_threshold} : u_a.u_csr.cfg_pattern[32 * (r - 1) +: 32];
    return (r == 0) ? {2'd0, u_b.u_csr.cfg_threshold} : u_b.u_csr.cfg_pattern[32 * (r - 1) +: 32];
  endfunction

  function automatic bit register_differs(int r);
    return register_value(0, r) !== register_value(1, r);
  endfunction

  // Cause of the first diverged register, -1 for a divergence no refused write explains, -2 when all agree
  function automatic int diverged_cause();
    for (int r = 0; r < 5; r++) if (register_differs(r)) return register_cause[r];
    return -2;
  endfunction

  function automatic logic [63:0] table_entry(int x, int m);
    if (x == 0) return u_a.u_timing_table.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[m];
    return u_b.u_timing_table.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[m];
  endfunction

  // Timing and rate, the fields that dispatch reads
  function automatic bit table_timing_differs(int m);
    logic [63:0] a_entry, b_entry;
    a_entry = table_entry(0, m);
    b_entry = table_entry(1, m);
    return {a_entry[47:32], a_entry[21:0]} !== {b_entry[47:32], b_entry[21:0]};
  endfunction

  function automatic bit b_locked();
    return (u_b.u_scheduler.estimate_valid != 4'd0) || (u_b.u_scheduler.resample_valid != 4'd0)
        || !u_b.u_scheduler.out_idle || u_b.u_scheduler.resampler_busy;
  endfunction

  typedef struct {
    bit          in_reset;
    bit          load;
    int          load_channel;
    int          load_modem;
    bit          load_reject;
    bit          estimate_start;
    int          estimate_channel;
    bit          estimate_done;
    bit          beat_valid;
    logic [38:0] beat;
    bit          idle;
    int          queue_count;
    int          dispatch_state;
    int          register_state;
    bit          write_back;
    int          write_back_modem;
  } view_t;

  `define LOCKSTEP_VIEW(VIEW, UNIT, VALID, BEAT) \
    VIEW.in_reset         = (UNIT.core_reset_n !== 1'b1); \
    VIEW.load             = (UNIT.u_dispatch.eload_valid === 1'b1); \
    VIEW.load_channel     = int'(UNIT.u_dispatch.eload_channel); \
    VIEW.load_modem       = int'(UNIT.u_dispatch.eload_modem); \
    VIEW.load_reject      = (UNIT.u_dispatch.eload_reject === 1'b1); \
    VIEW.estimate_start   = (UNIT.u_estimator.start === 1'b1); \
    VIEW.estimate_channel = int'(UNIT.u_estimator.est_channel); \
    VIEW.estimate_done    = (UNIT.u_estimator.est_done === 1'b1); \
    VIEW.beat_valid       = (VALID === 1'b1); \
    VIEW.beat             = BEAT; \
    VIEW.idle             = (UNIT.u_scheduler.estimate_valid === 4'd0) && (UNIT.u_scheduler.resample_valid === 4'd0) \
                            && (UNIT.u_scheduler.out_idle === 1'b1) && (UNIT.u_scheduler.resampler_busy === 1'b0) \
                            && (UNIT.u_scheduler.report_valid === 4'd0) && (UNIT.wb_pending === 1'b0) \
                            && (UNIT.u_timing_table.idle === 1'b1); \
    VIEW.queue_count      = int'(UNIT.u_grant_queue.count); \
    VIEW.dispatch_state   = int'(UNIT.u_dispatch.state); \
    VIEW.register_state   = int'(UNIT.u_csr.state); \
    VIEW.write_back       = (UNIT.wb_valid === 1'b1) && (UNIT.wb_ready === 1'b1); \
    VIEW.write_back_modem = int'(UNIT.wb_modem);

  //--------------------------------------------------------------------------
  // Burst tracking
  //--------------------------------------------------------------------------

  function automatic burst_t counterpart(burst_t b);
    foreach (open_bursts[1 - b.side][b.channel][n])
      if (open_bursts[1 - b.side][b.channel][n].ordinal == b.ordinal) return open_bursts[1 - b.side][b.channel][n];
    return null;
  endfunction

  // Taint a burst and its counterpart in the other version
  function automatic void taint(burst_t b, int cause);
    if (b == null || b.tainted || cause < 0) return;
    b.tainted = 1'b1;
    b.cause = cause;
    table_cause[b.modem] = cause;
    taint(counterpart(b), cause);
    if (!window_open) begin
      window_open = 1'b1;
      window_cause = cause;
      last_window_cause = cause;
    end
  endfunction

  function automatic string burst_text(burst_t b);
    if (b == null) return "none";
    return $sformatf("channel %0d burst %0d modem %0d%s", b.channel, b.ordinal, b.modem, b.tainted ? " tainted" : "");
  endfunction

  // Compare the beats of one burst in A and B, the common part only where a reset cut them
  function automatic void match_bursts(burst_t a, burst_t b);
    int length;
    if (a.ordinal != b.ordinal || a.modem != b.modem) begin
      bursts_mismatched++;
      record(3, C_UNEXPLAINED, -1, $sformatf("demodulator port, bursts out of order: A %s, B %s", burst_text(a),
                                             burst_text(b)));
      quiet(3);
      return;
    end
    if (a.tainted || b.tainted) begin
      bursts_tainted++;
      return;
    end
    length = (a.cut || b.cut) ? ((a.beats.size() < b.beats.size()) ? a.beats.size() : b.beats.size())
                              : a.beats.size();
    if (!(a.cut || b.cut) && a.beats.size() != b.beats.size()) begin
      bursts_mismatched++;
      record(3, C_UNEXPLAINED, -1, $sformatf("demodulator port, %s has %0d beats in A and %0d in B", burst_text(a),
                                             a.beats.size(), b.beats.size()));
      quiet(3);
      return;
    end
    for (int n = 0; n < length; n++) begin
      if (a.beats[n] !== b.beats[n]) begin
        bursts_mismatched++;
        record(3, C_UNEXPLAINED, -1, $sformatf("demodulator port, %s beat %0d differs: A 0x%010h, B 0x%010h",
                                               burst_text(a), n, a.beats[n], b.beats[n]));
        quiet(3);
        return;
      end
    end
    bursts_matched++;
  endfunction

  function automatic void pair_closed(int c);
    while (closed_bursts[0][c].size() > 0 && closed_bursts[1][c].size() > 0)
      match_bursts(closed_bursts[0][c].pop_front(), closed_bursts[1][c].pop_front());
  endfunction

  function automatic void cut_open(int x);
    for (int c = 0; c < 4; c++) begin
      while (open_bursts[x][c].size() > 0) begin
        burst_t b;
        b = open_bursts[x][c].pop_front();
        b.cut = 1'b1;
        closed_bursts[x][c].push_back(b);
      end
      pair_closed(c);
    end
    estimating[x] = null;
    offered[x] = null;
  endfunction

  // Follow one version through one core cycle
  function automatic void step(int x, view_t view, bit ready);
    burst_t b;
    int c;
    if (view.in_reset) begin
      if (!was_in_reset[x]) cut_open(x);
      was_in_reset[x] = 1'b1;
      return;
    end
    was_in_reset[x] = 1'b0;

    // Dispatch loads the estimate slot and has read the modem's entry
    if (view.load) begin
      b = new();
      b.side = x;
      b.ordinal = ordinal[x][view.load_channel]++;
      b.channel = view.load_channel;
      b.modem = view.load_modem;
      b.reject = view.load_reject;
      b.cause = -1;
      open_bursts[x][b.channel].push_back(b);
      if (trace) $display("lockstep: trace %0.3f ns: %s dispatches %s, table %s", $realtime, x ? "B" : "A",
                          burst_text(b), table_timing_differs(b.modem) ? "differs" : "agrees");
      if (!b.reject && table_timing_differs(b.modem)) taint(b, table_cause[b.modem]);
      if (counterpart(b) != null && counterpart(b).tainted) taint(b, counterpart(b).cause);
    end

    // The estimate of a slot reads THRESHOLD and the preamble from its start to its end
    if (view.estimate_start) begin
      c = view.estimate_channel;
      estimating[x] = (open_bursts[x][c].size() > 0) ? open_bursts[x][c][$] : null;
      if (trace) $display("lockstep: trace %0.3f ns: %s estimates %s, registers %0d", $realtime, x ? "B" : "A",
                          burst_text(estimating[x]), diverged_cause());
    end
    if (estimating[x] != null) taint(estimating[x], diverged_cause());
    if (view.estimate_done) begin
      if (trace) $display("lockstep: trace %0.3f ns: %s estimate done %s", $realtime, x ? "B" : "A", burst_text(estimating[x]));
      estimating[x] = null;
    end
    if (trace && view.write_back)
      $display("lockstep: trace %0.3f ns: %s writes back modem %0d", $realtime, x ? "B" : "A", view.write_back_modem);

    // Beats
    if (view.beat_valid) begin
      c = int'(view.beat[30:29]);
      offered[x] = (open_bursts[x][c].size() > 0) ? open_bursts[x][c][0] : null;
      if (ready) begin
        if (open_bursts[x][c].size() == 0) begin
          stray_beats++;
        end else begin
          b = open_bursts[x][c][0];
          b.beats.push_back(view.beat);
          if (view.beat[25]) begin
            void'(open_bursts[x][c].pop_front());
            closed_bursts[x][c].push_back(b);
            pair_closed(c);
          end
        end
      end
    end
  endfunction

  function automatic bit tainted_open();
    for (int x = 0; x < 2; x++)
      for (int c = 0; c < 4; c++)
        foreach (open_bursts[x][c][n]) if (open_bursts[x][c][n].tainted) return 1'b1;
    return 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Port comparison
  //--------------------------------------------------------------------------

  function automatic burst_t beat_burst(int x, logic valid, logic [38:0] beat);
    int c;
    if (valid !== 1'b1) return null;
    c = int'(beat[30:29]);
    return (open_bursts[x][c].size() > 0) ? open_bursts[x][c][0] : null;
  endfunction

  // Judge two answers to the access on the port; A's and B's may come from different cycles
  function automatic void judge_answers(longint number, logic a_err, logic [31:0] a_rdata, logic b_err,
                                        logic [31:0] b_rdata, string detail);
    int r;
    int m;
    bit csr_we;
    logic [11:0] csr_addr;
    logic [31:0] csr_wdata;
    csr_we = access_we[number];
    csr_addr = access_addr[number];
    csr_wdata = access_wdata[number];

    // The write that B refused
    if (csr_we && a_err === 1'b0 && b_err === 1'b1 && a_rdata === 32'd0 && b_rdata === 32'd0
        && last_refusal >= 0 && refused_addr[last_refusal] == int'(csr_addr)
        && refused_data[last_refusal] === csr_wdata && refused_open[last_refusal]) begin
      record(0, C_REFUSED, last_refusal, detail);
      return;
    end
    if (csr_we || a_err !== b_err) begin
      record(0, C_UNEXPLAINED, -1, {"register port ", detail});
      return;
    end

    // ID version field
    if (csr_addr == 12'h000 && a_rdata[15:8] === 8'h01 && b_rdata === (a_rdata ^ 32'h0000_0300)) begin
      record(0, C_ID, -1, detail);
      return;
    end

    // A read of a diverged register returns each version's own value
    r = -1;
    if (csr_addr == 12'h004) r = 0;
    if (csr_addr[11:2] == 10'h004) r = 1 + int'(csr_addr[1:0]);
    if (r >= 0 && register_differs(r) && register_cause[r] >= 0 && a_rdata === register_value(0, r)
        && b_rdata === register_value(1, r)) begin
      record(0, C_REGISTER, register_cause[r], detail);
      return;
    end

    // A read of a table entry that a tainted burst wrote. The entry is read after the access executes
    // and before the answer, and a write-back can change it in between, so it must differ at one of the two.
    if (csr_addr[11:9] == 3'b100) begin
      m = int'(csr_addr[8:1]);
      if (table_cause[m] >= 0 && (access_table_differs || table_entry(0, m) !== table_entry(1, m))) begin
        record(0, C_TABLE, table_cause[m], $sformatf("%s, entry %0d", detail, m));
        return;
      end
    end

    // STATUS.busy while the schedules are out of step
    if (csr_addr == 12'h002 && access_window && (a_rdata ^ b_rdata) === 32'h0000_0040) begin
      record(0, C_DISPLACED, access_cause, detail);
      return;
    end
    record(0, C_UNEXPLAINED, -1, {"register port ", detail});
  endfunction

  function automatic string access_text(longint number);
    if (!access_addr.exists(number)) return $sformatf("access %0d", number);
    return $sformatf("%s 0x%03h%s", access_we[number] ? "write" : "read", access_addr[number],
                     access_we[number] ? $sformatf(" <= 0x%08h", access_wdata[number]) : "");
  endfunction

  function automatic void judge_csr();
    string detail;
    longint number;
    int late;
    number = (a_csr_ack === 1'b1) ? answered[0] : answered[1];
    detail = $sformatf("%s: A ack %b err %b rdata 0x%08h, B ack %b err %b rdata 0x%08h", access_text(number),
                       a_csr_ack, a_csr_err, a_csr_rdata, b_csr_ack, b_csr_err, b_csr_rdata);
    if (!allow_lock) begin
      record(0, C_UNEXPLAINED, -1, {"register port ", detail});
      return;
    end
    if (a_csr_ack === 1'b1 && b_csr_ack === 1'b1 && answered[0] == answered[1]) begin
      judge_answers(number, a_csr_err, a_csr_rdata, b_csr_err, b_csr_rdata, detail);
      return;
    end

    // A COEF or TABLE access waits for its memory port, which the schedules share, and an access
    // behind one answered late starts late. Both answers are judged once the later one is in.
    if ((a_csr_ack === 1'b1) != (b_csr_ack === 1'b1) && access_window && access_addr.exists(number)
        && (access_addr[number][11:8] == 4'h1 || access_addr[number][11:9] == 3'b100
            || shifted_access >= number - 1)) begin
      if (number > shifted_access) shifted_access = number;
      late = (a_csr_ack === 1'b1) ? 1 : 0;
      if (answered[late] < number || answers[0][number] === answers[1][number])
        record(0, C_DISPLACED, access_cause, {"answered at another cycle, ", detail});
      else
        judge_answers(number, answers[0][number][32], answers[0][number][31:0], answers[1][number][32],
                      answers[1][number][31:0], {"answered at another cycle, ", detail});
      return;
    end
    record(0, C_UNEXPLAINED, -1, {"register port ", detail});
  endfunction
  function automatic void judge_dmd();
    burst_t a_burst, b_burst;
    string detail;
    a_burst = beat_burst(0, a_dmd_valid, a_beat);
    b_burst = beat_burst(1, b_dmd_valid, b_beat);
    detail = $sformatf("demodulator port: A valid %b beat 0x%010h (%s), B valid %b beat 0x%010h (%s)",
                       a_dmd_valid, a_beat, burst_text(a_burst), b_dmd_valid, b_beat, burst_text(b_burst));
    if (!allow_lock) begin
      record(2, C_UNEXPLAINED, -1, detail);
      return;
    end

    // Held beats with dmd_valid low on both sides belong to the last beat offered
    if (a_dmd_valid === 1'b0 && b_dmd_valid === 1'b0) begin
      a_burst = offered[0];
      b_burst = offered[1];
    end
    if (a_burst != null && a_burst.tainted) begin
      record(2, C_TAINTED, a_burst.cause, $sformatf("demodulator port, A %s", burst_text(a_burst)));
    end else if (b_burst != null && b_burst.tainted) begin
      record(2, C_TAINTED, b_burst.cause, $sformatf("demodulator port, B %s", burst_text(b_burst)));
    end else if (window_open) begin
      record(2, C_DISPLACED, window_cause, "demodulator port, beats of untainted bursts out of step");
    end else if (a_dmd_valid === 1'b0 && b_dmd_valid === 1'b0 && a_burst != null && b_burst != null
                 && (a_burst.channel != b_burst.channel || a_burst.ordinal != b_burst.ordinal)
                 && last_window_cause >= 0) begin
      record(2, C_DISPLACED, last_window_cause, "demodulator port, held beats of different bursts");
    end else begin
      record(2, C_UNEXPLAINED, -1, detail);
    end
  endfunction

  function automatic void compare_ports();
    edges++;
    if (a_csr_ack === 1'b1 && ack_seen[0] !== 1'b1) begin
      answered[0]++;
      answers[0][answered[0]] = {a_csr_err, a_csr_rdata};
      if (trace) $display("lockstep: trace %0.3f ns: A answers %s", $realtime, access_text(answered[0]));
    end
    if (b_csr_ack === 1'b1 && ack_seen[1] !== 1'b1) begin
      answered[1]++;
      answers[1][answered[1]] = {b_csr_err, b_csr_rdata};
      if (trace) $display("lockstep: trace %0.3f ns: B answers %s", $realtime, access_text(answered[1]));
    end
    ack_seen[0] = a_csr_ack;
    ack_seen[1] = b_csr_ack;
    if ({a_csr_ack, a_csr_err, a_csr_rdata} !== {b_csr_ack, b_csr_err, b_csr_rdata}) judge_csr();
    else quiet(0);

    if (a_gnt_ready !== b_gnt_ready) begin
      if (allow_lock && window_open)
        record(1, C_DISPLACED, window_cause, $sformatf("gnt_ready A %b, B %b", a_gnt_ready, b_gnt_ready));
      else
        record(1, C_UNEXPLAINED, -1, $sformatf("gnt_ready A %b, B %b", a_gnt_ready, b_gnt_ready));
    end else begin
      quiet(1);
    end

    if ({a_dmd_valid, a_beat} !== {b_dmd_valid, b_beat}) judge_dmd();
    else quiet(2);

    if (a_scan_out !== b_scan_out)
      record(3, C_UNEXPLAINED, -1, $sformatf("scan_out A 0x%02h, B 0x%02h", a_scan_out, b_scan_out));
  endfunction

  // Watch B's register block execute THRESHOLD and PREAMBLE writes
  function automatic void watch_writes();
    int r;
    bit locked;
    if (u_b.u_csr.exec !== 1'b1 || u_b.u_csr.command_we !== 1'b1) return;
    if (u_b.u_csr.sel_threshold !== 1'b1 && u_b.u_csr.sel_preamble !== 1'b1) return;
    locked = b_locked();
    if (u_b.u_csr.access_error === 1'b1) begin
      refused_time.push_back($realtime);
      refused_addr.push_back(int'(u_b.u_csr.command_addr));
      refused_data.push_back(u_b.u_csr.command_wdata);
      refused_open.push_back(locked);
      refused_explains.push_back(0);
      last_refusal = refused_time.size() - 1;
      r = (u_b.u_csr.sel_threshold === 1'b1) ? 0 : 1 + int'(u_b.u_csr.command_addr[1:0]);
      register_cause[r] = last_refusal;
      if (!locked) begin
        refusals_outside++;
        if (allow_lock) record(3, C_UNEXPLAINED, -1, $sformatf("B refused a write to 0x%03h outside its lock window",
                                                              u_b.u_csr.command_addr));
        quiet(3);
      end
    end else if (locked) begin
      window_writes++;
      if (allow_lock) record(3, C_UNEXPLAINED, -1, $sformatf("B took a write to 0x%03h inside its lock window",
                                                            u_b.u_csr.command_addr));
      quiet(3);
    end
  endfunction

  // Core edges: compare, then follow both versions through the cycle that ends here
  always @(posedge core_clk) begin
    view_t a_view, b_view;
    compare_ports();
    core_cycles++;
    `LOCKSTEP_VIEW(a_view, u_a, a_dmd_valid, a_beat)
    `LOCKSTEP_VIEW(b_view, u_b, b_dmd_valid, b_beat)
    watch_writes();
    if (u_a.u_csr.exec === 1'b1 || u_b.u_csr.exec === 1'b1) begin
      access_window = window_open;
      access_cause = window_cause;
      access_table_differs = table_entry(0, int'(u_a.u_csr.command_addr[8:1]))
                         !== table_entry(1, int'(u_a.u_csr.command_addr[8:1]));
    end
    step(0, a_view, dmd_ready === 1'b1);
    step(1, b_view, dmd_ready === 1'b1);
    if (trace && window_open != window_was_open)
      $display("lockstep: trace %0.3f ns: window %s", $realtime, window_open ? "opens" : "closes");
    window_was_open = window_open;
    if (a_view.in_reset && b_view.in_reset) begin
      window_open = 1'b0;
    end else if (window_open && a_view.idle && b_view.idle && a_view.queue_count == b_view.queue_count
                 && a_view.dispatch_state == b_view.dispatch_state && a_view.register_state == b_view.register_state
                 && !tainted_open()) begin
      window_open = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (csr_req === 1'b1 && csr_req_seen !== 1'b1) begin
      access_number++;
      access_we[access_number] = csr_we;
      access_addr[access_number] = csr_addr;
      access_wdata[access_number] = csr_wdata;
      access_we.delete(access_number - 64);
      access_addr.delete(access_number - 64);
      access_wdata.delete(access_number - 64);
      answers[0].delete(access_number - 64);
      answers[1].delete(access_number - 64);
    end
    csr_req_seen = csr_req;

    // Both ports follow A's handshake, so B loses an access that the host raises before B answered the
    // one before. The host must leave a few cycles between accesses.
    for (int x = 0; x < 2; x++) begin
      bit take;
      if (x == 0)
        take = (u_a.u_csr_port.ready === 1'b1) && (u_a.u_csr_port.core_in_reset === 1'b1
               || (u_a.u_csr_port.busy === 1'b0 && u_a.u_csr_port.ack === 1'b0));
      else
        take = (u_b.u_csr_port.ready === 1'b1) && (u_b.u_csr_port.core_in_reset === 1'b1
               || (u_b.u_csr_port.busy === 1'b0 && u_b.u_csr_port.ack === 1'b0));
      if (take) begin
        taken[x]++;
        if (taken[x] != access_number) begin
          record(3, C_UNEXPLAINED, -1, $sformatf("%s took access %0d as its access %0d, so it lost one",
                                                 x ? "B" : "A", access_number, taken[x]));
          quiet(3);
          taken[x] = access_number;
          answered[x] = access_number - 1;
        end
      end
    end

    // A port reset drops the access in flight unanswered
    if (reg_rst_n !== 1'b1) begin
      answered[0] = access_number;
      answered[1] = access_number;
      taken[0] = access_number;
      taken[1] = access_number;
    end
  end

  `undef LOCKSTEP_VIEW

  always @(negedge core_clk) compare_ports();
  always @(sample_clk) compare_ports();
  always @(reg_clk) compare_ports();

  // Summary, with the bursts still open compared as far as both ran
  final begin
    for (int x = 0; x < 2; x++) cut_open(x);
    $display("lockstep: edges %0d, core cycles %0d, bursts matched %0d, tainted %0d, mismatched %0d, stray beats %0d",
             edges, core_cycles, bursts_matched, bursts_tainted, bursts_mismatched, stray_beats);
    for (int k = 0; k < CLASSES; k++)
      $display("lockstep: class %s: %0d episodes, %0d edges", class_name[k], class_episodes[k], class_edges[k]);
    $display("lockstep: refused writes %0d, outside the lock window %0d, taken inside it %0d",
             refused_time.size(), refusals_outside, window_writes);
    foreach (refused_time[n])
      $display("lockstep: refused write #%0d at %0.3f ns: 0x%03h <= 0x%08h, explains %0d episodes", n + 1,
               refused_time[n], refused_addr[n], refused_data[n], refused_explains[n]);
    if (class_episodes[C_UNEXPLAINED] == 0 && stray_beats == 0)
      $display("lockstep: RESULT PASS");
    else
      $display("lockstep: RESULT FAIL %0d unexplained episodes, %0d stray beats", class_episodes[C_UNEXPLAINED],
               stray_beats);
  end

endmodule
