// Grant queue

module utr_grant_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        time_loaded,
  input  logic        gnt_valid,
  output logic        gnt_ready,
  input  logic [7:0]  gnt_modem,
  input  logic [1:0]  gnt_channel,
  input  logic [15:0] gnt_start,
  input  logic [7:0]  gnt_length,
  input  logic [6:0]  gnt_preamble,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [7:0]  head_modem,
  output logic [1:0]  head_channel,
  output logic [15:0] head_start,
  output logic [7:0]  head_length,
  output logic [6:0]  head_preamble
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 41;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic [4:0]       count;
  logic [4:0]       count_next;
  logic             push;
  logic [WIDTH-1:0] payload;

  assign push = gnt_valid && gnt_ready;

  // Keep the port's toggling off the entry inputs between pushes
  assign payload = {gnt_preamble, gnt_length, gnt_start, gnt_channel, gnt_modem} & {WIDTH{push}};

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    utr_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_ptr == 4'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= payload;
      end
    end

    assign entry[e] = stored;
  end

  // Advance pointers and occupancy
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 5'd1;
    end else if (head_pop && !push) begin
      count_next = count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
      count      <= 5'd0;
      gnt_ready  <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count      <= count_next;
      gnt_ready  <= time_loaded && (count_next != 5'(DEPTH));
      head_valid <= count_next != 5'd0;
    end
  end

  // Present the oldest entry
  assign {head_preamble, head_length, head_start, head_channel, head_modem} = entry[read_ptr];

endmodule
