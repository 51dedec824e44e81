// Output FIFO

module utr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [14:0] in_tag,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  input  logic        issue,
  output logic        credit_next,
  output logic        idle,

  output logic        dmd_valid,
  input  logic        dmd_ready,
  output logic [11:0] dmd_i,
  output logic [11:0] dmd_q,
  output logic [7:0]  dmd_modem,
  output logic [1:0]  dmd_channel,
  output logic        dmd_sob,
  output logic        dmd_eob,
  output logic [2:0]  dmd_status
);

  // The port register holds one beat and the store seven more
  localparam int STORE = 7;

  logic [38:0] in_beat;
  logic [38:0] port_beat;
  logic [38:0] store_beat [STORE];
  logic [38:0] store_out;
  logic [2:0]  store_head;
  logic [2:0]  store_tail;
  logic [2:0]  store_count;
  logic [3:0]  credit;
  logic [3:0]  credit_after;
  logic        pop;
  logic        port_free;
  logic        load_from_input;
  logic        load_from_store;
  logic        store_write;
  logic        port_load;
  logic        port_clk;

  assign in_beat = {in_tag, in_q, in_i};

  // Move beats toward the port
  assign pop             = dmd_valid & dmd_ready;
  assign port_free       = !dmd_valid | pop;
  assign load_from_store = port_free & (store_count != 3'd0);
  assign load_from_input = port_free & (store_count == 3'd0) & in_valid;
  assign store_write     = in_valid & !load_from_input;
  assign port_load       = load_from_store | load_from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmd_valid   <= 1'b0;
      store_head  <= 3'd0;
      store_tail  <= 3'd0;
      store_count <= 3'd0;
    end else begin
      dmd_valid   <= port_load | !port_free;
      store_count <= store_count + {2'd0, store_write} - {2'd0, load_from_store};
      if (store_write)
        store_tail <= (store_tail == 3'(STORE - 1)) ? 3'd0 : store_tail + 3'd1;
      if (load_from_store)
        store_head <= (store_head == 3'(STORE - 1)) ? 3'd0 : store_head + 3'd1;
    end
  end

  // Read the oldest stored beat
  always_comb begin
    store_out = store_beat[0];
    for (int e = 1; e < STORE; e++) begin
      if (store_head == 3'(e))
        store_out = store_beat[e];
    end
  end

  utr_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n)
      port_beat <= 39'd0;
    else
      port_beat <= load_from_store ? store_out : in_beat;
  end

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic        entry_clk;
    logic [38:0] value;

    utr_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write & (store_tail == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        value <= 39'd0;
      else
        value <= in_beat;
    end

    assign store_beat[e] = value;
  end

  assign dmd_i       = port_beat[11:0];
  assign dmd_q       = port_beat[23:12];
  assign dmd_sob     = port_beat[24];
  assign dmd_eob     = port_beat[25];
  assign dmd_status  = port_beat[28:26];
  assign dmd_channel = port_beat[30:29];
  assign dmd_modem   = port_beat[38:31];

  // Count credit for the beats issued but not yet taken
  assign credit_after = credit - {3'd0, issue} + {3'd0, pop};
  assign credit_next  = credit_after != 4'd0;
  assign idle         = credit == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= 4'd8;
    else
      credit <= credit_after;
  end

endmodule
