// Random traffic for the lockstep comparison

`timescale 1ns/1ps

module lockstep_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_TIME = 12'h003;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_ORIGIN = 12'h008;
  localparam logic [11:0] ADDR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_PREAMBLE = 12'h010;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [11:0] ADDR_TABLE = 12'h800;
  localparam int MODEMS = 16;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Ports
  logic smp_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [11:0] smp_i [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  logic [11:0] smp_q [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  logic gnt_valid = 1'b0;
  logic gnt_ready;
  logic [7:0] gnt_modem = '0;
  logic [1:0] gnt_channel = '0;
  logic [15:0] gnt_start = '0;
  logic [7:0] gnt_length = '0;
  logic [6:0] gnt_preamble = '0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_err;
  logic dmd_valid;
  logic dmd_ready = 1'b1;
  logic [11:0] dmd_i;
  logic [11:0] dmd_q;
  logic [7:0] dmd_modem;
  logic [1:0] dmd_channel;
  logic dmd_sob;
  logic dmd_eob;
  logic [2:0] dmd_status;
  logic [7:0] scan_out;

  utr dut (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .sample_rst_n (sample_rst_n),
    .reg_rst_n    (reg_rst_n),
    .smp0_valid   (smp_valid[0]),
    .smp0_i       (smp_i[0]),
    .smp0_q       (smp_q[0]),
    .smp1_valid   (smp_valid[1]),
    .smp1_i       (smp_i[1]),
    .smp1_q       (smp_q[1]),
    .smp2_valid   (smp_valid[2]),
    .smp2_i       (smp_i[2]),
    .smp2_q       (smp_q[2]),
    .smp3_valid   (smp_valid[3]),
    .smp3_i       (smp_i[3]),
    .smp3_q       (smp_q[3]),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .gnt_modem    (gnt_modem),
    .gnt_channel  (gnt_channel),
    .gnt_start    (gnt_start),
    .gnt_length   (gnt_length),
    .gnt_preamble (gnt_preamble),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_err      (csr_err),
    .dmd_valid    (dmd_valid),
    .dmd_ready    (dmd_ready),
    .dmd_i        (dmd_i),
    .dmd_q        (dmd_q),
    .dmd_modem    (dmd_modem),
    .dmd_channel  (dmd_channel),
    .dmd_sob      (dmd_sob),
    .dmd_eob      (dmd_eob),
    .dmd_status   (dmd_status),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Run settings
  int seed = 1;
  real run_us = 1200.0;
  int gap_min = 5;
  real core_period = 7.512;
  real sample_period = 10.417;
  real reg_period = 20.0;

  // One generator a process, so that each follows the seed on its own
  longint unsigned rng_state [3];
  localparam int RNG_SAMPLE = 0;
  localparam int RNG_CORE = 1;
  localparam int RNG_REGISTER = 2;

  function automatic int unsigned rnd(int stream);
    rng_state[stream] ^= rng_state[stream] << 13;
    rng_state[stream] ^= rng_state[stream] >> 7;
    rng_state[stream] ^= rng_state[stream] << 17;
    return rng_state[stream][31:0] ^ rng_state[stream][63:32];
  endfunction

  function automatic int urange(int stream, int low, int high);
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  // Traffic state shared by the processes
  bit clocks_started = 1'b0;
  bit traffic_on = 1'b0;
  bit grants_paused = 1'b0;
  bit settings_phase = 1'b0;
  bit time_known = 1'b0;
  longint time_base = 0;
  longint time_cycle = 0;
  longint core_cycle = 0;
  longint last_start = 0;
  int outstanding = 0;
  int ready_percent = 100;
  longint grants_taken = 0;
  longint bursts_ended = 0;
  longint beats_taken = 0;
  longint accesses = 0;
  longint lock_writes = 0;
  longint errors = 0;

  // Clocks, each from its own random phase
  initial begin : clocks
    wait (clocks_started);
    fork
      begin #(urange(RNG_CORE, 0, 7000) / 1000.0); forever #(core_period / 2.0) core_clk = ~core_clk; end
      begin #(urange(RNG_SAMPLE, 0, 10000) / 1000.0); forever #(sample_period / 2.0) sample_clk = ~sample_clk; end
      begin #(urange(RNG_REGISTER, 0, 20000) / 1000.0); forever #(reg_period / 2.0) reg_clk = ~reg_clk; end
    join
  end

  // Samples at the rate of the time base on every channel, with random data
  longint unsigned feed_phase [4];
  longint unsigned feed_step;

  always @(negedge sample_clk) begin
    for (int c = 0; c < 4; c++) begin
      feed_phase[c] += feed_step;
      smp_valid[c] = feed_phase[c][32];
      feed_phase[c][32] = 1'b0;
      if (smp_valid[c]) begin
        smp_i[c] = 12'(urange(RNG_SAMPLE, -700, 700));
        smp_q[c] = 12'(urange(RNG_SAMPLE, -700, 700));
      end
    end
  end

  // Grants and the demodulator's ready
  typedef struct {
    logic [7:0] modem;
    logic [1:0] channel;
    logic [15:0] start;
    logic [7:0] length;
    logic [6:0] preamble;
  } grant_t;

  grant_t pending [$];
  bit taken = 1'b0;

  function automatic longint sample_time();
    return time_base + (core_cycle - time_cycle) / 13;
  endfunction

  function automatic void plan_grant();
    grant_t g;
    longint now;
    longint start;
    now = sample_time();
    start = now + urange(RNG_CORE, 60, 200);
    if (start < last_start + urange(RNG_CORE, 0, 24)) start = last_start + urange(RNG_CORE, 0, 24);
    if (start > now + 600) return;
    start = (start + 7) & ~longint'(7);
    last_start = start;
    g.modem = 8'(urange(RNG_CORE, 0, MODEMS - 1));
    g.channel = 2'(urange(RNG_CORE, 0, 3));
    g.start = 16'(start >> 3);
    g.length = 8'(urange(RNG_CORE, 1, 6));
    g.preamble = 7'(urange(RNG_CORE, 4, 24));
    case (urange(RNG_CORE, 0, 49))
      0: g.preamble = 7'(urange(RNG_CORE, 65, 127));
      1: g.length = 8'd0;
      default: ;
    endcase
    pending.push_back(g);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    taken = gnt_valid && gnt_ready;
    if (dmd_valid === 1'b1 && dmd_ready) begin
      beats_taken++;
      if (dmd_eob === 1'b1) begin
        bursts_ended++;
        outstanding--;
      end
    end
  end

  always @(negedge core_clk) begin
    if (taken) begin
      void'(pending.pop_front());
      grants_taken++;
      outstanding++;
      taken = 1'b0;
    end
    if (traffic_on && !grants_paused && time_known && pending.size() == 0
        && outstanding < urange(RNG_CORE, 2, 8) && urange(RNG_CORE, 0, 39) == 0)
      plan_grant();
    gnt_valid = pending.size() > 0;
    if (pending.size() > 0) begin
      gnt_modem = pending[0].modem;
      gnt_channel = pending[0].channel;
      gnt_start = pending[0].start;
      gnt_length = pending[0].length;
      gnt_preamble = pending[0].preamble;
    end
    dmd_ready = urange(RNG_CORE, 0, 99) < ready_percent;
  end

  // One register access on falling edges
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    int cycles;
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 2000);
    if (cycles >= 2000) begin
      $display("lockstep_tb: FAIL register access to 0x%03h got no csr_ack", addr);
      $finish;
    end
    rdata = csr_rdata;
    err = csr_err;
    accesses++;
    @(negedge reg_clk);
    csr_req = 1'b0;
    repeat (gap_min) @(negedge reg_clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    access(1'b1, addr, wdata, rdata, err);
    if (addr == ADDR_THRESHOLD || addr[11:2] == ADDR_PREAMBLE[11:2]) lock_writes++;
    if (err) errors++;
  endtask

  task automatic read(input logic [11:0] addr);
    logic [31:0] rdata;
    bit err;
    access(1'b0, addr, '0, rdata, err);
    if (err) errors++;
  endtask

  function automatic logic [31:0] threshold_value();
    case (urange(RNG_REGISTER, 0, 6))
      0: return 0;
      1: return 1000;
      2: return 20000;
      3: return 40000;
      4: return 200000;
      5: return 2000000;
      default: return 32'h3FFF_FFFF;
    endcase
  endfunction

  task automatic write_entry(int modem);
    logic [15:0] offset;
    offset = 16'(urange(RNG_REGISTER, -16, 16));
    write(ADDR_TABLE | 12'(2 * modem), {10'd0, 6'(urange(RNG_REGISTER, 0, 63)), offset});
    write(ADDR_TABLE | 12'(2 * modem + 1), {16'd0, 16'(urange(RNG_REGISTER, -2000, 2000))});
  endtask

  // Load the block and enable it
  task automatic bring_up();
    logic [63:0] word;
    write(ADDR_CTRL, 32'h30);
    for (int macro = 0; macro < 2; macro++) begin
      for (int phase = 0; phase < 64; phase++) begin
        word = '0;
        for (int lane = 0; lane < 5; lane++) word[12 * lane +: 10] = 10'(urange(RNG_REGISTER, -40, 120));
        write(ADDR_COEF | 12'(macro << 7) | 12'(phase << 1), word[31:0]);
        write(ADDR_COEF | 12'(macro << 7) | 12'(phase << 1) | 12'd1, word[63:32]);
      end
    end
    for (int m = 0; m < MODEMS; m++) write_entry(m);
    write(ADDR_THRESHOLD, 40000);
    for (int w = 0; w < 4; w++) write(ADDR_PREAMBLE | 12'(w), rnd(RNG_REGISTER));
    time_base = longint'(urange(RNG_REGISTER, 0, 32'h3F_FFFF));
    write(ADDR_TIME, 32'(time_base));
    time_cycle = core_cycle;
    last_start = time_base;
    time_known = 1'b1;
    write(ADDR_CTRL, 32'h31 | 32'(urange(RNG_REGISTER, 0, 3) << 8));
  endtask

  // Rewrite THRESHOLD, the preamble and the table once the block is idle, so that both versions agree again
  task automatic settle_settings();
    logic [31:0] rdata;
    bit err;
    for (int poll = 0; poll < 100; poll++) begin
      access(1'b0, ADDR_STATUS, '0, rdata, err);
      if (!rdata[6]) break;
    end
    #(20000.0);
    write(ADDR_THRESHOLD, threshold_value());
    for (int w = 0; w < 4; w++) write(ADDR_PREAMBLE | 12'(w), rnd(RNG_REGISTER));
    for (int m = 0; m < MODEMS; m++) write_entry(m);
  endtask

  // Random register traffic on top of the grants, with THRESHOLD and preamble writes in some phases only
  task automatic register_traffic(realtime stop);
    int pick;
    bit settled;
    settled = 1'b1;
    while ($realtime < stop) begin
      repeat (urange(RNG_REGISTER, 0, 12)) @(negedge reg_clk);
      if (grants_paused && !settled) begin
        settle_settings();
        settled = 1'b1;
      end
      if (!grants_paused) settled = 1'b0;
      pick = urange(RNG_REGISTER, 0, 99);
      if (pick < 45 && !settings_phase) pick = 45 + pick / 3;
      if (pick < 25) write(ADDR_THRESHOLD, threshold_value());
      else if (pick < 45) write(ADDR_PREAMBLE | 12'(urange(RNG_REGISTER, 0, 3)), rnd(RNG_REGISTER));
      else if (pick < 52) read(ADDR_THRESHOLD);
      else if (pick < 60) read(ADDR_PREAMBLE | 12'(urange(RNG_REGISTER, 0, 3)));
      else if (pick < 68) read(ADDR_STATUS);
      else if (pick < 76) read(ADDR_TABLE | 12'(urange(RNG_REGISTER, 0, 2 * MODEMS - 1)));
      else if (pick < 79) read(ADDR_ID);
      else if (pick < 82) read(ADDR_CTRL);
      else if (pick < 84) read(ADDR_TIME);
      else if (pick < 86) read(ADDR_ORIGIN | 12'(urange(RNG_REGISTER, 0, 3)));
      else if (pick < 88) read(ADDR_COUNT | 12'(urange(RNG_REGISTER, 0, 3)));
      else if (pick < 91) write_entry(urange(RNG_REGISTER, 0, MODEMS - 1));
      else if (pick < 93) read(ADDR_COEF | 12'(urange(RNG_REGISTER, 0, 255)));
      else if (pick < 95) read(12'(urange(RNG_REGISTER, 12'h014, 12'h0FF)));
      else if (pick < 97) write(ADDR_STATUS, rnd(RNG_REGISTER));
      else if (pick < 98) write(ADDR_CTRL, 32'h21);
      else write(ADDR_CTRL, 32'h31 | 32'(urange(RNG_REGISTER, 0, 3) << 8));
    end
  endtask

  // Bursts of grants with quiet gaps, in which the block drains
  initial begin : phases
    wait (traffic_on);
    while (traffic_on) begin
      grants_paused = 1'b0;
      settings_phase = urange(RNG_CORE, 0, 1);
      ready_percent = urange(RNG_CORE, 0, 1) ? 100 : 80;
      #(urange(RNG_CORE, 60, 180) * 1000.0);
      grants_paused = 1'b1;
      #(urange(RNG_CORE, 50, 80) * 1000.0);
    end
  end

  initial begin : main
    realtime stop;
    int wait_cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("gap_min=%d", gap_min));
    for (int stream = 0; stream < 3; stream++)
      rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << (8 * stream + 1)) ^ longint'(stream);
    for (int c = 0; c < 4; c++) feed_phase[c] = longint'(rnd(RNG_SAMPLE));
    feed_step = longint'(sample_period / (13.0 * core_period) * 4294967296.0);
    $display("lockstep_tb: seed %0d, %0.0f us of traffic", seed, run_us);
    clocks_started = 1'b1;

    // Release the resets, and wait for the core to show its reset to the port
    repeat (20) @(posedge core_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge sample_clk) sample_rst_n = 1'b1;
    repeat (30) @(negedge reg_clk);

    bring_up();
    $display("lockstep_tb: block enabled at %0.2f us", $realtime / 1000.0);
    traffic_on = 1'b1;
    stop = $realtime + run_us * 1000.0;
    register_traffic(stop);

    // Drain, then stop
    traffic_on = 1'b0;
    grants_paused = 1'b1;
    wait_cycles = 0;
    while ((outstanding > 0 || pending.size() > 0) && wait_cycles < 20000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    repeat (200) @(posedge core_clk);
    $display("lockstep_tb: done, %0d grants, %0d bursts ended, %0d beats, %0d register accesses,",
             grants_taken, bursts_ended, beats_taken, accesses);
    $display("lockstep_tb: %0d THRESHOLD and PREAMBLE writes, %0d accesses answered with csr_err on the port",
             lock_writes, errors);
    $finish;
  end

endmodule
