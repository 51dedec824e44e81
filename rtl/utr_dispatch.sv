// Grant dispatch

module utr_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_shift,
  input  logic [22:0] sample_time,
  input  logic        head_valid,
  input  logic [7:0]  head_modem,
  input  logic [1:0]  head_channel,
  input  logic [15:0] head_start,
  input  logic [7:0]  head_length,
  input  logic [6:0]  head_preamble,
  output logic        head_pop,
  input  logic [3:0]  eslot_free,
  input  logic        wb_pending,
  output logic        rd_req,
  output logic [7:0]  rd_modem,
  input  logic        rd_grant,
  input  logic        rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        eload_valid,
  output logic [1:0]  eload_channel,
  output logic [7:0]  eload_modem,
  output logic [22:0] eload_time,
  output logic [5:0]  eload_phase,
  output logic [21:0] eload_timing,
  output logic [15:0] eload_rate,
  output logic [14:0] eload_outputs,
  output logic [6:0]  eload_preamble,
  output logic        eload_reject
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    EVAL,
    READ,
    WAIT,
    LOAD
  } state_t;

  state_t      state;
  logic        copy;
  logic        copy_clk;
  logic        take;
  logic        take_clk;
  logic [22:0] start_time;
  logic [22:0] modulo_mask;
  logic [7:0]  lead_upper;
  logic [7:0]  shift_mask;
  logic        lead_ok;
  logic        pop_ok;

  // Copy the head while it waits, so the lead check starts from registers
  assign copy = (state == IDLE) && head_valid;

  utr_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      eload_modem    <= 8'd0;
      eload_channel  <= 2'd0;
      eload_preamble <= 7'd0;
      eload_outputs  <= 15'd0;
      eload_reject   <= 1'b0;
      start_time     <= 23'd0;
    end else begin
      eload_modem    <= head_modem;
      eload_channel  <= head_channel;
      eload_preamble <= head_preamble;
      eload_outputs  <= 15'(head_length) << cfg_shift;
      eload_reject   <= (head_preamble > 7'd64) || (head_length == 8'd0);
      start_time     <= 23'(head_start) << cfg_shift;
    end
  end

  // Compare start and sample time modulo 2^(16+shift)
  assign modulo_mask = 23'((24'd1 << (5'd16 + 5'(cfg_shift))) - 24'd1);
  assign lead_upper  = 8'((start_time - sample_time) >> 15);
  assign shift_mask  = 8'((9'd1 << cfg_shift) - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_ok <= 1'b0;
    end else begin
      lead_ok <= lead_upper[cfg_shift] || ((lead_upper & shift_mask) == 8'd0);
    end
  end

  // Pop when enabled, the slot is free and the start is near enough
  assign pop_ok   = cfg_enable && eslot_free[eload_channel] && lead_ok;
  assign head_pop = (state == EVAL) && pop_ok;

  // Read the modem's entry, waiting behind any write-back
  assign rd_req   = (state == READ) && !wb_pending;
  assign rd_modem = eload_modem;

  // Take the entry and place the start in sample time
  assign take = (state == WAIT) && rd_valid;

  utr_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      eload_time   <= 23'd0;
      eload_timing <= 22'd0;
      eload_rate   <= 16'd0;
    end else begin
      eload_time   <= (start_time + {{7{rd_data[15]}}, rd_data[15:0]}) & modulo_mask;
      eload_timing <= {rd_data[15:0], rd_data[21:16]};
      eload_rate   <= rd_data[47:32];
    end
  end

  assign eload_phase = eload_timing[5:0];
  assign eload_valid = (state == LOAD);

  // Step through one grant at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= EVAL;
        end
        EVAL: begin
          if (pop_ok) begin
            state <= eload_reject ? LOAD : READ;
          end
        end
        READ: begin
          if (rd_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rd_valid) begin
            state <= LOAD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
