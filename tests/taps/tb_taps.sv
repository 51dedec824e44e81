// Resampled burst check at one TAPS value

`timescale 1ps / 1ps

module tb_taps #(
  parameter int TAPS = 8
);

  localparam int CORE_HALF = 3756;
  localparam int SAMPLE_HALF = 5209;
  localparam int REG_HALF = 10000;
  localparam longint SAMPLE_SPACING = 13 * 2 * CORE_HALF;
  localparam int MAX_SAMPLES = 1024;
  localparam int MAX_OUTPUTS = 2048;
  localparam int SHOWN_MISMATCHES = 10;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Ports
  logic        smp0_valid = 1'b0;
  logic [11:0] smp0_i = '0;
  logic [11:0] smp0_q = '0;
  logic        gnt_valid = 1'b0;
  logic        gnt_ready;
  logic [7:0]  gnt_modem = '0;
  logic [1:0]  gnt_channel = '0;
  logic [15:0] gnt_start = '0;
  logic [7:0]  gnt_length = '0;
  logic [6:0]  gnt_preamble = '0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;
  logic        dmd_valid;
  logic        dmd_ready = 1'b1;
  logic [11:0] dmd_i;
  logic [11:0] dmd_q;
  logic [7:0]  dmd_modem;
  logic [1:0]  dmd_channel;
  logic        dmd_sob;
  logic        dmd_eob;
  logic [2:0]  dmd_status;
  logic [7:0]  scan_out;

  utr #(.TAPS(TAPS)) u_utr (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .sample_rst_n (sample_rst_n),
    .reg_rst_n    (reg_rst_n),
    .smp0_valid   (smp0_valid),
    .smp0_i       (smp0_i),
    .smp0_q       (smp0_q),
    .smp1_valid   (1'b0),
    .smp1_i       (12'd0),
    .smp1_q       (12'd0),
    .smp2_valid   (1'b0),
    .smp2_i       (12'd0),
    .smp2_q       (12'd0),
    .smp3_valid   (1'b0),
    .smp3_i       (12'd0),
    .smp3_q       (12'd0),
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

  // Case contents
  int case_taps;
  int case_modem;
  int case_offset;
  int case_phase;
  int case_rate;
  int case_shift;
  int case_length;
  int case_outputs;
  int case_first;
  int case_samples;
  int sample_i [MAX_SAMPLES];
  int sample_q [MAX_SAMPLES];
  int sample_total = 0;
  int expected_i [MAX_OUTPUTS];
  int expected_q [MAX_OUTPUTS];
  int expected_total = 0;
  logic [63:0] coef_words [128];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("tb_taps: ERROR %s", message);
  endtask

  // Read the case file
  task automatic read_case(input string path);
    int fd;
    int fields;
    int a;
    int b;
    string line;
    string key;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "tb_taps: cannot open case %s", path);
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      // Take two numbers after sample and expected, one after the rest
      fields = $sscanf(line, "%s", key);
      if (key == "sample" || key == "expected") begin
        fields = $sscanf(line, "%s %d %d", key, a, b) - 1;
      end else begin
        fields = $sscanf(line, "%s %d", key, a);
      end
      if (fields != 2) begin
        $fatal(1, "tb_taps: unparsed line in %s: %s", path, line);
      end
      if (key == "sample" && sample_total < MAX_SAMPLES) begin
        sample_i[sample_total] = a;
        sample_q[sample_total] = b;
        sample_total++;
      end else if (key == "expected" && expected_total < MAX_OUTPUTS) begin
        expected_i[expected_total] = a;
        expected_q[expected_total] = b;
        expected_total++;
      end else if (key == "taps") begin
        case_taps = a;
      end else if (key == "modem") begin
        case_modem = a;
      end else if (key == "offset") begin
        case_offset = a;
      end else if (key == "phase") begin
        case_phase = a;
      end else if (key == "rate") begin
        case_rate = a;
      end else if (key == "shift") begin
        case_shift = a;
      end else if (key == "length") begin
        case_length = a;
      end else if (key == "outputs") begin
        case_outputs = a;
      end else if (key == "first") begin
        case_first = a;
      end else if (key == "samples") begin
        case_samples = a;
      end else begin
        $fatal(1, "tb_taps: unparsed line in %s: %s", path, line);
      end
    end
    $fclose(fd);

    if (case_taps != TAPS) begin
      $fatal(1, "tb_taps: case is for TAPS %0d, design has TAPS %0d", case_taps, TAPS);
    end
    if (sample_total != case_samples || expected_total != case_outputs
        || case_outputs != (case_length << case_shift)) begin
      $fatal(1, "tb_taps: case %s is inconsistent (%0d of %0d samples, %0d of %0d outputs)",
             path, sample_total, case_samples, expected_total, case_outputs);
    end
  endtask

  // Register port access
  // Every input is driven and every output sampled on the falling edge, so
  // the bench never races the design's rising-edge flops in either simulator.
  task automatic csr_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int cycles;

    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "tb_taps: no csr_ack for address 0x%03x after 200 cycles", address);
      end
    end while (csr_ack !== 1'b1);
    rdata = csr_rdata;
    err = csr_err;
    csr_req = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;

    csr_access(1'b1, address, data, rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("write of 0x%08x to 0x%03x answered with csr_err", data, address));
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic err;

    csr_access(1'b0, address, 32'd0, data, err);
    if (err !== 1'b0) begin
      fail($sformatf("read of 0x%03x answered with csr_err", address));
    end
  endtask

  // Sample stream on channel 0
  // Samples come at the time base's rate, one per 13 core cycles on
  // average, so the origin tracker never has a reason to move.
  logic        burst_placed = 1'b0;
  logic [15:0] burst_s = '0;
  logic [15:0] sent = '0;
  longint      next_due = 0;

  function automatic logic [23:0] stream_value(input logic [15:0] index);
    int relative;

    relative = int'($signed(index - burst_s));
    if (burst_placed && relative >= case_first && relative < case_first + case_samples) begin
      return {sample_q[relative - case_first][11:0], sample_i[relative - case_first][11:0]};
    end
    // Fill the rest with a ramp that differs from the burst, so a read at a wrong index shows
    return {index[11:0] ^ 12'h5a5, index[11:0] * 12'd37};
  endfunction

  always @(negedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      smp0_valid = 1'b0;
      sent = '0;
      next_due = $time + SAMPLE_SPACING;
    end else if ($time >= next_due) begin
      smp0_valid = 1'b1;
      {smp0_q, smp0_i} = stream_value(sent);
      sent = sent + 16'd1;
      next_due = next_due + SAMPLE_SPACING;
    end else begin
      smp0_valid = 1'b0;
    end
  end

  // Output checker
  int beats = 0;
  int mismatches = 0;
  logic burst_ended = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n && dmd_valid === 1'b1 && dmd_ready) begin
      if (beats >= case_outputs) begin
        fail($sformatf("extra beat %0d after the burst: i %0d q %0d sob %b eob %b status %0d",
                       beats, $signed(dmd_i), $signed(dmd_q), dmd_sob, dmd_eob, dmd_status));
      end else begin
        if (dmd_i !== expected_i[beats][11:0] || dmd_q !== expected_q[beats][11:0]) begin
          mismatches++;
          if (mismatches <= SHOWN_MISMATCHES) begin
            $display("tb_taps: output %0d: got (%0d, %0d), expected (%0d, %0d)",
                     beats, $signed(dmd_i), $signed(dmd_q), expected_i[beats], expected_q[beats]);
          end
        end
        if (dmd_sob !== (beats == 0) || dmd_eob !== (beats == case_outputs - 1)) begin
          fail($sformatf("output %0d: sob %b eob %b", beats, dmd_sob, dmd_eob));
        end
        if (dmd_status !== 3'd0) begin
          fail($sformatf("output %0d: status %0d, expected 0", beats, dmd_status));
        end
        if (dmd_modem !== case_modem[7:0] || dmd_channel !== 2'd0) begin
          fail($sformatf("output %0d: modem %0d channel %0d, expected modem %0d channel 0",
                         beats, dmd_modem, dmd_channel, case_modem));
        end
      end
      if (dmd_eob === 1'b1) begin
        burst_ended = 1'b1;
      end
      beats++;
    end
  end

  // Test sequence
  string case_path;
  string coef_path;
  logic [31:0] value;
  logic [31:0] origin_before;
  logic [31:0] origin_after;
  int modulus_mask;
  int target;
  int start_time;
  logic [15:0] margin;
  int cycles;

  initial begin
    #(5_000_000_000);
    $fatal(1, "tb_taps: FAIL TAPS %0d, time-out", TAPS);
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("coef=%s", coef_path)) begin
      $fatal(1, "tb_taps: give +case=FILE and +coef=FILE");
    end
    read_case(case_path);
    $readmemh(coef_path, coef_words);
    $display("tb_taps: TAPS %0d, case %s: %0d samples, %0d outputs, phase %0d, rate %0d",
             TAPS, case_path, case_samples, case_outputs, case_phase, case_rate);

    // Reset every domain. The resets start inactive for a few clocks and then fall, so that each
    // reset synchronizer's output falls too. A register on a gated clock sees no clock edge during
    // reset, and in a two-state simulator it takes its asynchronous reset only from that edge.
    repeat (4) @(negedge reg_clk);
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Wait until the register port no longer sees the core reset, which lasts up to 9 reg_clk
    // cycles after the release
    repeat (16) @(posedge reg_clk);

    // Check the elaborated TAPS
    csr_read(12'h000, value);
    if (value[31:16] !== 16'h5554 || value[7:0] !== TAPS[7:0]) begin
      fail($sformatf("ID reads 0x%08x, expected 0x5554xx%02x", value, TAPS[7:0]));
    end
    $display("tb_taps: ID 0x%08x", value);

    // Load coefficients and the timing entry
    csr_write(12'h001, {22'd0, 2'd0, 1'b0, case_shift[2:0], 4'd0});
    $display("tb_taps: loading 128 coefficient words from %s", coef_path);
    for (int n = 0; n < 128; n++) begin
      csr_write(12'h100 + 12'(2 * n), coef_words[n][31:0]);
      csr_write(12'h101 + 12'(2 * n), coef_words[n][63:32]);
    end
    for (int n = 0; n < 128; n += 21) begin
      for (int half = 0; half < 2; half++) begin
        csr_read(12'h100 + 12'(2 * n + half), value);
        if (value !== coef_words[n][32 * half +: 32]) begin
          fail($sformatf("coefficient word %0d half %0d reads 0x%08x, expected 0x%08x",
                         n, half, value, coef_words[n][32 * half +: 32]));
        end
      end
    end
    csr_write(12'h800 + 12'(2 * case_modem), {10'd0, case_phase[5:0], case_offset[15:0]});
    csr_write(12'h801 + 12'(2 * case_modem), {16'd0, case_rate[15:0]});

    // Load the time base and let the origin settle
    csr_write(12'h003, 32'h0000_1234);
    repeat (200) @(posedge core_clk);
    csr_read(12'h002, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08x, expected time loaded and channel 0 origin valid", value));
    end
    csr_read(12'h008, origin_before);
    $display("tb_taps: origin 0x%04x at count 0x%04x", origin_before[15:0], sent);

    // Place the burst about 48 samples ahead of the stream
    modulus_mask = (1 << (16 + case_shift)) - 1;
    target = (int'(sent) + 48 + int'(origin_before[15:0]) - case_offset) & modulus_mask;
    gnt_start = 16'((target + (1 << case_shift) - 1) >> case_shift);
    start_time = (int'(gnt_start) << case_shift) & modulus_mask;
    burst_s = 16'(start_time + case_offset - int'(origin_before[15:0]));
    margin = burst_s + 16'(case_first) - sent;
    if (margin < 16'd16 || margin > 16'd128) begin
      $fatal(1, "tb_taps: burst placed %0d samples ahead of the stream", margin);
    end
    burst_placed = 1'b1;
    $display("tb_taps: grant start 0x%04x, first preamble sample s = 0x%04x", gnt_start, burst_s);

    // Grant with no preamble, then enable
    @(negedge core_clk);
    gnt_valid = 1'b1;
    gnt_modem = case_modem[7:0];
    gnt_channel = 2'd0;
    gnt_length = case_length[7:0];
    gnt_preamble = 7'd0;
    cycles = 0;
    while (gnt_ready !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 1000) begin
        $fatal(1, "tb_taps: gnt_ready stayed low");
      end
    end
    @(negedge core_clk);
    gnt_valid = 1'b0;
    csr_write(12'h001, {22'd0, 2'd0, 1'b0, case_shift[2:0], 3'd0, 1'b1});

    // Wait for the end of the burst and any stray beat after it
    cycles = 0;
    while (!burst_ended && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (500) @(posedge core_clk);
    csr_read(12'h008, origin_after);
    if (origin_after !== origin_before) begin
      fail($sformatf("origin moved from 0x%04x to 0x%04x during the burst",
                     origin_before[15:0], origin_after[15:0]));
    end

    // Report
    if (beats != case_outputs) begin
      fail($sformatf("%0d beats, expected %0d", beats, case_outputs));
    end
    $display("tb_taps: %0d beats, %0d data mismatches, %0d other errors", beats, mismatches, errors);
    if (errors == 0 && mismatches == 0) begin
      $display("tb_taps: PASS TAPS %0d", TAPS);
      $finish;
    end else begin
      $fatal(1, "tb_taps: FAIL TAPS %0d", TAPS);
    end
  end

endmodule
