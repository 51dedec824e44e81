// Register port

module utr_csr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host side
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  // Core side
  output logic        req_level,
  output logic        we_hold,
  output logic [11:0] addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        ack_raw,
  input  logic        busy_raw,
  input  logic        core_in_reset_raw,
  input  logic [31:0] rdata_hold,
  input  logic        err_hold
);

  logic       ack;
  logic       busy;
  logic       core_in_reset;
  logic [1:0] primed;
  logic       wait_drop;
  logic       ready;
  logic       start;
  logic       start_clk;
  logic       answer_core;
  logic       refuse;

  // Synchronize the core's levels
  utr_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_raw),
    .q     (ack)
  );

  utr_sync u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (busy_raw),
    .q     (busy)
  );

  utr_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset_raw),
    .q     (core_in_reset)
  );

  // Wait two cycles after reset, until the synchronizers hold real values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // Take a new request once csr_req has been low and the core is idle
  assign ready       = primed[1] && csr_req && !wait_drop && !req_level;
  assign start       = ready && !core_in_reset && !busy && !ack;
  assign answer_core = req_level && ack;
  assign refuse      = (ready || (req_level && !ack)) && core_in_reset;

  utr_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  // Hold the command. These flops have no reset, because the core can still take a request that its
  // synchronizer saw before a port reset, and it must then copy the command that the host raised.
  always_ff @(posedge start_clk) begin
    we_hold    <= csr_we;
    addr_hold  <= csr_addr;
    wdata_hold <= csr_wdata;
  end

  // Raise the request, answer it for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      wait_drop <= 1'b0;
      csr_ack   <= 1'b0;
      csr_err   <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (answer_core || refuse) begin
        req_level <= 1'b0;
      end

      if (answer_core || refuse) begin
        wait_drop <= 1'b1;
      end else if (!csr_req) begin
        wait_drop <= 1'b0;
      end

      csr_ack   <= answer_core || refuse;
      csr_err   <= refuse || (answer_core && err_hold);
      csr_rdata <= answer_core ? rdata_hold : 32'd0;
    end
  end

endmodule
