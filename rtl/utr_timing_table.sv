// Timing table and its port

module utr_timing_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [7:0]  wb_modem,
  input  logic        wb_update,
  input  logic [21:0] wb_timing,
  input  logic [2:0]  wb_status,
  output logic        wb_pending,
  input  logic        rd_req,
  input  logic [7:0]  rd_modem,
  output logic        rd_grant,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        table_req,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_ack,
  output logic [63:0] table_rdata
);

  typedef enum logic [1:0] {
    OP_WRITE_BACK,
    OP_GRANT,
    OP_REGISTER
  } operation_t;

  operation_t  operation;
  logic [1:0]  step;
  logic        idle;
  logic        start_write_back;
  logic        start_grant;
  logic        start_register;
  logic        start_any;
  logic        modify;
  logic        update;
  logic [21:0] timing;
  logic [2:0]  status;
  logic        capture_clk;
  logic        wdata_load;
  logic        wdata_clk;
  logic [63:0] modified;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic        addr_clk;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [63:0] read_data;
  logic        read_clk;

  // Arbitrate write-back, grant read, register access. Dispatch withholds rd_req while
  // wb_pending is high, so a grant read never meets a write-back here.
  assign idle             = (step == 2'd0);
  assign wb_ready         = idle;
  assign start_write_back = idle && wb_valid;
  assign start_grant      = idle && rd_req;
  assign start_register   = idle && !wb_valid && !rd_req && table_req;
  assign start_any        = start_write_back || start_grant || start_register;
  assign modify           = (step == 2'd3) && (operation == OP_WRITE_BACK);
  assign wb_pending       = wb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 2'd0;
      operation <= OP_WRITE_BACK;
      rd_grant  <= 1'b0;
      rd_valid  <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      if (start_write_back) begin
        operation <= OP_WRITE_BACK;
      end else if (start_grant) begin
        operation <= OP_GRANT;
      end else if (start_register) begin
        operation <= OP_REGISTER;
      end

      if (start_any) begin
        step <= 2'd1;
      end else if (!idle) begin
        step <= step + 2'd1;
      end

      rd_grant  <= start_grant;
      rd_valid  <= (step == 2'd2) && (operation == OP_GRANT);
      table_ack <= (step == 2'd2) && (operation == OP_REGISTER);
    end
  end

  // Hold the write-back fields for the modify step
  utr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start_write_back),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      timing <= 22'd0;
      status <= 3'd0;
    end else begin
      update <= wb_update;
      timing <= wb_timing;
      status <= wb_status;
    end
  end

  // Merge the update into the entry read back
  assign modified = update ? {read_data[63:22], timing[5:0], timing[21:6]}
                           : {read_data[63:51], status, read_data[47:0]};

  // Drive the macro inputs from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= start_any || modify;
      if (start_write_back) begin
        mem_write <= 1'b0;
      end else if (start_grant) begin
        mem_write <= 1'b0;
      end else if (start_register) begin
        mem_write <= table_write;
      end else if (modify) begin
        mem_write <= 1'b1;
      end
    end
  end

  utr_clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (start_any),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= 8'd0;
    end else if (start_write_back) begin
      mem_addr <= wb_modem;
    end else if (start_grant) begin
      mem_addr <= rd_modem;
    end else begin
      mem_addr <= table_addr;
    end
  end

  assign wdata_load = start_register || modify;

  utr_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (wdata_load),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= 64'd0;
    end else begin
      mem_wdata <= modify ? modified : table_wdata;
    end
  end

  utr_sram_1p256x64 u_table (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // Register read data at the macro pins. The macro reads at the end of step 1 and holds its
  // output otherwise, so step 2 is the only cycle with new data.
  utr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (step == 2'd2),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= mem_rdata;
    end
  end

  assign rd_data     = read_data;
  assign table_rdata = read_data;

endmodule
