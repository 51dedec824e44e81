// Known control outputs after each reset

`timescale 1ps / 1ps

module tb_xprop;

  localparam int CORE_HALF = 3756;
  localparam int SAMPLE_HALF = 5209;
  localparam int REG_HALF = 10000;
  localparam int SHOWN = 10;
  localparam int PHASES = 5;
  localparam time WATCHDOG = 200_000_000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Sample buses
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;

  // Grant port
  logic        gnt_valid = 1'b0;
  logic        gnt_ready;
  logic [7:0]  gnt_modem = '0;
  logic [1:0]  gnt_channel = '0;
  logic [15:0] gnt_start = '0;
  logic [7:0]  gnt_length = '0;
  logic [6:0]  gnt_preamble = '0;

  // Register port
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;

  // Demodulator port
  logic        dmd_valid;
  logic        dmd_ready = 1'b1;
  logic [11:0] dmd_i;
  logic [11:0] dmd_q;
  logic [7:0]  dmd_modem;
  logic [1:0]  dmd_channel;
  logic        dmd_sob;
  logic        dmd_eob;
  logic [2:0]  dmd_status;

  // Test pins, held in functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  utr dut (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .sample_rst_n (sample_rst_n),
    .reg_rst_n    (reg_rst_n),
    .smp0_valid   (smp_valid),
    .smp0_i       (smp_i),
    .smp0_q       (smp_q),
    .smp1_valid   (smp_valid),
    .smp1_i       (~smp_i),
    .smp1_q       (smp_q),
    .smp2_valid   (smp_valid),
    .smp2_i       (smp_q),
    .smp2_q       (smp_i),
    .smp3_valid   (smp_valid),
    .smp3_i       (smp_i),
    .smp3_q       (~smp_q),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Phase bookkeeping
  string phase_name [PHASES] = '{"power-up", "core reset alone", "sample reset alone",
                                 "reg reset alone", "traffic after resets"};
  int phase = 0;
  bit checking = 1'b0;
  int checks [PHASES];
  int unknowns [PHASES];
  int total_unknowns = 0;
  int notes = 0;

  // Check the control outputs on every falling clock edge
  task automatic check_outputs(string clock);
    if (!checking) begin
      return;
    end
    checks[phase]++;
    if ($isunknown({gnt_ready, csr_ack, csr_err, dmd_valid, dmd_sob, dmd_eob, dmd_status, scan_out})) begin
      unknowns[phase]++;
      total_unknowns++;
      if (total_unknowns <= SHOWN) begin
        $display("tb_xprop: unknown at %0t ps (%s, %s low): gnt_ready=%b csr_ack=%b csr_err=%b dmd_valid=%b dmd_sob=%b dmd_eob=%b dmd_status=%b scan_out=%b",
                 $time, phase_name[phase], clock, gnt_ready, csr_ack, csr_err, dmd_valid, dmd_sob,
                 dmd_eob, dmd_status, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) check_outputs("core_clk");
  always @(negedge sample_clk) check_outputs("sample_clk");
  always @(negedge reg_clk) check_outputs("reg_clk");

  // Count the traffic seen at the ports
  int beats = 0;
  int markers = 0;
  int acks = 0;
  int errors = 0;
  always @(posedge core_clk) begin
    if (dmd_valid === 1'b1 && dmd_ready) begin
      beats++;
      markers += (dmd_sob === 1'b1) + (dmd_eob === 1'b1);
    end
  end
  always @(posedge reg_clk) begin
    acks += csr_ack === 1'b1;
    errors += csr_ack === 1'b1 && csr_err === 1'b1;
  end

  // Samples on every channel, valid two cycles in three
  int sample_count = 0;
  always @(posedge sample_clk) begin
    sample_count <= sample_count + 1;
    smp_valid <= (sample_count % 3) != 2;
    smp_i <= 12'(sample_count * 37);
    smp_q <= 12'(sample_count * 91 + 5);
  end

  // Register access, answered or given up after 64 reg_clk cycles
  bit last_err;

  task automatic csr_access(bit write, logic [11:0] addr, logic [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= addr;
    csr_wdata <= data;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 64);
    last_err = csr_err === 1'b1;
    if (csr_ack !== 1'b1) begin
      $display("tb_xprop: note: no csr_ack for %s of 0x%03h at %0t ps (%s)", write ? "write" : "read",
               addr, $time, phase_name[phase]);
      notes++;
      last_err = 1'b1;
    end
    csr_req <= 1'b0;
    csr_we <= 1'b0;
  endtask

  // Write until the core takes it, since an access right after a core reset is refused
  task automatic csr_write(logic [11:0] addr, logic [31:0] data);
    for (int tries = 0; tries < 8; tries++) begin
      csr_access(1'b1, addr, data);
      if (!last_err) begin
        return;
      end
    end
    $display("tb_xprop: note: write of 0x%03h refused 8 times at %0t ps (%s)", addr, $time, phase_name[phase]);
    notes++;
  endtask

  // Grant, offered for at most 64 core_clk cycles
  task automatic grant(logic [7:0] modem, logic [1:0] channel, logic [15:0] start, logic [7:0] length,
                       logic [6:0] preamble);
    int waited = 0;
    @(posedge core_clk);
    gnt_valid <= 1'b1;
    gnt_modem <= modem;
    gnt_channel <= channel;
    gnt_start <= start;
    gnt_length <= length;
    gnt_preamble <= preamble;
    do begin
      @(posedge core_clk);
      waited++;
    end while (gnt_ready !== 1'b1 && waited < 64);
    if (gnt_ready !== 1'b1) begin
      $display("tb_xprop: note: grant for modem %0d not taken at %0t ps (%s)", modem, $time, phase_name[phase]);
      notes++;
    end
    gnt_valid <= 1'b0;
  endtask

  // Start the time base and send a few grants
  task automatic traffic();
    csr_write(12'h003, 32'h0000_0040);
    csr_write(12'h001, 32'h0000_0031);
    csr_access(1'b0, 12'h000, 32'h0);
    csr_access(1'b0, 12'h7f0, 32'h0);
    fork
      begin
        grant(8'd1, 2'd0, 16'd0, 8'd0, 7'd8);
        grant(8'd2, 2'd1, 16'd12, 8'd2, 7'd4);
        grant(8'd3, 2'd2, 16'd14, 8'd1, 7'd70);
        grant(8'd4, 2'd3, 16'd16, 8'd1, 7'd0);
      end
      begin
        csr_access(1'b0, 12'h002, 32'h0);
        csr_access(1'b1, 12'h004, 32'h0000_0001);
      end
    join
    repeat (40) @(posedge core_clk);
  endtask

  // Fill the timing table entries of the modems used here, because an unwritten SRAM word
  // reads as X in the model where silicon would give some value
  task automatic fill_table();
    for (int modem = 0; modem < 8; modem++) begin
      csr_write(12'h800 | 12'(modem << 1), 32'h0000_0000);
      csr_write(12'h801 | 12'(modem << 1), 32'h0000_0000);
    end
  endtask

  task automatic start_phase(int number);
    phase = number;
    $display("tb_xprop: %s at %0t ps", phase_name[phase], $time);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG);
    $display("tb_xprop: FAIL watchdog at %0t ps in %s", $time, phase_name[phase]);
    $finish;
  end

  initial begin
    // Power up from unknown with every reset asserted and the clocks running
    start_phase(0);
    repeat (4) @(posedge core_clk);
    #1;
    checking = 1'b1;
    repeat (12) @(posedge core_clk);
    reg_rst_n = 1'b1;
    #(1234);
    sample_rst_n = 1'b1;
    #(2345);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    fill_table();
    traffic();

    // Core reset alone, in mid-traffic, then an access right after it ends
    start_phase(1);
    fork
      grant(8'd5, 2'd0, 16'd40, 8'd3, 7'd16);
      begin
        repeat (3) @(posedge core_clk);
        #(1500);
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #(1500);
        core_rst_n = 1'b1;
      end
    join
    @(posedge core_clk);
    traffic();

    // Sample reset alone
    start_phase(2);
    fork
      grant(8'd6, 2'd1, 16'd60, 8'd2, 7'd8);
      begin
        @(posedge sample_clk);
        #(2000);
        sample_rst_n = 1'b0;
        repeat (4) @(posedge sample_clk);
        #(2000);
        sample_rst_n = 1'b1;
      end
    join
    @(posedge sample_clk);
    traffic();

    // Reg reset alone, in the middle of an access
    start_phase(3);
    fork
      begin
        @(posedge reg_clk);
        csr_req <= 1'b1;
        csr_we <= 1'b0;
        csr_addr <= 12'h002;
        repeat (3) @(posedge reg_clk);
        #(3000);
        reg_rst_n = 1'b0;
        csr_req <= 1'b0;
        repeat (3) @(posedge reg_clk);
        #(3000);
        reg_rst_n = 1'b1;
      end
      grant(8'd7, 2'd2, 16'd80, 8'd2, 7'd8);
    join
    traffic();

    // Run on after the last reset
    start_phase(4);
    repeat (400) @(posedge core_clk);
    checking = 1'b0;

    // Report each phase
    for (int i = 0; i < PHASES; i++) begin
      $display("tb_xprop: %s: %0d checks, %0d unknown", phase_name[i], checks[i], unknowns[i]);
    end
    $display("tb_xprop: traffic: %0d output beats with %0d markers, %0d csr_ack with %0d csr_err", beats, markers,
             acks, errors);
    if (notes) begin
      $display("tb_xprop: %0d handshakes not answered (not judged here)", notes);
    end
    if (total_unknowns == 0 && checks[PHASES - 1] > 0) begin
      $display("tb_xprop: PASS");
    end else begin
      $display("tb_xprop: FAIL %0d unknown control outputs", total_unknowns);
    end
    $finish;
  end

endmodule
