// Burst buffer read port

module utr_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  chan_count,

  output logic [3:0]   buf_read,
  output logic [31:0]  buf_addr,
  // The top byte of each buffer word is always zero and is not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] buf_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         est_rd_req,
  input  logic [1:0]   est_rd_channel,
  input  logic [7:0]   est_rd_addr,
  output logic         est_rd_grant,
  output logic         est_rd_valid,
  output logic [23:0]  est_rd_data,

  input  logic         stream_start,
  input  logic [1:0]   stream_channel,
  input  logic [15:0]  stream_first,
  output logic [2:0]   queue_count,
  output logic         queue_push,
  output logic         queue_dry,
  input  logic [1:0]   queue_pop,
  output logic [23:0]  queue_head0,
  output logic [23:0]  queue_head1
);

  // Seven entries keep one read per cycle going across the three-cycle read
  // latency while the first output of a context waits for a spare sample
  localparam int DEPTH = 7;

  logic        stream_active;
  logic [1:0]  stream_source;
  logic [15:0] stream_index;
  logic [15:0] stream_ahead;
  logic        sample_written;
  logic [2:0]  in_flight;
  logic        stream_go;
  logic        index_clk;

  logic [3:1]  stream_stage;
  logic [1:0]  stream_stage_channel [1:3];
  logic [3:1]  est_stage;
  logic [1:0]  est_stage_channel [1:3];
  logic [1:0]  est_last_channel;
  logic [7:0]  est_last_addr;
  logic        est_repeat;
  logic        est_go;
  logic        last_clk;

  logic [3:0]  read_done;
  logic [23:0] pin [4];

  logic [23:0] entry [DEPTH];
  logic [2:0]  head;
  logic [2:0]  head_next;
  logic [2:0]  tail;
  logic [3:0]  head_sum;

  // Read the stream while the queue has room and the sample is written
  assign stream_ahead   = chan_count[16*stream_source +: 16] - stream_index;
  assign sample_written = !stream_ahead[15] & (stream_ahead != 16'd0);
  assign in_flight      = {2'd0, stream_stage[1]} + {2'd0, stream_stage[2]} + {2'd0, stream_stage[3]};
  assign stream_go      = stream_active & !stream_start & sample_written
                        & ({1'b0, queue_count} + {1'b0, in_flight} < 4'(DEPTH));
  assign queue_dry      = stream_active & !sample_written & (stream_stage == 3'd0);

  // Serve the estimator in the other cycles; the grant is registered, so a
  // request still held in its grant cycle is not taken twice
  assign est_repeat = est_stage[1] & (est_rd_channel == est_last_channel) & (est_rd_addr == est_last_addr);
  assign est_go     = est_rd_req & !est_repeat & !(stream_go & (stream_source == est_rd_channel));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_source <= 2'd0;
    end else if (stream_start) begin
      stream_active <= 1'b1;
      stream_source <= stream_channel;
    end
  end

  utr_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (stream_start | stream_go),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_index <= 16'd0;
    end else if (stream_start) begin
      stream_index <= stream_first;
    end else begin
      stream_index <= stream_index + 16'd1;
    end
  end

  // Track reads through the macro; a new stream drops the old reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_stage            <= 3'd0;
      stream_stage_channel[1] <= 2'd0;
      stream_stage_channel[2] <= 2'd0;
      stream_stage_channel[3] <= 2'd0;
      est_stage               <= 3'd0;
      est_stage_channel[1]    <= 2'd0;
      est_stage_channel[2]    <= 2'd0;
      est_stage_channel[3]    <= 2'd0;
    end else begin
      stream_stage            <= {stream_stage[2:1] & {2{!stream_start}}, stream_go};
      stream_stage_channel[1] <= stream_source;
      stream_stage_channel[2] <= stream_stage_channel[1];
      stream_stage_channel[3] <= stream_stage_channel[2];
      est_stage               <= {est_stage[2:1], est_go};
      est_stage_channel[1]    <= est_rd_channel;
      est_stage_channel[2]    <= est_stage_channel[1];
      est_stage_channel[3]    <= est_stage_channel[2];
    end
  end

  // Remember the read last taken for the estimator
  utr_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (est_go),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_last_channel <= 2'd0;
      est_last_addr    <= 8'd0;
    end else begin
      est_last_channel <= est_rd_channel;
      est_last_addr    <= est_rd_addr;
    end
  end

  assign est_rd_grant = est_stage[1];
  assign est_rd_valid = est_stage[3];
  assign est_rd_data  = pin[est_stage_channel[3]];

  // Drive each buffer's read port from registers
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    logic        stream_hit;
    logic        est_hit;
    logic        addr_clk;
    logic [7:0]  addr_value;
    logic        pin_clk;
    logic [23:0] pin_value;

    assign stream_hit = stream_go & (stream_source == 2'(c));
    assign est_hit    = est_go & (est_rd_channel == 2'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_read[c]  <= 1'b0;
        read_done[c] <= 1'b0;
      end else begin
        buf_read[c]  <= stream_hit | est_hit;
        read_done[c] <= buf_read[c];
      end
    end

    utr_clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (stream_hit | est_hit),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n)
        addr_value <= 8'd0;
      else if (stream_hit)
        addr_value <= stream_index[7:0];
      else
        addr_value <= est_rd_addr;
    end

    assign buf_addr[8*c +: 8] = addr_value;

    // Register read data at the macro pins
    utr_clock_gate u_pin_gate (
      .clk     (clk),
      .enable  (read_done[c]),
      .scan_en (scan_en),
      .gclk    (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n)
        pin_value <= 24'd0;
      else
        pin_value <= buf_data[32*c +: 24];
    end

    assign pin[c] = pin_value;
  end

  // Queue samples for the resampler
  assign queue_push = stream_stage[3];
  assign head_sum   = {1'b0, head} + {2'd0, queue_pop};
  assign head_next  = (head_sum >= 4'(DEPTH)) ? 3'(head_sum - 4'(DEPTH)) : head_sum[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= 3'd0;
      tail        <= 3'd0;
      queue_count <= 3'd0;
    end else if (stream_start) begin
      head        <= 3'd0;
      tail        <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      head        <= head_next;
      queue_count <= queue_count + {2'd0, queue_push} - {1'b0, queue_pop};
      if (queue_push)
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [23:0] value;

    utr_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push & (tail == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        value <= 24'd0;
      else
        value <= pin[stream_stage_channel[3]];
    end

    assign entry[e] = value;
  end

  // Read the two oldest entries
  always_comb begin
    queue_head0 = entry[0];
    queue_head1 = entry[1];
    for (int e = 1; e < DEPTH; e++) begin
      if (head == 3'(e)) begin
        queue_head0 = entry[e];
        queue_head1 = entry[(e + 1) % DEPTH];
      end
    end
  end

endmodule
