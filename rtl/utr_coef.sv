// Coefficient memory

module utr_coef #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 phase_read,
  input  logic [5:0]           phase,
  output logic [10*TAPS-1:0]   coef,

  input  logic                 coef_req,
  input  logic                 coef_write,
  input  logic                 coef_select,
  input  logic [5:0]           coef_addr,
  input  logic [63:0]          coef_wdata,
  output logic                 coef_ack,
  output logic [63:0]          coef_rdata
);

  localparam int LOW = (TAPS + 1) / 2;

  logic       access_take;
  logic [1:0] access_pipe;
  logic       access_select;

  logic [1:0]  mem_enable;
  logic [1:0]  mem_write;
  logic [5:0]  mem_addr  [2];
  logic [63:0] mem_wdata [2];
  logic [63:0] mem_rdata [2];
  logic [1:0]  read_done;
  logic [63:0] pin       [2];

  // Take a register access in a cycle without a resampler read
  assign access_take = coef_req & !phase_read & (access_pipe == 2'b00) & !coef_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pipe   <= 2'b00;
      access_select <= 1'b0;
      coef_ack      <= 1'b0;
    end else begin
      access_pipe <= {access_pipe[0], access_take};
      coef_ack    <= access_pipe[1];
      if (access_take)
        access_select <= coef_select;
    end
  end

  assign coef_rdata = pin[access_select];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic hit;
    logic wdata_load;
    logic wdata_clk;
    logic pin_clk;
    logic [63:0] wdata_value;
    logic [63:0] pin_value;

    assign hit        = access_take & (coef_select == 1'(m));
    assign wdata_load = hit & coef_write;

    // Drive the macro inputs from registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable[m] <= 1'b0;
        mem_write[m]  <= 1'b0;
        mem_addr[m]   <= 6'd0;
        read_done[m]  <= 1'b0;
      end else begin
        mem_enable[m] <= phase_read | hit;
        mem_write[m]  <= !phase_read & hit & coef_write;
        read_done[m]  <= mem_enable[m] & !mem_write[m];
        if (phase_read)
          mem_addr[m] <= phase;
        else if (hit)
          mem_addr[m] <= coef_addr;
      end
    end

    utr_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (wdata_load),
      .scan_en (scan_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n)
        wdata_value <= 64'd0;
      else
        wdata_value <= coef_wdata;
    end

    assign mem_wdata[m] = wdata_value;

    // Register read data at the macro pins
    utr_clock_gate u_pin_gate (
      .clk     (clk),
      .enable  (read_done[m]),
      .scan_en (scan_en),
      .gclk    (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n)
        pin_value <= 64'd0;
      else
        pin_value <= mem_rdata[m];
    end

    assign pin[m] = pin_value;
  end

  utr_sram_1p64x64 u_c0 (
    .clk    (clk),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .addr   (mem_addr[0]),
    .wdata  (mem_wdata[0]),
    .rdata  (mem_rdata[0])
  );

  utr_sram_1p64x64 u_c1 (
    .clk    (clk),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .addr   (mem_addr[1]),
    .wdata  (mem_wdata[1]),
    .rdata  (mem_rdata[1])
  );

  // Pick the 10-bit coefficient of each lane
  for (genvar t = 0; t < TAPS; t++) begin : g_lane
    if (t < LOW) begin : g_low
      assign coef[10*t +: 10] = pin[0][12*t +: 10];
    end else begin : g_high
      assign coef[10*t +: 10] = pin[1][12*(t-LOW) +: 10];
    end
  end

endmodule
