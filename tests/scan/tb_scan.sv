// Scan shift through every chain

`timescale 1ns / 1ps

module tb_scan;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam int MAX_SHIFTS = 16384;
  localparam logic [7:0] MARKER = 8'b1110_1000;

  // One shift clock of 40 ns on every clock port
  logic clk = 1'b0;

  // Test pins
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Outputs that the shift does not look at
  logic        gnt_ready;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;
  logic        dmd_valid;
  logic [11:0] dmd_i;
  logic [11:0] dmd_q;
  logic [7:0]  dmd_modem;
  logic [1:0]  dmd_channel;
  logic        dmd_sob;
  logic        dmd_eob;
  logic [2:0]  dmd_status;

  // Resets held inactive, which test_mode passes straight to the flops
  utr dut (
    .core_clk     (clk),
    .sample_clk   (clk),
    .reg_clk      (clk),
    .core_rst_n   (1'b1),
    .sample_rst_n (1'b1),
    .reg_rst_n    (1'b1),
    .smp0_valid   (1'b0),
    .smp0_i       (12'd0),
    .smp0_q       (12'd0),
    .smp1_valid   (1'b0),
    .smp1_i       (12'd0),
    .smp1_q       (12'd0),
    .smp2_valid   (1'b0),
    .smp2_i       (12'd0),
    .smp2_q       (12'd0),
    .smp3_valid   (1'b0),
    .smp3_i       (12'd0),
    .smp3_q       (12'd0),
    .gnt_valid    (1'b0),
    .gnt_ready    (gnt_ready),
    .gnt_modem    (8'd0),
    .gnt_channel  (2'd0),
    .gnt_start    (16'd0),
    .gnt_length   (8'd0),
    .gnt_preamble (7'd0),
    .csr_req      (1'b0),
    .csr_we       (1'b0),
    .csr_addr     (12'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_err      (csr_err),
    .dmd_valid    (dmd_valid),
    .dmd_ready    (1'b1),
    .dmd_i        (dmd_i),
    .dmd_q        (dmd_q),
    .dmd_modem    (dmd_modem),
    .dmd_channel  (dmd_channel),
    .dmd_sob      (dmd_sob),
    .dmd_eob      (dmd_eob),
    .dmd_status   (dmd_status),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic pattern [PATTERN];
  logic seen [CHAINS][MAX_SHIFTS];
  int length [CHAINS];
  int invert [CHAINS];
  int shifts;
  int failures = 0;
  int direct;
  int inverted;
  int found;

  // Find the first shift count at which a chain shows the whole pattern
  function automatic int find_pattern(int chain, bit inverted);
    bit match;
    for (int start = 0; start + PATTERN <= shifts; start++) begin
      match = 1'b1;
      for (int i = 0; i < PATTERN && match; i++) begin
        match = seen[chain][start + i] === (pattern[i] ^ inverted);
      end
      if (match) begin
        return start;
      end
    end
    return -1;
  endfunction

  initial begin
    // Build the marker followed by 0011 repeated
    for (int i = 0; i < PATTERN; i++) begin
      pattern[i] = i < 8 ? MARKER[7 - i] : (((i - 8) % 4) >= 2);
    end

    // Read the expected chain lengths, -1 where unknown
    shifts = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n])) begin
        length[n] = -1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", n), invert[n])) begin
        invert[n] = 0;
      end
    end
    if (!$value$plusargs("shifts=%d", shifts) || shifts < PATTERN || shifts > MAX_SHIFTS) begin
      $display("tb_scan: FAIL +shifts=N missing or outside %0d..%0d", PATTERN, MAX_SHIFTS);
      $finish;
    end
    $display("tb_scan: shifting %0d cycles of 40 ns into %0d chains", shifts, CHAINS);

    // Shift, driving scan_in and reading scan_out while the clock is low
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = cycle < PATTERN ? pattern[cycle] : 1'b0;
      end
      #10;
      for (int n = 0; n < CHAINS; n++) begin
        seen[n][cycle] = scan_out[n];
      end
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("tb_scan: %0d shifts", cycle + 1);
      end
    end

    // Judge each chain
    for (int n = 0; n < CHAINS; n++) begin
      direct = find_pattern(n, 1'b0);
      inverted = find_pattern(n, 1'b1);
      found = invert[n] % 2 ? inverted : direct;
      if (found >= 0 && found == length[n]) begin
        $display("tb_scan: chain %0d: seen after %0d shifts (expected %0d)", n, found, length[n]);
      end else begin
        failures++;
        if (found >= 0) begin
          $display("tb_scan: chain %0d: seen after %0d shifts (expected %0d) FAIL", n, found, length[n]);
        end else if ((invert[n] % 2 ? direct : inverted) >= 0) begin
          $display("tb_scan: chain %0d: seen with the wrong polarity after %0d shifts (expected %0d) FAIL", n,
                   invert[n] % 2 ? direct : inverted, length[n]);
        end else begin
          $display("tb_scan: chain %0d: not seen in %0d shifts (expected %0d) FAIL", n, shifts, length[n]);
        end
      end
    end
    if (failures == 0) begin
      $display("tb_scan: PASS");
    end else begin
      $display("tb_scan: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
